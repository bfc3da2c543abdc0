BUILD ?= build
UNIT_DIR ?= $(BUILD)/sim/unit
UNIT_THREADS ?= 4
UNIT_KIT := $(PDK_ROOT)/sky130A/libs.ref

UNIT_RTL := \
  rtl/pdaf_pkg.sv \
  rtl/pdaf_clock_gate.sv \
  rtl/pdaf_tb_ram.sv \
  rtl/pdaf_table.sv \
  rtl/pdaf_vignette.sv \
  rtl/pdaf_convolver.sv \
  rtl/pdaf_sad_lane.sv \
  rtl/pdaf_correlator.sv \
  rtl/pdaf_min_search.sv \
  rtl/pdaf_loop.sv

# kit models of the clock-gate cell and the table macro
UNIT_MODELS := \
  $(UNIT_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
  $(UNIT_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(UNIT_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

UNIT_TURNAROUND := $(UNIT_DIR)/turnaround/Vpdaf_turnaround_tb

# A revision whose minimum search is clock-gated gives it a scan enable.
UNIT_GATED_SEARCH = $(shell grep -l 'logic *scan_en' $(firstword $(UNIT_MIN_SEARCH_RTL)))
UNIT_SEARCH_DEFINES = $(if $(UNIT_GATED_SEARCH),-DMIN_SEARCH_SCAN_EN)

$(UNIT_TURNAROUND): tests/unit/pdaf_turnaround_tb.sv $(UNIT_RTL)
	mkdir -p $(UNIT_DIR)/turnaround
	verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= $(UNIT_SEARCH_DEFINES) --top-module pdaf_turnaround_tb \
	  -Mdir $(UNIT_DIR)/turnaround $^ $(UNIT_MODELS)

# minimum search against its reference, ties included
UNIT_MIN_SEARCH_RTL ?= rtl/pdaf_min_search.sv
UNIT_MIN_SEARCH_DIR ?= $(UNIT_DIR)/min_search
UNIT_MIN_SEARCH := $(UNIT_MIN_SEARCH_DIR)/Vpdaf_min_search_tb

UNIT_SEARCH_GATE := $(if $(UNIT_GATED_SEARCH),rtl/pdaf_clock_gate.sv)

$(UNIT_MIN_SEARCH): tests/unit/pdaf_min_search_tb.sv $(UNIT_MIN_SEARCH_RTL) $(UNIT_SEARCH_GATE)
	mkdir -p $(UNIT_MIN_SEARCH_DIR)
	verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= $(UNIT_SEARCH_DEFINES) \
	  --top-module pdaf_min_search_tb -Mdir $(UNIT_MIN_SEARCH_DIR) $^ $(if $(UNIT_GATED_SEARCH),$(UNIT_MODELS))

# the loop's defocus products for every bit of the gain
# The test forces the loop's state from a plain value, which is not one of
# the enum's names to the compiler.
UNIT_LOOP_GAIN_RTL ?= rtl/pdaf_pkg.sv rtl/pdaf_loop.sv
UNIT_LOOP_GAIN_DIR ?= $(UNIT_DIR)/loop_gain
UNIT_LOOP_GAIN := $(UNIT_LOOP_GAIN_DIR)/Vpdaf_loop_gain_tb

$(UNIT_LOOP_GAIN): tests/unit/pdaf_loop_gain_tb.sv $(UNIT_LOOP_GAIN_RTL)
	mkdir -p $(UNIT_LOOP_GAIN_DIR)
	verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ENUMVALUE \
	  --top-module pdaf_loop_gain_tb -Mdir $(UNIT_LOOP_GAIN_DIR) $(UNIT_LOOP_GAIN_RTL) tests/unit/pdaf_loop_gain_tb.sv

# The macro model reports every access, so those lines are dropped.
# UNIT_ARGS=+turnaround_limit=N tightens the limit, to see the test fail.
.PHONY: unit unit-turnaround unit-min-search unit-loop-gain
unit: unit-turnaround unit-min-search unit-loop-gain

unit-loop-gain: $(UNIT_LOOP_GAIN)
	set -o pipefail; $(UNIT_LOOP_GAIN) | tee $(UNIT_LOOP_GAIN_DIR)/loop_gain.log
	grep -q '^loop gain passed' $(UNIT_LOOP_GAIN_DIR)/loop_gain.log

unit-min-search: $(UNIT_MIN_SEARCH)
	set -o pipefail; $(UNIT_MIN_SEARCH) | tee $(UNIT_MIN_SEARCH_DIR)/min_search.log
	grep -q '^minimum search passed' $(UNIT_MIN_SEARCH_DIR)/min_search.log

unit-turnaround: $(UNIT_TURNAROUND)
	set -o pipefail; $(UNIT_TURNAROUND) $(UNIT_ARGS) | grep -v ' Reading \| Writing ' | tee $(UNIT_DIR)/turnaround.log

# SRAM wrappers of the low-power revision and their clock gates, on RTL and
# on each wrapper's own netlist
LP_RTL ?= $(BUILD)/pdaf_lp/src/rtl
UNIT_SRAM_DIR ?= $(UNIT_DIR)/sram_clock
UNIT_SRAM_SEED ?= 1
UNIT_SRAM_WRAPPERS := pdaf_lb_ram pdaf_tb_ram
UNIT_SRAM_GATE ?= $(LP_RTL)/pdaf_clock_gate.sv
UNIT_SRAM_RTL ?= $(UNIT_SRAM_GATE) $(UNIT_SRAM_WRAPPERS:%=$(LP_RTL)/%.sv)
UNIT_SRAM_NETLISTS := $(foreach wrapper,$(UNIT_SRAM_WRAPPERS),$(UNIT_SRAM_DIR)/synth/$(wrapper)/$(wrapper).v)
UNIT_SRAM_BENCH := tests/unit/pdaf_sram_clock_tb.sv
UNIT_SRAM_SDC := tests/unit/pdaf_sram_wrapper.sdc
UNIT_SRAM_MODELS := \
  $(UNIT_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(UNIT_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
  $(UNIT_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(UNIT_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# Each wrapper is synthesized alone by the block's rule, with a clock on clk.
.PHONY: unit-sram-clock unit-sram-clock-rtl unit-sram-clock-netlist unit-sram-synth
unit-sram-synth:
	$(foreach wrapper,$(UNIT_SRAM_WRAPPERS),$(MAKE) --no-print-directory -f Makefile synth BUILD=$(BUILD) THREADS=$(UNIT_THREADS) \
	  TOP=$(wrapper) RTL_FILES="$(UNIT_SRAM_GATE) $(LP_RTL)/$(wrapper).sv" RTL_INCLUDES= RTL_DEFINES= \
	  RESET_PORTS=rst_n FUNC_SDC=$(UNIT_SRAM_SDC) SYNTH_DIR=$(UNIT_SRAM_DIR)/synth/$(wrapper) &&) true

# A run passes when the simulator exits with 0 and the last line of its log
# is BENCH PASS. The macro models report every access, which the log leaves out.
define unit_sram_run
mkdir -p $(UNIT_SRAM_DIR)/$(1)
printf '%s\n' $(2) $(UNIT_SRAM_MODELS) $(UNIT_SRAM_BENCH) > $(UNIT_SRAM_DIR)/$(1)/files.f
$(call simulate_unit,$(UNIT_SRAM_DIR)/$(1)/files.f,pdaf_sram_clock_tb,$(UNIT_SRAM_SEED),FUNCTIONAL UNIT_DELAY=,$(UNIT_THREADS)) \
  > $(UNIT_SRAM_DIR)/$(1)/run.raw 2>&1 && echo 0 > $(UNIT_SRAM_DIR)/$(1)/run.status || echo $$? > $(UNIT_SRAM_DIR)/$(1)/run.status
grep -v -e ' Reading ' -e ' Writing ' $(UNIT_SRAM_DIR)/$(1)/run.raw > $(UNIT_SRAM_DIR)/$(1)/run.log || true
grep -E '^(ram|cases|errors|BENCH)' $(UNIT_SRAM_DIR)/$(1)/run.log | tail -n 30
test "$$(cat $(UNIT_SRAM_DIR)/$(1)/run.status)" = 0
test "$$(grep -E '^BENCH' $(UNIT_SRAM_DIR)/$(1)/run.log | tail -n 1)" = "BENCH PASS"
echo "sram clocks on $(1): pass"
endef

unit-sram-clock-rtl: $(UNIT_SRAM_RTL) $(UNIT_SRAM_BENCH)
	$(call unit_sram_run,rtl,$(UNIT_SRAM_RTL))

unit-sram-clock-netlist: unit-sram-synth $(UNIT_SRAM_BENCH)
	$(call unit_sram_run,netlist,$(UNIT_SRAM_NETLISTS))

unit-sram-clock: unit-sram-clock-rtl unit-sram-clock-netlist

# table load that follows a frame end, on the whole block
# UNIT_LOAD_RTL names a copy of rtl/ to run the test on a patched revision.
# The list of sources is kept in a file, so that a change of copy rebuilds.
UNIT_LOAD_RTL ?= rtl
UNIT_LOAD_DIR ?= $(UNIT_DIR)/load_after_end
UNIT_LOAD := $(UNIT_LOAD_DIR)/Vpdaf_load_after_end_tb
UNIT_LOAD_FILES := pdaf_pkg pdaf_sync pdaf_reset_sync pdaf_clock_gate pdaf_lb_ram pdaf_tb_ram \
  pdaf_link_rx pdaf_packet pdaf_config pdaf_line_buffer pdaf_table pdaf_vignette pdaf_convolver \
  pdaf_sad_lane pdaf_correlator pdaf_min_search pdaf_loop pdaf_result pdaf_top
UNIT_LOAD_SOURCES := $(UNIT_LOAD_FILES:%=$(UNIT_LOAD_RTL)/%.sv)
UNIT_LOAD_MODELS := \
  $(UNIT_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(UNIT_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
  $(UNIT_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(UNIT_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

$(UNIT_LOAD_DIR)/sources.f: FORCE
	mkdir -p $(UNIT_LOAD_DIR)
	printf '%s\n' $(abspath $(UNIT_LOAD_SOURCES)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(UNIT_LOAD): tests/unit/pdaf_load_after_end_tb.sv $(UNIT_LOAD_DIR)/sources.f $(UNIT_LOAD_SOURCES)
	verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module pdaf_load_after_end_tb -Mdir $(UNIT_LOAD_DIR) \
	  -f $(UNIT_LOAD_DIR)/sources.f $(UNIT_LOAD_MODELS) tests/unit/pdaf_load_after_end_tb.sv

# Each case prints one PASS or FAIL line, and the simulator exits with an
# error when any case fails.
.PHONY: unit-load-after-end FORCE
FORCE:

unit-load-after-end: $(UNIT_LOAD)
	set -o pipefail; $(UNIT_LOAD) | grep -v ' Reading \| Writing ' | tee $(UNIT_LOAD_DIR)/load_after_end.log
	grep -q '^load after end passed' $(UNIT_LOAD_DIR)/load_after_end.log

# The revisions' copies run this file without tools/, and only the tests
# above need the simulator.
-include tools/tools.mk
