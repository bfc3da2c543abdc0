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
