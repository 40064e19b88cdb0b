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

# Drop the port drivers, so that the loaded corners are the only fault
# The flow takes each driver's delay out of the arcs after writing the model.
# Without the drivers the arcs carry no such delay and need no correction.
set file [open $handoff/work/tcu_func_models.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^set_driving_cell }]
close $file
set sdc [file rootname $::env(OUT)].sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
read_sdc $sdc

# Write the FF model
write_timing_model -scene ff -library_name tcu_func_ff -cell_name tcu $::env(OUT)
