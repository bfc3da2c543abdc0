ECO_LAYOUTS := eco1 eco2 eco1_metal_base eco2_metal_base eco1_metal eco2_metal

# Each revision starts from the routed database, netlist and scan chains of
# the one before. ECO 1 and ECO 2 are made on the routed block. The
# metal-only revisions start from release 1.5's base layers, the block laid
# out from the RTL before the store-release fix (eco/base.mk): ECO 1 in metal
# on them, ECO 2 in metal on that, and each of the two with the fix made in
# metal on top. Metal-only stages change only metal and vias.
ECO_START_eco1 := $(FLOW_FINAL)/$(TOP).odb
ECO_START_NETLIST_eco1 := $(BUILD)/synth/$(TOP).v
ECO_START_CHAINS_eco1 := $(FLOW_RESULTS)/scan_chains.txt
ECO_START_eco2 := $(BUILD)/eco1/final/$(TOP).odb
ECO_START_NETLIST_eco2 := $(BUILD)/eco1/synth/$(TOP).v
ECO_START_CHAINS_eco2 := $(BUILD)/eco1/layout/scan_chains.txt
ECO_START_eco1_metal_base := $(BASE_FINAL)/$(TOP).odb
ECO_START_NETLIST_eco1_metal_base := $(BUILD)/base/synth/$(TOP).v
ECO_START_CHAINS_eco1_metal_base := $(BASE_RESULTS)/scan_chains.txt
# ECO 2 in metal starts from ECO 1 in metal, whose function is that of ECO
# 1's synthesis onto the spare kinds.
ECO_START_eco2_metal_base := $(BUILD)/eco1_metal_base/final/$(TOP).odb
ECO_START_NETLIST_eco2_metal_base := $(BUILD)/eco1_metal_base/synth/$(TOP).v
ECO_START_CHAINS_eco2_metal_base := $(BUILD)/eco1_metal_base/layout/scan_chains.txt
# the store-release fix in metal on each
ECO_START_eco1_metal := $(BUILD)/eco1_metal_base/final/$(TOP).odb
ECO_START_NETLIST_eco1_metal := $(BUILD)/eco1_metal_base/synth/$(TOP).v
ECO_START_CHAINS_eco1_metal := $(BUILD)/eco1_metal_base/layout/scan_chains.txt
ECO_START_eco2_metal := $(BUILD)/eco2_metal_base/final/$(TOP).odb
ECO_START_NETLIST_eco2_metal := $(BUILD)/eco2_metal_base/synth/$(TOP).v
ECO_START_CHAINS_eco2_metal := $(BUILD)/eco2_metal_base/layout/scan_chains.txt

# patched sources and layout script of each revision
ECO_SOURCE_eco1 := eco1
ECO_SOURCE_eco2 := eco2
ECO_SOURCE_eco1_metal := eco1
ECO_SOURCE_eco2_metal := eco2
ECO_SOURCE_eco1_metal_base := eco1_base
ECO_SOURCE_eco2_metal_base := eco2_base
ECO_SCRIPT_eco1 := eco.tcl
ECO_SCRIPT_eco2 := eco.tcl
ECO_SCRIPT_eco1_metal := eco_metal.tcl
ECO_SCRIPT_eco2_metal := eco_metal.tcl
ECO_SCRIPT_eco1_metal_base := eco_metal.tcl
ECO_SCRIPT_eco2_metal_base := eco_metal.tcl

# Names of new cells and nets start with the stage's prefix. The stages
# before the fix keep the names of release 1.5's revisions.
ECO_PREFIX_eco1_metal_base := eco1_metal
ECO_PREFIX_eco2_metal_base := eco2_metal
ECO_PREFIX_eco1_metal := store_release
ECO_PREFIX_eco2_metal := store_release
ECO_PREFIX = $(or $(ECO_PREFIX_$(1)),$(1))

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
ECO_SRAM_LIBS = $(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_VIEWS)/$(macro)_TT_1p8V_25C.lib)
ECO_PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
# extraction rules of the slow corner, as sign-off reads it
ECO_SLOW_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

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
ECO_ORDERS_eco1 := eco/eco1/orders.txt
ECO_ORDERS_eco1_metal_base := eco/eco1/orders.txt
ECO_ORDERS = $(ECO_ORDERS_$(1))

ECO_SCRIPTS = $(addprefix $(FLOW_DIR)/,$(ECO_SCRIPT_$(1)) eco_database.tcl eco_patch.py routing_layers.tcl global_route.tcl padding.tcl timing_summary.tcl gds_pins.py)
ECO_INPUTS = $(call ECO_SCRIPTS,$(1)) eco/layout.mk $(FLOW_SDC) $(FLOW_PLATFORM_LYT) $(ECO_SRAM_LIBS) $(ECO_SLOW_RCX_RULES) \
	$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_SETTINGS = $(FLOW_SETTINGS) padding=$(ECO_PADDING) spares=$(ECO_SPARES) stream=$(shell klayout -v) \
	prefix=$(call ECO_PREFIX,$(1)) $(if $(ECO_EDIT_$(1)),edit=$(ECO_EDIT_$(1))) \
	$(if $(ECO_MULTIPLEXER_REACH_$(1)),multiplexer_reach=$(ECO_MULTIPLEXER_REACH_$(1))) \
	$(if $(ECO_PRIORITY_PORTS_$(1)),priority_ports=$(ECO_PRIORITY_PORTS_$(1)))

# the frozen flow's stream, run in a folder of the revision
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/$(1)/layout/orfs \
	FLOW_VARIANT=$(1) \
	NUM_CORES=$(FLOW_THREADS) \
	FLOW_DIR=$(FLOW_DIR) \
	FLOW_NETLIST=$(abspath $(BUILD))/$(1)/synth/$(TOP).v \
	FLOW_SDC=$(FLOW_SDC) \
	FLOW_VIEWS=$(FLOW_VIEWS)

.PHONY: $(ECO_LAYOUTS) $(ECO_LAYOUTS:%=%-equivalence)

eco1: eco1-synth
	$(MAKE) --no-print-directory $(BUILD)/eco1/final/$(TOP).gds

eco2: eco1 eco2-synth
	$(MAKE) --no-print-directory $(BUILD)/eco2/final/$(TOP).gds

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
	$(call write_stamp,$(call ECO_INPUTS,$*) $(call ECO_ORDERS,$*) $(ECO_EDIT_$*) $(ECO_START_$*) $(ECO_START_NETLIST_$*) $(ECO_START_CHAINS_$*) $(BUILD)/$*/synth/$(TOP).v,$(call ECO_SETTINGS,$*))

# The patch, placement, routes and fill are one session on the database, and
# the stream merges the macros' GDS and maps the fill as the frozen flow does.
# The metal-only revision's session places nothing and keeps the fill.
$(ECO_LAYOUTS:%=$(BUILD)/%/final/$(TOP).gds): $(BUILD)/%/final/$(TOP).gds: $(BUILD)/%/layout/inputs.sha
	rm -rf $(BUILD)/$*/final $(BUILD)/$*/layout/orfs $(BUILD)/$*/layout/reports
	mkdir -p $(BUILD)/$*/layout/reports $(BUILD)/$*/final
	ECO_START_DB=$(abspath $(ECO_START_$*)) \
	ECO_OLD_NETLIST=$(abspath $(ECO_START_NETLIST_$*)) \
	ECO_NEW_NETLIST=$(abspath $(BUILD)/$*/synth/$(TOP).v) \
	ECO_CHAINS=$(abspath $(ECO_START_CHAINS_$*)) \
	ECO_ORDERS="$(abspath $(call ECO_ORDERS,$*))" \
	ECO_PREFIX=$(call ECO_PREFIX,$*) \
	ECO_EDIT=$(abspath $(ECO_EDIT_$*)) \
	ECO_TOP=$(TOP) \
	ECO_WORK=$(abspath $(BUILD)/$*/layout/reports) \
	ECO_FINAL=$(abspath $(BUILD)/$*/layout/reports/final) \
	ECO_PADDING=$(ECO_PADDING) \
	ECO_SPARES="$(ECO_SPARES)" \
	ECO_MULTIPLEXER_REACH=$(ECO_MULTIPLEXER_REACH_$*) \
	ECO_PRIORITY_PORTS="$(ECO_PRIORITY_PORTS_$*)" \
	ECO_SPARE_BUFFER=sky130_fd_sc_hd__buf_4 \
	ECO_SPARE_INVERTER=sky130_fd_sc_hd__inv_2 \
	ECO_CELL_LIBS="$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib" \
	ECO_MACRO_LIBS="$(ECO_SRAM_LIBS)" \
	CORNERS="slow fast" \
	SLOW_LIB_FILES="$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIBS)" \
	FAST_LIB_FILES="$(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ECO_SRAM_LIBS)" \
	FUNCTIONAL_SDC=$(FLOW_SDC) \
	TEST_PINS_FREE=1 \
	PLATFORM_DIR=$(ECO_PLATFORM_DIR) \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 \
	HOLD_SLACK_MARGIN=0.1 \
	FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	FILL_CONFIG=$(ECO_PLATFORM_DIR)/fill.json \
	RCX_RULES=$(ECO_PLATFORM_DIR)/rcx_patterns.rules \
	SLOW_RCX_RULES=$(ECO_SLOW_RCX_RULES) \
	FLOW_PYTHON=$(FLOW_PYTHON) \
	$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/$(ECO_SCRIPT_$*) 2>&1 | tee $(BUILD)/$*/layout/reports/eco.log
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

$(ECO_LAYOUTS:%=%-equivalence): %-equivalence: %
	$(MAKE) --no-print-directory equivalence \
	  DESIGN_JSON=$(BUILD)/$(call ECO_PROOF_SOURCE,$*)/src/design.json \
	  SYNTH_DIR=$(BUILD)/$(ECO_SOURCE_$*)/synth \
	  NETLIST=$(call ECO_PROOF_NETLIST,$*) \
	  EQUIV_DIR=$(BUILD)/$*/equivalence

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
