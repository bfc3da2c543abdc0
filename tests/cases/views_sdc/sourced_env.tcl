set_input_delay -clock clk_core -max $::env(INPUT_DELAY) [get_ports res_ready]
