# clock insertion delay and skew of a routed layout
CLOCK_REPORT_DIR = $(abspath $(BUILD))/clock
CLOCK_REPORT_THREADS = 4
CLOCK_REPORT_CORNERS = slow fast

# one corner per session, since the timer mixes corners that are loaded together
CLOCK_REPORT_LIB_slow = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CLOCK_REPORT_LIB_fast = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CLOCK_REPORT_RC_slow = max
CLOCK_REPORT_RC_fast = min
CLOCK_REPORT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(CLOCK_REPORT_RC_$(1)).calibre
CLOCK_REPORT_SRAM_LIBS = $(foreach macro,$(FLOW_SRAM_MACROS),$(LAYOUT_VIEWS)/$(macro)_TT_1p8V_25C.lib)

# sink groups of each clock, and the ports left out of the interface
CLOCK_REPORT_GROUPS = clk_core:sram,unused,port,gated,other clk_link:port,gated,other
CLOCK_REPORT_OTHER_PORTS = $(CLOCK_PORTS) $(RESET_PORTS) $(SCAN_ENABLE) test_mode scan_in* $(SCAN_OUTPUTS)*

# layouts
# The routed DEF is read as it stands. Nothing here rebuilds it, so a missing
# layout stops the report.
CLOCK_REPORT_DEF_pdaf = $(BLOCK_FINAL)/$(TOP).def
CLOCK_REPORT_DEF_pdaf_eco1 = $(abspath $(BUILD))/eco1/final/$(TOP).def
CLOCK_REPORT_DEF_pdaf_eco2 = $(abspath $(BUILD))/eco2/final/$(TOP).def
CLOCK_REPORT_DEF_pdaf_eco1_metal = $(abspath $(BUILD))/eco1_metal/final/$(TOP).def
CLOCK_REPORT_DEF_pdaf_eco2_metal = $(abspath $(BUILD))/eco2_metal/final/$(TOP).def
CLOCK_REPORT_DEF_pdaf_100 = $(abspath $(BUILD))/pdaf_100_fix/final/$(TOP).def
CLOCK_REPORT_DEF_pdaf_lp = $(abspath $(BUILD))/pdaf_lp_fix/final/$(TOP).def
CLOCK_REPORT_DEF_pdaf_3to2 = $(abspath $(BUILD))/pdaf_3to2_fix/final/$(TOP).def
CLOCK_REPORT_LAYOUTS = pdaf pdaf_eco1 pdaf_eco2 pdaf_eco1_metal pdaf_eco2_metal pdaf_100 pdaf_lp pdaf_3to2

# clocks of the speed grade, the low-power revision and the derivative from
# their patched constraints
CLOCK_REPORT_SDC_pdaf_100 = $(abspath $(BUILD))/pdaf_100/src/constraints/pdaf_func.sdc
CLOCK_REPORT_SDC_pdaf_lp = $(abspath $(BUILD))/pdaf_lp/src/constraints/pdaf_func.sdc
CLOCK_REPORT_SDC_pdaf_3to2 = $(abspath $(BUILD))/pdaf_3to2/src/constraints/pdaf_func.sdc
CLOCK_REPORT_SDC = $(or $(CLOCK_REPORT_SDC_$(1)),$(FLOW_SDC))

CLOCK_REPORT_INPUTS = $(LAYOUT_LEFS) $(CLOCK_REPORT_SRAM_LIBS) \
	$(FLOW_DIR)/clock.mk $(FLOW_DIR)/clock_report.tcl scripts/clock_report.py \
	$(foreach corner,$(CLOCK_REPORT_CORNERS),$(CLOCK_REPORT_LIB_$(corner)) $(call CLOCK_REPORT_RULES,$(corner)))
CLOCK_REPORT_SETTINGS = pnr=$(PNR_EXE) version=$(shell $(PNR_EXE) -version) threads=$(CLOCK_REPORT_THREADS) \
	groups=$(CLOCK_REPORT_GROUPS) other_ports=$(CLOCK_REPORT_OTHER_PORTS)

.PHONY: clock-report clock-report-eco1 clock-report-eco2 clock-report-eco1_metal clock-report-eco2_metal clock-report-pdaf_100 clock-report-pdaf_lp clock-report-pdaf_3to2 \
	clock-report-check

clock-report: $(CLOCK_REPORT_DIR)/pdaf/report.rst
clock-report-eco1: $(CLOCK_REPORT_DIR)/pdaf_eco1/report.rst
clock-report-eco2: $(CLOCK_REPORT_DIR)/pdaf_eco2/report.rst
clock-report-eco1_metal: $(CLOCK_REPORT_DIR)/pdaf_eco1_metal/report.rst
clock-report-eco2_metal: $(CLOCK_REPORT_DIR)/pdaf_eco2_metal/report.rst
clock-report-pdaf_100: $(CLOCK_REPORT_DIR)/pdaf_100/report.rst
clock-report-pdaf_lp: $(CLOCK_REPORT_DIR)/pdaf_lp/report.rst
clock-report-pdaf_3to2: $(CLOCK_REPORT_DIR)/pdaf_3to2/report.rst

$(CLOCK_REPORT_LAYOUTS:%=$(CLOCK_REPORT_DIR)/%/inputs.sha): $(CLOCK_REPORT_DIR)/%/inputs.sha: FORCE
	$(call write_stamp,$(CLOCK_REPORT_DEF_$*) $(call CLOCK_REPORT_SDC,$*) $(CLOCK_REPORT_INPUTS),$(CLOCK_REPORT_SETTINGS))

define clock_report_corner
	cd $(CLOCK_REPORT_DIR)/$(1) && \
	  LEF_FILES="$(LAYOUT_LEFS)" \
	  LIB_FILES="$(CLOCK_REPORT_LIB_$(2)) $(CLOCK_REPORT_SRAM_LIBS)" \
	  DEF_FILE=$(CLOCK_REPORT_DEF_$(1)) \
	  RC_CORNER=$(CLOCK_REPORT_RC_$(2)) \
	  RC_RULES=$(call CLOCK_REPORT_RULES,$(2)) \
	  SPEF_FILE=$(CLOCK_REPORT_DIR)/$(1)/$(TOP)_$(CLOCK_REPORT_RC_$(2)).spef \
	  SDC_FILE=$(call CLOCK_REPORT_SDC,$(1)) \
	  CORNER=$(2) \
	  CLOCK_GROUPS="$(CLOCK_REPORT_GROUPS)" \
	  OTHER_PORTS="$(CLOCK_REPORT_OTHER_PORTS)" \
	  TABLE_FILE=$(CLOCK_REPORT_DIR)/$(1)/$(2).tsv \
	  /usr/bin/time -f "wall %e s, peak %M kB" -o $(CLOCK_REPORT_DIR)/$(1)/$(2).time \
	  $(PNR_EXE) -exit -no_init -threads $(CLOCK_REPORT_THREADS) $(FLOW_DIR)/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT_DIR)/$(1)/$(2).log
	! grep -n '^\[ERROR' $(CLOCK_REPORT_DIR)/$(1)/$(2).log

endef

$(CLOCK_REPORT_LAYOUTS:%=$(CLOCK_REPORT_DIR)/%/report.rst): $(CLOCK_REPORT_DIR)/%/report.rst: $(CLOCK_REPORT_DIR)/%/inputs.sha
	rm -f $@ $(CLOCK_REPORT_DIR)/$*/*.tsv $(CLOCK_REPORT_DIR)/$*/*.spef
	$(foreach corner,$(CLOCK_REPORT_CORNERS),$(call clock_report_corner,$*,$(corner)))
	$(FLOW_PYTHON) scripts/clock_report.py --name $* --groups "$(CLOCK_REPORT_GROUPS)" \
	  --slow $(CLOCK_REPORT_DIR)/$*/slow.tsv --fast $(CLOCK_REPORT_DIR)/$*/fast.tsv --out $@

# failures on bad inputs
clock-report-check:
	PNR_EXE=$(PNR_EXE) tests/cases/clock_report/run.sh

clean::
	rm -rf $(CLOCK_REPORT_DIR)
