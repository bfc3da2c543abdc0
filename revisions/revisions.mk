# the speed grade, the low-power revision and the 3:2 derivative
REVISIONS := pdaf_100 pdaf_lp pdaf_3to2

# patches of the frozen sources, in name order
$(foreach revision,$(REVISIONS),$(eval ECO_PATCHES_$(revision) := $(sort $(wildcard revisions/$(revision)/*.patch))))

# Each revision runs the block's own synthesis, layout and equivalence rules
# in a make of its own, on its patched copy and in its own build folder.
revision_make = $(MAKE) --no-print-directory \
	DESIGN_JSON=$(BUILD)/$(1)/src/design.json \
	FUNC_SDC=$(BUILD)/$(1)/src/constraints/pdaf_func.sdc \
	SYNTH_DIR=$(BUILD)/$(1)/synth \
	EQUIV_DIR=$(BUILD)/$(1)/equivalence \
	FLOW_BUILD=$(abspath $(BUILD))/$(1)/flow \
	FLOW_CONFIG=$(CURDIR)/revisions/$(1)/config.mk

.PHONY: $(REVISIONS) $(REVISIONS:%=%-synth) $(REVISIONS:%=%-place) $(REVISIONS:%=%-equivalence) \
	$(REVISIONS:%=%-equivalence-place)

$(REVISIONS:%=%-synth): %-synth: %-src
	$(call revision_make,$*) synth

$(REVISIONS:%=%-place): %-place: %-src
	$(call revision_make,$*) place

# Each revision's layout is its layout of release 1.5 with the store-release
# fix made on it (eco/layout.mk).
$(REVISIONS): %: %_fix

$(REVISIONS:%=%-equivalence): %-equivalence: %
	$(call revision_make,$*) equivalence NETLIST=$(abspath $(BUILD))/$*_fix/final/$(TOP).v

$(REVISIONS:%=%-equivalence-place): %-equivalence-place: %-place
	$(call revision_make,$*) equivalence NETLIST=$(abspath $(BUILD))/$*/flow/results/sky130hd/pdaf/base/3_place.v \
	  EQUIV_DIR=$(BUILD)/$*/equivalence-place

# the project's own checks of each revision
REVISION_RESULTS = $(BUILD)/$(1)/flow/results/sky130hd/pdaf/base
REVISION_FINAL = $(BUILD)/$(1)_fix/final
REVISION_CHAINS = $(BUILD)/$(1)_fix/layout/scan_chains.txt

# The low-power revision clocks its SRAMs only when they are used, so its
# four-state cases and scan simulation check the SRAM clocks too.
REVISION_FOUR_STATE_CASES_pdaf_lp := tests/four_state/cases_pdaf_lp.txt
REVISION_SCAN_ARGS_pdaf_lp := SCAN_SRAM_CLOCKS=1

.PHONY: $(foreach check,power-sources four-state floorplan floorplan-base floorplan-routed scan-shift early,$(REVISIONS:%=%-$(check)))

$(REVISIONS:%=%-power-sources): %-power-sources:
	python3 scripts/power_sources.py $(call REVISION_FINAL,$*)/$(TOP).def > signoff/$*.sources.toml

$(REVISIONS:%=%-four-state): %-four-state: %-src
	$(MAKE) --no-print-directory four-state-check DESIGN_JSON=$(BUILD)/$*/src/design.json \
	  FOUR_STATE_CHECK_DIR=$(BUILD)/$*/sim/four-state-check \
	  $(if $(REVISION_FOUR_STATE_CASES_$*),FOUR_STATE_CHECK_CASES=$(REVISION_FOUR_STATE_CASES_$*))

# The speed grade's and the low-power revision's settings add only clock
# settings to the block's, so their floorplan targets are read from the
# block's settings. The derivative's floorplan is its own, and its start
# utilization is worked out from the scan netlist of the flow's results.
REVISION_FLOORPLAN_ARGS = --config flow/config.mk
REVISION_FLOORPLAN_ARGS_pdaf_3to2 = --config flow/config.mk --config revisions/pdaf_3to2/config.mk \
	--netlist $(1)/2_scan_netlist.v
revision_floorplan_args = $(or $(call REVISION_FLOORPLAN_ARGS_$(1),$(2)),$(REVISION_FLOORPLAN_ARGS))

# placement of the flow on the revision's sources
$(REVISIONS:%=%-floorplan): %-floorplan:
	python3 scripts/check_floorplan.py $(call REVISION_RESULTS,$*)/3_place.def \
	  $(call revision_floorplan_args,$*,$(call REVISION_RESULTS,$*)) \
	  --chains $(call REVISION_RESULTS,$*)/scan_chains.txt

# placement of release 1.5, which the layout keeps
$(REVISIONS:%=%-floorplan-base): %-floorplan-base:
	python3 scripts/check_floorplan.py $(call REVISION_RESULTS,$*_base)/3_place.def \
	  $(call revision_floorplan_args,$*,$(call REVISION_RESULTS,$*_base)) \
	  --chains $(call REVISION_RESULTS,$*_base)/scan_chains.txt

$(REVISIONS:%=%-floorplan-routed): %-floorplan-routed:
	python3 scripts/check_floorplan.py $(call REVISION_FINAL,$*)/$(TOP).def \
	  $(call revision_floorplan_args,$*,$(call REVISION_RESULTS,$*_base)) \
	  --chains $(call REVISION_CHAINS,$*)

$(REVISIONS:%=%-scan-shift): %-scan-shift:
	$(MAKE) --no-print-directory -f tests/scan/scan.mk scan-check BUILD=$(BUILD) SCAN_DIR=$(BUILD)/$*/scan \
	  SCAN_NETLIST=$(call REVISION_FINAL,$*)/$(TOP).v SCAN_CHAINS=$(call REVISION_CHAINS,$*) \
	  $(REVISION_SCAN_ARGS_$*)

$(REVISIONS:%=%-early): %-early:
	signoff run signoff/$*.toml --early $(call REVISION_RESULTS,$*)/3_place.def --out $(BUILD)/ci/$*-early

# the SRAM wrappers' clock gates of the low-power revision, on RTL and netlists
.PHONY: pdaf_lp-sram-clock
pdaf_lp-sram-clock: pdaf_lp-src
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit-sram-clock BUILD=$(BUILD) \
	  LP_RTL=$(BUILD)/pdaf_lp/src/rtl UNIT_SRAM_DIR=$(BUILD)/pdaf_lp/sim/sram_clock

# power by class, unit and clock gate from a sign-off run
POWER_SIGNOFF_pdaf := $(BUILD)/signoff/pdaf
POWER_NETLIST_pdaf = $(BLOCK_FINAL)/$(TOP).v
POWER_SIGNOFF_pdaf_lp := $(BUILD)/pdaf_lp/signoff
POWER_NETLIST_pdaf_lp := $(call REVISION_FINAL,pdaf_lp)/$(TOP).v

.PHONY: power-breakdown-pdaf power-breakdown-pdaf_lp
power-breakdown-pdaf power-breakdown-pdaf_lp: power-breakdown-%:
	@mkdir -p $(BUILD)/power
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF_$*) $(POWER_NETLIST_$*) > $(BUILD)/power/$*.txt
	@echo "$(BUILD)/power/$*.txt"

# the derivative's second arrangement, placed for the comparison in its own
# build folder
.PHONY: pdaf_3to2-tables_south-place
pdaf_3to2-tables_south-place: pdaf_3to2-src
	$(call revision_make,pdaf_3to2) place FLOW_BUILD=$(abspath $(BUILD))/pdaf_3to2_tables_south/flow \
	  FLOW_CONFIG=$(CURDIR)/revisions/pdaf_3to2/tables_south.mk
