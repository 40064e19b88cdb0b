# Constraint on a misspelled port
source constraints/tcu_func.sdc
set_input_delay -clock clk -max 500 [get_ports lsu_st_adr*]
