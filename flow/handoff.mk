# HAND-OFF VIEWS
# The views for the GPU top come from one copy of the final layout, taken into HANDOFF_SOURCE
# before anything is written, so that a layout run going on in PNR_DIR cannot mix two databases.
STA ?= sta
HANDOFF_FROM ?= $(PNR_DIR)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE := $(HANDOFF_DIR)/src
HANDOFF_VIEWS := $(HANDOFF_DIR)/views
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := constraints/handoff.sdc
HANDOFF_SDC_FILES := $(HANDOFF_SDC) constraints/func.sdc

# A view may be up to 10 ps more pessimistic than flat timing of the block, and 2 ps more
# optimistic.
HANDOFF_PESSIMISM_PS := 10
HANDOFF_OPTIMISM_PS := 2

HANDOFF_INPUTS := $(addprefix $(HANDOFF_SOURCE)/final.,odb def v spef gds)
HANDOFF_TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(PNR_DESIGN)_$(corner).lib)
HANDOFF_COPIES := $(addprefix $(HANDOFF_VIEWS)/$(PNR_DESIGN),.gds .v .spef .sdc _shift.sdc)
HANDOFF_ALL_VIEWS := $(HANDOFF_VIEWS)/$(PNR_DESIGN).lef $(HANDOFF_TIMING_VIEWS) $(HANDOFF_COPIES)
HANDOFF_ALL_CHECKS := $(HANDOFF_CHECKS)/abstract.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/timing_$(corner).log)
HANDOFF_FLAT_TABLES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/flat_$(corner).tsv)
.SECONDARY: $(HANDOFF_FLAT_TABLES)

HANDOFF_ENV = PNR_DESIGN=$(PNR_DESIGN) PNR_BLOCK_DIR=flow/$(PNR_DESIGN) PNR_PLATFORM_DIR=$(PNR_PLATFORM_DIR) \
  PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_SDC=$(HANDOFF_SDC)

# Runs a script with its log in HANDOFF_LOGS and shows the log's end when it fails.
define handoff_run
	@mkdir -p $(HANDOFF_LOGS) $(@D)
	$(2) -no_init -threads $(HANDOFF_THREADS) -exit $(1) > $(HANDOFF_LOGS)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(3).log; rm -f $@.part; exit 1; }
endef

.PHONY: handoff handoff-source handoff-abstract handoff-timing handoff-copies handoff-checks \
  handoff-clean handoff-force

handoff: handoff-checks handoff-copies
	@for view in $(HANDOFF_ALL_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@echo "handoff: views in $(HANDOFF_VIEWS)"; ls -l $(HANDOFF_VIEWS)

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

handoff-force:

# ABSTRACT
$(HANDOFF_VIEWS)/$(PNR_DESIGN).lef: $(HANDOFF_SOURCE)/final.odb flow/scripts/handoff_abstract.tcl
	$(call handoff_run,flow/scripts/handoff_abstract.tcl,$(HANDOFF_ENV) HANDOFF_VIEW=$@.part $(PNR),abstract)
	@test -s $@.part || { echo "handoff: no abstract written"; exit 1; }
	mv $@.part $@

# TIMING VIEWS
# One session a corner, with only that corner's Liberty read.
$(HANDOFF_VIEWS)/$(PNR_DESIGN)_%.lib: $(HANDOFF_SOURCE)/final.odb $(HANDOFF_SOURCE)/final.spef \
    $(HANDOFF_SDC_FILES) flow/scripts/handoff_timing.tcl
	$(call handoff_run,flow/scripts/handoff_timing.tcl,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_VIEW=$@.part $(PNR),timing_$*)
	@test -s $@.part || { echo "handoff: no $* timing view written"; exit 1; }
	mv $@.part $@

# COPIES
$(HANDOFF_VIEWS)/$(PNR_DESIGN).%: $(HANDOFF_SOURCE)/final.%
	@mkdir -p $(@D)
	cp $< $@
	@test -s $@

$(HANDOFF_VIEWS)/$(PNR_DESIGN).sdc: constraints/func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/$(PNR_DESIGN)_shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# CHECKS
# The abstract is read back in a fresh session and compared with the DEF.
$(HANDOFF_CHECKS)/abstract.log: $(HANDOFF_VIEWS)/$(PNR_DESIGN).lef $(HANDOFF_SOURCE)/final.def \
    flow/scripts/handoff_check_abstract.tcl
	$(call handoff_run,flow/scripts/handoff_check_abstract.tcl,$(HANDOFF_ENV) HANDOFF_VIEW=$< \
	  HANDOFF_DEF=$(HANDOFF_SOURCE)/final.def $(OPENROAD),check_abstract)
	grep "^abstract:" $(HANDOFF_LOGS)/check_abstract.log > $@

# Flat timing of the routed netlist at each corner, for the arcs that the views are held to.
$(HANDOFF_CHECKS)/flat_%.tsv: $(HANDOFF_SOURCE)/final.v $(HANDOFF_SOURCE)/final.spef $(HANDOFF_SDC_FILES) \
    flow/scripts/handoff_flat.tcl flow/scripts/handoff_arcs.tcl
	$(call handoff_run,flow/scripts/handoff_flat.tcl,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_FLAT=$@.part $(STA),flat_$*)
	mv $@.part $@

$(HANDOFF_CHECKS)/timing_%.log: $(HANDOFF_VIEWS)/$(PNR_DESIGN)_%.lib $(HANDOFF_CHECKS)/flat_%.tsv \
    flow/scripts/handoff_check_timing.tcl flow/scripts/handoff_arcs.tcl
	$(call handoff_run,flow/scripts/handoff_check_timing.tcl,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_VIEW=$< \
	  HANDOFF_FLAT=$(HANDOFF_CHECKS)/flat_$*.tsv HANDOFF_COMPARE=$(HANDOFF_CHECKS)/compare_$*.tsv \
	  HANDOFF_WORK=$(HANDOFF_CHECKS) HANDOFF_PESSIMISM_PS=$(HANDOFF_PESSIMISM_PS) \
	  HANDOFF_OPTIMISM_PS=$(HANDOFF_OPTIMISM_PS) $(STA),check_timing_$*)
	grep "^timing view" $(HANDOFF_LOGS)/check_timing_$*.log > $@

handoff-clean:
	rm -rf $(HANDOFF_SOURCE) $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
