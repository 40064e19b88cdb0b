# Small routed block for the layer RC check

# Read the kit
source $::env(BUILD)/tech/tech.tcl
foreach lef $tech(lef) {
    read_lef $lef
}

# Write the netlist
# Each chain is four buffers spread across the core, 36 chains east and 48
# north in an 8 um die. The first east chains end in registers on one clock
# net, because the layer RC fit also needs clock wire.
set stages 4
set chains {east 36 north 48}
set registers 8
set verilog [file rootname $::env(OUT)].v
set ports {clk}
set body {}
foreach {direction count} $chains {
    for {set chain 0} {$chain < $count} {incr chain} {
        set name ${direction}_$chain
        set registered [expr {$direction eq "east" && $chain < $registers}]
        lappend ports ${name}_in ${name}_out
        set previous ${name}_in
        for {set stage 0} {$stage < $stages} {incr stage} {
            set net ${name}_wire$stage
            if {$stage == $stages - 1 && !$registered} {
                set net ${name}_out
            } else {
                append body "  wire $net;\n"
            }
            append body "  BUFx2_ASAP7_75t_SL ${name}_buffer$stage (.A($previous), .Y($net));\n"
            set previous $net
        }
        if {$registered} {
            append body "  DFFHQNx1_ASAP7_75t_SL ${name}_register (.CLK(clk), .D($previous), .QN(${name}_out));\n"
        }
    }
}
set file [open $verilog w]
puts $file "module rc_small ([join $ports {, }]);"
foreach port $ports {
    puts $file "  [expr {[string match *_out $port] ? "output" : "input"}] $port;"
}
puts -nonewline $file $body
puts $file "endmodule"
close $file
read_verilog $verilog
link_design rc_small
puts "rc_small: [llength [get_cells *]] cells, $registers registers, [llength $ports] ports"

# Make the floorplan
set size 8.0
set margin 1.08
initialize_floorplan -die_area "0 0 $size $size" \
    -core_area "$margin $margin [expr {$size - $margin}] [expr {$size - $margin}]" -site $tech(site)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Spread each chain's buffers along its row or column
set block [ord::get_db_block]
set low [expr {$margin + 1.0}]
set high [expr {$size - $margin - 3.0}]
set span [expr {$high - $low}]
foreach {direction count} $chains {
    for {set chain 0} {$chain < $count} {incr chain} {
        set across [expr {$low + $span * ($chain + 0.25 + 0.5 * ($direction eq "north")) / $count}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set along [expr {$low + $span * $stage / ($stages - 1.0)}]
            set inst [$block findInst ${direction}_${chain}_buffer$stage]
            if {$direction eq "east"} {
                $inst setLocation [ord::microns_to_dbu $along] [ord::microns_to_dbu $across]
            } else {
                $inst setLocation [ord::microns_to_dbu $across] [ord::microns_to_dbu $along]
            }
            $inst setPlacementStatus PLACED
        }
    }
}

# Put the registers in a column east of the chains
for {set chain 0} {$chain < $registers} {incr chain} {
    set across [expr {$low + $span * ($chain + 0.25) / $registers}]
    set inst [$block findInst east_${chain}_register]
    $inst setLocation [ord::microns_to_dbu [expr {$high + 1.2}]] [ord::microns_to_dbu $across]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# Build the block's grid up to M8
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
pdngen

# Mark the clock net as the clock tree step would
[$block findNet clk] setSigType CLOCK

# Route globally
# The lower layers get less of their capacity than in the block's flow, so
# that every layer from M2 to M7 carries wire.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.6 M3 0.58 M4 0.5 M5 0.4 M6 0.2 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# Route in detail and keep the guides
detailed_route -droute_end_iter 10 -verbose 0
puts "rc_small: detailed route left [drt::detailed_route_num_drvs] violations"
write_db $::env(OUT)
