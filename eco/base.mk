# release 1.5's base layers
# The block laid out again from the RTL before the store-release fix, with
# the block's own synthesis and flow in a folder of its own. The metal-only
# revisions are made on it, for chips that already have these base layers.
BASE_BUILD := $(abspath $(BUILD))/base/flow
BASE_FINAL := $(BASE_BUILD)/final
BASE_RESULTS := $(BASE_BUILD)/results/sky130hd/pdaf/base

# run-time macro views of that flow, for the checks of every layout
LAYOUT_VIEWS = $(BASE_BUILD)/views
LAYOUT_LEFS = $(filter-out $(FLOW_VIEWS)/%,$(FLOW_LEFS)) $(foreach macro,$(FLOW_SRAM_MACROS),$(LAYOUT_VIEWS)/$(macro).lef)

base_make = $(MAKE) --no-print-directory \
	DESIGN_JSON=$(BUILD)/base/src/design.json \
	FUNC_SDC=$(BUILD)/base/src/constraints/pdaf_func.sdc \
	SYNTH_DIR=$(BUILD)/base/synth \
	EQUIV_DIR=$(BUILD)/base/equivalence \
	FLOW_BUILD=$(BASE_BUILD)

.PHONY: base

base: base-src
	$(base_make) route

# release 1.5's speed grade, low-power revision and derivative, each laid out
# by its own flow from its sources before the fix
revision_base_make = $(MAKE) --no-print-directory \
	DESIGN_JSON=$(BUILD)/$(1)_base/src/design.json \
	FUNC_SDC=$(BUILD)/$(1)_base/src/constraints/pdaf_func.sdc \
	SYNTH_DIR=$(BUILD)/$(1)_base/synth \
	EQUIV_DIR=$(BUILD)/$(1)_base/equivalence \
	FLOW_BUILD=$(abspath $(BUILD))/$(1)_base/flow \
	FLOW_CONFIG=$(CURDIR)/revisions/$(1)/config.mk

REVISION_BASES := $(REVISIONS:%=%_base)

.PHONY: $(REVISION_BASES)

$(REVISION_BASES): %_base: %_base-src
	$(call revision_base_make,$*) route
