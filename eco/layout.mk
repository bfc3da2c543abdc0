# Every revision is its layout of release 1.5 with the store-release fix made
# on it as an ECO, so that macros, pins, grid and clock tree stay those of
# release 1.5. Release 1.5's block and revisions are laid out by their own
# flows from their sources before the fix (eco/base.mk), and its ECO 1 and
# ECO 2 are made on the block as they were then.
REVISION_FIXES := $(REVISIONS:%=%_fix)
BLOCK_FINAL = $(abspath $(BUILD))/pdaf_fix/final
BLOCK_CHAINS = $(BUILD)/pdaf_fix/layout/scan_chains.txt
ECO_LAYOUTS := eco1_base eco2_base pdaf_fix eco1 eco2 $(REVISION_FIXES) \
	eco1_metal_base eco2_metal_base eco1_metal eco2_metal

# release 1.5's ECO 1 and ECO 2, each on the routed database, netlist and
# scan chains of the one before
ECO_START_eco1_base := $(BASE_FINAL)/$(TOP).odb
ECO_START_NETLIST_eco1_base := $(BUILD)/base/synth/$(TOP).v
ECO_START_CHAINS_eco1_base := $(BASE_RESULTS)/scan_chains.txt
ECO_START_eco2_base := $(BUILD)/eco1_base/final/$(TOP).odb
ECO_START_NETLIST_eco2_base := $(BUILD)/eco1_base/synth/$(TOP).v
ECO_START_CHAINS_eco2_base := $(BUILD)/eco1_base/layout/scan_chains.txt

# the fix on the block, on ECO 1 and on ECO 2
ECO_START_pdaf_fix := $(BASE_FINAL)/$(TOP).odb
ECO_START_NETLIST_pdaf_fix := $(BUILD)/base/synth/$(TOP).v
ECO_START_CHAINS_pdaf_fix := $(BASE_RESULTS)/scan_chains.txt
ECO_NEW_NETLIST_pdaf_fix := $(BUILD)/synth/$(TOP).v
ECO_START_eco1 := $(BUILD)/eco1_base/final/$(TOP).odb
ECO_START_NETLIST_eco1 := $(BUILD)/eco1_base/synth/$(TOP).v
ECO_START_CHAINS_eco1 := $(BUILD)/eco1_base/layout/scan_chains.txt
ECO_START_eco2 := $(BUILD)/eco2_base/final/$(TOP).odb
ECO_START_NETLIST_eco2 := $(BUILD)/eco2_base/synth/$(TOP).v
ECO_START_CHAINS_eco2 := $(BUILD)/eco2_base/layout/scan_chains.txt

# the fix on the speed grade, the low-power revision and the derivative, with
# their own constraints and settings
$(foreach revision,$(REVISIONS),$(eval ECO_START_$(revision)_fix := $(BUILD)/$(revision)_base/flow/final/$(TOP).odb))
$(foreach revision,$(REVISIONS),$(eval ECO_START_NETLIST_$(revision)_fix := $(BUILD)/$(revision)_base/synth/$(TOP).v))
$(foreach revision,$(REVISIONS),$(eval ECO_START_CHAINS_$(revision)_fix := $(BUILD)/$(revision)_base/flow/results/sky130hd/pdaf/base/scan_chains.txt))
$(foreach revision,$(REVISIONS),$(eval ECO_NEW_NETLIST_$(revision)_fix := $(BUILD)/$(revision)/synth/$(TOP).v))
$(foreach revision,$(REVISIONS),$(eval ECO_SDC_$(revision)_fix := $(abspath $(BUILD))/$(revision)/src/constraints/pdaf_func.sdc))
$(foreach revision,$(REVISIONS),$(eval ECO_VIEWS_$(revision)_fix := $(abspath $(BUILD))/$(revision)_base/flow/views))
$(foreach revision,$(REVISIONS),$(eval ECO_CONFIG_$(revision)_fix := $(CURDIR)/revisions/$(revision)/config.mk))

# The metal-only revisions start from release 1.5's base layers too: ECO 1
# in metal on them, ECO 2 in metal on that, and each of the two with the fix
# made in metal on top. Metal-only stages change only metal and vias.
ECO_START_eco1_metal_base := $(BASE_FINAL)/$(TOP).odb
ECO_START_NETLIST_eco1_metal_base := $(BUILD)/base/synth/$(TOP).v
ECO_START_CHAINS_eco1_metal_base := $(BASE_RESULTS)/scan_chains.txt
# ECO 2 in metal starts from ECO 1 in metal, whose function is that of ECO
# 1's synthesis onto the spare kinds.
ECO_START_eco2_metal_base := $(BUILD)/eco1_metal_base/final/$(TOP).odb
ECO_START_NETLIST_eco2_metal_base := $(BUILD)/eco1_metal_base/synth/$(TOP).v
ECO_START_CHAINS_eco2_metal_base := $(BUILD)/eco1_metal_base/layout/scan_chains.txt
ECO_START_eco1_metal := $(BUILD)/eco1_metal_base/final/$(TOP).odb
ECO_START_NETLIST_eco1_metal := $(BUILD)/eco1_metal_base/synth/$(TOP).v
ECO_START_CHAINS_eco1_metal := $(BUILD)/eco1_metal_base/layout/scan_chains.txt
ECO_START_eco2_metal := $(BUILD)/eco2_metal_base/final/$(TOP).odb
ECO_START_NETLIST_eco2_metal := $(BUILD)/eco2_metal_base/synth/$(TOP).v
ECO_START_CHAINS_eco2_metal := $(BUILD)/eco2_metal_base/layout/scan_chains.txt

ECO_NEW_NETLIST = $(or $(ECO_NEW_NETLIST_$(1)),$(BUILD)/$(1)/synth/$(TOP).v)
ECO_SDC = $(or $(ECO_SDC_$(1)),$(FLOW_SDC))
ECO_VIEWS = $(or $(ECO_VIEWS_$(1)),$(BASE_BUILD)/views)
ECO_CONFIG = $(or $(ECO_CONFIG_$(1)),$(FLOW_DIR)/config.mk)

# patched sources and layout script of each revision
ECO_SOURCE_eco1_base := eco1_base
ECO_SOURCE_eco2_base := eco2_base
ECO_SOURCE_eco1 := eco1
ECO_SOURCE_eco2 := eco2
ECO_SOURCE_eco1_metal := eco1
ECO_SOURCE_eco2_metal := eco2
ECO_SOURCE_eco1_metal_base := eco1_base
ECO_SOURCE_eco2_metal_base := eco2_base
ECO_SCRIPT_eco1_metal := eco_metal.tcl
ECO_SCRIPT_eco2_metal := eco_metal.tcl
ECO_SCRIPT_eco1_metal_base := eco_metal.tcl
ECO_SCRIPT_eco2_metal_base := eco_metal.tcl
ECO_SCRIPT = $(or $(ECO_SCRIPT_$(1)),eco.tcl)

# Names of new cells and nets start with the stage's prefix. The stages of
# release 1.5 keep that release's names.
ECO_PREFIX_eco1_base := eco1
ECO_PREFIX_eco2_base := eco2
ECO_PREFIX_eco1_metal_base := eco1_metal
ECO_PREFIX_eco2_metal_base := eco2_metal
ECO_PREFIX = $(or $(ECO_PREFIX_$(1)),store_release)

# Synthesis spreads the store-release fix over the cones of the 56 registers
# behind load_allowed, and a patch copied from it takes 142 spares on ECO 1
# in metal, so the metal-only revisions take the fix as an edit of the routed
# netlist, which the equivalence proofs check against ECO 1's and ECO 2's
# RTL. Each revision has its own edit, since ECO 2 leaves other spares.
ECO_EDIT_eco1_metal := eco/store_release/metal_edit_eco1.txt
ECO_EDIT_eco2_metal := eco/store_release/metal_edit_eco2.txt

# Spare cells are used only by the metal-only stages. The others leave them
# as they are and take no function from their outputs.
ECO_SPARES = spare_*

ECO_CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_SRAM_LIBS = $(foreach macro,$(FLOW_SRAM_MACROS),$(call ECO_VIEWS,$(1))/$(macro)_TT_1p8V_25C.lib)
ECO_PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
# extraction rules of the slow corner, as sign-off reads it, and of the fast
ECO_SLOW_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ECO_FAST_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
ECO_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# The fix's stages that add cells hold the clock tree's trunk and branch
# wires fixed while they route, and route new wires off the tracks beside
# them. Release 1.5's ECO 1 and ECO 2 are made as they were then.
ECO_CLOCK_KEEPOUT = $(if $(filter pdaf_fix eco1 eco2 $(REVISION_FIXES),$(1)),1,0)

# The fix's stages, the metal-only ones too, hold the sinks of both clocks
# at both corners to the start's spread, and clk_core's to its latest
# arrival, and route
# signal wires away from the clock nets of the sinks that end later
# (lower_latest_sinks in eco_database.tcl), with the clock report's measure.
ECO_LATEST_SINKS = $(if $(filter pdaf_fix eco1 eco2 $(REVISION_FIXES) eco1_metal eco2_metal,$(1)),1,0)
# The latencies that the pending list gives as missed are clk_core's, so
# only clk_core's latest arrival is held as well as the spread.
ECO_ARRIVAL_CLOCKS = clk_core clk_link
ECO_ARRIVAL_LATEST_CLOCKS = clk_core
ECO_ARRIVAL_LEFS = $(filter-out $(FLOW_VIEWS)/%,$(FLOW_LEFS)) $(foreach macro,$(FLOW_SRAM_MACROS),$(call ECO_VIEWS,$(1))/$(macro).lef)
ECO_ARRIVAL_THREADS = 4

# New cells are padded by this many sites on each side while they are
# legalized, so that the patch spreads over the crowded channels.
ECO_PADDING = 4

# A new multiplexer whose spare lies farther than this from the cells that
# it connects to is rebuilt from NAND2 gates, since a drive-2 output holds
# the slew limit over about 300 um of wire, there and back. ECO 1 in metal
# keeps the mapping that it was signed off with.
ECO_MULTIPLEXER_REACH_eco2_metal_base := 150

# The result handshake's input comes 6.0 ns into the core period, so the new
# cells that it reaches choose their spares first.
ECO_PRIORITY_PORTS_eco2_metal_base := res_ready

# orders of register buses that ECO 1's patches hold; the patches of ECO 2
# and of the store-release fix hold none
ECO_ORDERS_eco1_base := eco/eco1/orders.txt
ECO_ORDERS_eco1_metal_base := eco/eco1/orders.txt
ECO_ORDERS = $(ECO_ORDERS_$(1))

ECO_SCRIPTS = $(addprefix $(FLOW_DIR)/,$(call ECO_SCRIPT,$(1)) eco_database.tcl eco_patch.py routing_layers.tcl global_route.tcl padding.tcl timing_summary.tcl gds_pins.py \
	clock_neighbours.py clock_arrivals.tcl free_beside.py)
ECO_INPUTS = $(call ECO_SCRIPTS,$(1)) eco/layout.mk $(call ECO_SDC,$(1)) $(FLOW_PLATFORM_LYT) $(call ECO_SRAM_LIBS,$(1)) $(ECO_SLOW_RCX_RULES) \
	$(if $(filter 1,$(call ECO_LATEST_SINKS,$(1))),$(call ECO_ARRIVAL_LEFS,$(1)) $(ECO_FAST_RCX_RULES) $(ECO_PLATFORM_DIR)/fill.json) \
	$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_SETTINGS = $(FLOW_SETTINGS) padding=$(ECO_PADDING) keepout=$(call ECO_CLOCK_KEEPOUT,$(1)) spares=$(ECO_SPARES) stream=$(shell klayout -v) \
	latest=$(call ECO_LATEST_SINKS,$(1)) arrival_threads=$(ECO_ARRIVAL_THREADS) arrival_clocks=$(ECO_ARRIVAL_CLOCKS) arrival_latest=$(ECO_ARRIVAL_LATEST_CLOCKS) \
	prefix=$(call ECO_PREFIX,$(1)) $(if $(ECO_EDIT_$(1)),edit=$(ECO_EDIT_$(1))) \
	$(if $(ECO_MULTIPLEXER_REACH_$(1)),multiplexer_reach=$(ECO_MULTIPLEXER_REACH_$(1))) \
	$(if $(ECO_PRIORITY_PORTS_$(1)),priority_ports=$(ECO_PRIORITY_PORTS_$(1)))

# the frozen flow's stream, run in a folder of the revision
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call ECO_CONFIG,$(1)) \
	WORK_HOME=$(abspath $(BUILD))/$(1)/layout/orfs \
	FLOW_VARIANT=$(1) \
	NUM_CORES=$(FLOW_THREADS) \
	FLOW_DIR=$(FLOW_DIR) \
	FLOW_NETLIST=$(abspath $(call ECO_NEW_NETLIST,$(1))) \
	FLOW_SDC=$(call ECO_SDC,$(1)) \
	FLOW_VIEWS=$(call ECO_VIEWS,$(1))

.PHONY: $(ECO_LAYOUTS) $(filter-out $(REVISION_FIXES:%=%-equivalence),$(ECO_LAYOUTS:%=%-equivalence))

eco1_base: base eco1_base-synth
	$(MAKE) --no-print-directory $(BUILD)/eco1_base/final/$(TOP).gds

eco2_base: eco1_base eco2_base-synth
	$(MAKE) --no-print-directory $(BUILD)/eco2_base/final/$(TOP).gds

pdaf_fix: base synth
	$(MAKE) --no-print-directory $(BUILD)/pdaf_fix/final/$(TOP).gds

eco1: eco1_base eco1-synth
	$(MAKE) --no-print-directory $(BUILD)/eco1/final/$(TOP).gds

eco2: eco2_base eco2-synth
	$(MAKE) --no-print-directory $(BUILD)/eco2/final/$(TOP).gds

$(REVISION_FIXES): %_fix: %_base %-synth
	$(MAKE) --no-print-directory $(BUILD)/$*_fix/final/$(TOP).gds

eco1_metal_base: base eco1_metal_base-synth
	$(MAKE) --no-print-directory $(BUILD)/eco1_metal_base/final/$(TOP).gds

eco2_metal_base: eco1_metal_base eco2_metal_base-synth
	$(MAKE) --no-print-directory $(BUILD)/eco2_metal_base/final/$(TOP).gds

# Sign-off proves each revision against its ECO's own synthesis, so both run.
eco1_metal: eco1_metal_base eco1_metal-synth eco1-synth
	$(MAKE) --no-print-directory $(BUILD)/eco1_metal/final/$(TOP).gds

eco2_metal: eco2_metal_base eco2_metal-synth eco2-synth
	$(MAKE) --no-print-directory $(BUILD)/eco2_metal/final/$(TOP).gds

$(ECO_LAYOUTS:%=$(BUILD)/%/layout/inputs.sha): $(BUILD)/%/layout/inputs.sha: FORCE
	$(call write_stamp,$(call ECO_INPUTS,$*) $(call ECO_ORDERS,$*) $(ECO_EDIT_$*) $(ECO_START_$*) $(ECO_START_NETLIST_$*) $(ECO_START_CHAINS_$*) $(call ECO_NEW_NETLIST,$*),$(call ECO_SETTINGS,$*))

# The patch, placement, routes and fill are one session on the database, and
# the stream merges the macros' GDS and maps the fill as the frozen flow does.
# The metal-only revision's session places nothing and keeps the fill.
$(ECO_LAYOUTS:%=$(BUILD)/%/final/$(TOP).gds): $(BUILD)/%/final/$(TOP).gds: $(BUILD)/%/layout/inputs.sha
	rm -rf $(BUILD)/$*/final $(BUILD)/$*/layout/orfs $(BUILD)/$*/layout/reports
	mkdir -p $(BUILD)/$*/layout/reports $(BUILD)/$*/final
	ECO_START_DB=$(abspath $(ECO_START_$*)) \
	ECO_OLD_NETLIST=$(abspath $(ECO_START_NETLIST_$*)) \
	ECO_NEW_NETLIST=$(abspath $(call ECO_NEW_NETLIST,$*)) \
	ECO_CHAINS=$(abspath $(ECO_START_CHAINS_$*)) \
	ECO_ORDERS="$(abspath $(call ECO_ORDERS,$*))" \
	ECO_PREFIX=$(call ECO_PREFIX,$*) \
	ECO_EDIT=$(abspath $(ECO_EDIT_$*)) \
	ECO_TOP=$(TOP) \
	ECO_WORK=$(abspath $(BUILD)/$*/layout/reports) \
	ECO_FINAL=$(abspath $(BUILD)/$*/layout/reports/final) \
	ECO_PADDING=$(ECO_PADDING) \
	ECO_CLOCK_KEEPOUT=$(call ECO_CLOCK_KEEPOUT,$*) \
	ECO_LATEST_SINKS=$(call ECO_LATEST_SINKS,$*) \
	ECO_PNR=$(PNR_EXE) \
	ARRIVAL_THREADS=$(ECO_ARRIVAL_THREADS) \
	ARRIVAL_LEFS="$(call ECO_ARRIVAL_LEFS,$*)" \
	ARRIVAL_LIBS_slow="$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(call ECO_SRAM_LIBS,$*)" \
	ARRIVAL_LIBS_fast="$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(call ECO_SRAM_LIBS,$*)" \
	ARRIVAL_RCX_RULES_slow=$(ECO_SLOW_RCX_RULES) \
	ARRIVAL_RCX_RULES_fast=$(ECO_FAST_RCX_RULES) \
	ARRIVAL_SDC=$(call ECO_SDC,$*) \
	ARRIVAL_CLOCKS="$(ECO_ARRIVAL_CLOCKS)" \
	ARRIVAL_LATEST_CLOCKS="$(ECO_ARRIVAL_LATEST_CLOCKS)" \
	ARRIVAL_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ARRIVAL_FILL_CONFIG=$(if $(filter eco.tcl,$(call ECO_SCRIPT,$*)),$(ECO_PLATFORM_DIR)/fill.json) \
	ECO_SPARES="$(ECO_SPARES)" \
	ECO_MULTIPLEXER_REACH=$(ECO_MULTIPLEXER_REACH_$*) \
	ECO_PRIORITY_PORTS="$(ECO_PRIORITY_PORTS_$*)" \
	ECO_SPARE_BUFFER=sky130_fd_sc_hd__buf_4 \
	ECO_SPARE_INVERTER=sky130_fd_sc_hd__inv_2 \
	ECO_CELL_LIBS="$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib" \
	ECO_MACRO_LIBS="$(call ECO_SRAM_LIBS,$*)" \
	CORNERS="slow fast" \
	SLOW_LIB_FILES="$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(call ECO_SRAM_LIBS,$*)" \
	FAST_LIB_FILES="$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(call ECO_SRAM_LIBS,$*)" \
	FUNCTIONAL_SDC=$(call ECO_SDC,$*) \
	TEST_PINS_FREE=1 \
	PLATFORM_DIR=$(ECO_PLATFORM_DIR) \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 \
	HOLD_SLACK_MARGIN=0.1 \
	FILL_CELLS="$(ECO_FILL_CELLS)" \
	FILL_CONFIG=$(ECO_PLATFORM_DIR)/fill.json \
	RCX_RULES=$(ECO_PLATFORM_DIR)/rcx_patterns.rules \
	SLOW_RCX_RULES=$(ECO_SLOW_RCX_RULES) \
	FLOW_PYTHON=$(FLOW_PYTHON) \
	$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/$(call ECO_SCRIPT,$*) 2>&1 | tee $(BUILD)/$*/layout/reports/eco.log
	cp $(BUILD)/$*/layout/reports/scan_chains.txt $(BUILD)/$*/layout/scan_chains.txt
	mkdir -p $(BUILD)/$*/layout/orfs/results/sky130hd/pdaf/$* $(BUILD)/$*/layout/orfs/logs/sky130hd/pdaf/$*
	cp $(BUILD)/$*/layout/reports/final/$(TOP).def $(BUILD)/$*/layout/orfs/results/sky130hd/pdaf/$*/6_final.def
	sed "s|layer_map('|layer_map($(FLOW_FILL_LAYERS);'|" $(FLOW_PLATFORM_LYT) >$(BUILD)/$*/layout/sky130hd.lyt
	grep -q "met5.FILL : 59/28" $(BUILD)/$*/layout/sky130hd.lyt
	$(call eco_orfs,$*) do-gds KLAYOUT_TECH_FILE=$(abspath $(BUILD)/$*/layout/sky130hd.lyt)
	$(FLOW_PYTHON) $(FLOW_DIR)/gds_pins.py --top $(TOP) $(BUILD)/$*/layout/orfs/results/sky130hd/pdaf/$*/6_final.gds $(BUILD)/$*/layout/reports/final/$(TOP).gds
	cp $(BUILD)/$*/layout/reports/final/$(TOP).{odb,def,v,gds} $(BUILD)/$*/final/

# equivalence of the patched netlist with the revision's RTL, with the hints
# of the synthesis of its own sources. A revision may be proved against
# another copy of the sources and a copy of its netlist (eco/metal_proof.mk).
ECO_PROOF_SOURCE = $(or $(ECO_PROOF_SOURCE_$(1)),$(ECO_SOURCE_$(1)))
ECO_PROOF_NETLIST = $(or $(ECO_PROOF_NETLIST_$(1)),$(BUILD)/$(1)/final/$(TOP).v)

$(filter-out pdaf_fix-equivalence $(REVISION_FIXES:%=%-equivalence),$(ECO_LAYOUTS:%=%-equivalence)): %-equivalence: %
	$(MAKE) --no-print-directory equivalence \
	  DESIGN_JSON=$(BUILD)/$(call ECO_PROOF_SOURCE,$*)/src/design.json \
	  SYNTH_DIR=$(BUILD)/$(ECO_SOURCE_$*)/synth \
	  NETLIST=$(call ECO_PROOF_NETLIST,$*) \
	  EQUIV_DIR=$(BUILD)/$*/equivalence

# the block with the fix against the block's own RTL and synthesis
pdaf_fix-equivalence: pdaf_fix
	$(MAKE) --no-print-directory equivalence NETLIST=$(BUILD)/pdaf_fix/final/$(TOP).v EQUIV_DIR=$(BUILD)/pdaf_fix/equivalence

clean::
	rm -rf $(foreach eco,$(ECO_LAYOUTS),$(BUILD)/$(eco)/layout $(BUILD)/$(eco)/final)

# spares used and left per kind and cluster, and the longest new wires, as
# the metal-only stage wrote them
ECO_SPARE_REPORTS := eco1_metal_base eco2_metal_base eco1_metal eco2_metal

.PHONY: $(ECO_SPARE_REPORTS:%=spare-report-%)

$(ECO_SPARE_REPORTS:%=spare-report-%): spare-report-%:
	grep -q '^total: [0-9]* spares, [0-9]* used, [0-9]* left$$' $(BUILD)/$*/layout/reports/spares.rpt
	grep -q '^wire ' $(BUILD)/$*/layout/reports/spares.rpt
	cat $(BUILD)/$*/layout/reports/spares.rpt
