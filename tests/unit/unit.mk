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
