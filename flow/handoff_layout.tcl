# Netlists and parasitics of tcu for chip integration

set handoff $::env(BUILD)/handoff
set start [clock seconds]
set_thread_count $::env(THREADS)
read_db $::env(BUILD)/tcu/$::env(FINAL).odb

# Write the netlists
# The first leaves out taps and fill, as the sign-off netlist does. The
# second keeps every cell and the supply pins for the top's LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff/tcu.v
write_verilog -include_pwr_gnd $handoff/tcu_pg.v
puts "handoff: wrote $handoff/tcu.v and $handoff/tcu_pg.v"

# Extract the routed block
# The kit has one set of extraction rules, so one SPEF serves the SS, TT
# and FF corners, as in the flow and in sign-off.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $handoff/tcu.spef
puts "handoff: wrote $handoff/tcu.spef in [expr {[clock seconds] - $start}] s"
