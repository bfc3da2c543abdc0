include = ["signoff/pdaf_lp.limits.toml", "signoff/pdaf_lp.sources.toml"]
design = "build/pdaf_lp/src/design.json"

[vars]
macro_views = "build/pdaf_lp/flow/views"

[files]
synth = "build/pdaf_lp/synth/pdaf_top.v"
def = "build/pdaf_lp_fix/final/pdaf_top.def"
gds = "build/pdaf_lp_fix/final/pdaf_top.gds"

[[mode]]
name = "func"
sdc = ["build/pdaf_lp/src/constraints/pdaf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/pdaf_lp/src/constraints/pdaf_shift.sdc"]

# SRAMs, with run-time LEF copies that give every input pin a gate area for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$macro_views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$macro_views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = [
  "u_line_buffer.u_ram_*.u_macro/addr0*",
  "u_line_buffer.u_ram_*.u_macro/wmask0*",
  "u_table.u_ram_*.u_macro/addr0*",
  "u_table.u_ram_*.u_macro/wmask0*",
]
reason = "The SRAMs' address and mask pins carry a 0.04 ns slew limit that no cell of the kit meets; the address pins are driven from flops beside the pins and the mask pins are tied to constants in the wrappers, and both are held to the constraints' 0.5 ns, the limit of the SRAMs' other inputs."

[[timing.macro_pin]]
name = [
  "u_line_buffer.u_ram_*.u_macro/addr1*",
  "u_table.u_ram_*.u_macro/addr1*",
]
reason = "Port 1 is unused and its address pins are tied to constants in the wrappers. They carry the same 0.04 ns slew limit, which no tie cell meets, and are reached only through the corridor at the die edge; a constant has no timing, so they are held to the constraints' 0.5 ns."

# link FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.write_gray"]
to = ["u_link_rx.u_write_gray_sync.stage*"]
stages = 3
reason = "Gray-coded FIFO write pointer from clk_link into clk_core; one bit changes per write."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.read_gray"]
to = ["u_link_rx.u_read_gray_sync.stage*"]
reason = "Gray-coded FIFO read pointer from clk_core into clk_link; one bit changes per read."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.link_side_up"]
to = ["u_link_rx.u_link_up_sync.stage*"]
reason = "Link side out of reset, a level that changes only at a reset, into clk_core."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.core_up"]
to = ["u_link_rx.u_core_up_sync.stage*"]
reason = "Core side out of reset, a level that changes only at a reset, into clk_link."

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.g_entry*.word"]
reason = "FIFO words written in clk_link are read in clk_core only once the synchronized write pointer shows them written, and are held until read."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "Asynchronous reset pins: assertion acts at once, release passes through a synchronizer in each domain."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["shift"]
reason = "In shift mode test_mode bypasses the reset synchronizers, so the tester drives every flop's reset from the pins and holds them released while it shifts."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and their chains are added in the layout flow, after synthesis; scan_out is tied low in the RTL until then."

# The store-release fix is an ECO on release 1.5's routed low-power
# revision, which takes the block's place on the chip with the block's
# outline and pins. Pins, their order, the ports, the outline and the clock
# tree stay as they are. Macros and the power grid are held by the project's
# own check of the final DEF.
[frozen]
start = "build/pdaf_lp_base/flow/final/pdaf_top.def"
keep = ["pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["u_config.end_before*"]
reason = "The fix's flop joins an existing clock leaf."

# an ECO adds or moves at most 1.5% of the start's 43,433 placed cells (fill
# and tap cells and macros aside), as one count
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_moved"
max = 651

