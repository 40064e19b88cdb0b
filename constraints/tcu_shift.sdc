# TCU scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every scan flop takes its scan input during shift.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets directly, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift, since a
# reset during shift would clear the pattern. The bypassed rst_n would
# otherwise reach the ready outputs and the acknowledge synchronizer
# through gates alone.
set_case_analysis 1 [get_ports rst_n]
# Same for the APB reset.
set_case_analysis 1 [get_ports presetn]

source [file join [file dirname [info script]] tcu_common.sdc]

# Functional ports of clk
port_budget $clk_arrival 5000 {lsu_* snp_* rf_* l2_* cmp_*}

# APB
port_budget $pclk_arrival 5000 apb_*

# Test ports
port_budget $clk_arrival 5000 {scan_in[7:0] scan_out[7:0] scan_en test_mode}
port_budget $pclk_arrival 5000 {scan_in[8] scan_out[8]}

# Resets
port_budget $clk_arrival 5000 rst_n
port_budget $pclk_arrival 5000 presetn
