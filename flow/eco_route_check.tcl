# Wire check, fill and views of the routed ECO of tcu

set build $::env(BUILD)/tcu
set reports $build/reports
set start [clock seconds]
set_thread_count $::env(THREADS)
set routed_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/8_1_eco_routed.odb"}]
read_db $routed_db
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/final_report.tcl
source [file dirname [info script]]/eco_route_wires.tcl
set block [ord::get_db_block]

# Read the database from before the ECO and the changed nets
set original [odb::dbDatabase_create]
odb::read_db $original $build/7_eco.odb
set original_block [[$original getChip] getBlock]

# Remove the obstructions that the stage added for its route
# Each obstruction that 7_eco.odb does not have goes, so that the views keep
# the floorplan's (the M3 track at the notch's west edge, flow/eco_route.tcl).
set before_obstructions {}
foreach obstruction [$original_block getObstructions] {
    set box [$obstruction getBBox]
    lappend before_obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact $before_obstructions $key] < 0} {
        odb::dbObstruction_destroy $obstruction
        puts "eco_route: routing obstruction $key removed"
    }
}

set changed [dict create]
set file [open $build/8_eco_route_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
}
close $file
puts "eco_route: checking $routed_db against $build/7_eco.odb, [dict size $changed] nets changed"

# Compare every other wire with its wire before the ECO
# Each kept wire must have the same paths, points, vias and patches. It then
# gets back the type ROUTED, which the stage set to FIXED for the router.
set moved {}
set kept 0
foreach net [$original_block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || [dict exists $changed $name]} {
        continue
    }
    set shapes [wire_shapes [$net getWire]]
    set now [$block findNet $name]
    if {$now eq "NULL" || [$now getWire] eq "NULL" || [wire_shapes [$now getWire]] ne $shapes} {
        lappend moved $name
        continue
    }
    write_wire $now $shapes ROUTED
    incr kept
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && ![dict exists $changed $name]} {
        set before [$original_block findNet $name]
        if {$before eq "NULL" || [$before getWire] eq "NULL"} {
            lappend moved $name
        }
    }
}
if {[llength $moved] > 0} {
    utl::error FLW 52 "FAIL [llength $moved] nets outside the changed set have another wire than before\
        the ECO: [lrange $moved 0 9]"
}
puts "eco_route: $kept nets outside the changed set kept their wires exactly"

# Count the changed nets that the router wired
set rerouted 0
set unrouted {}
dict for {name -} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    } else {
        incr rerouted
    }
}
if {[llength $unrouted] > 0} {
    utl::error FLW 53 "FAIL [llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]"
}
puts "eco_route: $rerouted changed nets routed again"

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
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco_route: extracted, setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps,\
    $slew_misses slew and $cap_misses capacitance misses"

# Write the summary with the routing stage's figures
set file [open $reports/eco_route_edit.txt]
set figures [string map {"\n" " "} [string trim [read $file]]]
close $file
write_summary $reports/eco_route_summary.txt [list cells [cell_count] {*}$figures rerouted_nets $rerouted \
    kept_nets $kept moved_nets 0 setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns \
    {*}[corner_figures] slew_misses $slew_misses cap_misses $cap_misses \
    check_runtime_s [expr {[clock seconds] - $start}]]
