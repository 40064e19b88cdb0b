# Global route of tcu

set build $::env(BUILD)/tcu
set reports $build/reports
set start [clock seconds]
set_thread_count $::env(THREADS)
read_db $build/5_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/final_report.tcl

# Set routing layers
# Signals stay on M2 to M7, and M8 and M9 carry only the grid. M2 and M3 hold
# the cells' pin access and most short nets, so less of them is offered to the
# global router, and more of M5 to M7, where usage stayed at 20 to 45%. With a
# flat 0.25 on every layer (run route-3) the router took 15 extra iterations,
# detoured long nets on M3 up to three times their half perimeter and read a
# setup WNS of -237.4 ps; with these figures it took 7, with 5% less wire and
# a WNS of -54.9 ps (trial grt-b in runs/route.rst).
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# Overflow stops the stage. Its cause is fixed in the floorplan or placement,
# never with router settings.
# The router assigns layers by resistance for the 10% of nets with the worst
# slack. On cts-11 without it (run grt-13) the worst paths crossed the block
# on 60 to 97 um nets that the congestion iterations had detoured over M2 and
# M3, whose resistance is 4 to 6 times M6's and M7's: a 81 um buffer-to-buffer
# net read 44.4 fF and 255 ps, and setup -147.3 ps with 91 slew misses. With
# it (trial grt-13b) the same tree read -1.8 ps and 45 misses. The timing
# priority alone (trial grt-13a) changed nothing.
if {[catch {global_route -critical_nets_percentage 10 -resistance_aware \
                -congestion_report_file $reports/grt_congestion.rpt -verbose} message]} {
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

# Leave repairs to the ECO stage
# A setup repair here and the incremental route that followed took the WNS
# from -54.9 to -75.4 ps (route-4). A hold repair needs a second route: on
# cts-9 a full one kept setup at -77.2 ps (trial grt-9b), but on cts-10 it
# took setup from -75.0 to -315.6 ps (trial grt-11), where a 59 fF thread
# register net gained 400 ps of wire, and the hold misses it was to mend were
# only -9.1 ps, since the clock tree stage repairs hold to 20 ps. A slew
# repair on the global route's SPEF did worse (-411.4 ps, trial grt-10).
puts "route: [sta::max_slew_violation_count] pins over their slew limit"

# Check antennas
# The kit's LEF has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $reports/grt_antennas.rpt

# Save the global route with its guides
write_db $build/6_1_grt.odb
report_stage_paths $reports/grt
write_summary $reports/global_route_summary.txt [list cells [cell_count] \
    setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns {*}[corner_figures] \
    overflow 0 runtime_s [expr {[clock seconds] - $start}]]
# Hold is repaired by the ECO stage, so only a large hold miss is reported.
if {$setup_wns < -25 || $hold_wns < -100} {
    utl::warn FLW 5 "global route timing is not nearly met: setup WNS $setup_wns ps, hold WNS $hold_wns ps"
}
