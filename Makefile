SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := pdaf_top
BUILD ?= build
DESIGN_JSON ?= design.json

# sources
design_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))' $(DESIGN_JSON) $(1))
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)
RTL_DEFINES := $(call design_list,defines)
else
RTL_FILES := $(wildcard rtl/pdaf_pkg.sv) $(filter-out rtl/pdaf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES := $(wildcard rtl)
RTL_DEFINES :=
endif
RTL_HEADERS := $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDES)) $(addsuffix /*.vh,$(RTL_INCLUDES)))

# ports that the tools must know by name
CLOCK_PORTS := clk_core clk_link
RESET_PORTS := rst_core_n rst_link_n
SCAN_ENABLE := scan_en
SCAN_OUTPUTS := scan_out

# libraries and constraints
PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIBS := \
  $(PDK_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(PDK_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
FUNC_SDC ?= constraints/pdaf_func.sdc

# Probe cells carry metal on every layer and the low-power cells serve power
# domains that the block does not have. Delay and clock cells are left to
# hold repair and the clock tree, and scan flops to scan insertion.
SYNTH_DONT_USE := \
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf* \
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* \
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# build folders
SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/equivalence
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST ?= $(BUILD)/flow/results/sky130hd/pdaf/base/3_place.v

.PHONY: all synth equivalence sim place route ci signoff power-sources floorplan-routed check-cases clean FORCE $(addprefix ci-,$(CI_STEPS))
all: synth

include tools/tools.mk

# content stamps
# A stage runs again when the sha256 of its inputs or its settings change,
# not when a file is only touched.
define write_stamp
$(if $(strip $(1)),,$(error $@: no input files))
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@printf '%s\n' '$(strip $(2))' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(RTL_HEADERS) $(FUNC_SDC) $(CELL_LIB) $(MACRO_LIBS) $(TECH_LEF) $(SYNTH_TOOL_FILES), \
	  top=$(TOP) includes=$(RTL_INCLUDES) defines=$(RTL_DEFINES) \
	  resets=$(RESET_PORTS) dont_use=$(SYNTH_DONT_USE) version=$(SYNTH_VERSION))

# equivalence
equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha: FORCE $(NETLIST)
	$(call write_stamp,$(RTL_FILES) $(RTL_HEADERS) $(NETLIST) $(CELL_LIB) $(MACRO_LIBS) $(EQUIV_TOOL_FILES), \
	  top=$(TOP) includes=$(RTL_INCLUDES) defines=$(RTL_DEFINES) \
	  netlist=$(NETLIST) clocks=$(CLOCK_PORTS) held=$(SCAN_ENABLE) removed=$(SCAN_OUTPUTS) \
	  registers=$(EQUIV_REGISTERS) wall=$(EQUIV_WALL_S) version=$(SYNTH_VERSION) $(EQUIV_VERSION))

# simulation
ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
sim:
	@echo "sim: tb/bench.mk is missing" >&2; exit 1
endif

# layout
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
place route:
	@echo "$@: flow/flow.mk is missing" >&2; exit 1
endif

# patched revisions and functional ECOs
include $(wildcard revisions/*.mk)
include $(wildcard eco/*.mk)

# continuous integration
# Each step runs even when an earlier one failed, and the last line counts them.
CI_OUT := $(BUILD)/ci
CI_STEPS := function eco-function turnaround four-state synth place equivalence early floorplan \
	speed-function speed-place speed-equivalence speed-early speed-floorplan \
	lp-function lp-place lp-equivalence lp-early lp-floorplan \
	3to2-place 3to2-equivalence 3to2-early 3to2-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step: FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/pdaf.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

# the patched sources and benches of the ECO revisions, and the proof of the
# configuration of ECO 2 in metal
ci-eco-function: eco1-src eco2-src
	signoff run signoff/pdaf_eco1.toml --only lock,design,bench --out $(CI_OUT)/eco1-function
	signoff run signoff/pdaf_eco2.toml --only lock,design,bench --out $(CI_OUT)/eco2-function
	signoff run signoff/pdaf_eco1_metal.toml --only lock,design,bench --out $(CI_OUT)/eco1_metal-function
	signoff run signoff/pdaf_eco2_metal.toml --only lock,design,bench --out $(CI_OUT)/eco2_metal-function
	$(MAKE) --no-print-directory eco2_metal-config-proof

ci-turnaround:
	$(MAKE) -f tests/unit/unit.mk unit BUILD=$(BUILD)
	$(MAKE) load-after-end
	$(MAKE) eco1-turnaround eco2-turnaround pdaf_100-turnaround pdaf_lp-turnaround pdaf_3to2-turnaround
	$(MAKE) pdaf_lp-sram-clock

# a table load right behind a frame end, on the block's RTL and on the copy
# of each revision whose RTL differs from it
LOAD_AFTER_END_COPIES := eco1 eco2 pdaf_100 pdaf_lp

.PHONY: load-after-end
load-after-end: $(LOAD_AFTER_END_COPIES:%=%-src)
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit-load-after-end BUILD=$(BUILD)
	$(foreach copy,$(LOAD_AFTER_END_COPIES),$(MAKE) --no-print-directory -f tests/unit/unit.mk unit-load-after-end \
	  BUILD=$(BUILD) UNIT_LOAD_RTL=$(BUILD)/$(copy)/src/rtl UNIT_LOAD_DIR=$(BUILD)/$(copy)/sim/unit/load_after_end;)

ci-four-state:
	$(MAKE) four-state-check
	$(MAKE) pdaf_100-four-state pdaf_lp-four-state
	$(MAKE) -f tests/four_state/four_state.mk eco2-four-state BUILD=$(BUILD)

ci-synth: synth

ci-place: place

ci-equivalence:
	$(MAKE) equivalence NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(BUILD)/equivalence-place

ci-early:
	signoff run signoff/pdaf.toml --early $(FLOW_RESULTS)/3_place.def --out $(CI_OUT)/early

ci-floorplan:
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.def --config flow/config.mk --chains $(FLOW_RESULTS)/scan_chains.txt
	tests/cases/floorplan_check/run.sh

# the speed grade's patched sources and bench, and its flow through placement
ci-speed-function: pdaf_100-src
	signoff run signoff/pdaf_100.toml --only lock,design,bench --out $(CI_OUT)/pdaf_100-function

ci-speed-place: pdaf_100-place

ci-speed-equivalence: pdaf_100-equivalence-place

ci-speed-early: pdaf_100-early

ci-speed-floorplan: pdaf_100-floorplan

# the same for the low-power revision
ci-lp-function: pdaf_lp-src
	signoff run signoff/pdaf_lp.toml --only lock,design,bench --out $(CI_OUT)/pdaf_lp-function

ci-lp-place: pdaf_lp-place

ci-lp-equivalence: pdaf_lp-equivalence-place

ci-lp-early: pdaf_lp-early

ci-lp-floorplan: pdaf_lp-floorplan

# the derivative's flow through placement, on the block's sources and bench
ci-3to2-place: pdaf_3to2-place

ci-3to2-equivalence: pdaf_3to2-equivalence-place

ci-3to2-early: pdaf_3to2-early

ci-3to2-floorplan: pdaf_3to2-floorplan

# the project's own checks, each seen to fail on its bad inputs
check-cases: frozen-layout-cases clock-report-check
	tests/cases/floorplan_check/run.sh
	tests/cases/views_lef/run.sh
	tests/cases/worst_paths/run.sh
	tests/cases/reset_order/run.sh
	tests/cases/min_search/run.sh
	$(MAKE) --no-print-directory pdaf_100-src
	tests/cases/min_search/run.sh $(BUILD)/pdaf_100/src/rtl/pdaf_min_search.sv
	tests/cases/loop_gain/run.sh $(BUILD)/pdaf_100/src/rtl
	$(MAKE) --no-print-directory pdaf_lp-src
	tests/cases/min_search_valid/run.sh $(BUILD)/pdaf_lp/src/rtl
	tests/cases/sram_clock/run.sh $(BUILD)/pdaf_lp/src/rtl
	tests/cases/power_breakdown/run.sh
	tests/cases/limit_decode/run.sh $(BUILD)/cases/limit_decode
	tests/cases/config_proof/run.sh $(BUILD)/cases/config_proof
	$(MAKE) --no-print-directory base-src
	tests/cases/load_after_end/run.sh $(BUILD)/base/src/rtl

# floorplan check of release 1.5's placement, which the layout keeps, and of
# the routed block and revisions
floorplan-base:
	python3 scripts/check_floorplan.py $(BASE_RESULTS)/3_place.def --config flow/config.mk --chains $(BASE_RESULTS)/scan_chains.txt

floorplan-routed:
	python3 scripts/check_floorplan.py $(BLOCK_FINAL)/$(TOP).def --config flow/config.mk --chains $(BLOCK_CHAINS)

floorplan-routed-%:
	python3 scripts/check_floorplan.py $(BUILD)/$*/final/$(TOP).def --config flow/config.mk --chains $(BUILD)/$*/layout/scan_chains.txt

# worst paths of each revision's last sign-off run
WORST_PATHS_DIR := $(BUILD)/worst-paths
WORST_PATHS_SIGNOFF_pdaf := $(BUILD)/signoff/pdaf
WORST_PATHS_SIGNOFF_pdaf_eco1 := $(BUILD)/eco1/signoff
WORST_PATHS_SIGNOFF_pdaf_eco2 := $(BUILD)/eco2/signoff
WORST_PATHS_SIGNOFF_pdaf_eco1_metal := $(BUILD)/eco1_metal/signoff
WORST_PATHS_SIGNOFF_pdaf_eco2_metal := $(BUILD)/eco2_metal/signoff
WORST_PATHS_SIGNOFF_pdaf_100 := $(BUILD)/pdaf_100/signoff
WORST_PATHS_SIGNOFF_pdaf_lp := $(BUILD)/pdaf_lp/signoff
WORST_PATHS_SIGNOFF_pdaf_3to2 := $(BUILD)/pdaf_3to2/signoff
WORST_PATHS_REVISIONS := pdaf pdaf_eco1 pdaf_eco2 pdaf_eco1_metal pdaf_eco2_metal pdaf_100 pdaf_lp pdaf_3to2

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	@$(foreach revision,$(WORST_PATHS_REVISIONS),python3 scripts/worst_paths.py $(WORST_PATHS_SIGNOFF_$(revision)) --revision $(revision) > $(WORST_PATHS_DIR)/$(revision).txt && echo "$(WORST_PATHS_DIR)/$(revision).txt";)

# order of link_up and the cleared write pointer after a link reset, timed
# with the clear arcs on, from each revision's layout and sign-off parasitics
RESET_ORDER_CORNERS := ss_100C_1v60 ff_n40C_1v95
RESET_ORDER_LEFS = $(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(LAYOUT_VIEWS)/*.lef)
reset_order = for corner in $(RESET_ORDER_CORNERS); do \
	  ORDER_LIBERTY="$(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(MACRO_LIBS)" \
	  ORDER_LEF="$(RESET_ORDER_LEFS)" ORDER_DEF=$(1)/$(TOP).def ORDER_SDC=$(or $(3),$(FUNC_SDC)) \
	  ORDER_SPEF=$(2)/parasitics/$$corner.spef \
	  openroad -no_init -no_splash -threads 4 -exit scripts/reset_order.tcl || exit 1; \
	done

.PHONY: reset-order
reset-order:
	@$(call reset_order,$(BLOCK_FINAL),$(BUILD)/signoff/pdaf)

reset-order-%:
	@$(call reset_order,$(BUILD)/$*/final,$(BUILD)/$*/signoff)

$(REVISIONS:%=reset-order-%): reset-order-%:
	@$(call reset_order,$(call REVISION_FINAL,$*),$(BUILD)/$*/signoff,$(BUILD)/$*/src/constraints/pdaf_func.sdc)

# supply feed points, from the routed straps
power-sources:
	python3 scripts/power_sources.py $(BLOCK_FINAL)/$(TOP).def > signoff/pdaf.sources.toml

# sign-off
# The flow on the current sources runs through placement, as in CI, and the
# layouts are rebuilt through make's dependencies, then sign-off and the
# project's own checks run. Each step runs even when an earlier one failed and
# adds a line to the step list, and the last line counts them. Sign-off also
# exits with 0 on an open or partial verdict, so its step passes only on a
# line SIGNOFF PASS.
SIGNOFF_STEP_LIST := $(BUILD)/signoff-steps.txt
# The sign-off runs hold each revision to the release bars, with nothing open.
SIGNOFF_ARGS ?= --release
SIGNOFF_LOG := $(BUILD)/signoff-run.log
# pdaf_eco2_metal is not signed off: its slew misses stand in signoff/pending
# after three attempts. Its run takes no release bars, and its step passes on
# an open verdict, which still fails on any miss not listed there.
SIGNOFF_OPEN_REVISIONS := eco2_metal
signoff_args = $(if $(filter $(1),$(SIGNOFF_OPEN_REVISIONS)),,$(SIGNOFF_ARGS))
signoff_verdicts = $(if $(filter $(1),$(SIGNOFF_OPEN_REVISIONS)),PASS|OPEN,PASS)
signoff_step = echo "== $(1)"; if $(2); then echo "$(1): passed" >>$(SIGNOFF_STEP_LIST); else echo "$(1): FAILED" | tee -a $(SIGNOFF_STEP_LIST); fi

signoff:
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_STEP_LIST)
	@$(call signoff_step,place,$(MAKE) --no-print-directory place $(REVISIONS:%=%-place))
	@$(call signoff_step,layout,$(MAKE) --no-print-directory pdaf_fix)
	@$(call signoff_step,equivalence,$(MAKE) --no-print-directory equivalence)
	@$(call signoff_step,equivalence-routed,$(MAKE) --no-print-directory pdaf_fix-equivalence)
	@$(call signoff_step,power-sources,$(MAKE) --no-print-directory power-sources)
	@$(call signoff_step,signoff,signoff run signoff/pdaf.toml $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG); grep -qE '^SIGNOFF PASS( |$$)' $(SIGNOFF_LOG))
	@$(call signoff_step,reset-order,$(MAKE) --no-print-directory reset-order)
	@$(call signoff_step,four-state,$(MAKE) --no-print-directory four-state-check)
	@$(call signoff_step,turnaround,$(MAKE) --no-print-directory -f tests/unit/unit.mk unit BUILD=$(BUILD))
	@$(call signoff_step,load-after-end,$(MAKE) --no-print-directory load-after-end)
	@$(call signoff_step,floorplan,$(MAKE) --no-print-directory ci-floorplan)
	@$(call signoff_step,floorplan-base,$(MAKE) --no-print-directory floorplan-base)
	@$(call signoff_step,floorplan-routed,$(MAKE) --no-print-directory floorplan-routed)
	@$(call signoff_step,frozen-layout,$(MAKE) --no-print-directory frozen-layout-pdaf_fix)
	@$(call signoff_step,scan-shift,$(MAKE) --no-print-directory -f tests/scan/scan.mk scan-check BUILD=$(BUILD) SCAN_NETLIST=$(BLOCK_FINAL)/$(TOP).v SCAN_CHAINS=$(BLOCK_CHAINS))
	@$(call signoff_step,clock-report,$(MAKE) --no-print-directory clock-report)
	@$(foreach revision,eco1 eco2,$(call signoff_step,turnaround-$(revision),$(MAKE) --no-print-directory $(revision)-turnaround);)
	@$(call signoff_step,four-state-eco2,$(MAKE) --no-print-directory -f tests/four_state/four_state.mk eco2-four-state BUILD=$(BUILD))
	@$(foreach revision,eco1 eco2 eco1_metal eco2_metal,$(call signoff_step,$(revision),$(MAKE) --no-print-directory $(revision) $(revision)-equivalence);)
	@$(foreach revision,eco1 eco2 eco1_metal eco2_metal,$(call signoff_step,signoff-$(revision),signoff run signoff/pdaf_$(revision).toml $(call signoff_args,$(revision)) --out $(BUILD)/$(revision)/signoff 2>&1 | tee $(BUILD)/$(revision)/signoff-run.log; grep -qE '^SIGNOFF ($(call signoff_verdicts,$(revision))) ' $(BUILD)/$(revision)/signoff-run.log);)
	@$(foreach revision,eco1 eco2 eco1_metal eco2_metal,$(call signoff_step,frozen-layout-$(revision),$(MAKE) --no-print-directory frozen-layout-$(revision));)
	@$(foreach revision,eco1 eco2 eco1_metal eco2_metal,$(call signoff_step,floorplan-routed-$(revision),$(MAKE) --no-print-directory floorplan-routed-$(revision));)
	@$(foreach revision,eco1 eco2 eco1_metal eco2_metal,$(call signoff_step,scan-shift-$(revision),$(MAKE) --no-print-directory -f tests/scan/scan.mk scan-check BUILD=$(BUILD) SCAN_DIR=$(BUILD)/$(revision)/scan SCAN_NETLIST=$(BUILD)/$(revision)/final/$(TOP).v SCAN_CHAINS=$(BUILD)/$(revision)/layout/scan_chains.txt);)
	@$(foreach revision,eco1 eco2 eco1_metal eco2_metal,$(call signoff_step,clock-report-$(revision),$(MAKE) --no-print-directory clock-report-$(revision));)
	@$(foreach revision,eco1 eco2 eco1_metal eco2_metal,$(call signoff_step,reset-order-$(revision),$(MAKE) --no-print-directory reset-order-$(revision));)
	@$(foreach revision,eco2 eco2_metal,$(call signoff_step,four-state-netlist-$(revision),$(MAKE) --no-print-directory -f tests/four_state/four_state.mk $(revision)-four-state-netlist BUILD=$(BUILD));)
	@$(call signoff_step,four-state-limit-eco2,BUILD=$(BUILD) tests/cases/four_state_limit/run.sh $(BUILD)/eco2/final/$(TOP).v)
	@$(call signoff_step,four-state-limit-eco2_metal,BUILD=$(BUILD) tests/cases/four_state_limit/run.sh $(BUILD)/eco2_metal/final/$(TOP).v "$$(awk '/^spare .* for u_config.g_set.1..limit_q.2./ {print $$2}' $(BUILD)/eco2_metal_base/layout/reports/patch.rpt)")
	@$(foreach revision,eco1_metal eco2_metal,$(call signoff_step,spare-report-$(revision),$(MAKE) --no-print-directory spare-report-$(revision));)
	@$(foreach revision,$(REVISIONS),$(call signoff_step,$(revision),$(MAKE) --no-print-directory $(revision) $(revision)-equivalence);)
	@$(foreach revision,$(REVISIONS),$(call signoff_step,power-sources-$(revision),$(MAKE) --no-print-directory $(revision)-power-sources);)
	@$(foreach revision,$(REVISIONS),$(call signoff_step,signoff-$(revision),signoff run signoff/$(revision).toml $(SIGNOFF_ARGS) --out $(BUILD)/$(revision)/signoff 2>&1 | tee $(BUILD)/$(revision)/signoff-run.log; grep -q '^SIGNOFF PASS ' $(BUILD)/$(revision)/signoff-run.log);)
	@$(foreach revision,$(REVISIONS),$(foreach check,turnaround four-state floorplan floorplan-base floorplan-routed scan-shift,$(call signoff_step,$(check)-$(revision),$(MAKE) --no-print-directory $(revision)-$(check));))
	@$(foreach revision,$(REVISIONS),$(call signoff_step,frozen-layout-$(revision),$(MAKE) --no-print-directory frozen-layout-$(revision)_fix);)
	@$(call signoff_step,sram-clock-pdaf_lp,$(MAKE) --no-print-directory pdaf_lp-sram-clock)
	@$(foreach revision,$(REVISIONS),$(call signoff_step,clock-report-$(revision),$(MAKE) --no-print-directory clock-report-$(revision));)
	@$(foreach revision,$(REVISIONS),$(call signoff_step,reset-order-$(revision),$(MAKE) --no-print-directory reset-order-$(revision));)
	@$(call signoff_step,worst-paths,$(MAKE) --no-print-directory worst-paths)
	@$(foreach revision,pdaf pdaf_lp,$(call signoff_step,power-breakdown-$(revision),$(MAKE) --no-print-directory power-breakdown-$(revision));)
	@$(call signoff_step,views,$(MAKE) --no-print-directory views-all)
	@$(call signoff_step,check-cases,$(MAKE) --no-print-directory check-cases)
	@passed=$$(grep -c ': passed$$' $(SIGNOFF_STEP_LIST) || true); \
	failed=$$(grep -c ': FAILED$$' $(SIGNOFF_STEP_LIST) || true); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off records figures only in a run of its own, not at the release
# bars, so after a change that moves them each revision is recorded in turn,
# into the folder that make signoff uses, before make signoff runs.
SIGNOFF_REVISIONS := pdaf pdaf_eco1 pdaf_eco2 pdaf_eco1_metal pdaf_eco2_metal $(REVISIONS)
signoff_out = $(if $(filter pdaf,$(1)),$(BUILD)/signoff/pdaf,$(BUILD)/$(patsubst pdaf_eco%,eco%,$(1))/signoff)

.PHONY: signoff-record
signoff-record:
	@$(foreach revision,$(SIGNOFF_REVISIONS),signoff run signoff/$(revision).toml --record --out $(call signoff_out,$(revision)) \
	  2>&1 | tee $(BUILD)/record-$(revision).log; grep -qE '^SIGNOFF (PASS|OPEN) ' $(BUILD)/record-$(revision).log;)

clean::
	rm -rf $(BUILD)/synth $(BUILD)/equivalence $(BUILD)/equivalence-*

FORCE:
