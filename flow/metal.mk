# METAL-ONLY CHANGE
# A gate-level patch in the spare kinds, made on a routed base with only the changed nets routed
# again on M5 and below. The base is read by name and never rebuilt from here: its database has a
# rule in the flow, so only its DEF, whose sha256 is checked, stands as a prerequisite.
METAL_PATCH ?= eco/count_hold.cells
METAL_BASE_DIR ?= $(PNR_DIR)
METAL_DIR ?= $(BUILD)/eco/pnr
METAL_BASE_SHA256 := $(shell cat eco/base.sha256 2>/dev/null)
METAL_THREADS := 8
METAL_TOP_LAYER := M5

METAL_ENV = PNR_DESIGN=$(PNR_DESIGN) PNR_BLOCK_DIR=$(PNR_BLOCK_DIR) PNR_DIR=$(METAL_DIR) \
  PNR_PLATFORM_DIR=$(PNR_PLATFORM_DIR) PNR_THREADS=$(METAL_THREADS) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS) \
  METAL_BASE_DIR=$(METAL_BASE_DIR)

define metal_stage
	@test -n "$(PNR)" || { echo "metal: PNR is not set; tools/tools.mk names the layout tool"; exit 1; }
	@mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	set -o pipefail; $(METAL_ENV) $(2) $(PNR) -no_init -threads $(METAL_THREADS) -exit $(1) 2>&1 \
	  | tee $(METAL_DIR)/logs/$(3).log
endef

.PHONY: metal-base metal-edit metal-route metal-layout metal-timing metal-gds metal-skew metal-stamps metal-clean

# BASE
metal-base:
	@test -n "$(METAL_BASE_SHA256)" || { echo "metal: eco/base.sha256 is missing or empty"; exit 1; }
	@test -f $(METAL_BASE_DIR)/final.def || { echo "metal: no base $(METAL_BASE_DIR)/final.def"; exit 1; }
	@echo "$(METAL_BASE_SHA256)  $(METAL_BASE_DIR)/final.def" | sha256sum --check --status \
	  || { echo "metal: $(METAL_BASE_DIR)/final.def has sha256 $$(sha256sum $(METAL_BASE_DIR)/final.def | cut -c1-8)," \
	    "not the released $$(echo $(METAL_BASE_SHA256) | cut -c1-8); refused"; exit 1; }
	@for file in final.odb final.spef reports/spares.tsv reports/scan_chains.tsv; do \
	  test -f $(METAL_BASE_DIR)/$$file || { echo "metal: base $(METAL_BASE_DIR)/$$file missing"; exit 1; }; \
	done
	@echo "metal: base $(METAL_BASE_DIR)/final.def is the released one (sha256 $$(echo $(METAL_BASE_SHA256) | cut -c1-8))"

# CONTENT STAMPS
METAL_SHARED := flow/scripts/load.tcl flow/scripts/checks.tcl flow/scripts/reports.tcl flow/scripts/spare_gates.tcl \
  $(PNR_HOOKS)
metal_stamp = @$(PYTHON) flow/scripts/stamp.py --out $@ --settings $(PNR_BLOCK_DIR)/setup.tcl \
  --sections LIBRARIES REPORTS "ROUTING LAYERS" $(1) --files $(METAL_SHARED) $(2)

metal-stamps:

$(METAL_DIR)/stamps/edit.txt: metal-stamps
	@test -f $(METAL_PATCH) || { echo "metal: patch $(METAL_PATCH) not found"; exit 1; }
	$(call metal_stamp,SPARES SCAN REPAIR,flow/metal/edit.tcl flow/metal/common.tcl eco/base.sha256 $(METAL_PATCH) \
	  $(PNR_SDC_FILES))
$(METAL_DIR)/stamps/route.txt: metal-stamps
	$(call metal_stamp,"DETAILED ROUTE",flow/metal/route.tcl flow/metal/splice.py flow/metal.mk)
$(METAL_DIR)/stamps/finish.txt: metal-stamps
	$(call metal_stamp,,flow/metal/load_def.tcl flow/metal/finish.tcl flow/metal/chains.py)
$(METAL_DIR)/stamps/timing.txt: metal-stamps
	$(call metal_stamp,,flow/metal/timing.tcl flow/metal/common.tcl $(PNR_SDC_FILES))
$(METAL_DIR)/stamps/gds.txt: metal-stamps
	$(call metal_stamp,,flow/scripts/gds.py $(KIT_STAMP))
$(METAL_DIR)/stamps/skew.txt: metal-stamps
	$(call metal_stamp,,flow/scripts/skew.tcl flow/scripts/spare_gates.tcl $(PNR_SDC_FILES))

# The base's DEF is written with its database, so a clean build makes the base first.
ifeq ($(METAL_BASE_DIR),$(PNR_DIR))
$(METAL_BASE_DIR)/final.def: $(METAL_BASE_DIR)/final.odb ;
endif

# EDIT
# Spares chosen and connected, groups turned on, flops stitched, and the changed nets' wires removed.
$(METAL_DIR)/edit.def: $(METAL_BASE_DIR)/final.def $(METAL_DIR)/stamps/edit.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f flow/metal.mk metal-base
	rm -f $@ $(METAL_DIR)/changed_nets.txt
	$(call metal_stage,flow/metal/edit.tcl,METAL_PATCH=$(METAL_PATCH),edit)
	test -s $(METAL_DIR)/changed_nets.txt

# ROUTE
# The changed nets routed with every other wire held, and spliced into the edited DEF.
$(METAL_DIR)/final.def: $(METAL_DIR)/edit.def $(METAL_DIR)/stamps/route.txt
	$(call metal_stage,flow/metal/route.tcl,METAL_DEF=$(METAL_DIR)/edit.def METAL_NETS=$(METAL_DIR)/changed_nets.txt \
	  METAL_OUT=$(METAL_DIR)/route.def METAL_TOP_LAYER=$(METAL_TOP_LAYER),route)
	set -o pipefail; $(PYTHON) flow/metal/splice.py --edited $(METAL_DIR)/edit.def --routed $(METAL_DIR)/route.def \
	  --nets $(METAL_DIR)/changed_nets.txt --base $(METAL_BASE_DIR)/final.def --out $@.part 2>&1 | tee $(METAL_DIR)/logs/splice.log
	mv $@.part $@

# LAYOUT
# Database, netlist and SPEF of the changed block, its checks and its chain table.
$(METAL_DIR)/final.odb: $(METAL_DIR)/final.def $(METAL_DIR)/stamps/finish.txt
	$(call metal_stage,flow/metal/load_def.tcl,METAL_DEF=$(METAL_DIR)/final.def METAL_ODB=$(METAL_DIR)/spliced.odb,load_def)
	$(call metal_stage,flow/metal/finish.tcl,METAL_ODB=$(METAL_DIR)/spliced.odb,finish)
	$(PYTHON) flow/metal/chains.py --netlist $(METAL_DIR)/final.v --chains $(METAL_BASE_DIR)/reports/scan_chains.tsv \
	  --spares $(METAL_DIR)/reports/scan_links.tsv --out $(METAL_DIR)/reports/scan_chains.tsv
	cp $(METAL_BASE_DIR)/reports/spares.tsv $(METAL_DIR)/reports/spares.tsv

$(METAL_DIR)/reports/changed_timing.tsv: $(METAL_DIR)/final.odb $(METAL_DIR)/stamps/timing.txt
	$(call metal_stage,flow/metal/timing.tcl,,timing)
	test -s $@

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.odb $(METAL_DIR)/stamps/gds.txt
	set -o pipefail; $(PYTHON_EXE) flow/scripts/gds.py --def $(METAL_DIR)/final.def --lyt $(PNR_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PNR_KIT_LEFS) --gds $(PNR_KIT_GDS) --allow-empty 'fake.*' --out $@ 2>&1 | tee $(METAL_DIR)/logs/gds.log

# Clock arrivals and clock-path slews of the changed block. The skew script frees the enables of
# turned-on gates itself, so their flops are timed.
$(METAL_DIR)/reports/skew_%.tsv: $(METAL_DIR)/final.odb $(METAL_DIR)/stamps/skew.txt
	rm -f $@ $(METAL_DIR)/reports/clock_slew_$*.tsv
	SKEW_CORNER=$* SKEW_DEF=$(METAL_DIR)/final.def SKEW_SPEF=$(METAL_DIR)/final.spef SKEW_OUT=$@ \
	  SKEW_SLEW_OUT=$(METAL_DIR)/reports/clock_slew_$*.tsv $(METAL_ENV) \
	  $(OPENROAD) -no_init -threads $(METAL_THREADS) -exit flow/scripts/skew.tcl > $(METAL_DIR)/logs/skew_$*.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/logs/skew_$*.log; exit 1; }
	test -s $@

metal-edit: $(METAL_DIR)/edit.def
metal-route: $(METAL_DIR)/final.def
metal-layout: $(METAL_DIR)/final.odb $(METAL_DIR)/reports/changed_timing.tsv
metal-timing: $(METAL_DIR)/reports/changed_timing.tsv
metal-gds: $(METAL_DIR)/final.gds
metal-skew: $(METAL_DIR)/reports/skew_slow.tsv $(METAL_DIR)/reports/skew_fast.tsv

metal-clean:
	rm -rf $(METAL_DIR)

# EQUIVALENCE
# The changed netlist against the netlist synthesized from the changed RTL, registers paired by
# name. Each spare flop is named after its register in the proof's copy, from the stage's map;
# the dollar signs of the names are doubled for the sub-make.
METAL_REFERENCE ?= $(ECO_SYNTH_NETLIST)
METAL_FILE_LIST ?= $(ECO_SRC)/rtl/hiz_cull.f
METAL_EQUIV_DIR ?= $(METAL_DIR)/../equiv
METAL_REGISTERS = $(subst $$,$$$$,$(shell cat $(METAL_DIR)/reports/registers.txt 2>/dev/null))

.PHONY: metal-equiv

metal-equiv: $(METAL_DIR)/final.odb
	@test -s $(METAL_REFERENCE) || { echo "metal: no reference netlist $(METAL_REFERENCE)"; exit 1; }
	@test -f $(METAL_DIR)/reports/registers.txt || { echo "metal: no register map in $(METAL_DIR)/reports"; exit 1; }
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(METAL_DIR)/final.v EQUIV_REFERENCE=$(METAL_REFERENCE) \
	  EQUIV_RENAME='$(METAL_REGISTERS)' SYNTH_FILE_LIST=$(METAL_FILE_LIST) EQUIV_DIR=$(METAL_EQUIV_DIR) \
	  --old-file=$(METAL_DIR)/final.v --old-file=$(METAL_REFERENCE)
