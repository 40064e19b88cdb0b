# Fast model written with the slow corner loaded

set handoff $::env(BUILD)/handoff
source $::env(BUILD)/tech/tech.tcl

# Load SS beside FF, which write_timing_model must not see
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $tech(liberty,$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BUILD)/tcu/$::env(FINAL).odb
foreach corner {ss ff} {
    read_spef -corner $corner $handoff/tcu.spef
}
read_sdc $handoff/work/tcu_func_models.sdc

# Write the FF model
write_timing_model -scene ff -library_name tcu_func_ff -cell_name tcu $::env(OUT)
