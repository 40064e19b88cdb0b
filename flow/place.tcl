# Placement of tcu

set build $::env(BUILD)/tcu
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $build/4_1_global.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/scan_enable.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Rebuild the scan enable tree for the final placement
repair_scan_enable

# Repair slew, capacitance and fanout
repair_design

# Repair setup to the placement margin
repair_timing -setup -setup_margin $margin(placement) -repair_tns 100 -skip_last_gasp

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build/4_place.odb

# Report setup at SS and hold at FF
# Clocks are ideal until the tree is built. The extra path groups split the
# clk paths by interface, for reading only.
group_path -name from_inputs -from [all_inputs]
group_path -name to_outputs -to [all_outputs]
group_path -name from_macros -from [get_cells -hierarchical *u_macro]
group_path -name to_macros -to [get_cells -hierarchical *u_macro]
report_design_area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_side [ord::dbu_to_microns [$core dx]]
set half [ord::dbu_to_microns [expr {[[$block getDieArea] dx] / 2}]]
set core_l [expr {$core_side * $core_side - $half * $half}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "place: [llength [$block getInsts]] instances, [format %.1f $used] um2 in a core L of [format %.1f $core_l] um2, utilization [format %.1f [expr {100 * $used / $core_l}]]%"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -corner ss -group_path_count 3 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
