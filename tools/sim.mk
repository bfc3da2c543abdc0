FOUR_STATE_DIR ?= $(BENCH_DIR)/four-state
FOUR_STATE_SEED ?= 1
FOUR_STATE_OPTIONS ?=

.PHONY: sim-four-state sim-four-state-run sim-random-start

# The simulator's closing warning counts, which start with "poppy: ", are left out of the log.
sim-four-state-run: $(BENCH_LIST)
	mkdir -p $(FOUR_STATE_DIR)
	/usr/bin/time -f "%e" -o $(FOUR_STATE_DIR)/$(RUN).seconds \
	  poppy sim -f $(BENCH_LIST) --top $(BENCH_TOP) --seed $(FOUR_STATE_SEED) --timescale 1ns/1ps $(FOUR_STATE_OPTIONS) \
	  $(call bench_plusargs,$(RUN)) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(FOUR_STATE_DIR)/$(RUN).raw 2>&1 \
	  && echo 0 > $(FOUR_STATE_DIR)/$(RUN).status || echo $$? > $(FOUR_STATE_DIR)/$(RUN).status
	grep -v '^poppy: ' $(FOUR_STATE_DIR)/$(RUN).raw > $(FOUR_STATE_DIR)/$(RUN).log || true
	@$(call bench_check,$(FOUR_STATE_DIR)/$(RUN),$(RUN) in $$(tail -n 1 $(FOUR_STATE_DIR)/$(RUN).seconds) s)

sim-four-state: $(BENCH_LIST)
	status=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory sim-four-state-run RUN=$$run || status=1; \
	done; \
	exit $$status

# the reset run from a random start of every flop and memory of the block
sim-random-start: $(BENCH_LIST)
	$(MAKE) --no-print-directory sim-four-state-run RUN=resets FOUR_STATE_DIR=$(BENCH_DIR)/random-start \
	  FOUR_STATE_OPTIONS="--two-state=random:$(FOUR_STATE_SEED) --two-state-module pdaf_top"
