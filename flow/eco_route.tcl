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
source [file dirname [info script]]/eco_slew_split.tcl
source [file dirname [info script]]/eco_route_rounds.tcl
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

# Repair slew
# Each net with a load over the 320 ps limit at SS gets a buffer on its
# routed wire from the driver to the farthest such load, at the point from
# 30 to 70% of that wire's length with the most free row area round it, and
# the buffer drives those loads (flow/eco_slew_split.tcl). The misses left
# after the threshold voltage ECO are on nets whose routes detour round the
# crowded region west of the notch (lsu_st_data[60]'s port buffer's net runs
# 209 um for 67 um of half perimeter on eco-14). The resizer's own slew
# buffers went by the pins' places, into that region, where their routes did
# not converge against held wires (runs eco-route-2 to eco-route-4 and
# eco-route-10 to eco-route-11). On the old wire, the two new nets can take
# its tracks again. Halfway along it, the detailed placer moved a buffer
# 5.7 um, among cells at 87% of the row area, and the first round of the
# route left 11 violations there (run eco-route-13).
set slew_buffers [split_slew_nets 320 BUFx4f_ASAP7_75t_L eco_slew]
puts "eco_route: [llength $slew_buffers] slew buffers inserted"

# Repair hold
# Setup is met by only a few ps, so the hold buffers keep 5 ps of setup slack
# for the wires that they will get.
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

# Route again the nets of the detailed route's last violations
# Route-14 left 3 M4 spacings to the notch's obstruction, at the landings of
# V3 vias on the last free M3 track before the notch's west edge, and the
# mending stage's route of the whole database stopped with DRT-1231 on a pin
# far from them. Their two nets are routed again here with the changed ones,
# against the held wires.
set file [open $reports/route_mend_drc.txt]
if {![regexp -line {^drc (\d+)$} [read $file] -> mend_drc]} {
    utl::error FLW 73 "$reports/route_mend_drc.txt gives no violation count"
}
close $file
set notch_edge 0
if {$mend_drc > 0} {
    foreach marker [violation_report $reports/route_mend_violations.rpt $mend_drc] {
        lassign $marker - layer x1 y1 x2 y2
        set half [expr {[[$block getDieArea] xMax] / 2}]
        if {$layer eq "M4" && [ord::microns_to_dbu $x2] == $half && [ord::microns_to_dbu $y1] >= $half} {
            incr notch_edge
        }
        foreach name [lindex $marker 0] {
            set net [find_net $block $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
                puts "eco_route: [$net getName] routed again for a violation of the detailed route on [lindex $marker 1]"
            }
        }
    }
}

# Close the last free M3 track before the notch's west edge while routing
# Routed again against the held wires in round 1 of eco-route-18, both nets
# put V3 vias on that track again, at other places along the edge, with the
# same spacing of their M4 landings to the notch's obstruction. No held wire
# uses the track there. The obstruction is removed by the wire check
# (flow/eco_route_check.tcl), so that the views keep the floorplan's.
if {$notch_edge > 0} {
    set m3 [[ord::get_db_tech] findLayer M3]
    set free [lsort -integer [lmap x [[$block findTrackGrid $m3] getGridX] \
        {expr {$x < $half - [$m3 getWidth] ? $x : [continue]}}]]
    set track [lindex $free end-1]
    set die [$block getDieArea]
    odb::dbObstruction_create $block $m3 [expr {$track - [$m3 getWidth] / 2}] $half $half [$die yMax]
    puts "eco_route: M3 track at [ord::dbu_to_microns $track] um closed along the notch's west edge\
        for $notch_edge violations of the detailed route there"
}

# Route again the nets of pins without an access point in an earlier attempt
if {[file exists $build/8_eco_route_access.txt]} {
    set file [open $build/8_eco_route_access.txt]
    foreach pin [split [string trim [read $file]] "\n"] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ ""} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 74 "pin $pin of DRT-1231 has no net"
        }
        dict set changed [[$iterm getNet] getName] 1
        puts "eco_route: [[$iterm getNet] getName] routed again, since $pin had no access point"
    }
    close $file
}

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
restore_split_guides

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
# Round 1 routes the changed nets here; rounds 2 and 3 each run in a session
# of their own (flow/eco_route_round.tcl), since the detailed router keeps
# its own copy of the design from its first run in a session and does not
# see wires destroyed after it: in run eco-route-14 the nets released after
# round 1 were not routed again, rounds 2 and 3 reported round 1's two
# violations on their old wires, and the stage ended with 24 nets without a
# wire. The rounds and the release of held nets are in
# flow/eco_route_rounds.tcl.
set figures [list setup_wns_before_ps $setup_wns setup_tns_before_ps $setup_tns \
    hold_wns_before_ps $hold_wns hold_wns_ss_before_ps $hold_wns_ss slew_misses_before $slew_misses \
    cap_misses_before $cap_misses changed_cells $changed_cells routable_nets $routable \
    restored_wires $restored held_nets $kept]
route_round $block $build $reports 1 $changed {} {} 0 $figures $start
