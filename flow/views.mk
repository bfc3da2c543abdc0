VIEWS_ROOT ?= $(abspath $(BUILD))/views
VIEWS_STAMPS = $(VIEWS_ROOT)/stamps
VIEWS_THREADS = 4
VIEWS_CHECK_EXE ?= openroad
VIEWS_STA_EXE ?= sta
VIEWS_TCL ?= tclsh
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
VIEWS_SRAM_LIBS = $(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib)
VIEWS_CELL_SPICE = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
# constraints of both modes, those of the speed grade, the low-power revision
# and the derivative from their patched copies
VIEWS_FUNC_SDC_pdaf_100 = $(abspath $(BUILD))/pdaf_100/src/constraints/pdaf_func.sdc
VIEWS_SHIFT_SDC_pdaf_100 = $(abspath $(BUILD))/pdaf_100/src/constraints/pdaf_shift.sdc
VIEWS_FUNC_SDC_pdaf_lp = $(abspath $(BUILD))/pdaf_lp/src/constraints/pdaf_func.sdc
VIEWS_SHIFT_SDC_pdaf_lp = $(abspath $(BUILD))/pdaf_lp/src/constraints/pdaf_shift.sdc
VIEWS_FUNC_SDC_pdaf_3to2 = $(abspath $(BUILD))/pdaf_3to2/src/constraints/pdaf_func.sdc
VIEWS_SHIFT_SDC_pdaf_3to2 = $(abspath $(BUILD))/pdaf_3to2/src/constraints/pdaf_shift.sdc
VIEWS_FUNC_SDC = $(or $(VIEWS_FUNC_SDC_$*),$(FLOW_SDC))
VIEWS_SDC = $(VIEWS_FUNC_SDC) $(or $(VIEWS_SHIFT_SDC_$*),$(abspath constraints/pdaf_shift.sdc))

# revisions and their routed layouts
VIEWS_REVISIONS = pdaf pdaf_eco1 pdaf_eco2 pdaf_eco1_metal pdaf_eco2_metal pdaf_100 pdaf_lp pdaf_3to2
VIEWS_SAME_PINS = pdaf_eco1 pdaf_eco2 pdaf_eco1_metal pdaf_eco2_metal pdaf_100 pdaf_lp
VIEWS_LAYOUT_pdaf = $(BLOCK_FINAL)
VIEWS_LAYOUT_pdaf_eco1 = $(abspath $(BUILD))/eco1/final
VIEWS_LAYOUT_pdaf_eco2 = $(abspath $(BUILD))/eco2/final
VIEWS_LAYOUT_pdaf_eco1_metal = $(abspath $(BUILD))/eco1_metal/final
VIEWS_LAYOUT_pdaf_eco2_metal = $(abspath $(BUILD))/eco2_metal/final
VIEWS_LAYOUT_pdaf_100 = $(abspath $(BUILD))/pdaf_100_fix/final
VIEWS_LAYOUT_pdaf_lp = $(abspath $(BUILD))/pdaf_lp_fix/final
VIEWS_LAYOUT_pdaf_3to2 = $(abspath $(BUILD))/pdaf_3to2_fix/final

# folders of the revision that a recipe builds
VIEWS_DIR = $(VIEWS_ROOT)/$*
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LAYOUT = $(VIEWS_LAYOUT_$*)

# extraction rules of each corner
VIEWS_RC_ss_100C_1v60 = max
VIEWS_RC_tt_025C_1v80 = nom
VIEWS_RC_ff_n40C_1v95 = min
VIEWS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$(1)).calibre

VIEWS_SCRIPTS = $(addprefix $(FLOW_DIR)/,views.mk views.tcl views_abstract.tcl views_check_abstract.tcl \
	views_netlist.tcl views_check_netlist.py views_derate_model.py views_compare_timing.py \
	views_check_timing.tcl views_check_model.tcl views_port_timing.tcl views_sdc.tcl views_check_sdc.tcl)
VIEWS_INPUTS = $(VIEWS_SCRIPTS) $(VIEWS_SDC) $(VIEWS_SRAM_LIBS) $(LAYOUT_LEFS) $(VIEWS_CELL_SPICE) \
	$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_CELL_LIB,$(corner)) $(call VIEWS_RC_RULES,$(corner)))
VIEWS_SETTINGS = pnr=$(PNR_EXE) version=$(shell $(PNR_EXE) -version) threads=$(VIEWS_THREADS) \
	check=$(shell $(VIEWS_CHECK_EXE) -version) sta=$(shell $(VIEWS_STA_EXE) -version) \
	corners=$(VIEWS_CORNERS) derate=$(VIEWS_EARLY_DERATE),$(VIEWS_LATE_DERATE) \
	tolerance=$(VIEWS_TOLERANCE) load_tolerance=$(VIEWS_LOAD_TOLERANCE) pessimism=$(VIEWS_PESSIMISM)

# Sign-off's on-chip variation, as the constraints set it on cells and wires.
# The timing models carry it in their clock-to-output and check arcs, because
# a chip cannot apply it inside the block.
VIEWS_EARLY_DERATE = 0.95
VIEWS_LATE_DERATE = 1.05

# A timing view may be optimistic against flat timing of the routed layout,
# both with the derates, only by these limits in ns and pF, which leave room
# for interpolating the models' tables and for the precision of their pin
# capacitances. A model may be pessimistic up to the hold margin that the
# layout keeps, because the router's timer gives some arcs less delay than the
# sign-off timer does (sky130_fd_sc_hd__o22ai_1 from B2, rising, 0.110 ns for
# 0.188 ns at the slow corner), and its models carry that into their hold arcs.
VIEWS_TOLERANCE = 0.002
VIEWS_LOAD_TOLERANCE = 0.0001
VIEWS_PESSIMISM = 0.100

.PHONY: views views-eco1 views-eco2 views-eco1_metal views-eco2_metal views-pdaf_100 views-pdaf_lp views-pdaf_3to2 views-all

views: route
	$(MAKE) --no-print-directory $(VIEWS_STAMPS)/pdaf.done

views-eco1: views eco1
	$(MAKE) --no-print-directory $(VIEWS_STAMPS)/pdaf_eco1.done $(VIEWS_STAMPS)/pdaf_eco1.lef_equal

views-eco2: views eco2
	$(MAKE) --no-print-directory $(VIEWS_STAMPS)/pdaf_eco2.done $(VIEWS_STAMPS)/pdaf_eco2.lef_equal

views-eco1_metal: views eco1_metal
	$(MAKE) --no-print-directory $(VIEWS_STAMPS)/pdaf_eco1_metal.done $(VIEWS_STAMPS)/pdaf_eco1_metal.lef_equal

views-eco2_metal: views eco2_metal
	$(MAKE) --no-print-directory $(VIEWS_STAMPS)/pdaf_eco2_metal.done $(VIEWS_STAMPS)/pdaf_eco2_metal.lef_equal

views-pdaf_100: views pdaf_100
	$(MAKE) --no-print-directory $(VIEWS_STAMPS)/pdaf_100.done $(VIEWS_STAMPS)/pdaf_100.lef_equal

views-pdaf_lp: views pdaf_lp
	$(MAKE) --no-print-directory $(VIEWS_STAMPS)/pdaf_lp.done $(VIEWS_STAMPS)/pdaf_lp.lef_equal

# The derivative has an outline and pins of its own, so its LEF is not held
# to the block's.
views-pdaf_3to2: pdaf_3to2
	$(MAKE) --no-print-directory $(VIEWS_STAMPS)/pdaf_3to2.done

views-all: views views-eco1 views-eco2 views-eco1_metal views-eco2_metal views-pdaf_100 views-pdaf_lp views-pdaf_3to2

$(VIEWS_REVISIONS:%=$(VIEWS_STAMPS)/%.sha): $(VIEWS_STAMPS)/%.sha: FORCE
	$(call write_stamp,$(VIEWS_INPUTS) $(addprefix $(VIEWS_LAYOUT)/$(TOP).,def gds),$(VIEWS_SETTINGS) layout=$(VIEWS_LAYOUT))

# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output delays. The writer
# leaves the derates off the clock-to-output arcs, so these are scaled
# afterwards. Flat timing and the model in a context of its ports are timed in
# separate sessions as well, because both name the same cell.
define views_corner
	cd $(VIEWS_WORK) && \
	  LEF_FILES="$(LAYOUT_LEFS)" \
	  LIB_FILES="$(call VIEWS_CELL_LIB,$(1)) $(VIEWS_SRAM_LIBS)" \
	  DEF_FILE=$(VIEWS_LAYOUT)/$(TOP).def \
	  RC_CORNER=$(VIEWS_RC_$(1)) \
	  RC_RULES=$(call VIEWS_RC_RULES,$(1)) \
	  SPEF_FILE=$(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(1)).spef \
	  SDC_FILE=$(VIEWS_WORK)/$(TOP)_model.sdc \
	  TOP=$(TOP) \
	  LIBRARY_NAME=$(TOP)_$(1) \
	  LIBERTY_FILE=$(VIEWS_WORK)/$(1)_written.lib \
	  $(PNR_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/views.tcl 2>&1 | tee $(VIEWS_WORK)/$(1).log
	$(FLOW_PYTHON) $(FLOW_DIR)/views_derate_model.py --early $(VIEWS_EARLY_DERATE) --late $(VIEWS_LATE_DERATE) \
	  $(VIEWS_WORK)/$(1)_written.lib $(VIEWS_DIR)/$(TOP)_$(1).lib 2>&1 | tee $(VIEWS_WORK)/$(1)_derate.log
	cd $(VIEWS_WORK) && \
	  LIB_FILES="$(call VIEWS_CELL_LIB,$(1)) $(VIEWS_SRAM_LIBS)" \
	  NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  TOP=$(TOP) \
	  LIBRARY_NAME=$(TOP)_$(1) \
	  LIBERTY_FILE=$(VIEWS_DIR)/$(TOP)_$(1).lib \
	  SPEF_FILE=$(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(1)).spef \
	  SDC_FILE=$(VIEWS_WORK)/$(TOP)_model.sdc \
	  PORT_TIMING=$(VIEWS_WORK)/$(1)_flat.txt \
	  $(VIEWS_STA_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(FLOW_DIR)/views_check_timing.tcl 2>&1 | tee $(VIEWS_WORK)/$(1)_check.log
	cd $(VIEWS_WORK) && \
	  LIB_FILES="$(call VIEWS_CELL_LIB,$(1)) $(VIEWS_SRAM_LIBS)" \
	  NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  TOP=$(TOP) \
	  LIBERTY_FILE=$(VIEWS_DIR)/$(TOP)_$(1).lib \
	  SDC_FILE=$(VIEWS_WORK)/$(TOP)_model.sdc \
	  CONTEXT_FILE=$(VIEWS_WORK)/$(TOP)_context.v \
	  PORT_TIMING=$(VIEWS_WORK)/$(1)_model.txt \
	  $(VIEWS_STA_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(FLOW_DIR)/views_check_model.tcl 2>&1 | tee $(VIEWS_WORK)/$(1)_model.log
	$(FLOW_PYTHON) $(FLOW_DIR)/views_compare_timing.py $(VIEWS_WORK)/$(1)_flat.txt $(VIEWS_WORK)/$(1)_model.txt \
	  --tolerance $(VIEWS_TOLERANCE) --load-tolerance $(VIEWS_LOAD_TOLERANCE) --pessimism $(VIEWS_PESSIMISM) \
	  2>&1 | tee $(VIEWS_WORK)/$(1)_compare.log

endef

# The GDS is a copy of the revision's final file. The constraints of both
# modes are written with the layout flow's switches resolved as sign-off reads
# them, and must then read no environment variable. Both netlists are written
# from the routed layout and checked against its components. The timing
# models are written in functional mode from a copy without set_driving_cell,
# because the model would otherwise count the clock port's driver into every
# arc. The SRAMs have a typical view only.
$(VIEWS_REVISIONS:%=$(VIEWS_STAMPS)/%.done): $(VIEWS_STAMPS)/%.done: $(VIEWS_STAMPS)/%.sha
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_LAYOUT)/$(TOP).gds $(VIEWS_DIR)/
	for sdc in $(VIEWS_SDC); do $(VIEWS_TCL) $(FLOW_DIR)/views_sdc.tcl $$sdc $(VIEWS_DIR)/$$(basename $$sdc) || exit 1; done 2>&1 | tee $(VIEWS_WORK)/sdc.log
	$(VIEWS_TCL) $(FLOW_DIR)/views_check_sdc.tcl $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEWS_SDC))) 2>&1 | tee $(VIEWS_WORK)/sdc_check.log
	cd $(VIEWS_WORK) && \
	  LEF_FILES="$(LAYOUT_LEFS)" \
	  DEF_FILE=$(VIEWS_LAYOUT)/$(TOP).def \
	  CELL_SPICE=$(VIEWS_CELL_SPICE) \
	  NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  POWER_NETLIST=$(VIEWS_DIR)/$(TOP)_power.v \
	  $(PNR_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/views_netlist.tcl 2>&1 | tee $(VIEWS_WORK)/netlist.log
	$(FLOW_PYTHON) $(FLOW_DIR)/views_check_netlist.py --def $(VIEWS_LAYOUT)/$(TOP).def --lef $(LAYOUT_LEFS) \
	  --spice $(VIEWS_CELL_SPICE) --netlist $(VIEWS_DIR)/$(TOP).v --power-netlist $(VIEWS_DIR)/$(TOP)_power.v \
	  2>&1 | tee $(VIEWS_WORK)/netlist_check.log
	sed '/^ *set_driving_cell /d' $(VIEWS_DIR)/$(notdir $(VIEWS_FUNC_SDC)) >$(VIEWS_WORK)/$(TOP)_model.sdc
	! grep -n set_driving_cell $(VIEWS_WORK)/$(TOP)_model.sdc
	cd $(VIEWS_WORK) && \
	  LEF_FILES="$(LAYOUT_LEFS)" \
	  DEF_FILE=$(VIEWS_LAYOUT)/$(TOP).def \
	  ABSTRACT_FILE=$(VIEWS_DIR)/$(TOP).lef \
	  $(PNR_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/views_abstract.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log
	cd $(VIEWS_WORK) && \
	  LEF_FILES="$(LAYOUT_LEFS)" \
	  DEF_FILE=$(VIEWS_LAYOUT)/$(TOP).def \
	  ABSTRACT_FILE=$(VIEWS_DIR)/$(TOP).lef \
	  TOP=$(TOP) \
	  $(VIEWS_CHECK_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/views_check_abstract.tcl 2>&1 | tee $(VIEWS_WORK)/abstract_check.log
	$(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(corner)))
	touch $@

# The pins and the outline are frozen, so the abstract of an ECO revision, of
# the speed grade or of the low-power revision must give them exactly as the
# block's does. Its obstructions and the pins' antenna figures follow its own
# routing, so their differences are listed only.
$(VIEWS_SAME_PINS:%=$(VIEWS_STAMPS)/%.lef_equal): $(VIEWS_STAMPS)/%.lef_equal: \
	  $(VIEWS_STAMPS)/%.done $(VIEWS_STAMPS)/pdaf.done $(FLOW_DIR)/views_compare_lef.py
	$(FLOW_PYTHON) $(FLOW_DIR)/views_compare_lef.py $(VIEWS_ROOT)/pdaf/$(TOP).lef $(VIEWS_DIR)/$(TOP).lef 2>&1 | tee $(VIEWS_WORK)/lef_compare.log
	touch $@

clean::
	rm -rf $(VIEWS_ROOT)
