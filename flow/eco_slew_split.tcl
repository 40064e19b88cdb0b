# Slew repair by a buffer at the routed wire's midpoint

# Path of a routed wire from one pin to another
# The wire is read as a graph: each point of a path is a node, joined to the
# point before it in that path, and points at the same place join across
# layers (the vias). Each pin takes the wire's node nearest to its shapes'
# centre. The path between the two nodes is found by least wire length and
# returned as its points, each with its wire length from the first pin, in
# DBU.
proc wire_path {net from_iterm to_iterm} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set nodes [dict create]
    set edges [dict create]
    set segments {}
    set previous ""
    foreach shape [split [wire_shapes $wire] ";"] {
        set values [lassign $shape kind]
        switch $kind {
            path {
                set previous ""
            }
            point {
                set node [join [lrange $values 0 1] ,]
                dict set nodes $node 1
                if {$previous ne "" && $previous ne $node} {
                    lassign [split $previous ,] x1 y1
                    lassign [split $node ,] x2 y2
                    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                    dict lappend edges $previous [list $node $length]
                    dict lappend edges $node [list $previous $length]
                    lappend segments [list $x1 $y1 $x2 $y2]
                }
                set previous $node
            }
        }
    }
    # A branch may end inside another path's segment: join it to both ends
    foreach node [dict keys $nodes] {
        lassign [split $node ,] x y
        foreach segment $segments {
            lassign $segment x1 y1 x2 y2
            if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
                    || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
                foreach end [list "$x1,$y1" "$x2,$y2"] {
                    lassign [split $end ,] ex ey
                    set length [expr {abs($ex - $x) + abs($ey - $y)}]
                    dict lappend edges $node [list $end $length]
                    dict lappend edges $end [list $node $length]
                }
            }
        }
    }
    set ends {}
    foreach iterm [list $from_iterm $to_iterm] {
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set best ""
        set best_distance 0
        foreach node [dict keys $nodes] {
            lassign [split $node ,] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $node
                set best_distance $distance
            }
        }
        lappend ends $best
    }
    lassign $ends source target
    # Least wire length from the source (the wires have a few hundred nodes)
    set distance [dict create $source 0]
    set before [dict create]
    set open [list $source]
    while {[llength $open] > 0} {
        set node ""
        foreach candidate $open {
            if {$node eq "" || [dict get $distance $candidate] < [dict get $distance $node]} {
                set node $candidate
            }
        }
        set open [lsearch -all -inline -not -exact $open $node]
        if {$node eq $target} {
            break
        }
        if {![dict exists $edges $node]} {
            continue
        }
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set through [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                dict set before $next $node
                lappend open $next
            }
        }
    }
    if {![dict exists $distance $target]} {
        return ""
    }
    set path {}
    set node $target
    while {1} {
        lassign [split $node ,] x y
        set path [linsert $path 0 [list $x $y [dict get $distance $node]]]
        if {![dict exists $before $node]} {
            break
        }
        set node [dict get $before $node]
    }
    return $path
}

# Point at a given share of a path's length
proc path_point {path share} {
    set total [lindex $path end 2]
    set at [expr {$total * $share}]
    foreach point [lrange $path 1 end] previous [lrange $path 0 end-1] {
        lassign $previous x1 y1 d1
        lassign $point x2 y2 d2
        if {$d2 >= $at} {
            set fraction [expr {$d2 > $d1 ? ($at - $d1) / double($d2 - $d1) : 0.0}]
            return [list [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
        }
    }
    return [lrange [lindex $path end] 0 1]
}

# Cell and row area in bins of one micron
proc placement_bins {} {
    set block [ord::get_db_block]
    set bins [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        area_to_bins bins row $box
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
            continue
        }
        area_to_bins bins cell [$inst getBBox]
    }
    return $bins
}

proc area_to_bins {bins_name kind box} {
    upvar $bins_name bins
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    for {set bx [expr {$x1 / 1000}]} {$bx * 1000 < $x2} {incr bx} {
        for {set by [expr {$y1 / 1000}]} {$by * 1000 < $y2} {incr by} {
            set overlap [expr {(min($x2, ($bx + 1) * 1000) - max($x1, $bx * 1000))
                * double(min($y2, ($by + 1) * 1000) - max($y1, $by * 1000)) / 1e6}]
            dict set bins $kind,$bx,$by [expr {[dict exists $bins $kind,$bx,$by] ? [dict get $bins $kind,$bx,$by] + $overlap : $overlap}]
        }
    }
}

# Free row area within a window of 6 um round a point, in um2
proc free_area {bins x y} {
    set free 0.0
    set rows 0.0
    for {set bx [expr {$x / 1000 - 3}]} {$bx < $x / 1000 + 3} {incr bx} {
        for {set by [expr {$y / 1000 - 3}]} {$by < $y / 1000 + 3} {incr by} {
            set row [expr {[dict exists $bins row,$bx,$by] ? [dict get $bins row,$bx,$by] : 0.0}]
            set cell [expr {[dict exists $bins cell,$bx,$by] ? [dict get $bins cell,$bx,$by] : 0.0}]
            set free [expr {$free + max(0.0, $row - $cell)}]
            set rows [expr {$rows + $row}]
        }
    }
    return [list $free $rows]
}

# Split each net with a load over the slew threshold
# The buffer drives the net's loads over the threshold and stands on the
# routed wire from the driver to the farthest of them, where the old wire
# ran, so that both new nets can take its tracks again. Of the points from
# 30 to 70% of that wire's length, taken every micron, it goes to the one
# with the most free row area within 3 um, the nearer to halfway where equal,
# so that the detailed placer need not move it into a full region. Returns
# the names of the buffers.
proc split_slew_nets {threshold cell prefix} {
    set block [ord::get_db_block]
    set ::slew_splits [dict create]
    set loads [dict create]
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $threshold || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        dict lappend loads [get_full_name $net] [list [get_full_name $pin] $slew]
    }
    if {[dict size $loads] == 0} {
        return {}
    }
    set bins [placement_bins]
    set buffers {}
    set index 0
    dict for {net_name pins} $loads {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            utl::error FLW 61 "$net_name has a load over the slew limit and no single driver"
        }
        set db_net [sta::sta_to_db_net $net]
        set driver_iterm [sta::sta_to_db_pin $driver]
        set far ""
        foreach entry $pins {
            lassign $entry pin_name slew
            set path [wire_path $db_net $driver_iterm [sta::sta_to_db_pin [get_pins $pin_name]]]
            if {$path eq ""} {
                utl::error FLW 60 "no routed wire joins [get_full_name $driver] to $pin_name"
            }
            if {$far eq "" || [lindex $path end 2] > [lindex $far end 2]} {
                set far $path
            }
        }
        set length [lindex $far end 2]
        set best ""
        set steps [expr {max(1, int($length * 0.4 / 1000))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set share [expr {0.3 + 0.4 * $step / double($steps)}]
            lassign [path_point $far $share] x y
            lassign [free_area $bins $x $y] free rows
            set score [list $free [expr {-abs($share - 0.5)}]]
            if {$best eq "" || [lindex $score 0] > [lindex $best 0]
                    || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
                set best [list {*}$score $x $y $share]
            }
        }
        lassign $best free closeness x y share
        set name ${prefix}_$index
        set load_pins [get_pins [lmap entry $pins {lindex $entry 0}]]
        set old_guides {}
        foreach guide [$db_net getGuides] {
            lappend old_guides [list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] xMin] [[$guide getBox] yMin] \
                [[$guide getBox] xMax] [[$guide getBox] yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name $name -net_name ${name}_net
        set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $load_pins 0]]]
        dict set ::slew_splits $name [list [$db_net getName] [$new_net getName] $x $y $old_guides]
        puts "eco_route: $name on $net_name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um,\
            [format %.0f [expr {$share * 100}]]% along [format %.1f [expr {$length / 1000.0}]] um of wire,\
            [format %.1f $free] um2 free within 3 um, for\
            [join [lmap entry $pins {format "%s %.1f ps" {*}$entry}] ", "]"
        lappend buffers $name
        incr index
    }
    return $buffers
}

# Give both nets of each split the old net's global route
# The incremental global router routes the two nets of a split again, and
# against the held wires it took the driver's side of _06483_ from 159.5 um
# of wire to the farthest load to 322 um in all, with 771 ps of slew at the
# new buffer and -110.3 ps of setup (run eco-route-16). Each net of a split
# gets back the guides of the net before the split, which reach every one of
# its pins but the buffer's, and the gcells from the buffer to the point of
# the old wire where it was put, on M1 to M7. On M1 to M4 alone, that box did
# not meet the old guides where the wire ran on M5 or above, and the detailed
# router stopped with DRT-0218 (run eco-route-18).
proc restore_split_guides {} {
    set block [ord::get_db_block]
    set tech [[$block getDb] getTech]
    dict for {name split} $::slew_splits {
        lassign $split driver_net new_net x y old_guides
        set gcell 570
        foreach net_name [list $driver_net $new_net] {
            set net [$block findNet $net_name]
            set buffer ""
            foreach iterm [$net getITerms] {
                if {[string match ${name}* [[$iterm getInst] getName]]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq ""} {
                utl::error FLW 64 "net $net_name of split $name has no pin on its buffer"
            }
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            foreach entry $old_guides {
                lassign $entry layer via_layer x1 y1 x2 y2 congested to_term jumper
                set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
                $guide setIsConnectedToTerm $to_term
                $guide setIsJumper $jumper
            }
            set box [$buffer getBBox]
            set x1 [expr {(min([$box xMin], $x) / $gcell - 1) * $gcell}]
            set y1 [expr {(min([$box yMin], $y) / $gcell - 1) * $gcell}]
            set x2 [expr {(max([$box xMax], $x) / $gcell + 2) * $gcell}]
            set y2 [expr {(max([$box yMax], $y) / $gcell + 2) * $gcell}]
            foreach level {1 2 3 4 5 6 7} {
                set layer [$tech findLayer M$level]
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
            }
            puts "eco_route: $net_name given the [llength $old_guides] guides of the net before split $name"
        }
    }
}
