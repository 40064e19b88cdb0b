# Abstract of tcu for chip integration

set handoff $::env(BUILD)/handoff
set start [clock seconds]
read_db $::env(BUILD)/tcu/$::env(FINAL).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the outline
# The floorplan obstructs every layer over the notch, which gives its corner.
set die [$block getDieArea]
set side [$die xMax]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die yMax] != $side || [llength $notch] != 1} {
    utl::error FLW 31 "the outline is not a square L with one notch"
}
lassign [lindex $notch 0] half notch_y notch_x_max notch_y_max
if {$notch_y != $half || $notch_x_max != $side || $notch_y_max != $side} {
    utl::error FLW 32 "the notch is not at the northeast corner"
}
puts "handoff: L of side [ord::dbu_to_microns $side] um with a notch of [ord::dbu_to_microns [expr {$side - $half}]] um"

# Offer the M8 straps as supply pins
# The grid makes pins of the M9 straps only. The M8 straps under them can
# take the top's grid too, so each becomes a pin shape of its net.
set strap_count 0
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr strap_count
            }
        }
    }
}
puts "handoff: $strap_count M8 straps added to the supply pins"

# Write the tool's abstract
# Its pins are kept. Its obstructions cover the whole bounding box, the notch
# too, so they are replaced below.
write_abstract_lef -bloat_occupied_layers $handoff/work/tcu_abstract.lef

# Format a length in um
proc um {dbu} {
    return [format %g [ord::dbu_to_microns $dbu]]
}

# Subtract intervals from a span
proc span_pieces {low high cuts} {
    set pieces {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low > $low} {
            lappend pieces [list $low [expr {min($cut_low, $high)}]]
        }
        set low [expr {max($low, $cut_high)}]
    }
    if {$low < $high} {
        lappend pieces [list $low $high]
    }
    return $pieces
}

# Obstruct the L on each signal layer
# The obstruction stops one track pitch short of each pin, on its sides and
# behind it, so that the top's router can reach the pin from outside.
set obs "  OBS\n"
foreach number {1 2 3 4 5 6 7} {
    set layer [$tech findLayer M$number]
    set pitch [$layer getPitch]
    set edge_pins {south {} east {} notch_south {} notch_west {} north {} west {}}
    set depth 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                set x_cut [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
                set y_cut [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
                if {[$box yMin] == 0} {
                    dict lappend edge_pins south $x_cut
                    set length [$box yMax]
                } elseif {[$box yMax] == $side} {
                    dict lappend edge_pins north $x_cut
                    set length [expr {$side - [$box yMin]}]
                } elseif {[$box xMin] == 0} {
                    dict lappend edge_pins west $y_cut
                    set length [$box xMax]
                } elseif {[$box xMax] == $side} {
                    dict lappend edge_pins east $y_cut
                    set length [expr {$side - [$box xMin]}]
                } elseif {[$box yMax] == $half && [$box xMin] >= $half} {
                    dict lappend edge_pins notch_south $x_cut
                    set length [expr {$half - [$box yMin]}]
                } elseif {[$box xMax] == $half && [$box yMin] >= $half} {
                    dict lappend edge_pins notch_west $y_cut
                    set length [expr {$half - [$box xMin]}]
                } else {
                    utl::error FLW 33 "pin [$bterm getName] on M$number is on no edge of the L"
                }
                set depth [expr {max($depth, $length + $pitch)}]
            }
        }
    }

    # The L without its edge strips
    set rects [list \
        [list $depth $depth [expr {$side - $depth}] [expr {$half - $depth}]] \
        [list $depth $depth [expr {$half - $depth}] [expr {$side - $depth}]]]
    if {$depth == 0} {
        set rects [list [list 0 0 $side $half] [list 0 $half $half $side]]
    } else {
        # The edge strips, cut at the pins
        # The strips along the notch run on to the inner corner's square.
        set inner [expr {$half - $depth}]
        foreach piece [span_pieces 0 $side [dict get $edge_pins south]] {
            lappend rects [list [lindex $piece 0] 0 [lindex $piece 1] $depth]
        }
        foreach piece [span_pieces 0 $half [dict get $edge_pins north]] {
            lappend rects [list [lindex $piece 0] [expr {$side - $depth}] [lindex $piece 1] $side]
        }
        foreach piece [span_pieces 0 $side [dict get $edge_pins west]] {
            lappend rects [list 0 [lindex $piece 0] $depth [lindex $piece 1]]
        }
        foreach piece [span_pieces 0 $half [dict get $edge_pins east]] {
            lappend rects [list [expr {$side - $depth}] [lindex $piece 0] $side [lindex $piece 1]]
        }
        foreach piece [span_pieces $inner $side [dict get $edge_pins notch_south]] {
            lappend rects [list [lindex $piece 0] $inner [lindex $piece 1] $half]
        }
        foreach piece [span_pieces $inner $side [dict get $edge_pins notch_west]] {
            lappend rects [list $inner [lindex $piece 0] $half [lindex $piece 1]]
        }
    }
    append obs "    LAYER M$number ;\n"
    foreach rect $rects {
        append obs "      RECT  [join [lmap value $rect {um $value}] { }] ;\n"
    }
    append obs "    LAYER V$number ;\n"
    append obs "      RECT  0 0 [um $side] [um $half] ;\n"
    append obs "      RECT  0 [um $half] [um $half] [um $side] ;\n"
    puts "handoff: M$number obstructed by [llength $rects] rectangles, pins kept clear to [um $depth] um"
}

# Draw the outline on the overlap layer
# The kit's technology LEF has no OVERLAP layer, and OpenROAD then drops
# these shapes and every obstruction after them, so they come last.
append obs "    LAYER OVERLAP ;\n"
append obs "      RECT  0 0 [um $side] [um $half] ;\n"
append obs "      RECT  0 [um $half] [um $half] [um $side] ;\n"
append obs "  END\n"

# Put the obstructions in place of the tool's
set file [open $handoff/work/tcu_abstract.lef]
set text [read $file]
close $file
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND tcu\n" $text]
if {$obs_start < 0 || $obs_end < 0} {
    utl::error FLW 34 "cannot find the obstructions in $handoff/work/tcu_abstract.lef"
}
set file [open $handoff/tcu.lef w]
puts $file "# tcu abstract: generated by make handoff"
puts -nonewline $file "[string range $text 0 $obs_start]$obs[string range $text [expr {$obs_end + 7}] end]"
close $file
puts "handoff: wrote $handoff/tcu.lef in [expr {[clock seconds] - $start}] s"
