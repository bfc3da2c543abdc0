SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
THREADS ?= 8

# The layout flow runs the router through this path.
PNR_EXE ?= $(shell command -v $(PNR))

SYNTH_VERSION := $(shell $(SYNTH) --version)

.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command" >&2; exit 1; }; \
	done
EQUIV_VERSION := $(shell $(EQUIV) --version)

# stamped with every synthesis and equivalence run
SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl tools/unit_cells.py
EQUIV_TOOL_FILES := tools/tools.mk tools/eqcheck.yaml tools/remove_ports.py

# synthesis
# The netlist is the same byte for byte at any thread count, so THREADS is
# left out of the stamp.
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_RESETS="$(RESET_PORTS)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CELL_LIB=$(CELL_LIB) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	THREADS=$(THREADS) \
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(SYNTH_DIR)/runtime.txt \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	grep -E '^(Warning|ERROR)' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/warnings.txt || true

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/$(TOP).v
	python3 tools/unit_cells.py $< $(addprefix --lib ,$(CELL_LIB) $(MACRO_LIBS)) > $@
	cat $@

# equivalence
EQUIV_WALL_S ?= 3600

# free proves that each power-up of the netlist acts as one of the RTL.
# paired also pairs registers one to one by name, but refuses an RTL with x
# and registers that the reference leaves unnamed.
EQUIV_REGISTERS ?= free
EQUIV_CLAIM_paired := registers: paired
EQUIV_CLAIM_free := mode: replace

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the physical folder with its inputs in in/ below it.
empty :=
space := $(empty) $(empty)
comma := ,
join_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
quoted_list = $(call join_list,$(foreach word,$(1),'$(word)'))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	$(if $(EQUIV_CLAIM_$(EQUIV_REGISTERS)),,$(error EQUIV_REGISTERS is paired or free, not $(EQUIV_REGISTERS)))
	rm -f $@
	cd -P $(EQUIV_DIR) && rm -rf in && mkdir in
	cd -P $(EQUIV_DIR) && $(SYNTH) ref --top $(TOP) \
	  $(addprefix --lib ,$(CELL_LIB) $(MACRO_LIBS)) \
	  $(addprefix -I ,$(abspath $(RTL_INCLUDES))) \
	  $(addprefix -D ,$(RTL_DEFINES)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --threads $(THREADS) --findings in/ref.findings -o in/ref.v \
	  $(abspath $(RTL_FILES)) 2>&1 | tee reference.log
	python3 tools/remove_ports.py $(NETLIST) $(EQUIV_DIR)/in/net.v --top $(TOP) $(addprefix --port ,$(SCAN_OUTPUTS))
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages; fi
	cd -P $(EQUIV_DIR) && \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then golden_x=dont_care; else golden_x=free; fi && \
	if [ -d in/stages ]; then hints="'in/stages'"; else hints=""; fi && \
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBRARIES@|$(call quoted_list,$(CELL_LIB) $(MACRO_LIBS))|" \
	    -e "s|@CLAIM@|$(EQUIV_CLAIM_$(EQUIV_REGISTERS))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(CLOCK_PORTS))|" \
	    -e "s|@CONSTANTS@|$(subst @, ,$(call join_list,$(addsuffix :@0,$(SCAN_ENABLE))))|" \
	    -e "s|@HINTS@|$$hints|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    $(CURDIR)/tools/eqcheck.yaml > job.yaml
	cd -P $(EQUIV_DIR) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.out
	touch $@

# simulation, for the bench's rules: file list, top, seed, plusargs
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# a unit bench in four states: file list, top, seed, defines, threads
simulate_unit = $(SIM) sim $(addprefix +define+,$(4)) -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --threads $(5)
