FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

PNR_EXE ?= openroad
FLOW_PICTURE_EXE ?= openroad
FLOW_PYTHON ?= python3
FLOW_NETLIST ?= $(abspath $(NETLIST))
FLOW_SDC ?= $(abspath $(FUNC_SDC))
FLOW_BUILD ?= $(abspath $(BUILD))/flow
FLOW_CONFIG ?= $(FLOW_DIR)/config.mk
FLOW_VIEWS = $(FLOW_BUILD)/views
FLOW_RESULTS = $(FLOW_BUILD)/results/sky130hd/pdaf/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/sky130hd/pdaf/base
FLOW_LOGS = $(FLOW_BUILD)/logs/sky130hd/pdaf/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_FINAL = $(FLOW_BUILD)/final
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
FLOW_PLATFORM_LYT = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FLOW_FILL_LAYERS = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'
FLOW_SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
FLOW_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_VIEWS)/$(macro).lef)

# runs repeat exactly only at a fixed thread count
FLOW_THREADS = 8

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_BUILD) \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
	NUM_CORES=$(FLOW_THREADS) \
	FLOW_DIR=$(FLOW_DIR) \
	FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_SDC=$(FLOW_SDC) \
	FLOW_VIEWS=$(FLOW_VIEWS)

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) \
	$(FLOW_DIR)/flow.mk $(sort $(FLOW_DIR)/config.mk $(FLOW_CONFIG)) \
	$(addprefix $(FLOW_DIR)/,outline.tcl macros.tcl pins.tcl columns.tcl outline_columns.tcl macros_columns.tcl scan_replace.tcl routing_layers.tcl tapcell.tcl pdn.tcl) \
	$(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_DIR)/lef/$(macro).lef $(FLOW_SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib)
PLACE_INPUTS = $(addprefix $(FLOW_DIR)/,global_place.tcl scan_stitch.tcl spares.tcl checks.tcl padding.tcl write_placed.tcl picture.tcl congestion_maps.py)
CTS_INPUTS = $(addprefix $(FLOW_DIR)/,padding.tcl clock_tree.tcl cts_repair.tcl timing_summary.tcl)
GLOBAL_ROUTE_INPUTS = $(addprefix $(FLOW_DIR)/,global_route.tcl padding.tcl after_global_route.tcl)
ROUTE_INPUTS = $(addprefix $(FLOW_DIR)/,padding.tcl final_timing.tcl timing_summary.tcl gds_pins.py picture.tcl) $(FLOW_PLATFORM_LYT)
ROUTE_SETTINGS = $(FLOW_SETTINGS) stream=$(shell klayout -v)

.PHONY: floorplan place cts grt route

floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done

FLOW_SETTINGS = pnr=$(PNR_EXE) version=$(shell $(PNR_EXE) -version) threads=$(FLOW_THREADS)

$(FLOW_STAMPS)/floorplan.sha: FORCE $(NETLIST)
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/place.sha: FORCE
	$(call write_stamp,$(PLACE_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/cts.sha: FORCE
	$(call write_stamp,$(CTS_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/grt.sha: FORCE
	$(call write_stamp,$(GLOBAL_ROUTE_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/route.sha: FORCE
	$(call write_stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

# run-time macro views: no slew limit on the SRAM pins, and a gate area on
# every input so that antenna repair sees the nets into the macros
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sha
	rm -rf $(FLOW_VIEWS) $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_BUILD)/objects $(FLOW_FINAL)
	mkdir -p $(FLOW_VIEWS) $(FLOW_RESULTS) $(FLOW_LOGS)
	for macro in $(FLOW_SRAM_MACROS); do \
	  sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(FLOW_SRAM_DIR)/lef/$$macro.lef >$(FLOW_VIEWS)/$$macro.lef; \
	  sed '/max_transition *: *0\.04 *;/d' $(FLOW_SRAM_DIR)/lib/$${macro}_TT_1p8V_25C.lib >$(FLOW_VIEWS)/$${macro}_TT_1p8V_25C.lib; \
	done
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth
	RESULTS_DIR=$(FLOW_RESULTS) $(PNR_EXE) -exit -no_init $(FLOW_DIR)/scan_replace.tcl 2>&1 | tee $(FLOW_LOGS)/1_scan_replace.log
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.sha
	rm -rf $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/grt.done $(FLOW_STAMPS)/route.done $(FLOW_FINAL)
	$(FLOW_ORFS) do-place
	cd $(FLOW_REPORTS) && QT_QPA_PLATFORM=offscreen \
	  DEF_FILE=$(FLOW_RESULTS)/3_place.def \
	  LEF_FILES="$(FLOW_LEFS)" \
	  PICTURE=3_place DENSITY_MAP=1 \
	  $(FLOW_PICTURE_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/picture.tcl
	$(FLOW_PYTHON) $(FLOW_DIR)/congestion_maps.py \
	  --def $(FLOW_RESULTS)/3_place.def \
	  --lef $(FLOW_LEFS) \
	  --out $(FLOW_REPORTS)/3_place
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.sha
	rm -rf $(FLOW_STAMPS)/grt.done $(FLOW_STAMPS)/route.done $(FLOW_FINAL)
	$(FLOW_ORFS) do-cts
	touch $@

# The global route stops on overflow, so detailed routing starts only from a
# route that fits.
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/grt.sha
	rm -rf $(FLOW_STAMPS)/route.done $(FLOW_FINAL) $(FLOW_REPORTS)/congestion*.rpt
	$(FLOW_ORFS) do-5_1_grt
	touch $@

# detailed route, fill and the final views
# The stock stream puts metal fill on layers that the kit does not use for
# it, so the GDS is written with a run-time copy of the technology file that
# maps the fill of met1 to met5 to the kit's fill datatype.
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done $(FLOW_STAMPS)/route.sha
	rm -rf $(FLOW_FINAL) $(FLOW_REPORTS)/5_route_drc.rpt*
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW_ORFS) do-finish
	sed "s|layer_map('|layer_map($(FLOW_FILL_LAYERS);'|" $(FLOW_PLATFORM_LYT) >$(FLOW_VIEWS)/sky130hd.lyt
	grep -q "met5.FILL : 59/28" $(FLOW_VIEWS)/sky130hd.lyt
	$(FLOW_ORFS) do-gds KLAYOUT_TECH_FILE=$(FLOW_VIEWS)/sky130hd.lyt
	mkdir -p $(FLOW_FINAL)
	$(FLOW_PYTHON) $(FLOW_DIR)/gds_pins.py --top $(TOP) $(FLOW_RESULTS)/6_final.gds $(FLOW_FINAL)/$(TOP).gds
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_FINAL)/$(TOP).def
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_FINAL)/$(TOP).v
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_FINAL)/$(TOP).odb
	cd $(FLOW_REPORTS) && QT_QPA_PLATFORM=offscreen \
	  DEF_FILE=$(FLOW_FINAL)/$(TOP).def \
	  LEF_FILES="$(FLOW_LEFS)" \
	  PICTURE=6_final \
	  $(FLOW_PICTURE_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/picture.tcl
	touch $@

# hand-off views
include $(FLOW_DIR)/views.mk

clean::
	rm -rf $(FLOW_BUILD)
include $(FLOW_DIR)/clock.mk
