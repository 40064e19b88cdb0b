# Detailed route rounds of the routed ECO of tcu
#
# Round 1 runs at the end of flow/eco_route.tcl, rounds 2 and 3 each in a
# session of their own (flow/eco_route_round.tcl). The detailed router keeps
# its own copy of the design from its first run in a session and takes in
# later changes to cells, nets and pins, but not destroyed wires: in run
# eco-route-14, the held nets released after round 1 kept their old wires in
# the router's copy, rounds 2 and 3 reported round 1's two violations on
# them, and the router wrote no wire back for the 24 released nets. Each
# round therefore ends by writing the database, the changed nets and the
# round's state, and a new session reads them for the next round.

# Held nets to release after a round with violations
# Every held signal net that a violation names, and every held signal net
# with a guide on the violation's layer in its gcell (both layers of a via).
proc release_nets {block report count changed} {
    set gcell 570
    set release [dict create]
    set spots [dict create]
    foreach marker [violation_report $report $count] {
        lassign $marker names layer x1 y1 x2 y2
        foreach name $names {
            set net [find_net $block $name]
            if {$net eq "NULL"} {
                utl::error FLW 56 "net $name of $report is not in the database"
            }
            if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
                dict set release [$net getName] 1
            }
        }
        if {[regexp {^V(\d)$} $layer -> level]} {
            set layers [list M$level M[expr {$level + 1}]]
        } else {
            set layers [list $layer]
        }
        set gx [expr {int(($x1 + $x2) * 500.0 / $gcell)}]
        set gy [expr {int(($y1 + $y2) * 500.0 / $gcell)}]
        foreach layer $layers {
            dict set spots $layer,$gx,$gy 1
        }
    }
    set by_name [dict size $release]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]
                || [dict exists $release [$net getName]]} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            set hit 0
            for {set gx [expr {[$box xMin] / $gcell}]} {$gx * $gcell < [$box xMax] && !$hit} {incr gx} {
                for {set gy [expr {[$box yMin] / $gcell}]} {$gy * $gcell < [$box yMax]} {incr gy} {
                    if {[dict exists $spots $layer,$gx,$gy]} {
                        set hit 1
                        break
                    }
                }
            }
            if {$hit} {
                dict set release [$net getName] 1
                break
            }
        }
    }
    puts "eco_route: [dict size $release] held nets to release, $by_name named by the violations and the rest\
        with a guide at [dict size $spots] of their layers and gcells"
    return [dict keys $release]
}

# One round of the detailed route
# Round 1 stops after 8 iterations, round 2 after 12 and round 3 after 30.
# After a round with violations, the released nets' wires are destroyed and
# they join the changed nets; the changed nets keep the wires of the round
# before, which the next round starts from. Each round's violations are read
# from the router's report, which must give the router's own count. The
# database of every round is 8_1_eco_routed.odb, with the changed nets in
# 8_eco_route_nets.txt and the state in 8_eco_route_state.tcl, whose variable
# next names the round to run, or 0 when the route is done.
proc route_round {block build reports round changed released round_violations route_seconds figures start} {
    set iterations [dict get {1 8 2 12 3 30} $round]
    set round_start [clock seconds]
    detailed_route -output_drc $reports/eco_route_violations_$round.rpt -droute_end_iter $iterations -verbose 1
    set violations [drt::detailed_route_num_drvs]
    lappend round_violations $violations
    set route_seconds [expr {$route_seconds + [clock seconds] - $round_start}]
    puts "eco_route: round $round left $violations violations after $route_seconds s of routing"
    set next 0
    if {$violations > 0 && $round < 3} {
        set next [expr {$round + 1}]
        foreach name [release_nets $block $reports/eco_route_violations_$round.rpt $violations $changed] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set released $name 1
            dict set changed $name 1
        }
        puts "eco_route: [dict size $released] held nets released in all, [dict size $changed] changed nets\
            go to round $next"
    } else {
        file copy -force $reports/eco_route_violations_$round.rpt $reports/eco_route_violations.rpt
        puts "eco_route: detailed route left $violations violations in $route_seconds s,\
            [dict size $released] held nets released"
    }
    set file [open $build/8_eco_route_nets.txt w]
    puts $file [join [lsort [dict keys $changed]] "\n"]
    close $file
    write_db $build/8_1_eco_routed.odb
    set file [open $build/8_eco_route_state.tcl w]
    puts $file "# State of the routed ECO after round $round: generated by flow/eco_route_rounds.tcl"
    foreach name {next round_violations route_seconds figures start} {
        puts $file [list set $name [set $name]]
    }
    puts $file [list set released [dict keys $released]]
    close $file
    if {$next == 0} {
        write_summary $reports/eco_route_edit.txt [concat $figures [list changed_nets [dict size $changed] \
            released_nets [dict size $released] round_violations [join $round_violations /] drc $violations \
            route_runtime_s $route_seconds runtime_s [expr {[clock seconds] - $start}]]]
    }
}
