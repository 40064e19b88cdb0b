# Wire and cell records of the routed ECO

# Read a wire as text, one shape a field
# Only the wire ops that the detailed router writes are known. A patch's
# offsets are read from the raw op stream, since the decoder gives them to
# no Tcl call.
proc wire_shapes {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH {
                lappend shapes "path [[$decoder getLayer] getName]"
            } $odb::dbWireDecoder_POINT {
                lappend shapes "point [$decoder getPoint]"
            } $odb::dbWireDecoder_POINT_EXT {
                lappend shapes "point [$decoder getPoint_ext]"
            } $odb::dbWireDecoder_VIA {
                lappend shapes "via [[$decoder getVia] getName]"
            } $odb::dbWireDecoder_TECH_VIA {
                lappend shapes "techvia [[$decoder getTechVia] getName]"
            } $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                set offsets {}
                for {set i 0} {$i < 4} {incr i} {
                    lappend offsets [$wire getData [expr {$index + $i}]]
                }
                lappend shapes "rect $offsets"
            } default {
                odb::delete_dbWireDecoder $decoder
                utl::error FLW 51 "net [[$wire getNet] getName] has wire op $op, which this stage cannot copy"
            }
    }
    odb::delete_dbWireDecoder $decoder
    return [join $shapes ";"]
}

# Write a net's wire from its text, with one wire type for every path
proc write_wire {net shapes type} {
    set block [$net getBlock]
    set tech [[$block getDb] getTech]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach shape [split $shapes ";"] {
        set values [lassign $shape kind]
        switch $kind {
            path {
                $encoder newPath [$tech findLayer [lindex $values 0]] $type
            }
            point {
                $encoder addPoint {*}$values
            }
            via {
                $encoder addVia [$block findVia [lindex $values 0]]
            }
            techvia {
                $encoder addTechVia [$tech findVia [lindex $values 0]]
            }
            rect {
                $encoder addRect {*}$values
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# Master, place and orientation of a cell
proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Signal net on each pin of a cell
proc cell_pins {inst} {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    return $pins
}

# Whether two places differ at most by the threshold voltage of the master
# The kit's three flavours of a cell share its outline and pins.
proc same_footprint {before now} {
    set flavour {_ASAP7_75t_(R|L|SL)$}
    regsub $flavour [lindex $before 0] "" base_before
    regsub $flavour [lindex $now 0] "" base_now
    return [expr {$base_before eq $base_now && [lrange $before 1 end] eq [lrange $now 1 end]}]
}
