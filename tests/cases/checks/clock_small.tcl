# Small clock tree with one data bank

# Read the kit
source $::env(BUILD)/tech/tech.tcl
foreach lef $tech(lef) {
    read_lef $lef
}
foreach lib $tech(liberty,ss) {
    read_liberty $lib
}

# Write the netlist
# The bank hangs on the root of the tree and the registers four buffer
# levels below it, all SLVT, so that the bank sits near the
# middle of its offset window. A new layer RC fit moves the offset, so check
# the passing case again after one.
set registers 16
set verilog [file rootname $::env(OUT)].v
set file [open $verilog w]
puts $file "module clock_small (clk, data_in, data_out);"
puts $file "  input clk;"
puts $file "  input \[[expr {$registers - 1}]:0\] data_in;"
puts $file "  output \[[expr {$registers - 1}]:0\] data_out;"
puts $file "  wire clock_root, clock_slow, clock_middle, clock_trunk, clock_left, clock_right;"
puts $file "  BUFx16f_ASAP7_75t_SL clock_root_buffer (.A(clk), .Y(clock_root));"
puts $file "  BUFx2_ASAP7_75t_SL clock_slow_buffer (.A(clock_root), .Y(clock_slow));"
puts $file "  BUFx2_ASAP7_75t_SL clock_middle_buffer (.A(clock_slow), .Y(clock_middle));"
puts $file "  BUFx2_ASAP7_75t_SL clock_trunk_buffer (.A(clock_middle), .Y(clock_trunk));"
puts $file "  BUFx4_ASAP7_75t_SL clock_left_buffer (.A(clock_trunk), .Y(clock_left));"
puts $file "  BUFx4_ASAP7_75t_SL clock_right_buffer (.A(clock_trunk), .Y(clock_right));"
puts $file "  fakeregfile_128x64 \\u_data_bank0.u_macro  (.rclk(clock_root), .wclk(clock_root));"
for {set bit 0} {$bit < $registers} {incr bit} {
    set branch [expr {$bit < $registers / 2 ? "clock_left" : "clock_right"}]
    puts $file "  DFFHQNx1_ASAP7_75t_SL register$bit (.CLK($branch), .D(data_in\[$bit\]), .QN(data_out\[$bit\]));"
}
puts $file "endmodule"
close $file
read_verilog $verilog
link_design clock_small
puts "clock_small: [llength [get_cells *]] cells, $registers registers"

# Make the floorplan
initialize_floorplan -die_area {0 0 40 40} -core_area {1.08 1.08 38.92 38.92} -site $tech(site)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Place the bank at the east edge and the cells west of it
set block [ord::get_db_block]
set macro [$block findInst u_data_bank0.u_macro]
$macro setLocation [ord::microns_to_dbu 28.08] [ord::microns_to_dbu 3.24]
$macro setPlacementStatus FIRM
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation [ord::microns_to_dbu [expr {4 + 4 * ($index % 5)}]] \
            [ord::microns_to_dbu [expr {4 + 4 * ($index / 5)}]]
        $inst setPlacementStatus PLACED
        incr index
    }
}
detailed_placement
puts "clock_small: $index cells placed around u_data_bank0.u_macro"
write_db $::env(OUT)
