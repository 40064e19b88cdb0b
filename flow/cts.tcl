# Clock tree of tcu

set build $::env(BUILD)/tcu
set reports $build/reports
file mkdir $reports
set start [clock seconds]
set_thread_count $::env(THREADS)
read_db $build/4_scan_stitch.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/final_report.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They are hung on an early branch of the register
# tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins [dict create]
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend sram_clock_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        $iterm disconnect
    }
}
puts "cts: clock pins of [dict size $sram_clock_pins] SRAMs taken off clk"
estimate_parasitics -placement

# Build the trees
# SLVT buffers keep the insertion delay short. Dummy loads are left out
# because the tree builder looks them up in the fast corner's Liberty and
# stops (CTS-0118). The tree nets get no double-spacing rule, because with
# it on 195 nets global routing kept 7 overflows around the tags after 50
# iterations, and without it routed clean in 13.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list [lrange $tree_buffers 0 2] \
    -sink_clustering_enable \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none

# Drive the root from the clock pin
# The tree's root buffer sits in the middle of the die, and the port's weak
# driver would otherwise charge the 70 um of wire to it, which cost 120 ps of
# insertion on global route parasitics.
set clock_pin [[$block findBTerm clk] getBBox]
insert_buffer -net [get_nets clk] -buffer_cell BUFx16f_ASAP7_75t_SL -buffer_name clk_root_buffer \
    -net_name clk_root -location [list [ord::dbu_to_microns [$clock_pin xMin]] \
    [ord::dbu_to_microns [expr {[[$block getCoreArea] yMax] - 1000}]]]
detailed_placement
estimate_parasitics -placement

# Arrivals of the clk registers, grouped by clock gate
# Walks each register's clock back to the port and files it under the first
# clock gate on the way, or under the root if there is none.
proc clock_groups {} {
    set groups [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        set iterm [sta::sta_to_db_pin $pin]
        if {$arrival eq "" || abs($arrival) > 1e6 || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        set group root
        while {[$net getBTerms] eq ""} {
            set inst [[$net getFirstOutput] getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set group [$inst getName]
                break
            }
            set net [[$inst findITerm A] getNet]
        }
        dict lappend groups $group $arrival
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock pins of the clk registers on port paths
proc port_register_pins {} {
    set registers [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set inputs [get_ports -filter "direction == input" {lsu_* snp_* rf_* l2_* cmp_* scan_in* scan_en test_mode}]
    set found [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return [dict values $found]
}

# Ungated nets driven by tree buffers, with their arrival and pin places
proc tree_sources {tree_buffers} {
    set sources {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
            || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
            continue
        }
        set upstream $net
        while {[$upstream getBTerms] eq "" && [$upstream getFirstOutput] ne "NULL"} {
            set inst [[$upstream getFirstOutput] getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                break
            }
            set upstream [[$inst findITerm A] getNet]
        }
        if {[$upstream getBTerms] eq "" || [[lindex [$upstream getBTerms] 0] getName] ne "clk"} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend points $x $y
        }
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend sources [list [$net getName] [get_property $pin arrival_max_rise] $points]
    }
    return $sources
}

# The latest source that arrives by the given time within a distance of a place
proc nearby_source {sources latest x y {radius 20}} {
    set best ""
    foreach source $sources {
        lassign $source name arrival points
        if {$arrival > $latest} {
            continue
        }
        set distance 1e9
        foreach {point_x point_y} $points {
            set distance [expr {min($distance, abs($point_x - $x) + abs($point_y - $y))}]
        }
        if {[ord::dbu_to_microns $distance] <= $radius && ($best eq "" || $arrival > [lindex $best 1])} {
            set best [list $name $arrival]
        }
    }
    return [lindex $best 0]
}

# Balance the clock gates
# The gated subtrees are balanced only coarsely against the rest. A gate whose
# registers arrive more than 12 ps after the mean moves its clock pin to a
# nearby tree net that arrives that much earlier. A gate more than 12 ps
# ahead gets a buffer in front of its clock pin. Both repeat round by round,
# so that the port registers end within 30 ps of the mean.
# On cts-10 the rounds did not settle: the register skew went 115.3, 80.2,
# 131.3, 137.5 and 120.7 ps, and the stage ended with the check gates of the
# tag lines 40 to 48 ps late. A round that leaves the register skew larger
# than the round before is now taken back, and the balancing stops there; the
# port registers are then balanced on their own below. Trials on cts-10's
# placement:
#  - cts-11a, each tree net taking one moved gate a round: 33 gates moved and
#    the port registers went from 64.8 to 129.1 ps off the mean, since the
#    other gates then moved to much earlier nets.
#  - cts-11b, taking back a round that moved the port registers further off:
#    it stopped after round 3 with the register skew at 131.3 ps; after the
#    stage the skew was 144.5 ps against 133.2, hold repair put a 166 ps delay
#    cell on a path to a tag line's clock gate, and setup was -22.4 ps.

# Offsets of the port registers from the mean of all clk registers
proc port_spread {} {
    set clk_mean [mean [concat {*}[dict values [clock_groups]]]]
    set worst 0.0
    foreach pin [port_register_pins] {
        set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $clk_mean))}]
    }
    return $worst
}

# Take back the moves and buffers of one round
proc undo_round {moves buffer_prefix} {
    set block [ord::get_db_block]
    foreach {gate net} $moves {
        set clock_pin [[$block findInst $gate] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [$block findNet $net]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match ${buffer_prefix}* [$inst getName]]} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
    }
    return $removed
}

proc register_skew {} {
    set all [concat {*}[dict values [clock_groups]]]
    return [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
}

set skew_before ""
set last_moves {}
for {set round 1} {$round <= 6} {incr round} {
    set groups [clock_groups]
    set all [concat {*}[dict values $groups]]
    set clk_mean [mean $all]
    set skew [register_skew]
    puts "cts: round $round, mean [format %.1f $clk_mean] ps, latest [format %.1f [tcl::mathfunc::max {*}$all]] ps,\
        skew [format %.1f $skew] ps, port registers within [format %.1f [port_spread]] ps of the mean"
    if {$skew_before ne "" && $skew >= $skew_before} {
        set removed [undo_round $last_moves clock_delay_r[expr {$round - 1}]_]
        estimate_parasitics -placement
        puts "cts: round [expr {$round - 1}] taken back ([expr {[llength $last_moves] / 2}] moves,\
            $removed buffers), skew [format %.1f [register_skew]] ps,\
            port registers within [format %.1f [port_spread]] ps of the mean"
        break
    }
    set skew_before $skew
    set sources [tree_sources $tree_buffers]
    set late {}
    set early {}
    dict for {gate arrivals} $groups {
        set offset [expr {[mean $arrivals] - $clk_mean}]
        if {$gate ne "root" && $offset > 12} {
            lappend late $gate $offset
        } elseif {$gate ne "root" && $offset < -12} {
            lappend early $gate
        }
    }

    # Advance the late gates
    set last_moves {}
    foreach {gate offset} $late {
        set clock_pin [[$block findInst $gate] findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        set pin_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
        set source [nearby_source $sources [expr {$pin_arrival - $offset}] $x $y]
        if {$source ne ""} {
            lappend last_moves $gate [[$clock_pin getNet] getName]
            $clock_pin disconnect
            $clock_pin connect [$block findNet $source]
        }
    }
    set advanced [expr {[llength $last_moves] / 2}]
    if {$advanced > 0} {
        estimate_parasitics -placement
    }

    # Delay the early gates
    foreach gate $early {
        insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell BUFx2_ASAP7_75t_SL \
            -buffer_name clock_delay_r${round}_ -net_name clock_delay_net_r${round}_
    }
    puts "cts: round $round, $advanced clock gates advanced, [llength $early] delayed"
    if {$advanced + [llength $early] == 0} {
        break
    }
    estimate_parasitics -placement
}

# Delay the early port registers
# A register on a port path that arrives more than 25 ps ahead of the mean,
# such as one on a short branch near the root, gets a buffer of its own.
# Advance the late port registers
# A port register more than 25 ps after the mean usually hangs at the far end of
# its clock gate's subtree. Its leaf buffer is fed from the net one stage
# further up the same subtree instead, which skips a buffer and never crosses
# a clock gate.
# Each net takes at most one moved leaf a pass. On cts-10 all 16 leaves of
# u_snapshot.u_capture_gate moved onto the gate's output, which then drove
# 28.2 fF with a 175.5 ps edge and 100.8 ps of delay at SS, and the gate's
# 133 registers ended 77.8 ps after the register mean; sign-off read its port
# registers 63.2 ps late (signoff-6).
# Both steps run once after the clock gates are balanced and again after the
# slow leaves are split, since a split puts a buffer in front of the far
# registers of a gate's leaf.
proc balance_port_registers {tree_buffers} {
    set block [ord::get_db_block]
    set clk_mean [mean [concat {*}[dict values [clock_groups]]]]
    set pulled 0
    foreach pin [port_register_pins] {
        if {[get_property $pin arrival_max_rise] < $clk_mean - 25} {
            insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name clock_delay \
                -net_name clock_delay_net
            incr pulled
        }
    }
    puts "cts: $pulled port registers delayed"

    set late_leaves [dict create]
    set targets [dict create]
    foreach pin [port_register_pins] {
        if {[get_property $pin arrival_max_rise] <= $clk_mean + 25} {
            continue
        }
        set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$leaf eq "NULL" || [[[$leaf getInst] getMaster] getName] ni $tree_buffers} {
            continue
        }
        set upper [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
        if {$upper eq "NULL" || [[[$upper getInst] getMaster] getName] ni $tree_buffers} {
            continue
        }
        set target [[[$upper getInst] findITerm A] getNet]
        if {[dict exists $late_leaves [[$leaf getInst] getName]] || [dict exists $targets [$target getName]]} {
            continue
        }
        dict set late_leaves [[$leaf getInst] getName] $target
        dict set targets [$target getName] 1
    }
    dict for {name net} $late_leaves {
        set input [[$block findInst $name] findITerm A]
        $input disconnect
        $input connect $net
    }
    puts "cts: [dict size $late_leaves] leaf buffers of late port registers fed one stage earlier"
    detailed_placement
    estimate_parasitics -placement
}
balance_port_registers $tree_buffers

# Split slow clock leaves
# The tree builder leaves some leaf buffers far from part of their registers.
# On cts-6 a leaf of u_store_skid.head_clk spanned 54 um and its far registers
# saw a 145 ps edge at TT on the routed block. Each leaf whose registers see an
# edge slower than 55 ps at SS (about 50 ps at TT) has its loads split in two
# around the driver and the slowest load. The far group gets a copy of the
# leaf buffer on the same input, which keeps those registers at the same
# depth, where a buffer in front of them would delay them by a whole stage.
# A leaf driven by a clock gate gets a buffer instead.
# A load more than 40 um from its driver counts as slow whatever its estimate:
# on route-8, u_tags.g_line[16].thread_q sat 52 um from its BUFx16f leaf
# buffer, read under 55 ps at SS on placement parasitics and 86.1 ps at TT
# routed (signoff-5). Such loads rank by their distance. At 30 um, 42 more
# leaves of cts-9 would have been split, most of whose far loads routed
# within the limit.
proc slow_loads {net limit} {
    set slow {}
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        lassign [$iterm getAvgXY] found x y
        set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        if {$slew ne "" && $slew > $limit} {
            lappend slow [list $iterm $slew]
        } elseif {$distance > 40.0} {
            lappend slow [list $iterm [expr {$limit + $distance}]]
        }
    }
    return $slow
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc far_loads {net slowest} {
    lassign [[$net getFirstOutput] getAvgXY] found near_x near_y
    lassign [$slowest getAvgXY] found far_x far_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    for {set pass 0} {$pass < 10} {incr pass} {
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign $load iterm x y
            if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $near_x) + abs($y - $near_y)} {
                lappend far $load
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set far_x [expr {$sum_x / [llength $far]}]
        set far_y [expr {$sum_y / [llength $far]}]
    }
    return [list $far $far_x $far_y]
}

set split_nets [dict create]
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set copies 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"
                || [dict exists $split_nets [$net getName]] || ![drives_registers $net]} {
            continue
        }
        set slow [slow_loads $net 55.0]
        if {$slow eq ""} {
            continue
        }
        dict set split_nets [$net getName] 1
        lassign [far_loads $net [lindex [lsort -real -decreasing -index 1 $slow] 0 0]] far x y
        set pins {}
        foreach load $far {
            set iterm [lindex $load 0]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set input [$driver findITerm A]

        # Copy a tree buffer beside its far loads
        # insert_buffer puts the copy in front of them, and its input is then
        # moved to the input of the original.
        if {[string match BUF* $master] && $input ne "NULL" && [llength $far] < [llength [$net getITerms]] - 1} {
            insert_buffer -load_pins $pins -buffer_cell $master -buffer_name clock_copy -net_name clock_copy_net \
                -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
            set copy_net [[lindex $far 0 0] getNet]
            set copy_input [[[$copy_net getFirstOutput] getInst] findITerm A]
            $copy_input disconnect
            $copy_input connect [$input getNet]
            dict set split_nets [$copy_net getName] 1
            incr copies
            continue
        }

        # Buffer the far loads of a clock gate
        # A lone load, or a net whose loads are all far, gets its buffer halfway
        # along the wire.
        if {[llength $pins] == 1 || [llength $far] == [llength [$net getITerms]] - 1} {
            lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        set cell [expr {[llength $pins] > 8 ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
        insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name clock_split -net_name clock_split_net \
            -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
        incr buffers
    }
    puts "cts: round $round of leaf splits, $copies leaf buffers copied, $buffers buffers added"
    if {$copies + $buffers == 0} {
        break
    }
    detailed_placement
}
estimate_parasitics -placement

balance_port_registers $tree_buffers

# Size the clock gates
# The RTL instantiates every clock gate as the LVT ICGx2. Once the tree is
# final, a gate whose output edge is slower than 40 ps at SS takes the first
# of the SLVT x3, x4 and x5 gates that brings it under 40 ps, or the last. On
# cts-10 one gate was that slow (u_snapshot.u_capture_gate, 175.5 ps, see
# the port registers above), and the others drove one buffer each with 18
# to 24 ps.
set gate_sizes {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set sized 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set before [get_property [get_pins $name/GCLK] slew_max]
    if {$before <= 40} {
        continue
    }
    foreach size $gate_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set after [get_property [get_pins $name/GCLK] slew_max]
        if {$after <= 40} {
            break
        }
    }
    puts "cts: $name to $size, output edge [format %.1f $before] to [format %.1f $after] ps at SS"
    incr sized
}
puts "cts: $sized clock gates sized"
detailed_placement
estimate_parasitics -placement

# Hang each SRAM on an early branch
# The target is 70 ps ahead of the registers that feed the macro, kept within
# 65 to 75 ps ahead of the register mean. The clock pins are fed from the
# nearest tree net that arrives 60 ps before it.
set clk_mean [mean [concat {*}[dict values [clock_groups]]]]
set sources [tree_sources $tree_buffers]
set branches {}
dict for {macro pin_names} $sram_clock_pins {
    set inst [$block findInst $macro]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y

    # Find the registers that feed the macro
    set feeding {}
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    foreach startpoint [get_fanin -to $inputs -startpoints_only -flat] {
        set arrival [get_property $startpoint arrival_max_rise]
        if {[get_property $startpoint is_register_clock] && $arrival ne "" && abs($arrival) < 1e6} {
            lappend feeding $arrival
        }
    }
    set target [expr {max($clk_mean - 75, min($clk_mean - 65, [mean $feeding] - 70))}]

    foreach radius {20 40 80} {
        set source [nearby_source $sources [expr {$target - 60}] $x $y $radius]
        if {$source ne ""} {
            break
        }
    }
    if {$source eq ""} {
        utl::error FLW 4 "no tree net within 80 um of $macro arrives by [format %.1f [expr {$target - 60}]] ps"
    }
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect [$block findNet $source]
    }
    lappend branches $macro $source $target [mean $feeding] $x $y
}
estimate_parasitics -placement

# Buffer each SRAM's clock up to its target
# The two clock pins load 50 fF, so a large buffer drives them. Small buffers
# in front of it then add the delay that is missing, in steps measured on the
# first one. The count is rounded up from a third of a step, which keeps
# every SRAM within 60 to 80 ps ahead of the register mean. Parasitics are estimated again after each step, because the new
# nets have none until then.
set arrivals {}
set clock_buffers {}
foreach {macro source target feeding x y} $branches {
    set name [string map {. _} $macro]
    set load_pins [get_pins -of_objects [get_nets $source] -filter "full_name =~ $macro/*"]
    insert_buffer -load_pins $load_pins -buffer_cell BUFx16f_ASAP7_75t_SL \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    set pin_net [[[$block findInst $macro] findITerm [lindex [dict get $sram_clock_pins $macro] 0]] getNet]
    dict set clock_buffers $macro [[[$pin_net getFirstOutput] getInst] getName]
}
estimate_parasitics -placement
foreach {macro source target feeding x y} $branches {
    dict set arrivals $macro [get_property [get_pins $macro/[lindex [dict get $sram_clock_pins $macro] 0]] arrival_max_rise]
}
for {set pass 1} {$pass <= 2} {incr pass} {
    if {$pass == 2 && ![info exists step]} {
        break
    }
    set short {}
    foreach {macro source target feeding x y} $branches {
        set arrival [dict get $arrivals $macro]
        set count [expr {$pass == 1 ? ($arrival < $target - 5) : int(round(($target - $arrival) / $step + 0.3))}]
        set name [string map {. _} $macro]
        for {set index 1} {$index <= $count} {incr index} {
            insert_buffer -load_pins [get_pins [dict get $clock_buffers $macro]/A] -buffer_cell BUFx2_ASAP7_75t_SL \
                -buffer_name ${name}_clock_delay_${pass}_$index -net_name ${name}_clock_delay_net_${pass}_$index
        }
        if {$count > 0} {
            lappend short $macro
        }
    }
    estimate_parasitics -placement
    set steps {}
    foreach macro $short {
        set arrival [get_property [get_pins $macro/[lindex [dict get $sram_clock_pins $macro] 0]] arrival_max_rise]
        lappend steps [expr {$arrival - [dict get $arrivals $macro]}]
        dict set arrivals $macro $arrival
    }
    if {$pass == 1 && [llength $steps] > 0} {
        set step [mean $steps]
        puts "cts: one delay buffer adds [format %.1f $step] ps at the SRAM clock pins"
    }
}
foreach {macro source target feeding x y} $branches {
    puts "cts: $macro from $source, [format %.1f [dict get $arrivals $macro]] ps, target [format %.1f $target] ps,\
        registers feeding it at [format %.1f $feeding] ps"
}
detailed_placement

# Time the built tree
# The port budgets follow the mean register arrival once the clocks are
# propagated, so the constraints are read again.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-.*$} $sdc_log warning]} {
    utl::error FLW 2 "reading $::env(SDC) with the tree built: $warning"
}
estimate_parasitics -placement
lassign [slack_figures] setup_wns setup_tns hold_wns
puts "cts: before repair, setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps"

# Repair slew, capacitance, setup at SS and hold at FF
# Both corners are loaded, so each repair sees the corner that binds it. The
# slew and capacitance margins cover the routed wires that the estimate
# misses. Setup is repaired to 50 ps, short of the stage's margin, because a
# repair to 65 ps did not finish its first pass in 17 minutes (trial cts-8).
# Wires are buffered beyond 100 um. On eco-11, four of the five pins over the
# slew limit at SS were loads of one flop's net (load_head_addr[95]), 111 um
# of estimated wire at 238 ps that routed to 197 um at 377 ps, and the fifth
# was the far load of a 163 um estimated net that routed to 230 um with 99 ps
# of wire delay to it, read as 116 ps on the estimate. The slew margin alone
# would have missed the second.
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
repair_timing -setup -setup_margin 50 -repair_tns 100
set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]
repair_timing -hold -hold_margin $margin(hold) -max_buffer_percent 20
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before - $setup_cells}]
puts "cts: $setup_cells cells from setup repair, $hold_buffers hold buffers"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build/5_cts.odb

# Report timing and the tree
report_stage_paths $reports/cts
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 >> $reports/cts_skew.rpt

# Report clk arrivals by clock gate, at the SRAMs and at the port registers
set report [open $reports/cts_arrivals.rpt w]
set groups [clock_groups]
set all [lsort -real [concat {*}[dict values $groups]]]
set clk_mean [mean $all]
set insertion [lindex $all end]
set skew [expr {$insertion - [lindex $all 0]}]
puts $report [format "registers %d, mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    [llength $all] $clk_mean [lindex $all 0] $insertion $skew]
puts $report "\nclock gate, registers, mean, offset from the register mean (ps)"
dict for {gate arrivals} $groups {
    puts $report [format "%-45s %5d %7.1f %+7.1f" $gate [llength $arrivals] [mean $arrivals] \
        [expr {[mean $arrivals] - $clk_mean}]]
}
puts $report "\nSRAM clock pin, arrival, offset from the register mean (ps)"
set sram_offsets {}
dict for {macro pin_names} $sram_clock_pins {
    foreach pin_name $pin_names {
        set arrival [get_property [get_pins $macro/$pin_name] arrival_max_rise]
        lappend sram_offsets [expr {$arrival - $clk_mean}]
        puts $report [format "%-45s %7.1f %+7.1f" $macro/$pin_name $arrival [expr {$arrival - $clk_mean}]]
    }
}

set port_offsets {}
set port_misses 0
foreach pin [port_register_pins] {
    set offset [expr {[get_property $pin arrival_max_rise] - $clk_mean}]
    lappend port_offsets $offset
    if {abs($offset) > 30} {
        incr port_misses
        puts $report [format "port register %-45s %+7.1f" [get_full_name $pin] $offset]
    }
}
puts $report [format "\n%d port registers of clk, offsets %+.1f to %+.1f ps, %d beyond 30 ps" \
    [llength $port_offsets] [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets] \
    $port_misses]
close $report
puts "cts: clk mean [format %.1f $clk_mean] ps, insertion [format %.1f $insertion] ps, skew [format %.1f $skew] ps,\
    $port_misses port registers beyond 30 ps"

# Write the stage summary
lassign [slack_figures] setup_wns setup_tns hold_wns
write_summary $reports/cts_summary.txt [list cells [cell_count] \
    setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns {*}[corner_figures] \
    hold_buffers $hold_buffers clk_insertion_ps [format %.1f $insertion] clk_skew_ps [format %.1f $skew] \
    sram_offset_min_ps [format %.1f [tcl::mathfunc::min {*}$sram_offsets]] \
    sram_offset_max_ps [format %.1f [tcl::mathfunc::max {*}$sram_offsets]] \
    port_registers_beyond_30ps $port_misses runtime_s [expr {[clock seconds] - $start}]]
