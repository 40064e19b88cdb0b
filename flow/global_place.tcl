# Global placement of tcu

set build $::env(BUILD)/tcu
set_thread_count $::env(THREADS)
read_db $build/3_scan.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/scan_enable.tcl

# Connect supplies of the swapped flops
global_connect

# Set routing layers
# Signals stay on M2 to M7, and M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Buffer the ports
# buffer_ports passes over inputs held by case analysis, so the test inputs
# get their buffers by hand.
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Give each tied pin its own tie cell
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend tie_pins [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
foreach pin [lsort -unique $tie_pins] {
    repair_tie_fanout [lindex [get_lib_pins */$pin] 0]
}

# Place for wire length
set density [expr {[gpl::get_global_placement_uniform_density] + 0.10}]
puts "global_place: target density [format %.3f $density]"
global_placement -density $density

# Build the scan enable tree
estimate_parasitics -placement
repair_scan_enable

# Place for timing and routability
# Without the routability mode the same netlist left 849 overflows on M2 to
# M4 at global route, against none with it.
global_placement -timing_driven -routability_driven -density $density

# Connect supplies of the added buffers and tie cells
global_connect

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
write_db $build/4_1_global.odb
