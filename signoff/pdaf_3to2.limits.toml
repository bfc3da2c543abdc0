# PDAF correlator, derivative in an outline of about 3:2, sky130hd, flat block
kind = "block"
kit = "sky130hd"

# ceiling on synthesized cells: twice the block's planned size of 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[timing]
# gray pointers, reset notices and asynchronous inputs: one core period at most
max_delay_ns = 12.0

# functional clocks: 82.5 MHz core, 62.5 MHz link
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.12
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# sensor link, receiver adjacent: 6.0 ns of the 16 ns link period
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# results to the lens-control CPU across the die: 6.0 ns of the core period
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# clocks, resets, scan and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# every port in scan shift: 8 ns of the 40 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# each SRAM modeled at 3 mW
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0

# one iteration of one window: 230 cycles at most (FIGURE iteration_cycles, worst over the runs that print it)
[[goal]]
figure = "bench_max_iteration_cycles"
max = 230

# outline of about 3:2 for a chip whose slot is squarer than the block's strip
[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.4
max = 1.6

# outline at 45% start utilization of the area left free by macros and halos,
# which the project's floorplan check works out, and no larger than the
# block's die of 2,927,309 um2
[[goal]]
figure = "die_area_um2"
max = 2927309
