# Static IR drop of tcu

set build $::env(BUILD)/tcu
set reports $build/reports
set_thread_count $::env(THREADS)
source $::env(BUILD)/tech/tech.tcl
set design [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/7_eco.odb"}]
read_db $design
file mkdir $reports

# Read the typical corner
suppress_message STA 1212
foreach lib $tech(liberty,tt) {
    read_liberty $lib
}
read_sdc $::env(SDC)
source $tech(rc)

# Annotate the wires
# The extracted SPEF is used when the stage wrote one, otherwise the wires
# are estimated from placement.
set spef [file rootname $design].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Set the activity
# No workload activity is read here, so every input toggles once in ten
# cycles. This gives the cells about three times the workload's power.
set_power_activity -input -activity 0.1 -duty 0.5
report_power

# Add the assumed macro power
# Each macro draws 2.5 mW on top of its Liberty power, as the specification
# assumes for static IR drop.
set macro_mw 2.5
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        set watts [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
        set watts [expr {$watts + $macro_mw * 1e-3}]
        puts "ir: [format {%-24s %.2f mW} $name [expr {$watts * 1e3}]]"
        set_pdnsim_inst_power -inst $name -power $watts
    }
}

# Solve both rails
# The solver feeds each net over its M9 block pins, which cover the M9 straps.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set figures {}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
    set file [open $reports/ir_$net.csv]
    gets $file
    set worst 0.0
    set where {}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst $x $y"
        }
    }
    close $file
    puts "ir: $net worst drop [format %.2f [expr {$worst * 1e3}]] mV at $where"
    lappend figures ir_${net}_mv [format %.2f [expr {$worst * 1e3}]] \
        ir_${net}_pct [format %.2f [expr {$worst / 0.7 * 100}]]
}

set file [open $reports/ir_summary.txt w]
foreach {name value} $figures {
    puts $file "$name $value"
}
close $file
puts "summary: [join $figures { }]"
