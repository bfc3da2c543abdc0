BUILD ?= build
TOP := pdaf_top

# ECO 2's copy, with the cases of its iteration limit
FOUR_STATE_ECO2_CASES := tests/four_state/cases_pdaf_eco2.txt

.PHONY: eco2-four-state four-state-netlist eco2-four-state-netlist eco2_metal-four-state-netlist

eco2-four-state:
	$(MAKE) --no-print-directory -f Makefile eco2-src BUILD=$(BUILD)
	$(MAKE) --no-print-directory -f Makefile four-state-check BUILD=$(BUILD) DESIGN_JSON=$(BUILD)/eco2/src/design.json \
	  FOUR_STATE_CHECK_DIR=$(BUILD)/eco2/sim/four-state-check FOUR_STATE_CHECK_CASES=$(FOUR_STATE_ECO2_CASES)

# a netlist with the kit's cell and SRAM models
# The netlist is flat, so the bench names the macros by their escaped names.
# The file list is written anew for each run, because the same folder can
# serve several netlists.
NETLIST ?= $(BUILD)/eco2/final/$(TOP).v
FOUR_STATE_NETLIST_DIR ?= $(BUILD)/sim/four-state-netlist
FOUR_STATE_NETLIST_CASES ?= $(FOUR_STATE_ECO2_CASES)

four-state-netlist:
	rm -f $(FOUR_STATE_NETLIST_DIR)/files.f
	$(MAKE) --no-print-directory -f Makefile four-state-check BUILD=$(BUILD) RTL_FILES=$(NETLIST) \
	  BENCH_DEFINES="FUNCTIONAL UNIT_DELAY= FOUR_STATE_NETLIST" \
	  FOUR_STATE_CHECK_DIR=$(FOUR_STATE_NETLIST_DIR) FOUR_STATE_CHECK_CASES=$(FOUR_STATE_NETLIST_CASES)

# routed netlists of ECO 2 and of its metal-only revision
eco2-four-state-netlist eco2_metal-four-state-netlist: %-four-state-netlist:
	$(MAKE) --no-print-directory -f tests/four_state/four_state.mk four-state-netlist BUILD=$(BUILD) \
	  NETLIST=$(BUILD)/$*/final/$(TOP).v FOUR_STATE_NETLIST_DIR=$(BUILD)/$*/sim/four-state-netlist
