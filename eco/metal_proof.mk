# Equivalence of pdaf_eco2_metal with ECO 2's RTL, in two proofs.
#
# The metal-only change keeps the clock gate of the global set with its old
# enable and puts the iteration limit on spare registers on the free clock,
# where ECO 2's RTL widens the gate's enable. The checker of the full design
# does not relate a gate's enable to a register's (runs/21-eco2-metal.rst),
# so the routed netlist is proved against the RTL form of the change, ECO 2
# with eco/eco2_metal/config.patch, and that configuration against ECO 2's
# by Yosys's equivalence passes, on the configuration alone.

ECO_PROOF_SOURCE_eco2_metal := eco2_metal_rtl
ECO_PROOF_NETLIST_eco2_metal := $(BUILD)/eco2_metal/proof/$(TOP).v

YOSYS ?= yosys

ECO_CONFIG_PROOF_DIR := $(BUILD)/eco2_metal/config_proof
ECO_CONFIG_GOLDEN := $(BUILD)/eco2/src/rtl
ECO_CONFIG_FORM := $(BUILD)/eco2_metal_rtl/src/rtl
ECO_CONFIG_FILES := pdaf_pkg.sv pdaf_clock_gate.sv pdaf_config.sv
ECO_CONFIG_SCRIPTS := eco/metal_proof.mk $(addprefix eco/eco2_metal/,config_proof.py sdlclkp.v unmatched.txt)

.PHONY: eco2_metal-config-proof eco2_metal-proof-netlist

eco2_metal-equivalence: eco2_metal-config-proof eco2_metal-proof-netlist eco2_metal_rtl-src

eco2_metal-config-proof: eco2-src eco2_metal_rtl-src
	$(MAKE) --no-print-directory $(ECO_CONFIG_PROOF_DIR)/passed

$(ECO_CONFIG_PROOF_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(addprefix $(ECO_CONFIG_GOLDEN)/,$(ECO_CONFIG_FILES)) \
	  $(addprefix $(ECO_CONFIG_FORM)/,$(ECO_CONFIG_FILES)) $(ECO_CONFIG_SCRIPTS),version=$(shell $(YOSYS) -V))

$(ECO_CONFIG_PROOF_DIR)/passed: $(ECO_CONFIG_PROOF_DIR)/inputs.sha
	rm -f $@
	python3 eco/eco2_metal/config_proof.py --yosys $(YOSYS) \
	  --golden $(ECO_CONFIG_GOLDEN) --form $(ECO_CONFIG_FORM) --out $(ECO_CONFIG_PROOF_DIR)
	touch $@

# The spare registers take the names of the registers that they stand for, as
# ECO 2's metal patch gave them, in a copy that is written only where its
# content changes.
eco2_metal-proof-netlist: eco2_metal
	python3 eco/eco2_metal/rename_spares.py $(BUILD)/eco2_metal_base/layout/reports/patch.rpt \
	  $(BUILD)/eco2_metal/final/$(TOP).v $(ECO_PROOF_NETLIST_eco2_metal)
