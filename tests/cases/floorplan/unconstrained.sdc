# Output delays dropped from the drain port
source constraints/tcu_func.sdc
unset_output_delay [get_ports l2_data*]
