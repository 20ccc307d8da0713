# Bank constraints with a line that names no port
source constraints/agg_bank.sdc
set_input_delay -clock clk_core -max 400 [get_ports cmd_valve]
