# TCU constraints common to both modes

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs take twice the
# derate. An empty cell list would derate the whole design, so stop instead.
set sram_cells [get_lib_cells -quiet */fakeregfile_*]
if {![llength $sram_cells]} {
    error "no SRAM macro Liberty is loaded"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets
# Delays count from the mean clock arrival at the registers, which
# at_mean_arrival gives as a reference pin once the tree is built.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

proc port_budget {arrival budget args} {
    set inputs [get_ports -quiet -filter "direction == input" {*}$args]
    set outputs [get_ports -quiet -filter "direction == output" {*}$args]
    if {![llength $inputs] && ![llength $outputs]} {
        error "port_budget: no port matches $args"
    }
    if {[llength $inputs]} {
        set_input_delay {*}$arrival -max $budget $inputs
        set_input_delay {*}$arrival -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $budget $outputs
        set_output_delay {*}$arrival -min 0 $outputs
    }
}

# APB crossing
# The APB request, address and write data pass from pclk to clk through a
# two-flop synchronizer on the request, with the rest held while it is up.
# Bound these paths to one clk period so that the held bits settle before the
# synchronized request is seen.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
# The first synchronizer stage samples the request at any time, so hold has no meaning on this crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and read data return from clk to pclk the same way, under the same bound.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check on the return crossing either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
