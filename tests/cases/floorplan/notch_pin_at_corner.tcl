# Store data pin moved to the notch corner

read_db $::env(DB)
set block [ord::get_db_block]
set half [expr {[[$block getDieArea] xMax] / 2}]

# Take the pin's layer and width
set term [$block findBTerm {lsu_st_data[127]}]
if {$term eq "NULL"} {
    error "no port lsu_st_data\[127\]"
}
set bpin [lindex [$term getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set length [expr {[$box xMax] - [$box xMin]}]
set width [expr {[$box yMax] - [$box yMin]}]

# Find the first track above the corner
set track ""
foreach y [lsort -integer [[$block findTrackGrid $layer] getGridY]] {
    if {$y - $width / 2 >= $half} {
        set track $y
        break
    }
}
if {$track eq ""} {
    error "no [$layer getName] track above the notch corner"
}

# Put the pin on it, still on the notch west edge
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $term]
odb::dbBox_create $bpin $layer [expr {$half - $length}] [expr {$track - $width / 2}] $half [expr {$track + $width / 2}]
$bpin setPlacementStatus FIRM
puts "notch_pin_at_corner: lsu_st_data\[127\] on [$layer getName] at y [ord::dbu_to_microns $track] um"
write_db $::env(OUT)
