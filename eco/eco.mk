ECOS := eco1 eco2

# patches in name order, each revision on top of the one before
ECO_PATCHES_eco1 := $(sort $(wildcard eco/eco1/*.patch))
ECO_PATCHES_eco2 := $(ECO_PATCHES_eco1) $(sort $(wildcard eco/eco2/*.patch))

ECO_FROZEN := $(sort $(wildcard rtl/* tb/* tests/unit/* tests/four_state/* constraints/*)) design.json

# The RTL form of pdaf_eco2_metal's configuration is ECO 2 with one patch
# more, against which its routed netlist is proved (eco/metal_proof.mk).
ECO_PATCHES_eco2_metal_rtl := $(ECO_PATCHES_eco2) $(sort $(wildcard eco/eco2_metal/*.patch))

# The metal-only revisions keep the base layers of release 1.5, which were
# drawn from the RTL before the store-release fix. eco/base/rtl.patch takes
# the frozen sources back to that RTL, for the block and for each ECO.
ECO_PATCHES_base := $(sort $(wildcard eco/base/*.patch))
ECO_PATCHES_eco1_base := $(ECO_PATCHES_base) $(ECO_PATCHES_eco1)
ECO_PATCHES_eco2_base := $(ECO_PATCHES_base) $(ECO_PATCHES_eco2)

# The speed grade, the low-power revision and the derivative take the fix
# back after their own patches, in the speed grade's own context where its
# patch of the configuration meets the fix.
$(foreach revision,$(REVISIONS),$(eval ECO_PATCHES_$(revision)_base := $(ECO_PATCHES_$(revision)) \
  $(or $(sort $(wildcard eco/base/$(revision)/*.patch)),$(ECO_PATCHES_base))))
BASES := base eco1_base eco2_base $(REVISION_BASES)

# The speed grade and the low-power revision take the same copies, with their
# own patches.
PATCHED := $(ECOS) eco2_metal_rtl $(BASES) $(REVISIONS)

.PHONY: $(PATCHED:%=%-src) $(PATCHED:%=%-sim) $(ECOS:%=%-synth) eco1_base-synth eco2_base-synth $(PATCHED:%=%-turnaround)

# patched copies
$(PATCHED:%=$(BUILD)/%/src.sha): $(BUILD)/%/src.sha: FORCE
	$(call write_stamp,$(ECO_FROZEN) $(ECO_PATCHES_$*) eco/eco.mk,patches=$(ECO_PATCHES_$*))

# The copy is built beside its final place and moved there whole, so that a
# failing patch leaves no half-patched copy behind.
$(PATCHED:%=$(BUILD)/%/src/design.json): $(BUILD)/%/src/design.json: $(BUILD)/%/src.sha
	rm -rf $(BUILD)/$*/src $(BUILD)/$*/src.new
	mkdir -p $(BUILD)/$*/src.new/tests
	cp -r rtl tb design.json constraints $(BUILD)/$*/src.new
	cp -r tests/unit tests/four_state $(BUILD)/$*/src.new/tests
	for patch in $(ECO_PATCHES_$*); do \
	  echo "$*: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(BUILD)/$*/src.new -i $(CURDIR)/$$patch; \
	done
	python3 -c 'import json, sys; \
	  path, root = sys.argv[1:]; design = json.load(open(path)); \
	  moved = lambda names: [f"{root}/{name}" for name in names]; \
	  design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	  design["bench"]["files"] = moved(design["bench"]["files"]); design["bench"]["inc"] = moved(design["bench"]["inc"]); \
	  design["flow"]["sdc"] = moved(design["flow"]["sdc"]); \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' \
	  $(BUILD)/$*/src.new/design.json $(BUILD)/$*/src
	printf 'include tb/bench.mk\n' > $(BUILD)/$*/src.new/Makefile
	mv $(BUILD)/$*/src.new $(BUILD)/$*/src

$(PATCHED:%=%-src): %-src: $(BUILD)/%/src/design.json

# The bench runs inside the copy, because its include path names tb/ and the
# copy's headers must win over the frozen ones. The copy's Makefile includes
# its tb/bench.mk, and tools/ is found through the include path.
eco_files = $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.relpath(name, sys.argv[2]) for name in json.load(open(sys.argv[1]))["files"]))' $(BUILD)/$(1)/src/design.json $(BUILD)/$(1)/src)

# The bench runs at the copy's own core period.
eco_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BUILD)/$(1)/src/design.json)

$(PATCHED:%=%-sim): %-sim: %-src
	$(MAKE) --no-print-directory -C $(BUILD)/$*/src -I $(CURDIR) \
	  BUILD=$(abspath $(BUILD)) BENCH_DIR=$(abspath $(BUILD)/$*/sim) RTL_FILES="$(call eco_files,$*)" \
	  BENCH_PERIOD_NS=$(call eco_period,$*) sim

$(ECOS:%=%-synth) eco1_base-synth eco2_base-synth: %-synth: %-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(BUILD)/$*/src/design.json SYNTH_DIR=$(BUILD)/$*/synth

# the turnaround unit test on the revision's own RTL and bench
# The minimum search's unit test checks the search over all 48 lanes, which
# ECO 1 narrows, so the ECO copies run the turnaround test alone.
$(PATCHED:%=%-turnaround): %-turnaround: %-src
	$(MAKE) --no-print-directory -C $(BUILD)/$*/src -f tests/unit/unit.mk $(if $(filter $*,$(ECOS)),unit-turnaround,unit) \
	  UNIT_DIR=$(abspath $(BUILD))/$*/sim/unit

# metal-only revisions
# Each takes its ECO's patched copy and maps its logic onto the kinds of
# the spare cells alone, so that every gate of the patch finds a spare of its
# master. Registers, clock gates, ties and macros are chosen as usual.
ECO_SPARE_KINDS := a21oi_2 o21ai_2 nand2_2 nor2_2 inv_2 xor2_2 xnor2_2 mux2_2 buf_4 conb_1

# every combinational cell of the library outside those kinds
ECO_SPARE_DONT_USE = $(shell python3 -c 'import re, sys; \
  kinds = {f"sky130_fd_sc_hd__{kind}" for kind in sys.argv[2:]}; \
  cells = re.split(r"\n\s*cell\s*\x28\s*\"?", open(sys.argv[1]).read())[1:]; \
  sequential = lambda text: re.search(r"\b(ff|latch|statetable)\s*\x28|clock_gating_integrated_cell", text); \
  print(" ".join(sorted(name for name, text in ((re.match(r"\w+", cell).group(0), cell) for cell in cells) \
    if name not in kinds and not sequential(text))))' $(CELL_LIB) $(ECO_SPARE_KINDS))

# Each metal-only revision is its change of release 1.5 on that release's
# base layers, with the store-release fix made in metal on top, so each ECO
# is mapped twice: before the fix and with it.
ECO_METAL := eco1_metal eco2_metal
ECO_METAL_SOURCE_eco1_metal := eco1
ECO_METAL_SOURCE_eco2_metal := eco2
ECO_METAL_SOURCE_eco1_metal_base := eco1_base
ECO_METAL_SOURCE_eco2_metal_base := eco2_base
ECO_METAL_SYNTHS := $(ECO_METAL) $(ECO_METAL:%=%_base)

.PHONY: $(ECO_METAL_SYNTHS:%=%-synth)

$(ECO_METAL_SYNTHS:%=%-synth): %-synth:
	$(MAKE) --no-print-directory $(ECO_METAL_SOURCE_$*)-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(BUILD)/$(ECO_METAL_SOURCE_$*)/src/design.json SYNTH_DIR=$(BUILD)/$*/synth \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(ECO_SPARE_DONT_USE)"
