set "::so::activity(clk_core)" {1e+08 0.5}
set "::so::activity(u_search.u_gate.u_cell.GATE)" {1e+06 0.25}
set "::so::activity(u_search.u_gate.u_cell.GCLK)" {2.5e+07 0.125}
set "::so::activity(u_line_buffer.u_ram_0.u_macro.csb0)" {2e+06 0.8}
set "::so::activity(u_line_buffer.u_ram_0.u_macro.web0)" {0 1}
