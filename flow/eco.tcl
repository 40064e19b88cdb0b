# Timing ECO of tcu: threshold voltage swaps in place, chosen here and
# applied by scripts/eco_apply.py

set build $::env(BUILD)/tcu
set reports $build/reports
set start [clock seconds]
set_thread_count $::env(THREADS)
read_db $build/6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/final_report.tcl
set block [ord::get_db_block]

# Time on the routed parasitics
# The SPEF written by the finishing stage is read, since extracting here would
# drop the router's patches from the database that this stage writes.
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
lassign [slack_figures] setup_wns setup_tns hold_wns
puts "eco: routed, setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps"

# Note each cell's master, width and place
set cells_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew by faster threshold voltages
# Each pin over the library's 320 ps limit at SS has the cell that drives its
# net swapped to SLVT, registers included, since a cell of another threshold
# voltage keeps its outline and every wire stays. Ports and SLVT drivers are
# left, and the count of pins still over the limit is reported. Hold is
# repaired after this, and never slows a cell swapped here.
proc slew_violators {} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 320.0} {
            lappend pins $pin
        }
    }
    return $pins
}

set slew_cells [dict create]
set violators [slew_violators]
puts "eco: [llength $violators] pins over the slew limit"
foreach pin $violators {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t)(_R|_L)$} $master -> stem flavor]} {
        continue
    }
    if {[get_lib_cells -quiet */${stem}_SL] ne ""} {
        dict set slew_cells [get_full_name $cell] [list $cell ${stem}_SL]
    }
}
dict for {name choice} $slew_cells {
    lassign $choice cell target
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
}
set left [llength [slew_violators]]
puts "eco: [dict size $slew_cells] drivers swapped to SLVT for slew, $left pins left over the limit"

# Repair hold by slower threshold voltages
# The resizer repairs hold only with buffers, which need routing. From each
# register input within 5 ps of a hold miss, the data path is walked back
# along the input with the least hold slack to the first cell whose setup
# slack at SS is at least 40 ps, and that cell goes to the next slower
# threshold voltage. The launching register of a scan hop is a candidate too,
# since the hop has no logic. Where no such cell is found, the capturing
# register is slowed, whose hold time is shorter in RVT. The 5 ps cover the
# difference to sign-off's own extraction, which on eco-7 read two input-port
# hold paths at -3.6 and -3.1 ps that this stage did not flag. Each round
# times the block again.
proc hold_candidate {endpoint} {
    set pin $endpoint
    for {set stage 0} {$stage < 4} {incr stage} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return ""
        }
        if {![dict exists $::slew_cells [get_full_name $cell]]
                && [regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> stem flavor]} {
            set target $stem[dict get {_SL _L _L _R} $flavor]
            set setup_slack [get_property $driver slack_max]
            if {$setup_slack ne "" && $setup_slack >= 40 && [get_lib_cells -quiet */$target] ne ""} {
                return [list $cell $target]
            }
        }
        if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
            return ""
        }
        set pin ""
        set least ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set slack [get_property $input slack_min]
            if {$slack ne "" && ($least eq "" || $slack < $least)} {
                set least $slack
                set pin $input
            }
        }
        if {$pin eq ""} {
            return ""
        }
    }
    return ""
}

proc capture_candidate {endpoint} {
    set cell [get_cells -of_objects $endpoint]
    set master [get_property $cell ref_name]
    if {[dict exists $::slew_cells [get_full_name $cell]] || ![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> stem flavor]} {
        return ""
    }
    set target $stem[dict get {_SL _L _L _R} $flavor]
    if {[get_lib_cells -quiet */$target] eq ""} {
        return ""
    }
    foreach pin [get_pins -of_objects $cell] {
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack ne "" && $setup_slack < 40} {
            return ""
        }
    }
    return [list $cell $target]
}

for {set round 1} {$round <= 6} {incr round} {
    set chosen [dict create]
    foreach endpoint [all_registers -data_pins] {
        set slack [get_property $endpoint slack_min]
        if {$slack eq "" || $slack >= 5} {
            continue
        }
        set choice [hold_candidate $endpoint]
        if {$choice eq ""} {
            set choice [capture_candidate $endpoint]
        }
        if {$choice ne ""} {
            dict set chosen [get_full_name [lindex $choice 0]] $choice
        }
    }
    dict for {name choice} $chosen {
        lassign $choice cell target
        replace_cell $cell [lindex [get_lib_cells */$target] 0]
    }
    set swapped [dict size $chosen]
    lassign [slack_figures] setup_wns setup_tns hold_wns
    puts "eco: hold round $round, $swapped cells slowed, setup WNS $setup_wns ps, hold WNS $hold_wns ps"
    if {$swapped == 0} {
        break
    }
}

# Slow the launching leaf of a scan hop that still misses hold
# A scan hop has no logic to slow, and where both registers are RVT already
# the walk above finds nothing. Slowing the launching register's leaf buffer
# to RVT delays its whole leaf a little. On eco-10 this took hold at FF from
# -5.8 to +0.9 ps with setup unchanged (trial eco-11). A swap that leaves
# setup or hold worse than before it is taken back.
set leaf_swaps 0
foreach endpoint [all_registers -data_pins] {
    set slack [get_property $endpoint slack_min]
    if {$slack eq "" || $slack >= 0} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $endpoint] -filter "direction == output"]
    if {[llength $driver] != 1 || ![[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isSequential]} {
        continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/CLK]
    set leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $leaf] != 1} {
        continue
    }
    set cell [get_cells -of_objects $leaf]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF.*_ASAP7_75t)(_SL|_L)$} $master -> stem flavor]} {
        continue
    }
    lassign [slack_figures] setup_before tns_before hold_before
    replace_cell $cell [lindex [get_lib_cells */${stem}_R] 0]
    lassign [slack_figures] setup_after tns_after hold_after
    if {$setup_after < min($setup_before, 0.0) || $hold_after < $hold_before} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts "eco: [get_full_name $cell] kept at $master"
    } else {
        incr leaf_swaps
        puts "eco: [get_full_name $cell] slowed to RVT, setup WNS $setup_after ps, hold WNS $hold_after ps"
    }
}
puts "eco: $leaf_swaps leaf buffers of scan hops slowed"

# Repair setup by threshold voltage swaps alone
# A cell of another threshold voltage has the same outline and pins, so every
# wire stays as it is and no routing is needed. The global route is opened
# only because the resizer reports each swap to it. Sizing and buffers are
# left out: a routed ECO that added them rerouted the whole block (run eco-1).
# Registers keep their threshold voltage: a faster register shortens the
# scan path to the next register of its chain, which has no logic between,
# and a first run that swapped registers too took hold at FF from -17.3 to
# -43.0 ps (u_tags.g_line[13].thread_q to the next thread register's SI).
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend registers $inst
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "vt_swap" -skip_last_gasp
foreach inst $registers {
    $inst setDoNotTouch 0
}
puts "eco: [llength $registers] registers kept out of the swaps"


# Write the swaps
# They are applied to the routed database in a session of their own
# (scripts/eco_apply.py): in this one, the global router's callbacks dropped
# the wires of the 393 nets around the swapped cells (run eco-3), and without
# them the resizer cannot run.
set file [open $build/7_eco_swaps.txt w]
set swaps 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        incr changed
    } elseif {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
        puts $file "$name [dict get $masters_before $name] [[$inst getMaster] getName]"
        incr swaps
    }
}
close $file
if {$changed > 0} {
    utl::error FLW 7 "$changed cells were added, moved or resized, which would need routing"
}
puts "eco: $swaps threshold voltage swaps written to $build/7_eco_swaps.txt"
