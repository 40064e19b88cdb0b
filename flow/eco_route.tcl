# Routed ECO of tcu

set build $::env(BUILD)/tcu
set reports $build/reports
set start [clock seconds]
set_thread_count $::env(THREADS)
read_db $build/7_eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/final_report.tcl
source [file dirname [info script]]/eco_route_wires.tcl
source [file dirname [info script]]/route_violations.tcl
set block [ord::get_db_block]

# Time on the routed parasitics
# The SPEF of the threshold voltage ECO is read, since extracting here would
# drop the router's patches from the database that this stage writes.
read_spef -corner ss $build/7_eco.spef
read_spef -corner ff $build/7_eco.spef
lassign [slack_figures] setup_wns setup_tns hold_wns
set hold_wns_ss [corner_wns ss min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco_route: routed, setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps,\
    $slew_misses slew and $cap_misses capacitance misses"

# Note every wire
set wires [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wires [$net getName] [wire_shapes [$net getWire]]
    }
}
puts "eco_route: [dict size $wires] routed nets noted"

# Note each cell's place and connections
# Fill is left out: it is removed below and placed again at the end.
set places [dict create]
set pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set places [$inst getName] [cell_place $inst]
        dict set pins [$inst getName] [cell_pins $inst]
    }
}

# Open the block for changes
# Fill is removed so that new and larger cells fit. The global router is
# opened so that it routes the changed nets again, and at its end it destroys
# the wire of every net that it routes again.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair hold
# Setup is met by only a few ps, so the hold buffers keep 5 ps of setup slack
# for the wires that they will get. Slew is not repaired here: its misses
# are on long nets across the crowded region west of the notch, and there
# the new nets' routes did not converge against held wires (runs eco-route-2
# to eco-route-4, with 12 slew buffers placed at x 43 to 86 um, y 68 to
# 127 um).
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 5

# Legalize only the new and resized cells
# Every other cell is locked while the detailed placer runs, and placed again
# after. Without the lock the placer shifted 18,093 cells around the new ones
# (run eco-1).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
            && [same_footprint [dict get $places $name] [cell_place $inst]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the changed nets
# Every net of an added, removed, moved or resized cell has changed, and on
# other cells every pin that now has another net. A threshold voltage swap in
# place keeps the outline and pins, so its nets keep their wires.
set changed [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set pins_now [cell_pins $inst]
    if {![dict exists $places $name]} {
        set pins_before {}
    } else {
        set pins_before [dict get $pins $name]
    }
    if {![dict exists $places $name] || ![same_footprint [dict get $places $name] [cell_place $inst]]} {
        incr changed_cells
        foreach net [concat [dict values $pins_now] [dict values $pins_before]] {
            dict set changed $net 1
        }
        continue
    }
    foreach pin [lsort -unique [concat [dict keys $pins_now] [dict keys $pins_before]]] {
        set before [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : ""}]
        set now [expr {[dict exists $pins_now $pin] ? [dict get $pins_now $pin] : ""}]
        if {$before ne $now} {
            foreach net [list $before $now] {
                if {$net ne ""} {
                    dict set changed $net 1
                }
            }
        }
    }
}
dict for {name place} $places {
    if {[$block findInst $name] eq "NULL"} {
        incr changed_cells
        foreach net [dict values [dict get $pins $name]] {
            dict set changed $net 1
        }
    }
}
puts "eco_route: $changed_cells cells added, removed, moved or resized, [dict size $changed] nets changed"

# Destroy the changed wires and route those nets globally
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# Congestion is allowed because the incremental router otherwise also routes
# again every net through a congested cell and drops its wire.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_route_congestion.rpt

# Hold every other wire as it was
# The detailed router rips up any routed net near a violation from its fourth
# iteration on, but not a net whose wire is FIXED. So each kept net gets back
# its noted wire with that type, which also restores any wire that the global
# router dropped.
set kept 0
set restored 0
dict for {name shapes} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr restored
    }
    write_wire $net $shapes FIXED
    incr kept
}
puts "eco_route: $kept nets held with FIXED wires, $restored of them restored after the global router"

# List the changed nets
set file [open $build/8_eco_route_nets.txt w]
set routable 0
foreach name [lsort [dict keys $changed]] {
    puts $file $name
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr routable
    }
}
close $file
puts "eco_route: $routable changed nets to route, listed with the others in $build/8_eco_route_nets.txt"

# Route the changed nets in detail, releasing held nets where the router fails
# The changed nets' guides pass through full gcells, and against held wires
# the router may not clear every violation there, since it cannot move a held
# net. Round 1 stops after 8 iterations and round 2 after 12. After a round
# with violations, every held signal net that a violation names, and every
# held signal net with a guide on the violation's layer in its gcell, is
# released (its wire destroyed) and joins the changed nets, and the next
# round routes all changed nets again. Each round's violations are read from
# the router's report, which must give the router's own count.
set gcell 570
set route_start [clock seconds]
set released [dict create]
set round_violations {}
foreach {round iterations} {1 8 2 12 3 30} {
    detailed_route -output_drc $reports/eco_route_violations_$round.rpt -droute_end_iter $iterations -verbose 1
    set violations [drt::detailed_route_num_drvs]
    lappend round_violations $violations
    puts "eco_route: round $round left $violations violations after [expr {[clock seconds] - $route_start}] s"
    if {$violations == 0 || $round == 3} {
        break
    }
    set release [dict create]
    set spots [dict create]
    foreach marker [violation_report $reports/eco_route_violations_$round.rpt $violations] {
        lassign $marker names layer x1 y1 x2 y2
        foreach name $names {
            set net [find_net $block $name]
            if {$net eq "NULL"} {
                utl::error FLW 56 "net $name of round $round's violations is not in the database"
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
        if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            set hit 0
            for {set gx [expr {[$box xMin] / $gcell}]} {$gx * $gcell < [$box xMax]} {incr gx} {
                for {set gy [expr {[$box yMin] / $gcell}]} {$gy * $gcell < [$box yMax]} {incr gy} {
                    if {[dict exists $spots $layer,$gx,$gy]} {
                        set hit 1
                    }
                }
            }
            if {$hit} {
                dict set release [$net getName] 1
                break
            }
        }
    }
    foreach name [dict keys $release] {
        dict set released $name 1
        dict set changed $name 1
    }
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco_route: round $round released [dict size $release] held nets, $by_name named by its violations\
        and the rest with a guide at [dict size $spots] of their layers and gcells;\
        [dict size $changed] changed nets go to round [expr {$round + 1}]"
}
file copy -force $reports/eco_route_violations_$round.rpt $reports/eco_route_violations.rpt
set route_seconds [expr {[clock seconds] - $route_start}]
puts "eco_route: detailed route left $violations violations in $route_seconds s,\
    [dict size $released] held nets released"

# List the changed nets, released ones included
set file [open $build/8_eco_route_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
write_db $build/8_1_eco_routed.odb
write_summary $reports/eco_route_edit.txt [list setup_wns_before_ps $setup_wns setup_tns_before_ps $setup_tns \
    hold_wns_before_ps $hold_wns hold_wns_ss_before_ps $hold_wns_ss slew_misses_before $slew_misses \
    cap_misses_before $cap_misses changed_cells $changed_cells changed_nets [dict size $changed] \
    routable_nets $routable released_nets [dict size $released] \
    round_violations [join $round_violations /] restored_wires $restored held_nets $kept drc $violations route_runtime_s $route_seconds \
    runtime_s [expr {[clock seconds] - $start}]]
