# Routing of tcu

set build $::env(BUILD)/tcu
set reports $build/reports
set start [clock seconds]
set_thread_count $::env(THREADS)
read_db $build/5_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/final_report.tcl
set block [ord::get_db_block]

# Set routing layers
# Signals stay on M2 to M7, and M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally
# Overflow stops the stage. Its cause is fixed in the floorplan or placement,
# never with router settings.
if {[catch {global_route -congestion_report_file $reports/grt_congestion.rpt -verbose} message]} {
    set file [open $reports/grt_congestion.rpt]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
    write_summary $reports/global_route_summary.txt [list cells [cell_count] overflow $overflow \
        runtime_s [expr {[clock seconds] - $start}]]
    utl::error FLW 3 "global route left $overflow congested places, see $reports/grt_congestion.rpt: $message"
}
estimate_parasitics -global_routing
lassign [slack_figures] setup_wns setup_tns hold_wns
puts "route: global route, setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps"

# Repair setup on global route parasitics
# Only threshold voltage swaps and a few footprint-matched sizes are used here,
# so that hardly a cell moves and the incremental route stays short. Hold and
# the setup misses that remain are repaired by the ECO stage on extracted
# parasitics. With buffers and hold repair here, the incremental route ran for
# over 30 minutes, and the global route estimates it would have repaired to
# read 100 to 240 ps below the placement estimate and differ by 80 ps between
# two routes of one placement.
global_route -start_incremental
repair_timing -setup -setup_margin 25 -repair_tns 100 -match_cell_footprint -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing
lassign [slack_figures] setup_wns setup_tns hold_wns
puts "route: repaired, setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps"

# Check antennas
# The kit's LEF has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $reports/grt_antennas.rpt

# Save the global route
write_db $build/6_1_grt.odb
report_stage_paths $reports/grt
write_summary $reports/global_route_summary.txt [list cells [cell_count] \
    setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns {*}[corner_figures] \
    overflow 0 runtime_s [expr {[clock seconds] - $start}]]

# Route in detail
# Global route parasitics read 100 ps or more below the placement estimate
# here, and only extraction shows which is nearer, so a miss is reported and
# the routing goes on.
if {$setup_wns < -25 || $hold_wns < -10} {
    utl::warn FLW 5 "global route timing is not nearly met: setup WNS $setup_wns ps, hold WNS $hold_wns ps"
}
set start [clock seconds]
detailed_route -output_drc $reports/drt_violations.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: detailed route left $violations violations"
write_db $build/6_2_route.odb

# Fill the rows
# Only plain filler cells go in after routing, because decap cells added now
# can break spacing to the wires beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def

# Write the netlists
# One without fill and taps for timing and equivalence, and one with every
# cell and the supplies for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_physical.v

# Save a picture of the routed block
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $reports/route.png

# Time the routed block on extracted parasitics
# The database and the DEF are written first, because extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
report_stage_paths $reports/route
lassign [slack_figures] setup_wns setup_tns hold_wns
write_summary $reports/detailed_route_summary.txt [list cells [cell_count] \
    setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns {*}[corner_figures] \
    drc $violations runtime_s [expr {[clock seconds] - $start}]]
