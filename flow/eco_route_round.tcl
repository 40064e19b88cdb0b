# A later detailed route round of the routed ECO of tcu, in a session of its
# own (flow/eco_route_rounds.tcl). ROUND names the round, which must be the
# one that the state of the round before names.

set build $::env(BUILD)/tcu
set reports $build/reports
set_thread_count $::env(THREADS)
source [file dirname [info script]]/final_report.tcl
source [file dirname [info script]]/route_violations.tcl
source [file dirname [info script]]/eco_route_rounds.tcl
source $build/8_eco_route_state.tcl
if {$next != $::env(ROUND)} {
    utl::error FLW 63 "round $::env(ROUND) was asked for and the state of the routed ECO names round $next"
}
read_db $build/8_1_eco_routed.odb
set block [ord::get_db_block]
set changed [dict create]
set file [open $build/8_eco_route_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
}
close $file
set released_nets [dict create]
foreach name $released {
    dict set released_nets $name 1
}
puts "eco_route: round $next on [dict size $changed] changed nets, [dict size $released_nets] of them released"
route_round $block $build $reports $next $changed $released_nets $round_violations $route_seconds $figures $start
