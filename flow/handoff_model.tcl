# Timing model of tcu for one mode and corner

set handoff $::env(BUILD)/handoff
set mode $::env(MODE)
set corner $::env(CORNER)
set name tcu_${mode}_$corner
set start [clock seconds]
set_thread_count $::env(THREADS)
source $::env(BUILD)/tech/tech.tcl

# Read one corner only
# With several corners loaded, write_timing_model gives every model the
# slow corner's clock-to-output.
suppress_message STA 1212
foreach lib $tech(liberty,$corner) {
    read_liberty $lib
}
read_db $::env(BUILD)/tcu/$::env(FINAL).odb
read_spef $handoff/tcu.spef
read_sdc $handoff/work/tcu_${mode}_models.sdc

# Hold shift on the scan flops alone
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift it would leave every gated register untimed and the model without
# their arcs. The case analysis moves from scan_en to the SE pins of the scan
# flops, and the clock gates' SE pins stay free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set se_pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *]] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            lappend se_pins $pin
        }
    }
    set_case_analysis 1 $se_pins
    puts "handoff: shift held on [llength $se_pins] scan flops"
}

# Write the model
write_timing_model -library_name $name -cell_name tcu $handoff/work/$name.lib
set file [open $handoff/work/$name.lib]
set text [read $file]
close $file

# Collect the driven inputs and their pin capacitance
set file [open $handoff/work/tcu_${mode}_models.sdc]
set sdc [read $file]
close $file
set drivers {}
foreach line [split $sdc "\n"] {
    if {[regexp {^(set_driving_cell .*)\[get_ports \{([^\}]*)\}\]$} $line -> command port]} {
        dict set drivers $port $command
    }
}
set capacitance {}
foreach {match port value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*capacitance : ([0-9.eE+-]+);} $text] {
    dict set capacitance $port $value
}

# Time each driver into its pin capacitance alone
# The arcs were found with the signed-off driver on the extracted port net, so
# they start from its real slew. The top adds that driver's delay into the
# model's pin capacitance itself, so exactly that delay is measured here on a
# bare net and taken out of the arcs.
set probe $handoff/work/${name}_drivers
set verilog [open $probe.v w]
set script [open $probe.tcl w]
set ports [dict keys $drivers]
set indices [lsearch -all $ports *]
puts $verilog "module drivers ([join [lmap index $indices {string cat "in$index, out$index"}] {, }]);"
puts $script "source $::env(BUILD)/tech/tech.tcl"
puts $script "foreach lib \$tech(cell_liberty,$corner) { read_liberty \$lib }"
puts $script "read_verilog $probe.v\nlink_design drivers\ncreate_clock -name probe -period 1000"
foreach port $ports index $indices {
    puts $verilog "  input in$index;\n  output out$index;\n  assign out$index = in$index;"
    puts $script "[dict get $drivers $port]\[get_ports in$index\]"
    puts $script "set_load -pin_load [dict get $capacitance $port] \[get_ports out$index\]"
}
puts $verilog "endmodule"
puts $script "set_input_delay 0 -clock probe \[all_inputs\]\nset_output_delay 0 -clock probe \[all_outputs\]"
puts $script "set index 0
foreach port {$ports} {
    foreach edge {rise fall} {
        foreach limit {max min} {
            set end \[find_timing_paths -\${edge}_from \[get_ports in\$index\] -to \[get_ports out\$index\] -path_delay \$limit\]
            puts \"driver \$port \$edge \$limit \[sta::format_time \[\$end data_arrival_time\] 5\]\"
        }
    }
    incr index
}"
close $verilog
close $script
set delay {}
foreach line [split [exec sta -no_init -no_splash -exit -threads 1 $probe.tcl 2>@1] "\n"] {
    if {[regexp {^driver (\S+) (rise|fall) (max|min) ([0-9.eE+-]+)$} $line -> port edge limit value]} {
        dict set delay $port $edge $limit $value
    }
}
if {[dict size $delay] != [llength $ports]} {
    utl::error FLW 22 "timed [dict size $delay] of [llength $ports] port drivers, see $probe.tcl"
}

# Take the driver delays out of the arcs
# Setup and delay arcs lose the latest driver delay and hold arcs gain the
# earliest, each for the edge at the port.
set pin ""
set related ""
set type ""
set sense ""
set table_edge ""
set lines {}
set changed 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
        set related ""
        set type ""
        set sense ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {timing_sense : (\w+);} $line -> sense]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> table_edge]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table_edge]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table_edge ""
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        set offset ""
        if {$type in {setup_rising setup_falling} && [dict exists $delay $pin]} {
            set offset [expr {-[dict get $delay $pin $table_edge max]}]
        } elseif {$type in {hold_rising hold_falling} && [dict exists $delay $pin]} {
            set offset [dict get $delay $pin $table_edge min]
        } elseif {$type eq "combinational" && $table_edge ne "" && [dict exists $delay $related]} {
            set rise [dict get $delay $related rise max]
            set fall [dict get $delay $related fall max]
            set offset [expr {-($sense eq "positive_unate" ? ($table_edge eq "rise" ? $rise : $fall)
                               : $sense eq "negative_unate" ? ($table_edge eq "rise" ? $fall : $rise)
                               : min($rise, $fall))}]
        }
        if {$offset ne ""} {
            set values [join [lmap value [split $values ,] {format %.5f [expr {$value + $offset}]}] ,]
            set line "$head$values$tail"
            incr changed
        }
    } elseif {[regexp {values\(} $line]} {
        utl::error FLW 23 "cannot read the table line '$line' of $handoff/work/$name.lib"
    }
    lappend lines $line
}
puts "handoff: took the drivers of [llength $ports] inputs out of $changed tables"

# Add the header line
set file [open $handoff/$name.lib w]
puts $file "/* tcu timing model, mode $mode, corner [string toupper $corner]: generated by make handoff */"
puts -nonewline $file [join $lines "\n"]
close $file
puts "handoff: wrote $handoff/$name.lib in [expr {[clock seconds] - $start}] s"
