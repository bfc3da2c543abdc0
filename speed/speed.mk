SPEED_GRADES := pdaf_100

# patches of the frozen sources, in name order
ECO_PATCHES_pdaf_100 := $(sort $(wildcard speed/pdaf_100/*.patch))

# Each speed grade runs the block's own synthesis, layout and equivalence
# rules in a make of its own, on its patched copy and in its own build folder.
speed_make = $(MAKE) --no-print-directory \
	DESIGN_JSON=$(BUILD)/$(1)/src/design.json \
	FUNC_SDC=$(BUILD)/$(1)/src/constraints/pdaf_func.sdc \
	SYNTH_DIR=$(BUILD)/$(1)/synth \
	EQUIV_DIR=$(BUILD)/$(1)/equivalence \
	FLOW_BUILD=$(abspath $(BUILD))/$(1)/flow \
	FLOW_CONFIG=$(CURDIR)/speed/$(1)/config.mk

.PHONY: $(SPEED_GRADES) $(SPEED_GRADES:%=%-synth) $(SPEED_GRADES:%=%-place) $(SPEED_GRADES:%=%-equivalence) \
	$(SPEED_GRADES:%=%-equivalence-place)

$(SPEED_GRADES:%=%-synth): %-synth: %-src
	$(call speed_make,$*) synth

$(SPEED_GRADES:%=%-place): %-place: %-src
	$(call speed_make,$*) place

$(SPEED_GRADES): %: %-src
	$(call speed_make,$*) route

$(SPEED_GRADES:%=%-equivalence): %-equivalence: %
	$(call speed_make,$*) equivalence NETLIST=$(abspath $(BUILD))/$*/flow/final/$(TOP).v

$(SPEED_GRADES:%=%-equivalence-place): %-equivalence-place: %-place
	$(call speed_make,$*) equivalence NETLIST=$(abspath $(BUILD))/$*/flow/results/sky130hd/pdaf/base/3_place.v \
	  EQUIV_DIR=$(BUILD)/$*/equivalence-place

# the project's own checks of each speed grade
SPEED_RESULTS = $(BUILD)/$(1)/flow/results/sky130hd/pdaf/base

.PHONY: $(foreach check,power-sources four-state floorplan floorplan-routed scan-shift early,$(SPEED_GRADES:%=%-$(check)))

$(SPEED_GRADES:%=%-power-sources): %-power-sources:
	python3 scripts/power_sources.py $(BUILD)/$*/flow/final/$(TOP).def > signoff/$*.sources.toml

$(SPEED_GRADES:%=%-four-state): %-four-state: %-src
	$(MAKE) --no-print-directory four-state-check DESIGN_JSON=$(BUILD)/$*/src/design.json \
	  FOUR_STATE_CHECK_DIR=$(BUILD)/$*/sim/four-state-check

# The speed grade's settings add only the clock plan's skew to the block's,
# so the floorplan targets are read from the block's settings.
$(SPEED_GRADES:%=%-floorplan): %-floorplan:
	python3 scripts/check_floorplan.py $(call SPEED_RESULTS,$*)/3_place.def --config flow/config.mk \
	  --chains $(call SPEED_RESULTS,$*)/scan_chains.txt

$(SPEED_GRADES:%=%-floorplan-routed): %-floorplan-routed:
	python3 scripts/check_floorplan.py $(BUILD)/$*/flow/final/$(TOP).def --config flow/config.mk \
	  --chains $(call SPEED_RESULTS,$*)/scan_chains.txt

$(SPEED_GRADES:%=%-scan-shift): %-scan-shift:
	$(MAKE) --no-print-directory -f tests/scan/scan.mk scan-check BUILD=$(BUILD) SCAN_DIR=$(BUILD)/$*/scan \
	  SCAN_NETLIST=$(BUILD)/$*/flow/final/$(TOP).v SCAN_CHAINS=$(call SPEED_RESULTS,$*)/scan_chains.txt

$(SPEED_GRADES:%=%-early): %-early:
	signoff run signoff/$*.toml --early $(call SPEED_RESULTS,$*)/3_place.def --out $(BUILD)/ci/$*-early
