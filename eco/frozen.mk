FROZEN_REVISIONS := eco1 eco2 eco1_metal eco2_metal

# Each revision's final DEF is held to the DEF that it started from.
FROZEN_START_eco1 = $(FLOW_FINAL)/$(TOP).def
FROZEN_START_eco2 = $(BUILD)/eco1/final/$(TOP).def
# The metal-only revisions hold release 1.5's base layers.
FROZEN_START_eco1_metal = $(BASE_FINAL)/$(TOP).def
FROZEN_START_eco2_metal = $(BASE_FINAL)/$(TOP).def

FROZEN_CHECK = python3 scripts/check_frozen_layout.py $(addprefix --lef ,$(FLOW_LEFS))

.PHONY: $(FROZEN_REVISIONS:%=frozen-layout-%) frozen-layout-cases

$(FROZEN_REVISIONS:%=frozen-layout-%): frozen-layout-%:
	$(FROZEN_CHECK) $(FROZEN_START_$*) $(BUILD)/$*/final/$(TOP).def

frozen-layout-cases:
	tests/cases/frozen_layout/run.sh
