u_config.g_set[0].global_write
u_config.g_set[1].global_write
u_config.g_set[0].global_clk
u_config.g_set[1].global_clk
u_config.g_set[0].u_global_gate.enable
u_config.g_set[1].u_global_gate.enable
u_config.g_set[0].u_global_gate.gated_clk
u_config.g_set[1].u_global_gate.gated_clk
u_config.g_set[0].u_global_gate.u_cell.GATE
u_config.g_set[1].u_global_gate.u_cell.GATE
u_config.g_set[0].u_global_gate.u_cell.GCLK
u_config.g_set[1].u_global_gate.u_cell.GCLK
u_config.g_set[0].u_global_gate.u_cell.enable
u_config.g_set[1].u_global_gate.u_cell.enable
