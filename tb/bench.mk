BUILD ?= build
BENCH_DIR ?= $(BUILD)/sim
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 12.12
BENCH_TOP := pdaf_tb
BENCH_FILES := tb/pdaf_model_pkg.sv tb/pdaf_stimulus_pkg.sv tb/pdaf_tb.sv
BENCH_HEADERS := tb/pdaf_tb_model_checks.svh tb/pdaf_tb_tests.svh

ifeq ($(RTL_FILES),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

# kit models of the SRAM macros and of the clock-gate cell
BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref
BENCH_MODELS := \
  $(BENCH_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(BENCH_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
  $(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_DEFINES := FUNCTIONAL UNIT_DELAY=

# runs: name and seed
BENCH_RUNS := model workload resets backpressure frames tables extremes packets memory random
BENCH_SEED_model := 1
BENCH_SEED_workload := 11
BENCH_SEED_resets := 12
BENCH_SEED_backpressure := 13
BENCH_SEED_frames := 14
BENCH_SEED_tables := 15
BENCH_SEED_extremes := 16
BENCH_SEED_packets := 17
BENCH_SEED_memory := 18
BENCH_SEED_random := 19
bench_plusargs = +test=$(1) +seed=$(BENCH_SEED_$(1))

# verilator build
BENCH_EXE := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_LIST := $(BENCH_DIR)/$(BENCH_TOP).f

.PHONY: sim sim-build sim-run sim-list

$(BENCH_EXE): $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) tb/bench.mk
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps $(addprefix -D,$(BENCH_DEFINES)) -Itb --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -40 $(BENCH_DIR)/verilator/build.log; exit 1; }

sim-build: $(BENCH_EXE)

# A run passes when it exits with 0, its last line is BENCH PASS and no line
# reports a failure. The first argument is the log without its extension.
define bench_check
if [ "$$(cat $(1).status)" != 0 ] \
  || grep -qE 'BENCH FAIL|BENCH ERROR|%Error|Assertion failed' $(1).log \
  || [ "$$(tail -n 1 $(1).log)" != "BENCH PASS" ]; then \
  echo "$(2): FAIL (see $(1).log)"; grep -m 5 -E 'BENCH|Error' $(1).log; exit 1; \
else \
  echo "$(2): pass"; fi
endef

# Verilator's own closing lines, which start with "- ", are left out of the log.
sim-run: $(BENCH_EXE)
	mkdir -p $(BENCH_DIR)/runs
	/usr/bin/time -f "%e" -o $(BENCH_DIR)/runs/$(RUN).seconds \
	  $(BENCH_EXE) $(call bench_plusargs,$(RUN)) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/runs/$(RUN).raw 2>&1 \
	  && echo 0 > $(BENCH_DIR)/runs/$(RUN).status || echo $$? > $(BENCH_DIR)/runs/$(RUN).status
	grep -v '^- ' $(BENCH_DIR)/runs/$(RUN).raw > $(BENCH_DIR)/runs/$(RUN).log || true
	@$(call bench_check,$(BENCH_DIR)/runs/$(RUN),$(RUN) in $$(tail -n 1 $(BENCH_DIR)/runs/$(RUN).seconds) s)

# every run
sim: $(BENCH_EXE)
	mkdir -p $(BENCH_DIR)/runs
	status=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory sim-run RUN=$$run || status=1; \
	done; \
	exit $$status

# the runs as design.json lists them
sim-list:
	@$(foreach run,$(BENCH_RUNS),echo '"$(call bench_plusargs,$(run))"';)

# file list for the four-state simulator
$(BENCH_LIST): $(RTL_FILES) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(@D)
	printf '%s\n' $(addprefix +define+,$(BENCH_DEFINES)) +incdir+tb \
	  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $@

include tools/sim.mk

clean::
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/runs $(BENCH_LIST)
