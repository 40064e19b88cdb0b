# Mend the detailed route's last violations

set build $::env(BUILD)/tcu
set reports $build/reports
set start [clock seconds]
set_thread_count $::env(THREADS)
read_db $build/6_2_route.odb
source [file dirname [info script]]/route_violations.tcl
set block [ord::get_db_block]

# Read the detailed route's violations
set file [open $reports/detailed_route_drc.txt]
if {![regexp -line {^drc (\d+)$} [read $file] -> route_drc]} {
    utl::error FLW 57 "$reports/detailed_route_drc.txt gives no violation count"
}
close $file

# Close the places where the route broke a rule
# Route-10 ended with 9 violations after 30 iterations, and 4 more
# iterations did not move them (route-10c); routing their nets again against
# held wires did not clear them either (eco-route-6 to eco-route-10). Seven
# of them are a signal wire on the M3 track beside the landing of an
# M2-to-M5 supply via stack, 3 to 15 nm from it against the 18 nm spacing,
# where a net crosses a rail beside an M5 strap. A routing obstruction over
# that gap and the track beside it, 0.1 um along the track, keeps the router
# off that track there. The detailed router then runs again on the whole
# routed database, free to move every net, and the obstructions are removed
# after it. With these obstructions alone (run route-10d), 7 of route-10's 9
# violations cleared. Other places are left to the router's new iterations
# and not closed: an obstruction over the box of each (0.05 um around it) on
# route-11 took its 52 violations to 186 in one round (route-11a), and at the
# notch's west edge it moved the jog of a wire to the next place (route-10e).
# Places named by a router's report: layer and box of each obstruction
proc close_places {markers} {
    set places {}
    set supply 0
    foreach marker $markers {
        lassign $marker names layer x1 y1 x2 y2
        if {![regexp {^M\d$} $layer]} {
            continue
        }
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {[lsearch $names VDD] >= 0 || [lsearch $names VSS] >= 0} {
            incr supply
            if {[$tech_layer getDirection] eq "VERTICAL"} {
                set box [list [expr {$x1 - 0.04}] [expr {$y1 - 0.05}] [expr {$x2 + 0.04}] [expr {$y2 + 0.05}]]
            } else {
                set box [list [expr {$x1 - 0.05}] [expr {$y1 - 0.04}] [expr {$x2 + 0.05}] [expr {$y2 + 0.04}]]
            }
            lappend places [list $layer $box]
        }
    }
    return [list $places $supply]
}

# Put the obstructions of the places into the block
proc obstruct {block places} {
    set obstructions {}
    foreach place $places {
        lassign $place layer box
        lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            {*}[lmap value $box {ord::microns_to_dbu $value}]]
    }
    return $obstructions
}

# Route again in detail, in up to three rounds, and keep the best
# Each round closes the places of the last report's violations, keeps those
# of the rounds before, and routes the whole database again in detail. On
# route-10 the rounds left 2, 4 and 6 violations (route-10e): a closed place
# at the notch's west edge moved the wire's jog to the next place along the
# edge. So the database is written, without its obstructions, after each
# round that leaves fewer violations than any before it, and the stage stops
# at the first round that does not.
set best $route_drc
set best_round 0
file delete -force $reports/route_mend_violations.rpt
set report $reports/drt_violations.rpt
set places {}
set round_violations {}
for {set round 1} {$round <= 3 && $best > 0} {incr round} {
    lassign [close_places [violation_report $report [expr {$round == 1 ? $route_drc : $violations}]]] \
        closed supply
    puts "route_mend: round $round, $supply places beside supply via stacks closed"
    if {$supply == 0} {
        # Nothing new to close: more iterations alone did not move route-10's
        # nine violations (route-10c).
        break
    }
    lappend places {*}$closed
    set obstructions [obstruct $block $places]
    set report $reports/route_mend_violations_$round.rpt
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    lappend round_violations $violations
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "route_mend: round $round left $violations violations after [expr {[clock seconds] - $start}] s"
    if {$violations >= $best} {
        break
    }
    set best $violations
    set best_round $round
    write_db $build/6_2_mend.odb
    if {$violations > 0} {
        file copy -force $report $reports/route_mend_violations.rpt
    }
}
# A route without violations, or one that no round improved, is kept as it
# was routed.
if {$best_round == 0} {
    file copy -force $build/6_2_route.odb $build/6_2_mend.odb
    # A copy keeps its source's date, which make would read as out of date.
    file mtime $build/6_2_mend.odb [clock seconds]
    if {$route_drc > 0} {
        file copy -force $reports/drt_violations.rpt $reports/route_mend_violations.rpt
    }
}
puts "route_mend: $best violations left after round $best_round in [expr {[clock seconds] - $start}] s"
set file [open $reports/route_mend_drc.txt w]
puts $file "drc $best\nrouted_drc $route_drc\nbest_round $best_round\nround_violations [join $round_violations /]\nplaces_closed [llength $places]\nruntime_s [expr {[clock seconds] - $start}]"
close $file
