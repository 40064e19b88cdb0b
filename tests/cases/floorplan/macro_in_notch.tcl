# Data bank moved into the notch

read_db $::env(DB)
set block [ord::get_db_block]
set side [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$side * 3 / 4}] [expr {$side * 3 / 4}]
        $inst setPlacementStatus FIRM
        break
    }
}
write_db $::env(OUT)
