# Floorplan of tcu

set build $::env(BUILD)/tcu
set_thread_count $::env(THREADS)
source $::env(BUILD)/tech/tech.tcl

# Read the technology and the netlist
foreach lef $tech(lef) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design tcu

# Sum cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Size the L from the utilization
# The core is the die inset by a margin on every edge, the notch's inner edges
# included, so the core L has an area of (S - 2m)^2 - (S/2)^2 for side S.
set utilization 0.52
set margin 1.08
set grid 1.08
set core_l_area [expr {($cell_area + $macro_area) / $utilization}]
set side $grid
while {pow($side - 2 * $margin, 2) - pow($side / 2, 2) < $core_l_area} {
    set side [expr {$side + $grid}]
}
puts "floorplan: (S - 2 x $margin)^2 - (S/2)^2 >= [format %.1f $core_l_area] gives S = [format %.2f $side] um on a $grid um grid"

# Keep the outline of the RTL freeze
# The freeze's netlist gave a side of 140.40 um. Later RTL changes keep that
# outline, since the die area limit holds it, and take the utilization it gives.
set frozen_side 140.40
if {$side != $frozen_side} {
    puts "floorplan: side $side um at 52% replaced by the RTL freeze's $frozen_side um"
    set side $frozen_side
}

set half [expr {$side / 2}]
set achieved [expr {($cell_area + $macro_area) / (pow($side - 2 * $margin, 2) - pow($half, 2))}]
puts "floorplan: $cell_count cells of [format %.1f $cell_area] um2, $macro_count macros of [format %.1f $macro_area] um2"
puts "floorplan: core L area at [expr {$utilization * 100}]% = ([format %.1f $cell_area] + [format %.1f $macro_area]) / $utilization = [format %.1f $core_l_area] um2"
puts "floorplan: bounding box [format %.2f $side] x [format %.2f $side] um, notch [format %.2f $half] x [format %.2f $half] um"
puts "floorplan: die L [format %.1f [expr {0.75 * $side * $side}]] um2, core L [format %.1f [expr {pow($side - 2 * $margin, 2) - pow($half, 2)}]] um2, utilization [format %.1f [expr {100 * $achieved}]]%"

# Draw the L as a polygon
# OpenROAD takes a rectilinear die and cuts its rows to it, so the notch needs
# no blockage.
set die [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set low $margin
set high [expr {$side - $margin}]
set inner [expr {$half - $margin}]
set core [list $low $low $high $low $high $inner $inner $inner $inner $high $low $high]
initialize_floorplan -die_area $die -core_area $core -site $tech(site)

# Make the routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $build/2_1_outline.odb
