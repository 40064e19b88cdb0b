# Route fix of tcu: the last routing violations of the routed ECO
#
# The routed ECO's detailed route counts only what its last iteration sees.
# On eco-route-18 it counted 1 violation, and sign-off's routing check
# found 3 (signoff-13): besides that M4 spacing of lsu_st_addr[1] to the
# notch's obstruction, an M3 short of net11773 across the held wire of
# _17850_ and an M4 corner spacing of net11826 to the held wire of _06561_.
# In each, a net that the ECO routed again meets a wire that it held. The
# router's check of the whole database (drt::check_drc) finds all three.
#
# Each step runs in a session of its own, since the detailed router keeps
# its own copy of the design from its first use in a session and does not
# see wires destroyed after it (flow/eco_route_rounds.tcl):
#   STEP=release  checks 8_eco_route.odb, releases the nets of each
#                 violation that names a net the ECO routed again or the
#                 notch's obstruction, leaves the ECO's other nets free to be
#                 routed again from their wires, holds every other wire
#                 (FIXED) and writes 9_1_route_fix.odb
#   STEP=route    PASS=1 routes in detail into 9_2_route_fixed.odb
#   STEP=again    PASS=k, from 2 to 4, releases the nets of the last
#                 violations of pass k-1, leaves their neighbours free,
#                 holds every other wire and writes
#                 9_<2k-1>_route_fix.odb, which STEP=route PASS=k routes into
#                 9_<2k>_route_fixed.odb, until a pass has nothing to release
#   STEP=finish   PASS=k, the last pass routed: checks that every held
#                 wire is as in 8_eco_route.odb,
#                 checks the whole database again, and writes
#                 9_route_fix.odb, .def, .v and .spef, the database that
#                 sign-off judges
#
# The router's check of the whole database also reports many violations
# that sign-off's routing check of the same database does not: 428 against
# 3 on eco-route-18, of which 9 name a net of the ECO or an obstruction.
# The first pass takes only those 9; the other 419 lie on held wires alone.

set build $::env(BUILD)/tcu
set reports $build/reports
set step $::env(STEP)
set_thread_count $::env(THREADS)
source [file dirname [info script]]/final_report.tcl
source [file dirname [info script]]/eco_route_wires.tcl
source [file dirname [info script]]/route_violations.tcl

# Router's check of the whole database: the violations, each as in
# violation_report, and the report that lists them
# The markers are not kept in the database.
proc check_routing {block report} {
    drt::check_drc -output_file $report -marker_name route_fix
    set category [$block findMarkerCategory route_fix]
    if {$category eq "NULL"} {
        utl::error FLW 80 "the router's check wrote no marker category"
    }
    set count [$category getMarkerCount]
    odb::dbMarkerCategory_destroy $category
    if {$count == 0} {
        return {}
    }
    return [violation_report $report $count]
}

# Square at the notch's inner corner that no M4 shape may enter while the
# released nets are routed
# lsu_st_addr[1] runs from its pin on the notch's west edge to a cell south
# of the notch, so it turns round the corner. In every round of eco-route-18
# the router put its V3 via at (70.173, 70.140) um, whose M4 landing stands
# 7 nm west and 48 nm south of the notch's obstruction: the obstruction is a
# wide shape, and the router reports the spacing but found no other route in
# 30 iterations. Closing M4 within two tracks (96 nm) of the corner keeps
# landings out of that reach. The square is removed again in STEP=finish.
proc corner_square {block} {
    set half [expr {[[$block getDieArea] xMax] / 2}]
    set side [expr {2 * [[[ord::get_db_tech] findLayer M4] getPitch]}]
    return [list [expr {$half - $side}] [expr {$half - $side}] $half $half]
}

# Obstructions of a block, each as layer and box
proc obstruction_keys {block} {
    set keys {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend keys [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $keys
}

# The nets that the routed ECO routed again
proc eco_nets {build} {
    set nets [dict create]
    set file [open $build/8_eco_route_nets.txt]
    foreach name [split [string trim [read $file]] "\n"] {
        dict set nets $name 1
    }
    close $file
    return $nets
}

switch $step {
release {
    read_db $build/8_eco_route.odb
    set block [ord::get_db_block]
    set eco [eco_nets $build]
    set markers [check_routing $block $reports/route_fix_check_before.rpt]
    puts "route_fix: the router's check of 8_eco_route.odb gives [llength $markers] violations"

    # Violations of the ECO's route: those that name a net that it routed
    # again, or an obstruction. The others lie on wires that the ECO held
    # and are not its; they are listed and left.
    set own {}
    set file [open $reports/route_fix_own.rpt w]
    set text [read [set in [open $reports/route_fix_check_before.rpt]]]
    close $in
    set blocks [lrange [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} $text] 0 end]
    if {[llength $blocks] != [llength $markers]} {
        utl::error FLW 81 "the router's report has [llength $blocks] entries for [llength $markers] violations"
    }
    foreach marker $markers entry $blocks {
        set names [lindex $marker 0]
        set mine [expr {[string match "*obstruction*" $entry]}]
        foreach name $names {
            set net [find_net $block $name]
            if {$net ne "NULL" && [dict exists $eco [$net getName]]} {
                set mine 1
            }
        }
        if {$mine} {
            lappend own $marker
            puts $file $entry
            puts "route_fix: [lindex $marker 1] at [lrange $marker 2 end] um, nets $names"
        }
    }
    close $file
    puts "route_fix: [llength $own] violations name a net that the routed ECO routed again or an obstruction"

    # Release the nets of those violations
    # Only the named nets lose their wires. Releasing with them every net
    # that has a guide on the violation's layer in its gcell (112 nets, as
    # the routed ECO's rounds do) and holding all other wires left 40
    # violations after 30 iterations (trial route-fix-1): west of the notch's
    # inner corner the held wires leave no room to route so many nets again.
    set released [dict create]
    foreach marker $own {
        foreach name [lindex $marker 0] {
            set net [find_net $block $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set released [$net getName] 1
            }
        }
    }

    # Close M4 over the corner square
    lassign [corner_square $block] x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] $x1 $y1 $x2 $y2
    puts "route_fix: M4 closed at the notch's inner corner, [ord::dbu_to_microns $x1] to\
        [ord::dbu_to_microns $x2] um, while routing"

    # Destroy the released wires, leave the ECO's nets free to be routed
    # again from their wires, and hold every other wire
    # The nets that the routed ECO routed again keep their wires as ROUTED,
    # so that the router may rip them up near a violation, as in the routed
    # ECO's later rounds. A released net without a wire has nothing to route.
    set held 0
    set destroyed [dict create]
    set free [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        set name [$net getName]
        if {$wire eq "NULL"} {
            continue
        }
        if {[dict exists $released $name]} {
            odb::dbWire_destroy $wire
            dict set destroyed $name 1
            dict set free $name 1
        } elseif {[dict exists $eco $name]} {
            write_wire $net [wire_shapes $wire] ROUTED
            dict set free $name 1
        } else {
            write_wire $net [wire_shapes $wire] FIXED
            incr held
        }
    }
    set file [open $build/9_route_fix_nets.txt w]
    puts $file [join [lsort [dict keys $free]] "\n"]
    close $file
    set file [open $build/9_route_fix_released_1.txt w]
    puts $file [join [lsort [dict keys $destroyed]] "\n"]
    close $file
    puts "route_fix: [dict size $destroyed] nets released, [expr {[dict size $free] - [dict size $destroyed]}]\
        of the routed ECO's nets free to be routed again, $held held with FIXED wires"
    write_summary $reports/route_fix_release.txt [list check_before [llength $markers] \
        eco_violations [llength $own] released_nets [dict size $destroyed] free_nets [dict size $free] \
        held_nets $held]
    write_db $build/9_1_route_fix.odb
}
route {
    # PASS k routes 9_<2k-1>_route_fix.odb into 9_<2k>_route_fixed.odb.
    set pass $::env(PASS)
    read_db $build/9_[expr {2 * $pass - 1}]_route_fix.odb
    set start [clock seconds]
    detailed_route -output_drc $reports/route_fix_violations_$pass.rpt -droute_end_iter 30 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    if {$violations == 0} {
        close [open $reports/route_fix_violations_$pass.rpt a]
    }
    puts "route_fix: pass $pass, the router counts $violations violations after\
        [expr {[clock seconds] - $start}] s"
    write_summary $reports/route_fix_route_$pass.txt [list router_violations_$pass $violations \
        route_runtime_${pass}_s [expr {[clock seconds] - $start}]]
    write_db $build/9_[expr {2 * $pass}]_route_fixed.odb
}
again {
    # A later pass: PASS 2 to 4 routes again the nets of the last
    # violations of the pass before, and leaves their neighbours free
    # The first pass (trial route-fix-2) left lsu_st_addr[1] with a V3 via on
    # the last free M3 track before the notch's west edge, at 73.16 um, whose
    # M4 landing stands 43 nm from the notch's obstruction; sign-off's
    # routing check found that alone. Closing that track in the first pass,
    # with the routed ECO's nets free, left 6 shorts south of the notch's
    # inner corner (trial route-fix-3), so it is closed in the later passes
    # only, as the routed ECO closes it (flow/eco_route.tcl).
    #
    # A pass takes the violations that the router's check of the pass
    # before's result finds on the nets released or free in it, with the added
    # obstructions removed. It leaves those that lie within 50 nm of a
    # boundary between the check's regions, in x or in y, at (7 j + 3.5)
    # gcells: there the check reports wires that it cuts (all 419 violations
    # of eco-route-18 that name no net of the ECO lie on wires held since
    # route-14, and sign-off's routing check found none of them). The
    # router's own report is not taken: its last violations after a pass lie
    # against the added obstructions, which are gone at the finish.
    #
    # The router does not count every violation of a routed net with a
    # FIXED wire: after eco-route-18 and after each later pass of trials
    # route-fix-4 and route-fix-5, where every other wire was FIXED, its
    # check found shorts of the routed nets with FIXED wires that the router
    # had not counted (signoff-16). In the first pass, where the routed
    # ECO's nets kept ROUTED wires, it missed none that sign-off found. Why
    # it misses them was not found. So every net with a guide on a layer and
    # gcell of a released net's guides keeps its wire as ROUTED, free to be
    # routed again, and only the others are held.
    set pass $::env(PASS)
    set before [expr {$pass - 1}]
    read_db $build/9_[expr {2 * $before}]_route_fixed.odb
    set block [ord::get_db_block]

    # Remove the obstructions added for the route before the check
    set original [odb::dbDatabase_create]
    odb::read_db $original $build/8_eco_route.odb
    set keys [obstruction_keys [[$original getChip] getBlock]]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lsearch -exact $keys $key] < 0} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    set released [dict create]
    set taken {}
    # The nets that the pass before released or left free
    set last [dict create]
    set lists [list 9_route_fix_released_$before.txt]
    lappend lists [expr {$before == 1 ? "9_route_fix_nets.txt" : "9_route_fix_free_$before.txt"}]
    foreach list $lists {
        set file [open $build/$list]
        foreach name [split [string trim [read $file]] "\n"] {
            dict set last $name 1
        }
        close $file
    }
    set gcell 570
    set markers [check_routing $block $reports/route_fix_check_$before.rpt]
    foreach marker $markers {
        lassign $marker names layer x1 y1 x2 y2
        set cut 0
        foreach {low high} [list $x1 $x2 $y1 $y2] {
            set low [expr {round($low * 1000)}]
            set high [expr {round($high * 1000)}]
            set j [expr {round((($low + $high) / 2.0 / $gcell - 3.5) / 7.0)}]
            set line [expr {(7 * $j + 3.5) * $gcell}]
            if {abs($low - $line) <= 50 && abs($high - $line) <= 50} {
                set cut 1
            }
        }
        set mine 0
        foreach name $names {
            set net [find_net $block $name]
            if {$net ne "NULL" && [dict exists $last [$net getName]]} {
                set mine 1
            }
        }
        if {$mine && !$cut} {
            lappend taken $marker
            foreach name $names {
                dict set released $name 1
            }
        }
    }
    foreach line $taken {
        puts "route_fix: pass $pass takes $line"
    }

    # Release the named signal nets that have a wire, leave their
    # neighbours free and hold every other wire
    set destroyed [dict create]
    foreach name [dict keys $released] {
        set net [find_net $block $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            dict set destroyed [$net getName] 1
        }
    }
    set spots [dict create]
    dict for {name -} $destroyed {
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            for {set gx [expr {[$box xMin] / $gcell}]} {$gx * $gcell < [$box xMax]} {incr gx} {
                for {set gy [expr {[$box yMin] / $gcell}]} {$gy * $gcell < [$box yMax]} {incr gy} {
                    dict set spots $layer,$gx,$gy 1
                }
            }
        }
    }
    set free [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
                || [dict exists $destroyed [$net getName]]} {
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
                dict set free [$net getName] 1
                break
            }
        }
    }
    set held 0
    if {[dict size $destroyed] > 0} {
        lassign [corner_square $block] x1 y1 x2 y2
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] $x1 $y1 $x2 $y2
        set m3 [[ord::get_db_tech] findLayer M3]
        set half [expr {[[$block getDieArea] xMax] / 2}]
        set free_tracks [lsort -integer [lmap x [[$block findTrackGrid $m3] getGridX] \
            {expr {$x < $half - [$m3 getWidth] ? $x : [continue]}}]]
        set track [lindex $free_tracks end-1]
        odb::dbObstruction_create $block $m3 [expr {$track - [$m3 getWidth] / 2}] $half $half \
            [[$block getDieArea] yMax]
        puts "route_fix: M4 closed at the notch's inner corner and the M3 track at\
            [ord::dbu_to_microns $track] um along the notch's west edge while routing"
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            if {[dict exists $destroyed [$net getName]]} {
                odb::dbWire_destroy $wire
            } elseif {[dict exists $free [$net getName]]} {
                write_wire $net [wire_shapes $wire] ROUTED
            } else {
                write_wire $net [wire_shapes $wire] FIXED
                incr held
            }
        }
    } else {
        set free [dict create]
    }
    set file [open $build/9_route_fix_free_$pass.txt w]
    puts $file [join [lsort [dict keys $free]] "\n"]
    close $file
    set file [open $build/9_route_fix_released_$pass.txt w]
    puts $file [join [lsort [dict keys $destroyed]] "\n"]
    close $file
    puts "route_fix: pass $pass releases [dict size $destroyed] nets, leaves [dict size $free] free,\
        $held held with FIXED wires"
    write_summary $reports/route_fix_release_$pass.txt [list check_$before [llength $markers] \
        released_nets_$pass [dict size $destroyed] free_nets_$pass [dict size $free]]
    write_db $build/9_[expr {2 * $pass - 1}]_route_fix.odb
}
finish {
    # DB may name another routed database (make checks-bad-route-fix).
    set start [clock seconds]
    set pass $::env(PASS)
    read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/9_[expr {2 * $pass}]_route_fixed.odb"}]
    set ::clock_tree_built 1
    source [file dirname [info script]]/timing.tcl
    set block [ord::get_db_block]
    set original [odb::dbDatabase_create]
    odb::read_db $original $build/8_eco_route.odb
    set original_block [[$original getChip] getBlock]

    # Remove the square
    set before [obstruction_keys $original_block]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lsearch -exact $before $key] < 0} {
            odb::dbObstruction_destroy $obstruction
            puts "route_fix: routing obstruction $key removed"
        }
    }
    if {[lsort [obstruction_keys $block]] ne [lsort $before]} {
        utl::error FLW 82 "FAIL the obstructions differ from those of 8_eco_route.odb"
    }

    # Every held wire is as before, and gets back ROUTED
    # 9_route_fix_nets.txt lists the first pass's released nets and the
    # routed ECO's nets, which were free to be routed again, and
    # 9_route_fix_released_<k>.txt each pass's released nets. PASS names the
    # last pass.
    set released [dict create]
    foreach list [concat 9_route_fix_nets.txt [lsort [glob -tails -directory $build \
            9_route_fix_released_*.txt 9_route_fix_free_*.txt]]] {
        set file [open $build/$list]
        foreach name [split [string trim [read $file]] "\n"] {
            if {$name ne ""} {
                dict set released $name 1
            }
        }
        close $file
    }
    set moved {}
    set kept 0
    foreach net [$original_block getNets] {
        set name [$net getName]
        if {[$net getWire] eq "NULL" || [dict exists $released $name]} {
            continue
        }
        set shapes [wire_shapes [$net getWire]]
        set now [$block findNet $name]
        if {$now eq "NULL" || [$now getWire] eq "NULL" || [wire_shapes [$now getWire]] ne $shapes} {
            lappend moved $name
            continue
        }
        write_wire $now $shapes ROUTED
        incr kept
    }
    if {[llength $moved] > 0} {
        utl::error FLW 83 "FAIL [llength $moved] held nets have another wire than in 8_eco_route.odb:\
            [lrange $moved 0 9]"
    }
    set unrouted {}
    dict for {name -} $released {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted] > 0} {
        utl::error FLW 84 "FAIL [llength $unrouted] released or free nets have no wire: [lrange $unrouted 0 9]"
    }
    set cells_now [llength [$block getInsts]]
    set cells_before [llength [$original_block getInsts]]
    if {$cells_now != $cells_before} {
        utl::error FLW 85 "FAIL $cells_now cells, and 8_eco_route.odb has $cells_before"
    }
    set rerouted 0
    dict for {name -} $released {
        set before [$original_block findNet $name]
        if {[wire_shapes [$before getWire]] ne [wire_shapes [[$block findNet $name] getWire]]} {
            incr rerouted
        }
    }
    puts "route_fix: $kept held wires kept exactly, $rerouted of [dict size $released] released or free nets\
        have another wire"

    # The router's check of the whole result, with the square removed
    set eco [eco_nets $build]
    set markers [check_routing $block $reports/route_fix_check_after.rpt]
    set own 0
    foreach marker $markers {
        foreach name [lindex $marker 0] {
            set net [find_net $block $name]
            if {$net ne "NULL" && ([dict exists $released [$net getName]] || [dict exists $eco [$net getName]])} {
                incr own
                puts "route_fix: left [lindex $marker 1] at [lrange $marker 2 end] um, nets [lindex $marker 0]"
                break
            }
        }
    }
    puts "route_fix: the router's check gives [llength $markers] violations, $own of them name a routed\
        or released net"

    write_db $build/9_route_fix.odb
    write_def $build/9_route_fix.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $build/9_route_fix.v
    write_verilog -include_pwr_gnd $build/9_route_fix_physical.v
    save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Layers/M8 false} -display_option {Layers/M9 false} $reports/route_fix.png

    # Time the result on extracted parasitics
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/9_route_fix.spef
    read_spef -corner ss $build/9_route_fix.spef
    read_spef -corner ff $build/9_route_fix.spef
    report_stage_paths $reports/route_fix
    lassign [slack_figures] setup_wns setup_tns hold_wns
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    puts "route_fix: extracted, setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps,\
        $slew_misses slew and $cap_misses capacitance misses"
    set figures {}
    foreach name [concat route_fix_release [lmap k [lsort [glob -tails -directory $reports \
            route_fix_route_*.txt route_fix_release_*.txt]] {file rootname $k}]] {
        set file [open $reports/$name.txt]
        lappend figures {*}[string map {"\n" " "} [string trim [read $file]]]
        close $file
    }
    write_summary $reports/route_fix_summary.txt [list cells [cell_count] {*}$figures kept_nets $kept \
        rerouted_nets $rerouted check_after [llength $markers] check_after_own $own setup_wns_ps $setup_wns setup_tns_ps $setup_tns \
        hold_wns_ps $hold_wns {*}[corner_figures] slew_misses $slew_misses cap_misses $cap_misses \
        finish_runtime_s [expr {[clock seconds] - $start}]]
}
default {
    utl::error FLW 86 "STEP $step is none of release, route and finish"
}
}
