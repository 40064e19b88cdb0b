# Routed ECO of tcu
# Not part of the sign-off chain yet: its detailed route rerouted the whole
# block (run eco-1 in runs/route.rst). It starts from the threshold voltage
# ECO's database and writes 8_eco_route.*.

set build $::env(BUILD)/tcu
set reports $build/reports
set start [clock seconds]
set_thread_count $::env(THREADS)
read_db $build/7_eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/final_report.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time on the routed parasitics
# The SPEF written by the routing stage is read, since extracting here would
# drop the router's patches from the database that this stage writes.
read_spef -corner ss $build/7_eco.spef
read_spef -corner ff $build/7_eco.spef
lassign [slack_figures] setup_wns setup_tns hold_wns
puts "eco: routed, setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps"

# Note each cell's master and place, and each cell's nets
# Fill is left out: it is removed below and placed again at the end.
set cells_before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set nets_before [$inst getName] $nets
}

# Open the block for changes
# Fill is removed so that new and larger cells fit, and the global route is
# opened so that the nets they change are routed again.
remove_fillers
global_route -start_incremental

# Buffer the scan outputs
# The stitch drives each scan_out port from the AND gate that holds it at 0
# in functional mode. Sign-off wants a buffer between every port and its
# logic, so a buffer goes in beside each port.
for {set index 0} {$index < 9} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x [expr {$y - 1.0}]] -buffer_name scan_out${index}_buffer
}

# Split the clock nets whose registers see slow edges
# Sign-off holds every register clock pin to a 60 ps edge. A few leaves of
# the gated clocks (the store skid's head registers, the load pipes' stage
# registers and some tag lines' thread registers placed away from their
# line) read up to 164 ps at SS after routing. The slow pins of each such net
# get a clock buffer of their own at their centre, and the timing repair
# below then sees the new arrivals.
set clock_splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set slow {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
            continue
        }
        set pin [get_pins [$iterm getName]]
        if {[get_property $pin slew_max] > 55.0} {
            lappend slow $pin
            lassign [[$iterm getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
    }
    if {[llength $slow] == 0} {
        continue
    }
    set x [ord::dbu_to_microns [expr {$x / [llength $slow]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $slow]}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $slow \
        -location [list $x $y] -buffer_name clock_split_$clock_splits -net_name clock_split_net_$clock_splits
    incr clock_splits
}
puts "eco: $clock_splits clock nets split"

# Repair what is left with small margins
# Slew and capacitance come first, then setup at SS and hold at FF, all on
# the extracted parasitics of the routed block.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Legalize only the new and resized cells
# Every other cell is locked while the detailed placer runs, and placed again
# after. Without the lock the placer shifted 18,093 cells around the new ones
# and the wires of 30,828 nets had to be routed again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins were added, removed, resized or moved
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    if {[dict exists $nets_before $name]} {
        foreach net [dict get $nets_before $name] {
            dict set touched $net 1
        }
    }
}
dict for {name nets} $nets_before {
    if {[$block findInst $name] eq "NULL"} {
        incr changed_cells
        foreach net $nets {
            dict set touched $net 1
        }
    }
}

# Add the signal nets of the detailed route's last violations
# Those wires are routed again too, from their guides, so that the router
# starts them afresh instead of leaving them as they are.
set file [open $reports/drt_violations.rpt]
set marked 0
foreach {- names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched $name]} {
            dict set touched $name 1
            incr marked
        }
    }
}
close $file
puts "eco: $marked nets with router violations added"

# Destroy the wires of those nets and route them again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $changed_cells cells changed, wires of $rerouted nets destroyed"
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
# The router stops after 30 iterations, as in the detailed route stage.
detailed_route -output_drc $reports/eco_route_violations.rpt -droute_end_iter 30 -verbose 1
set violations [drt::detailed_route_num_drvs]

# Fill and save
# Each gap takes fillers of its neighbours' threshold voltage implant, so
# the fillers of all three flavours in use are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/8_eco_route.odb
write_def $build/8_eco_route.def

# Write the netlists and the picture
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/8_eco_route.v
write_verilog -include_pwr_gnd $build/8_eco_route_physical.v
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $reports/eco_route.png

# Time the result on extracted parasitics
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_eco_route.spef
read_spef -corner ss $build/8_eco_route.spef
read_spef -corner ff $build/8_eco_route.spef
report_stage_paths $reports/eco_route
lassign [slack_figures] setup_wns setup_tns hold_wns
write_summary $reports/eco_route_summary.txt [list cells [cell_count] changed_cells $changed_cells \
    rerouted_nets $rerouted setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns \
    {*}[corner_figures] drc $violations runtime_s [expr {[clock seconds] - $start}]]
