# release 1.5's base layers
# The block laid out again from the RTL before the store-release fix, with
# the block's own synthesis and flow in a folder of its own. The metal-only
# revisions are made on it, for chips that already have these base layers.
BASE_BUILD := $(abspath $(BUILD))/base/flow
BASE_FINAL := $(BASE_BUILD)/final
BASE_RESULTS := $(BASE_BUILD)/results/sky130hd/pdaf/base

base_make = $(MAKE) --no-print-directory \
	DESIGN_JSON=$(BUILD)/base/src/design.json \
	FUNC_SDC=$(BUILD)/base/src/constraints/pdaf_func.sdc \
	SYNTH_DIR=$(BUILD)/base/synth \
	EQUIV_DIR=$(BUILD)/base/equivalence \
	FLOW_BUILD=$(BASE_BUILD)

.PHONY: base

base: base-src
	$(base_make) route
