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

# Four-state check of the control outputs and the SRAM clock pins after
# reset. Each case in tests/four_state/cases.txt gives its name, the outcome
# it must have and its plusargs. A case that must fail passes only when the
# simulator exits non-zero and reports an unknown control. The low-power
# revision takes tests/four_state/cases_pdaf_lp.txt, whose last case must
# find its gated SRAM clocks unknown without a core reset.
FOUR_STATE_CHECK_DIR ?= $(BENCH_DIR)/four-state-check
FOUR_STATE_CHECK_TOP := pdaf_four_state_tb
FOUR_STATE_CHECK_FILES := tests/four_state/pdaf_four_state_tb.sv
FOUR_STATE_CHECK_CASES ?= tests/four_state/cases.txt
FOUR_STATE_CHECK_LIST := $(FOUR_STATE_CHECK_DIR)/files.f

.PHONY: four-state-check

$(FOUR_STATE_CHECK_LIST): $(RTL_FILES) $(FOUR_STATE_CHECK_FILES) tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' $(addprefix +define+,$(BENCH_DEFINES)) \
	  $(RTL_FILES) $(BENCH_MODELS) $(FOUR_STATE_CHECK_FILES) > $@

four-state-check: $(FOUR_STATE_CHECK_LIST) $(FOUR_STATE_CHECK_CASES)
	status=0; \
	while read -r name expect plusargs; do \
	  [ -n "$$name" ] || continue; \
	  log=$(FOUR_STATE_CHECK_DIR)/$$name.log; \
	  poppy sim -f $(FOUR_STATE_CHECK_LIST) --top $(FOUR_STATE_CHECK_TOP) --seed $(FOUR_STATE_SEED) \
	    --timescale 1ns/1ps $$plusargs > $$log 2>&1 && result=pass || result=fail; \
	  if [ $$result = pass ] && ! grep -q '^four-state check passed' $$log; then result=fail; fi; \
	  if [ $$expect = fail ] && ! grep -q 'is unknown at' $$log; then result=pass; fi; \
	  if [ $$result = $$expect ]; then \
	    echo "four-state $$name: $$result as it must"; \
	  else \
	    echo "four-state $$name: $$result, must $$expect (see $$log)"; grep -m 5 -iE 'error|fatal' $$log; status=1; \
	  fi; \
	done < $(FOUR_STATE_CHECK_CASES); \
	exit $$status
