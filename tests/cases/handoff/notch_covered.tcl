# Abstract with the tool's rectangular obstructions

# Replace the obstructions of the abstract IN with one rectangle over the
# whole bounding box on every layer, as write_abstract_lef gives it
set file [open $::env(IN)]
set text [read $file]
close $file
regexp {SIZE (\S+) BY (\S+) ;} $text -> width height
set obs "  OBS\n"
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    append obs "    LAYER $layer ;\n      RECT  0 0 $width $height ;\n"
}
append obs "  END\n"
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND tcu\n" $text]
set file [open $::env(OUT) w]
puts -nonewline $file "[string range $text 0 $obs_start]$obs[string range $text [expr {$obs_end + 7}] end]"
close $file
puts "notch_covered: wrote $::env(OUT)"
