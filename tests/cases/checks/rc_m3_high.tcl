# Layer RC with the M3 capacitance 40% high

# Find the loaded M3 layer RC, the last file winning
set layer_rc ""
foreach path $::env(RC) {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_layer_rc\s.*-layer\s+M3\s} $line]} {
            set layer_rc $line
        }
    }
    close $file
}
if {![regexp {^(.*-capacitance\s+)(\S+)(.*)$} $layer_rc -> head capacitance tail]} {
    error "rc_m3_high: no M3 capacitance in $::env(RC)"
}

# Raise its capacitance and keep its resistance
set high [format %.6g [expr {1.4 * $capacitance}]]
set file [open $::env(OUT) w]
puts $file "$head$high$tail"
close $file
puts "rc_m3_high: M3 capacitance $capacitance raised to $high fF/um"
