# Routed ECO database with one kept wire moved

read_db $::env(DB)
source [file dirname [info script]]/../../../flow/eco_route_wires.tcl
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set file [open $::env(NETS)]
foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
}
close $file

# Move the first point of the first kept wire by one M2 track
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![dict exists $changed [$net getName]]} {
        break
    }
}
set shapes [split [wire_shapes [$net getWire]] ";"]
set index [lsearch -glob $shapes "point *"]
lassign [lindex $shapes $index] - x y
set shapes [lreplace $shapes $index $index "point [expr {$x + 36}] $y"]
write_wire $net [join $shapes ";"] FIXED
puts "eco_route_moved_wire: moved the wire of [$net getName] from ($x, $y) by 36 nm"
write_db $::env(OUT)
