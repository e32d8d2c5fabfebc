# HAND-OFF VIEWS
# The views for the GPU top come from one copy of the final layout, taken into HANDOFF_SOURCE
# before anything is written, so that a layout run going on in PNR_DIR cannot mix two databases.
STA ?= sta
HANDOFF_FROM ?= $(FINAL_DIR)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE := $(HANDOFF_DIR)/src
HANDOFF_VIEWS := $(HANDOFF_DIR)/views
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_EQUIV_DIR ?= $(BUILD)/equiv-handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := $(CONSTRAINTS_DIR)/handoff.sdc
HANDOFF_SDC_FILES := $(HANDOFF_SDC) $(CONSTRAINTS_DIR)/func.sdc
HANDOFF_SHIFT_SDC := $(CONSTRAINTS_DIR)/handoff_shift.sdc
HANDOFF_SHIFT_SDC_FILES := $(HANDOFF_SHIFT_SDC) $(CONSTRAINTS_DIR)/shift.sdc
HANDOFF_MACROS ?= fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

# A level of hardened units (HANDOFF_UNITS, their instances) hands off their routed netlist
# within its own and their SPEF beside its own, from the unit's final layout. Its timing views
# are written on the units' views of each mode, and the sessions on the netlist read the unit's
# settings, whose macros are the leaf macros (HANDOFF_LEAF_BLOCK_DIR).
HANDOFF_UNITS ?=
HANDOFF_UNIT_ARCS ?=
HANDOFF_UNIT_DESIGN ?=
HANDOFF_UNIT_FROM ?=
HANDOFF_MACRO_LIBS ?=
HANDOFF_SHIFT_MACRO_LIBS ?=
HANDOFF_LEAF_BLOCK_DIR ?= $(PNR_BLOCK_DIR)

# A view may be up to 10 ps more pessimistic than flat timing of the block, and 2 ps more
# optimistic.
HANDOFF_PESSIMISM_PS ?= 10
HANDOFF_OPTIMISM_PS ?= 2

# The shift views keep the same bounds. On the layout of run 016 their 72 arcs agreed with flat
# timing within 0.8 ps pessimistic and 0.2 ps optimistic at every corner, and the functional
# views' 16 within 4.0 and 0.1 ps, so both bounds stay well clear of what was seen. Optimism is
# held tighter because it is what would hide a miss at the top.
HANDOFF_SHIFT_PESSIMISM_PS ?= 10
HANDOFF_SHIFT_OPTIMISM_PS ?= 2

HANDOFF_INPUTS := $(addprefix $(HANDOFF_SOURCE)/final.,odb def v spef gds)$(if $(HANDOFF_UNITS), \
  $(addprefix $(HANDOFF_SOURCE)/unit.,v spef))
HANDOFF_NETLIST := $(HANDOFF_VIEWS)/$(PNR_DESIGN).v
HANDOFF_TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(PNR_DESIGN)_$(corner).lib \
  $(HANDOFF_VIEWS)/$(PNR_DESIGN)_shift_$(corner).lib)
HANDOFF_COPIES := $(addprefix $(HANDOFF_VIEWS)/$(PNR_DESIGN),.gds .v .spef .sdc _shift.sdc)$(if $(HANDOFF_UNITS), \
  $(HANDOFF_VIEWS)/$(HANDOFF_UNIT_DESIGN).spef)
HANDOFF_ALL_VIEWS := $(HANDOFF_VIEWS)/$(PNR_DESIGN).lef $(HANDOFF_TIMING_VIEWS) $(HANDOFF_COPIES)
HANDOFF_ALL_CHECKS := $(addprefix $(HANDOFF_CHECKS)/,abstract.log \
  $(foreach corner,$(HANDOFF_CORNERS),timing_$(corner).log timing_shift_$(corner).log) netlist.log spef.log gds.log sdc.log sdc_shift.log copies.log)
HANDOFF_FLAT_TABLES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/flat_$(corner).tsv \
  $(HANDOFF_CHECKS)/flat_shift_$(corner).tsv)
.SECONDARY: $(HANDOFF_FLAT_TABLES)

# A level of hardened units is timed flat on its netlist view, which holds the unit's, with the
# unit's SPEF under each unit and its own stitched to it.
HANDOFF_UNIT_SPEF := $(if $(HANDOFF_UNITS),$(HANDOFF_VIEWS)/$(HANDOFF_UNIT_DESIGN).spef)
HANDOFF_STITCHED_SPEF := $(HANDOFF_CHECKS)/stitched.spef
HANDOFF_FLAT_NETLIST := $(if $(HANDOFF_UNITS),$(HANDOFF_NETLIST),$(HANDOFF_SOURCE)/final.v)
HANDOFF_FLAT_SPEF := $(if $(HANDOFF_UNITS),$(HANDOFF_STITCHED_SPEF),$(HANDOFF_SOURCE)/final.spef)

HANDOFF_ENV = PNR_DESIGN=$(PNR_DESIGN) PNR_BLOCK_DIR=$(PNR_BLOCK_DIR) PNR_PLATFORM_DIR=$(PNR_PLATFORM_DIR) \
  PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_SOURCE=$(HANDOFF_SOURCE)$(if $(HANDOFF_UNIT_ARCS), HANDOFF_UNIT_ARCS='$(HANDOFF_UNIT_ARCS)')
HANDOFF_FUNC_ENV = $(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS)'
HANDOFF_SHIFT_ENV = $(HANDOFF_ENV) HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_SHIFT_SDC) \
  HANDOFF_MACRO_LIBS='$(HANDOFF_SHIFT_MACRO_LIBS)'
# A level of hardened units gives its supply pins its M7 stripes over the units, and the abstract
# check finds every feed point of the level on them.
HANDOFF_SUPPLY_ENV = $(if $(HANDOFF_UNITS),HANDOFF_SUPPLY_STRIPES=1 HANDOFF_FEEDS=$(POWER_SOURCES))
HANDOFF_NETLIST_ENV = PNR_BLOCK_DIR=$(HANDOFF_LEAF_BLOCK_DIR)$(if $(HANDOFF_UNITS), HANDOFF_UNITS='$(HANDOFF_UNITS)' \
  HANDOFF_UNIT_SPEF=$(HANDOFF_UNIT_SPEF))

# Runs a script with its log in HANDOFF_LOGS and shows the log's end when it fails.
define handoff_run
	@mkdir -p $(HANDOFF_LOGS) $(@D)
	$(2) -no_init -threads $(HANDOFF_THREADS) -exit $(1) > $(HANDOFF_LOGS)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(3).log; rm -f $@.part; exit 1; }
endef

# Runs one check with its log in HANDOFF_LOGS and shows its PASS or FAIL line. The PASS line and
# the check's own notes, which begin with its name, become its result in HANDOFF_CHECKS. A check
# that stops without a PASS line fails.
define handoff_check
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_CHECKS)/$(1).log
	@{ $(3); } > $(HANDOFF_LOGS)/check_$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF_LOGS)/check_$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(HANDOFF_LOGS)/check_$(1).log; then \
	    grep -q '^FAIL ' $(HANDOFF_LOGS)/check_$(1).log || { tail -20 $(HANDOFF_LOGS)/check_$(1).log; \
	      echo "FAIL $(2): stopped with exit $$status and no result, log in $(HANDOFF_LOGS)/check_$(1).log"; }; \
	    exit 1; fi
	@grep -E '^(PASS )?$(2):' $(HANDOFF_LOGS)/check_$(1).log > $(HANDOFF_CHECKS)/$(1).log
endef

.PHONY: handoff handoff-source handoff-abstract handoff-timing handoff-copies handoff-checks \
  handoff-clean handoff-force handoff-check-abstract handoff-check-netlist handoff-check-spef \
  handoff-check-gds handoff-check-sdc handoff-check-sdc-shift handoff-check-copies

handoff: handoff-checks handoff-copies
	@for view in $(HANDOFF_ALL_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@echo "handoff: views in $(HANDOFF_VIEWS)"; ls -l $(HANDOFF_VIEWS)
	@echo "handoff: checks in $(HANDOFF_CHECKS)"; grep -h '^PASS ' $(HANDOFF_ALL_CHECKS)

handoff-source: $(HANDOFF_INPUTS)
handoff-abstract: $(HANDOFF_VIEWS)/$(PNR_DESIGN).lef
handoff-timing: $(HANDOFF_TIMING_VIEWS)
handoff-copies: $(HANDOFF_COPIES)
handoff-checks: $(HANDOFF_ALL_CHECKS)

# SOURCE
# Each input is copied only when it differs from the copy, so that views are rebuilt only from a
# new layout.
$(HANDOFF_SOURCE)/final.%: handoff-force
	@test -s $(HANDOFF_FROM)/final.$* || { echo "handoff: $(HANDOFF_FROM)/final.$* is missing or empty"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_FROM)/final.$* $@ || { echo "handoff: copying $(HANDOFF_FROM)/final.$*"; \
	  cp $(HANDOFF_FROM)/final.$* $@.part && mv $@.part $@; }

# The unit's netlist and SPEF come from its own final layout.
$(HANDOFF_SOURCE)/unit.%: handoff-force
	@test -s $(HANDOFF_UNIT_FROM)/final.$* || { echo "handoff: $(HANDOFF_UNIT_FROM)/final.$* is missing or empty"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_UNIT_FROM)/final.$* $@ || { echo "handoff: copying $(HANDOFF_UNIT_FROM)/final.$*"; \
	  cp $(HANDOFF_UNIT_FROM)/final.$* $@.part && mv $@.part $@; }

handoff-force:

# ABSTRACT
# The writer's first line names it and its build. The view goes without it, so that the copy
# committed in views/ equals the view word for word.
$(HANDOFF_VIEWS)/$(PNR_DESIGN).lef: $(HANDOFF_SOURCE)/final.odb flow/scripts/handoff_abstract.tcl flow/handoff.mk
	$(call handoff_run,flow/scripts/handoff_abstract.tcl,$(HANDOFF_ENV) $(HANDOFF_SUPPLY_ENV) HANDOFF_VIEW=$@.part $(PNR),abstract)
	@test -s $@.part || { echo "handoff: no abstract written"; exit 1; }
	@sed -i '1{/^# generated-by:/d}' $@.part
	mv $@.part $@

# TIMING VIEWS
# One session a corner and mode, with only that corner's Liberty read. The shift rules have the
# shorter stem, so make takes them for the shift views.
$(HANDOFF_VIEWS)/$(PNR_DESIGN)_%.lib: $(HANDOFF_SOURCE)/final.odb $(HANDOFF_SOURCE)/final.spef \
    $(HANDOFF_SDC_FILES) flow/scripts/handoff_timing.tcl flow/scripts/spare_gates.tcl $(HANDOFF_MACRO_LIBS)
	$(call handoff_run,flow/scripts/handoff_timing.tcl,$(HANDOFF_FUNC_ENV) HANDOFF_CORNER=$* \
	  HANDOFF_LIBRARY=$(PNR_DESIGN)_$* HANDOFF_VIEW=$@.part $(PNR),timing_$*)
	@test -s $@.part || { echo "handoff: no $* timing view written"; exit 1; }
	mv $@.part $@

$(HANDOFF_VIEWS)/$(PNR_DESIGN)_shift_%.lib: $(HANDOFF_SOURCE)/final.odb $(HANDOFF_SOURCE)/final.spef \
    $(HANDOFF_SHIFT_SDC_FILES) flow/scripts/handoff_timing.tcl flow/scripts/spare_gates.tcl $(HANDOFF_SHIFT_MACRO_LIBS)
	$(call handoff_run,flow/scripts/handoff_timing.tcl,$(HANDOFF_SHIFT_ENV) HANDOFF_CORNER=$* \
	  HANDOFF_LIBRARY=$(PNR_DESIGN)_shift_$* HANDOFF_VIEW=$@.part $(PNR),timing_shift_$*)
	@test -s $@.part || { echo "handoff: no shift $* timing view written"; exit 1; }
	mv $@.part $@

# COPIES
$(HANDOFF_VIEWS)/$(PNR_DESIGN).%: $(HANDOFF_SOURCE)/final.%
	@mkdir -p $(@D)
	cp $< $@
	@test -s $@

# The netlist of a level of hardened units is its own followed by the unit's, unchanged, and
# the unit's SPEF is a view of its own.
ifneq ($(HANDOFF_UNITS),)
$(HANDOFF_NETLIST): $(HANDOFF_SOURCE)/final.v $(HANDOFF_SOURCE)/unit.v
	@mkdir -p $(@D)
	cat $^ > $@.part
	mv $@.part $@

$(HANDOFF_VIEWS)/$(HANDOFF_UNIT_DESIGN).spef: $(HANDOFF_SOURCE)/unit.spef
	@mkdir -p $(@D)
	cp $< $@
endif

$(HANDOFF_VIEWS)/$(PNR_DESIGN).sdc: $(CONSTRAINTS_DIR)/func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/$(PNR_DESIGN)_shift.sdc: $(CONSTRAINTS_DIR)/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# FLAT TIMING
# Flat timing of the routed netlist at each corner, for the arcs that the views are held to. The
# functional session also lists every input that reaches a data pin (reads_CORNER.tsv), and the
# view must carry setup and hold arcs for each. The shift session also gives each reset's part of
# its bound (resets_CORNER.tsv), which the top's own path to the pin must leave.
HANDOFF_ARC_FILES := flow/scripts/handoff_arcs.tcl$(if $(HANDOFF_UNIT_ARCS), levels/$(LEVEL).mk)
HANDOFF_FLAT_INPUTS := $(HANDOFF_FLAT_NETLIST) $(HANDOFF_FLAT_SPEF) $(HANDOFF_UNIT_SPEF) \
  flow/scripts/handoff_flat.tcl $(HANDOFF_ARC_FILES) flow/scripts/handoff_spare_gates.tcl

$(HANDOFF_CHECKS)/flat_%.tsv: $(HANDOFF_FLAT_INPUTS) $(HANDOFF_SDC_FILES)
	$(call handoff_run,flow/scripts/handoff_flat.tcl,$(HANDOFF_FUNC_ENV) $(HANDOFF_NETLIST_ENV) HANDOFF_CORNER=$* \
	  HANDOFF_FLAT=$@.part HANDOFF_NETLIST=$(HANDOFF_FLAT_NETLIST) HANDOFF_PARASITICS=$(HANDOFF_FLAT_SPEF) \
	  HANDOFF_READS=$(HANDOFF_CHECKS)/reads_$*.tsv $(STA),flat_$*)
	mv $@.part $@

$(HANDOFF_CHECKS)/flat_shift_%.tsv: $(HANDOFF_FLAT_INPUTS) $(HANDOFF_SHIFT_SDC_FILES)
	$(call handoff_run,flow/scripts/handoff_flat.tcl,$(HANDOFF_SHIFT_ENV) $(HANDOFF_NETLIST_ENV) HANDOFF_CORNER=$* \
	  HANDOFF_FLAT=$@.part HANDOFF_NETLIST=$(HANDOFF_FLAT_NETLIST) HANDOFF_PARASITICS=$(HANDOFF_FLAT_SPEF) \
	  HANDOFF_RESETS=$(HANDOFF_CHECKS)/resets_$*.tsv \
	  $(STA),flat_shift_$*)
	mv $@.part $@

# The unit's port wiring joined to the level's nets at the unit pins, since the timer reads a
# net's wire at its top.
$(HANDOFF_STITCHED_SPEF): $(HANDOFF_VIEWS)/$(PNR_DESIGN).spef $(HANDOFF_UNIT_SPEF) flow/pair/stitch_spef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pair/stitch_spef.py --pair $(HANDOFF_VIEWS)/$(PNR_DESIGN).spef --unit $(HANDOFF_UNIT_SPEF) \
	  --instances $(HANDOFF_UNITS) --out $@.part
	mv $@.part $@

# CHECKS
# Each check is a target of its own (make handoff-check-gds, handoff-check-timing-SS and so on)
# that runs on the files as they stand and rebuilds none of them. The result files below run it
# again whenever one of its inputs is newer.
$(HANDOFF_CHECKS)/abstract.log: $(HANDOFF_VIEWS)/$(PNR_DESIGN).lef $(HANDOFF_SOURCE)/final.def \
    flow/scripts/handoff_check_abstract.tcl$(if $(HANDOFF_UNITS), $(POWER_SOURCES))
	@$(MAKE) --no-print-directory handoff-check-abstract

$(HANDOFF_CHECKS)/timing_%.log: $(HANDOFF_VIEWS)/$(PNR_DESIGN)_%.lib $(HANDOFF_CHECKS)/flat_%.tsv \
    flow/scripts/handoff_check_timing.tcl $(HANDOFF_ARC_FILES)
	@$(MAKE) --no-print-directory handoff-check-timing-$*

$(HANDOFF_CHECKS)/timing_shift_%.log: $(HANDOFF_VIEWS)/$(PNR_DESIGN)_shift_%.lib $(HANDOFF_CHECKS)/flat_shift_%.tsv \
    flow/scripts/handoff_check_timing.tcl $(HANDOFF_ARC_FILES)
	@$(MAKE) --no-print-directory handoff-check-timing-shift-$*

$(HANDOFF_CHECKS)/netlist.log: $(HANDOFF_NETLIST) $(SYNTH_SOURCES)$(if $(HANDOFF_UNITS), flow/hiz_pair/handoff_netlist.py)
	@$(MAKE) --no-print-directory handoff-check-netlist

$(HANDOFF_CHECKS)/spef.log: $(HANDOFF_NETLIST) $(HANDOFF_VIEWS)/$(PNR_DESIGN).spef $(HANDOFF_UNIT_SPEF) \
    $(if $(HANDOFF_UNITS),$(HANDOFF_STITCHED_SPEF)) flow/scripts/handoff_check_spef.tcl
	@$(MAKE) --no-print-directory handoff-check-spef

$(HANDOFF_CHECKS)/gds.log: $(HANDOFF_VIEWS)/$(PNR_DESIGN).gds $(HANDOFF_NETLIST) $(HANDOFF_SOURCE)/final.def \
    flow/scripts/handoff_check_gds.py scripts/check_layers.py
	@$(MAKE) --no-print-directory handoff-check-gds

$(HANDOFF_CHECKS)/sdc.log: $(HANDOFF_VIEWS)/$(PNR_DESIGN).sdc $(HANDOFF_NETLIST) flow/scripts/handoff_check_sdc.tcl
	@$(MAKE) --no-print-directory handoff-check-sdc

$(HANDOFF_CHECKS)/sdc_shift.log: $(HANDOFF_VIEWS)/$(PNR_DESIGN)_shift.sdc $(HANDOFF_NETLIST) \
    flow/scripts/handoff_check_sdc.tcl
	@$(MAKE) --no-print-directory handoff-check-sdc-shift

# The copies are compared at every run, since the layout folder can change under them.
$(HANDOFF_CHECKS)/copies.log: handoff-force $(HANDOFF_COPIES) $(HANDOFF_INPUTS)
	@$(MAKE) --no-print-directory handoff-check-copies

# Abstract against the DEF, in a fresh session.
handoff-check-abstract:
	$(call handoff_check,abstract,abstract,$(HANDOFF_ENV) $(HANDOFF_SUPPLY_ENV) HANDOFF_VIEW=$(HANDOFF_VIEWS)/$(PNR_DESIGN).lef \
	  HANDOFF_DEF=$(HANDOFF_SOURCE)/final.def $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) \
	  -exit flow/scripts/handoff_check_abstract.tcl)

# Each timing view against flat timing at its corner and in its mode.
handoff-check-timing-%:
	$(call handoff_check,timing_$*,timing view $*,$(HANDOFF_FUNC_ENV) HANDOFF_CORNER=$* \
	  HANDOFF_LIBRARY=$(PNR_DESIGN)_$* HANDOFF_VIEW=$(HANDOFF_VIEWS)/$(PNR_DESIGN)_$*.lib \
	  HANDOFF_FLAT=$(HANDOFF_CHECKS)/flat_$*.tsv HANDOFF_READS=$(HANDOFF_CHECKS)/reads_$*.tsv \
	  HANDOFF_COMPARE=$(HANDOFF_CHECKS)/compare_$*.tsv \
	  HANDOFF_WORK=$(HANDOFF_CHECKS) HANDOFF_PESSIMISM_PS=$(HANDOFF_PESSIMISM_PS) HANDOFF_OPTIMISM_PS=$(HANDOFF_OPTIMISM_PS) \
	  $(STA) -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_check_timing.tcl)

handoff-check-timing-shift-%:
	$(call handoff_check,timing_shift_$*,timing view shift $*,$(HANDOFF_SHIFT_ENV) HANDOFF_CORNER=$* \
	  HANDOFF_LIBRARY=$(PNR_DESIGN)_shift_$* HANDOFF_VIEW=$(HANDOFF_VIEWS)/$(PNR_DESIGN)_shift_$*.lib \
	  HANDOFF_FLAT=$(HANDOFF_CHECKS)/flat_shift_$*.tsv HANDOFF_COMPARE=$(HANDOFF_CHECKS)/compare_shift_$*.tsv \
	  HANDOFF_WORK=$(HANDOFF_CHECKS) HANDOFF_PESSIMISM_PS=$(HANDOFF_SHIFT_PESSIMISM_PS) \
	  HANDOFF_OPTIMISM_PS=$(HANDOFF_SHIFT_OPTIMISM_PS) \
	  $(STA) -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_check_timing.tcl)

# Netlist against the RTL, proven by the equivalence target on the view itself. The sub-make
# takes the view as old, so that it does not copy the layout's netlist over it first.
HANDOFF_EQUIV_FLAGS ?=
HANDOFF_REFERENCE ?= the RTL
HANDOFF_PROOF = if test -s $(HANDOFF_NETLIST) && $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(HANDOFF_NETLIST) \
  EQUIV_DIR=$(HANDOFF_EQUIV_DIR) $(HANDOFF_EQUIV_FLAGS) --old-file=$(HANDOFF_NETLIST); then \
  echo "PASS netlist: $(HANDOFF_NETLIST) (sha256 $$(sha256sum $(HANDOFF_NETLIST) | cut -c1-16)) is equal to $(HANDOFF_REFERENCE), proof in $(HANDOFF_EQUIV_DIR)"; \
  else echo "FAIL netlist: no proof that $(HANDOFF_NETLIST) is equal to $(HANDOFF_REFERENCE), log in $(HANDOFF_LOGS)/check_netlist.log"; false; fi

# A level of hardened units proves its own module, and finds the unit's module to be the netlist
# that the unit's hand-off proved (HANDOFF_UNIT_PROOF), byte for byte.
HANDOFF_OWN_NETLIST := $(HANDOFF_EQUIV_DIR)-input/$(PNR_DESIGN).v
HANDOFF_UNIT_NETLIST_CHECK = mkdir -p $(dir $(HANDOFF_OWN_NETLIST)) && $(PYTHON) flow/hiz_pair/handoff_netlist.py \
  --view $(HANDOFF_NETLIST) --design $(PNR_DESIGN) --unit $(HANDOFF_UNIT_DESIGN) --unit-proof $(HANDOFF_UNIT_PROOF) \
  --own $(HANDOFF_OWN_NETLIST) && if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(HANDOFF_OWN_NETLIST) \
  EQUIV_DIR=$(HANDOFF_EQUIV_DIR) --old-file=$(HANDOFF_OWN_NETLIST); then \
  echo "PASS netlist: $(PNR_DESIGN)'s module of $(HANDOFF_NETLIST) is equal to $(HANDOFF_REFERENCE) with the units at their pins, proof in $(HANDOFF_EQUIV_DIR), and $(HANDOFF_UNIT_DESIGN)'s module is the unit's proved netlist"; \
  else echo "FAIL netlist: no proof that $(PNR_DESIGN)'s module of $(HANDOFF_NETLIST) is equal to $(HANDOFF_REFERENCE), log in $(HANDOFF_LOGS)/check_netlist.log"; false; fi

handoff-check-netlist:
	$(call handoff_check,netlist,netlist,$(if $(HANDOFF_UNITS),$(HANDOFF_UNIT_NETLIST_CHECK),$(HANDOFF_PROOF)))

# SPEF read on the netlist, with every net that has a load annotated. A level of hardened units
# reads the unit's SPEF under each unit and its own stitched to it.
handoff-check-spef:
	$(call handoff_check,spef,spef,$(HANDOFF_ENV) $(HANDOFF_NETLIST_ENV) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_PARASITICS=$(if $(HANDOFF_UNITS),$(HANDOFF_STITCHED_SPEF),$(HANDOFF_VIEWS)/$(PNR_DESIGN).spef) \
	  HANDOFF_WORK=$(HANDOFF_CHECKS) $(STA) -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_check_spef.tcl)

# GDS with nothing above M7, and its macro cells listed with their content. A level of hardened
# units also finds them placed as in its DEF, each cell holding the unit's own GDS.
handoff-check-gds:
	$(call handoff_check,gds,gds,$(PYTHON_EXE) flow/scripts/handoff_check_gds.py \
	  --gds $(HANDOFF_VIEWS)/$(PNR_DESIGN).gds --netlist $(HANDOFF_NETLIST) --design $(PNR_DESIGN) \
	  --kit-lyt $(KIT_SOURCE)/KLayout/asap7.lyt --macros $(HANDOFF_MACROS)$(if $(HANDOFF_UNITS), \
	  --def $(HANDOFF_SOURCE)/final.def --block $(HANDOFF_UNIT_DESIGN)=$(HANDOFF_UNIT_FROM)/final.gds))

# Both modes' constraints read on the netlist with the slow Liberty, without a warning.
handoff-check-sdc:
	$(call handoff_check,sdc,sdc $(PNR_DESIGN).sdc,$(HANDOFF_ENV) $(HANDOFF_NETLIST_ENV) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_VIEWS)/$(PNR_DESIGN).sdc HANDOFF_WORK=$(HANDOFF_CHECKS) \
	  $(STA) -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_check_sdc.tcl)

handoff-check-sdc-shift:
	$(call handoff_check,sdc_shift,sdc $(PNR_DESIGN)_shift.sdc,$(HANDOFF_ENV) $(HANDOFF_NETLIST_ENV) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_VIEWS)/$(PNR_DESIGN)_shift.sdc HANDOFF_WORK=$(HANDOFF_CHECKS) \
	  $(STA) -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_check_sdc.tcl)

# Copies and the database and DEF that the other views came from, against what sign-off judged.
# A level of hardened units holds its netlist view to the two routed netlists joined again, and
# the unit's SPEF to the unit's layout.
HANDOFF_JOINED_NETLIST := $(HANDOFF_CHECKS)/joined.v
HANDOFF_NETLIST_FROM := $(if $(HANDOFF_UNITS),$(HANDOFF_JOINED_NETLIST),$(HANDOFF_FROM)/final.v)
HANDOFF_COPY_PAIRS = $(HANDOFF_VIEWS)/$(PNR_DESIGN).gds=$(HANDOFF_FROM)/final.gds \
  $(HANDOFF_VIEWS)/$(PNR_DESIGN).v=$(HANDOFF_NETLIST_FROM) $(HANDOFF_VIEWS)/$(PNR_DESIGN).spef=$(HANDOFF_FROM)/final.spef \
  $(HANDOFF_VIEWS)/$(PNR_DESIGN).sdc=$(CONSTRAINTS_DIR)/func.sdc \
  $(HANDOFF_VIEWS)/$(PNR_DESIGN)_shift.sdc=$(CONSTRAINTS_DIR)/shift.sdc \
  $(foreach kind,odb def,$(HANDOFF_SOURCE)/final.$(kind)=$(HANDOFF_FROM)/final.$(kind))$(if $(HANDOFF_UNITS), \
  $(HANDOFF_UNIT_SPEF)=$(HANDOFF_UNIT_FROM)/final.spef \
  $(foreach kind,v spef,$(HANDOFF_SOURCE)/unit.$(kind)=$(HANDOFF_UNIT_FROM)/final.$(kind)))
HANDOFF_JOIN = $(if $(HANDOFF_UNITS),mkdir -p $(HANDOFF_CHECKS) && \
  cat $(HANDOFF_FROM)/final.v $(HANDOFF_UNIT_FROM)/final.v > $(HANDOFF_JOINED_NETLIST) &&)

handoff-check-copies:
	$(call handoff_check,copies,copies,$(HANDOFF_JOIN) $(PYTHON) flow/scripts/handoff_check_copies.py $(HANDOFF_COPY_PAIRS))
	@rm -f $(HANDOFF_JOINED_NETLIST)

handoff-clean:
	rm -rf $(HANDOFF_SOURCE) $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
