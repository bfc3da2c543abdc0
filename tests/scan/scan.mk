BUILD ?= build
SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/flow/final/pdaf_top.v
SCAN_CHAINS ?= $(BUILD)/flow/results/sky130hd/pdaf/base/scan_chains.txt
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_BENCH := tests/scan/pdaf_scan_tb.sv

# SCAN_SRAM_CLOCKS=1 also checks each macro's port 0 clock and contents over
# the shift, for a revision whose macros are clocked only when enabled.
SCAN_SRAM_CLOCKS ?= 0

# kit models of the cells and the macros
SCAN_KIT := $(PDK_ROOT)/sky130A/libs.ref
SCAN_MODELS := \
  $(SCAN_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(SCAN_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
  $(SCAN_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# The kit's primitives are read as a library, so that the flop storage of the
# bench replaces its edge primitives and the others still come from the kit.
# The simulator drops the kit's unit delay (UNIT_DELAY) on a primitive, and
# with the kit's flops the next flop after one that feeds a clock gate's
# enable takes its new value at the same edge.
SCAN_PRIMITIVES := $(SCAN_KIT)/sky130_fd_sc_hd/verilog/primitives.v
SCAN_FLOPS := tests/scan/flop_storage.v

# The broken copy swaps the scan inputs (SCD) of flops 200 and 201 of chain 5.
# Flop 200 then shifts its own output and flop 201 takes flop 199's, so the
# chain measures one flop short and scan-check-broken must fail on chain 5.
SCAN_BROKEN_CHAIN ?= 5
SCAN_BROKEN_ORDER ?= 200
SCAN_BROKEN_NETLIST := $(SCAN_DIR)/broken/pdaf_top.v

# The stopped copy ties the port 0 clock of one table macro low, so that
# scan-check-sram-stopped must fail on that macro's clock and contents.
SCAN_STOPPED_MACRO ?= u_table.u_ram_1.u_macro
SCAN_STOPPED_NETLIST := $(SCAN_DIR)/sram-stopped/pdaf_top.v

.PHONY: scan-check scan-check-broken scan-check-sram-stopped

$(SCAN_STOPPED_NETLIST): $(SCAN_NETLIST) tests/scan/stop_sram_clock.py
	mkdir -p $(@D)
	python3 tests/scan/stop_sram_clock.py $(SCAN_NETLIST) $@ --macro $(SCAN_STOPPED_MACRO)

$(SCAN_BROKEN_NETLIST): $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/break_chain.py
	mkdir -p $(@D)
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $@ \
	  --chain $(SCAN_BROKEN_CHAIN) --order $(SCAN_BROKEN_ORDER)

# Random power-up values (rand+reset) stand in for unknowns, since Verilator
# has two states. Flops outside a chain then disagree with the pattern.
# The model is compiled without optimization: -Os took five minutes at 41,500
# cells, and the run lasts seconds either way.
$(SCAN_DIR)/%/Vpdaf_scan_tb: $(SCAN_BENCH) $(SCAN_FLOPS) tests/scan/scan.mk
	mkdir -p $(@D)
	/usr/bin/time -f "%e" -o $(@D)/build.seconds \
	  verilator --binary --timing -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	  -MAKEFLAGS OPT_FAST=-O0 --top-module pdaf_scan_tb -Mdir $(@D) $(filter %.v,$^) $(SCAN_MODELS) \
	  -v $(SCAN_PRIMITIVES) $(SCAN_BENCH) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(SCAN_DIR)/routed/Vpdaf_scan_tb: $(SCAN_NETLIST)
$(SCAN_DIR)/broken/Vpdaf_scan_tb: $(SCAN_BROKEN_NETLIST)
$(SCAN_DIR)/sram-stopped/Vpdaf_scan_tb: $(SCAN_STOPPED_NETLIST)

# A run passes when it exits with 0, no chain fails and its last line says so.
# The macro models report every access, and Verilator closes with lines that
# start with "- ". Both are left out of the log.
define scan_run
/usr/bin/time -f "%e" -o $(SCAN_DIR)/$(1)/run.seconds \
  $(SCAN_DIR)/$(1)/Vpdaf_scan_tb +chains=$(SCAN_CHAINS) +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2 \
  $(if $(filter 1,$(SCAN_SRAM_CLOCKS)),+sram_clocks) \
  > $(SCAN_DIR)/$(1)/run.raw 2>&1 && echo 0 > $(SCAN_DIR)/$(1)/run.status || echo $$? > $(SCAN_DIR)/$(1)/run.status
grep -v -e ' Reading ' -e ' Writing ' -e '^- ' $(SCAN_DIR)/$(1)/run.raw > $(SCAN_DIR)/$(1)/run.log || true
cat $(SCAN_DIR)/$(1)/run.log
echo "build $$(cat $(SCAN_DIR)/$(1)/build.seconds) s, run $$(tail -n 1 $(SCAN_DIR)/$(1)/run.seconds) s"
test "$$(cat $(SCAN_DIR)/$(1)/run.status)" = 0
! grep -q -e FAIL -e ERROR -e '%Error' $(SCAN_DIR)/$(1)/run.log
tail -n 1 $(SCAN_DIR)/$(1)/run.log | grep -q '^scan check passed'
endef

scan-check: $(SCAN_DIR)/routed/Vpdaf_scan_tb $(SCAN_CHAINS)
	$(call scan_run,routed)

# expected to fail, on chain $(SCAN_BROKEN_CHAIN)
scan-check-broken: $(SCAN_DIR)/broken/Vpdaf_scan_tb $(SCAN_CHAINS)
	$(call scan_run,broken)

# expected to fail with SCAN_SRAM_CLOCKS=1, on the stopped macro alone
scan-check-sram-stopped: $(SCAN_DIR)/sram-stopped/Vpdaf_scan_tb $(SCAN_CHAINS)
	$(call scan_run,sram-stopped)
