FROZEN_REVISIONS := pdaf_fix eco1 eco2 $(REVISIONS:%=%_fix) eco1_metal eco2_metal

# Each revision's final DEF is held to the DEF of release 1.5 that its change
# started from.
FROZEN_START_pdaf_fix = $(BASE_FINAL)/$(TOP).def
FROZEN_START_eco1 = $(BASE_FINAL)/$(TOP).def
FROZEN_START_eco2 = $(BUILD)/eco1_base/final/$(TOP).def
$(foreach revision,$(REVISIONS),$(eval FROZEN_START_$(revision)_fix = $(BUILD)/$(revision)_base/flow/final/$(TOP).def))
# The metal-only revisions hold release 1.5's base layers.
FROZEN_START_eco1_metal = $(BASE_FINAL)/$(TOP).def
FROZEN_START_eco2_metal = $(BASE_FINAL)/$(TOP).def

FROZEN_CHECK = python3 scripts/check_frozen_layout.py $(addprefix --lef ,$(LAYOUT_LEFS))

.PHONY: $(FROZEN_REVISIONS:%=frozen-layout-%) frozen-layout-cases

$(FROZEN_REVISIONS:%=frozen-layout-%): frozen-layout-%:
	$(FROZEN_CHECK) $(FROZEN_START_$*) $(BUILD)/$*/final/$(TOP).def

frozen-layout-cases:
	tests/cases/frozen_layout/run.sh
