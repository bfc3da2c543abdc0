include $(FLOW_DIR)/config.mk

# skew of the block's buf trees, added to the setup uncertainty until the tree is built
export CLOCK_PLAN_SKEW = 0.28

# clock tree cells, the buf family for its balance
export CLOCK_TREE_CELLS = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 \
	sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16

# floorplan: macro columns against the west and east core edges
# The outline is worked out from the scan netlist and the arrangement, not
# frozen, at a die aspect of 1.5.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline_columns.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/macros_columns.tcl
export DIE_ASPECT_RATIO = 1.5
export FROZEN_CORE_WIDTH =
export FROZEN_CORE_HEIGHT =
export WEST_CHANNEL =
export EAST_CHANNEL =
# Each column lists its macros from south to north as kind:orientation, where
# kind is line_buffer or table; the instances of each kind are taken in name
# order, west column first, then east column, then the pair. The pair macro
# stands on the given edge beside the east column's macro of its kind.
# A channel that one port 0 edge faces is MACRO_CHANNEL wide; a channel that
# two port 0 edges face takes the height that its column leaves over.
export MACRO_CHANNEL = 42
# arrangement A, the tables at the north-east (arrangement B in tables_south.mk)
export MACRO_COLUMN_WEST = line_buffer:R180 line_buffer:R180 line_buffer:MY
export MACRO_COLUMN_EAST = line_buffer:MX line_buffer:MX table:R0
export MACRO_PAIR = table:MY:north
# The east channel of arrangement A opens beneath the pair table, whose data
# pins reach down into its mouth, so the mouths are kept free for 60 um.
# With the block's 40 um, global routing overflowed by one track just beyond
# the east mouth.
export CHANNEL_MOUTH = 60
# pins on each edge over the widest span that the macros and halos leave free
export PIN_SPAN = edge
