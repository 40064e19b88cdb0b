# Constraints of tcu as signed off, with the clock tree built

set handoff $::env(BUILD)/handoff
set mode $::env(MODE)
set start [clock seconds]
set_thread_count $::env(THREADS)
source $::env(BUILD)/tech/tech.tcl

# Read the three corners
# Each port budget counts from the register nearest the mean clock arrival,
# which the SDC picks over every corner loaded, so all three are read.
suppress_message STA 1212
define_corners ss tt ff
foreach corner {ss tt ff} {
    foreach lib $tech(liberty,$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BUILD)/tcu/$::env(FINAL).odb
foreach corner {ss tt ff} {
    read_spef -corner $corner $handoff/tcu.spef
}

# Read the constraints of the mode
# Any STA warning is a constraint that matches nothing, so it stops the step.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/tcu_$mode.sdc
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $sdc_log]
if {[llength $sdc_warnings] > 0} {
    utl::error FLW 21 "[llength $sdc_warnings] warnings reading constraints/tcu_$mode.sdc"
}

# Report the mean clock arrivals
foreach clock {clk pclk} {
    foreach corner {ss tt ff} {
        puts "handoff: $mode $clock mean arrival at $corner [format %.1f [mean_clock_arrival $clock $corner]] ps"
    }
}

# Write the SDC as read
write_sdc -no_timestamp -digits 4 $handoff/tcu_$mode.sdc
puts "handoff: wrote $handoff/tcu_$mode.sdc"

# Write the SDC for the timing models
# The data inputs keep their driving cells, so that the model's arcs see the
# slew that the driver gives into each port net. The model step takes the
# driver's own delay out of the arcs again. The clock ports lose theirs,
# because write_timing_model would count the clock's driver into every arc of
# the block.
set data_ports {}
foreach port [all_inputs -no_clocks] {
    lappend data_ports [get_full_name $port]
}
set clock_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $data_ports} {
        lappend clock_ports [get_full_name $port]
    }
}
set file [open $handoff/tcu_$mode.sdc]
set lines [split [read $file] "\n"]
close $file
set kept {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $line -> port] && $port in $clock_ports} {
        continue
    }
    lappend kept $line
}
set file [open $handoff/work/tcu_${mode}_models.sdc w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "handoff: wrote $handoff/work/tcu_${mode}_models.sdc without the drivers of [join $clock_ports {, }]\
    in [expr {[clock seconds] - $start}] s"
