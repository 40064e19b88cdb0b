# TCU functional mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed, in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tcu_common.sdc]

# Load-store unit and snoop
port_budget $clk_arrival 500 {lsu_* snp_*}

# Register file
port_budget $clk_arrival 560 rf_*

# L2 drain
port_budget $clk_arrival 625 l2_*

# Completion
port_budget $clk_arrival 680 cmp_*

# APB
port_budget $pclk_arrival 5000 apb_*

# Test ports
port_budget $clk_arrival 500 {scan_in[7:0] scan_out[7:0] scan_en test_mode}
port_budget $pclk_arrival 500 {scan_in[8] scan_out[8]}

# Resets
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival 0 [get_ports presetn]

# rst_n is asserted asynchronously and released through its reset
# synchronizer, so it has no clock. Bound it to one clk period instead.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# The synchronizer times the release of rst_n, so the port has no hold check.
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and released through its own synchronizer, under a bound of one pclk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# The synchronizer times the release of presetn, so the port has no hold check.
set_false_path -hold -from [get_ports presetn]
