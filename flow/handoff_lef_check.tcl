# Check of the tcu abstract against the final database

set lef $::env(LEF)
read_db $::env(BUILD)/tcu/$::env(FINAL).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set side [$die xMax]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "handoff_lef_check: FAIL $text"
}

# Read the abstract as the top will
# OpenROAD drops the OVERLAP shapes, which the kit's technology LEF does not
# define, so they are read from the text as well.
if {![file readable $lef]} {
    utl::error FLW 41 "cannot read $lef"
}
set file [open $lef]
set text [read $file]
close $file
read_lef $lef
set master [[ord::get_db] findMaster tcu]
if {$master eq "NULL"} {
    utl::error FLW 42 "$lef has no macro tcu"
}
puts "handoff_lef_check: reading $lef"

# Find the notch
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $notch]} {
    utl::error FLW 44 "the database has no obstruction over the notch"
}
set half [lindex $notch 0]
set l_rects [list [list 0 0 $side $half] [list 0 $half $half $side]]

# Check the size and the outline
if {[$master getWidth] != $side || [$master getHeight] != $side} {
    miss "size [$master getWidth] x [$master getHeight] is not the die's $side x $side"
}
set overlap {}
if {[regexp {LAYER OVERLAP ;\s*((?:RECT[^;]*;\s*)+)} $text -> shapes]} {
    foreach {-> coordinates} [regexp -all -inline {RECT\s+([^;]*);} $shapes] {
        lappend overlap [lmap value $coordinates {expr {round($value * 1000)}}]
    }
}
if {[lsort $overlap] ne [lsort $l_rects]} {
    miss "OVERLAP shapes {$overlap} are not the L {$l_rects}"
}

# Pin shapes of the abstract by name and layer
proc shapes_of {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Check every port against its pin
set pin_shapes {}
set edge_counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        miss "port $name has no pin"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        miss "pin $name is [$mterm getIoType] [$mterm getSigType], not [$bterm getIoType] [$bterm getSigType]"
    }
    set shapes [shapes_of $mterm]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![dict exists $shapes $layer] || $rect ni [dict get $shapes $layer]} {
                miss "pin $name has no shape at {$rect} on $layer"
            }
            if {[$bterm getSigType] ne "SIGNAL"} {
                continue
            }
            dict lappend pin_shapes $layer $rect
            lassign $rect x_min y_min x_max y_max
            if {$y_min == 0} {
                set edge south
            } elseif {$y_max == $side} {
                set edge north
            } elseif {$x_min == 0} {
                set edge west
            } elseif {$x_max == $side} {
                set edge east
            } elseif {$y_max == $half && $x_min >= $half} {
                set edge "notch south"
            } elseif {$x_max == $half && $y_min >= $half} {
                set edge "notch west"
            } else {
                miss "pin $name on $layer is on no edge of the L"
                continue
            }
            dict incr edge_counts "$edge $layer"
        }
    }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    miss "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}
dict for {edge count} $edge_counts {
    puts "handoff_lef_check: $count pins on the $edge"
}

# Check that the supply pins hold the M8 and M9 straps
foreach name {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                incr straps
            }
        }
    }
    set shapes [shapes_of [$master findMTerm $name]]
    foreach layer {M8 M9} {
        set count [expr {[dict exists $shapes $layer] ? [llength [dict get $shapes $layer]] : 0}]
        puts "handoff_lef_check: $name has $count pin shapes on $layer"
        if {$count == 0} {
            miss "$name has no pin shape on $layer"
        }
    }
    if {[dict exists $shapes M8] && [llength [dict get $shapes M8]] != $straps} {
        miss "$name has [llength [dict get $shapes M8]] M8 pin shapes for $straps straps"
    }
}

# Check the obstructions of M1 to M7
# Each stays inside the L and off the pins, and together they cover the L
# away from its edges, on a 5 um grid.
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach number {1 2 3 4 5 6 7} {
    set layer M$number
    if {![dict exists $obstructions $layer]} {
        miss "$layer has no obstruction"
        continue
    }
    set rects [dict get $obstructions $layer]
    set covered_pins 0
    foreach rect $rects {
        lassign $rect x_min y_min x_max y_max
        if {$x_min < 0 || $y_min < 0 || $x_max > $side || $y_max > $side} {
            miss "$layer obstruction {$rect} leaves the die"
        }
        if {$x_max > $half && $y_max > $half} {
            miss "$layer obstruction {$rect} reaches into the notch"
        }
        if {[dict exists $pin_shapes $layer]} {
            foreach pin [dict get $pin_shapes $layer] {
                lassign $pin pin_x_min pin_y_min pin_x_max pin_y_max
                if {$x_min < $pin_x_max && $pin_x_min < $x_max && $y_min < $pin_y_max && $pin_y_min < $y_max} {
                    incr covered_pins
                }
            }
        }
    }
    if {$covered_pins} {
        miss "$layer obstructions cover pins $covered_pins times"
    }
    set uncovered 0
    for {set x 2500} {$x < $side} {incr x 5000} {
        for {set y 2500} {$y < $side} {incr y 5000} {
            if {$x > $half && $y > $half} {
                continue
            }
            set covered 0
            foreach rect $rects {
                lassign $rect x_min y_min x_max y_max
                if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                incr uncovered
            }
        }
    }
    if {$uncovered} {
        miss "$layer obstructions leave $uncovered points of the L open"
    }
    puts "handoff_lef_check: $layer has [llength $rects] obstructions"
}

if {[llength $misses]} {
    utl::error FLW 43 "[llength $misses] misses in $lef"
}
puts "handoff_lef_check: PASS"
