export DESIGN_NAME = pdaf_top
export DESIGN_NICKNAME = pdaf
export PLATFORM = sky130hd

# netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
# SDC_FILE is unset after synthesis; the checks and the repair after the clock
# tree read the constraints under this name.
export FUNCTIONAL_SDC = $(FLOW_SDC)

# The constraints leave scan_en and test_mode free, so that the shift paths
# are repaired too.
export TEST_PINS_FREE = 1

# macro views
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export LINE_BUFFER_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
export TABLE_MACRO = sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_MACROS = $(LINE_BUFFER_MACRO) $(TABLE_MACRO)

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(FLOW_VIEWS)/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(FLOW_VIEWS)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/macros.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export START_UTILIZATION = 0.45
# core frozen with the RTL: die 3,156.06 x 927.52 um
export FROZEN_CORE_WIDTH = 3135.82
export FROZEN_CORE_HEIGHT = 905.76
export DIE_ASPECT_RATIO = 3.5
# room between macros and die edge to reach the tied port 1 pins
export DIE_CORRIDOR = 10
# Half the 40 um gap between the macros of a pair across, so that their halos
# close it, and 6 um toward the channels, where the pin registers stand.
export MACRO_HALO = 20 6
export WEST_CHANNEL = 72
export EAST_CHANNEL = 42
export CHANNEL_MOUTH = 40
export CHANNEL_DENSITY = 30

# tap cells and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# placement
# ten points above the start, for taps, repair and the clock tree
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# room beyond the configuration clock gates' places, in um, and the logic
# density there, in percent
export CONFIG_GATE_MARGIN = 12
export CONFIG_GATE_DENSITY = 30
export CORE_SCAN_CHAINS = 16
# the input buffer of each scan chain
export SCAN_INPUT_BUFFER = sky130_fd_sc_hd__buf_2
export PRE_RESIZE_TCL = $(FLOW_DIR)/checks.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/write_placed.tcl

# clock tree
# Timing is repaired in the hook after the tree, once the port budgets have
# been read again against the tree's mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# The stock antenna repair is replaced by the hook, which keeps a margin.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/after_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/padding.tcl

# finishing
export USE_FILL = 1
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
