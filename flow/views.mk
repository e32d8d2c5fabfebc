# UNIT VIEWS
# Release 1.6's LEF and Liberty views are committed in views/hiz_cull, so that the pair level
# reads them without building the unit. Sign-off at hiz_cull proves them equal to the views that
# the hand-off builds from the changed layout ([[rebuilt]] in signoff/hiz_cull.toml).
UNIT_VIEWS := views/hiz_cull
UNIT_HANDOFF_VIEWS := build/handoff/views
UNIT_FINAL_DEF := build/pnr/final.def
UNIT_LEF := hiz_cull.lef
UNIT_TIMING_VIEWS := $(foreach mode,_ _shift_,$(foreach corner,SS TT FF,hiz_cull$(mode)$(corner).lib))

.PHONY: views-update unit-abstract unit-abstract-check ir-sum

# The generator's first line names it and its build, so it is left out of the committed copy.
views-update:
	@for view in $(UNIT_LEF) $(UNIT_TIMING_VIEWS); do \
	  test -s $(UNIT_HANDOFF_VIEWS)/$$view || { echo "views: $(UNIT_HANDOFF_VIEWS)/$$view is missing, run make handoff at hiz_cull"; exit 1; }; done
	@mkdir -p $(UNIT_VIEWS)
	@for view in $(UNIT_LEF) $(UNIT_TIMING_VIEWS); do \
	  sed -e '1{/^\(#\|\/\*\) generated-by:/d}' $(UNIT_HANDOFF_VIEWS)/$$view > $(UNIT_VIEWS)/$$view; \
	  echo "views: $(UNIT_VIEWS)/$$view from $(UNIT_HANDOFF_VIEWS)/$$view"; done

# Sign-off's rebuilt check compares the committed views with the hand-off's, so both targets
# build the hand-off first, once the changed layout is there.
ifeq ($(LEVEL),hiz_cull)
.PHONY: views-handoff
signoff release: views-handoff
views-handoff: kit $(FINAL_DIR)/final.gds
	$(MAKE) --no-print-directory handoff
endif

# PAIR'S ABSTRACT OF THE UNIT
# The released abstract closes M7 over the supply straps, so the pair places the units with an
# abstract of its own, written from the same final DEF, in which M7 is open over every strap.
UNIT_PAIR_LEF := $(UNIT_VIEWS)/hiz_cull_pair.lef
UNIT_TECH_LEF := build/kit/asap7/lef/asap7_tech_1x_201209.lef
UNIT_ABSTRACT_DIR := build/hiz_pair/views
UNIT_ABSTRACT_FLAGS = --def $(UNIT_FINAL_DEF) --tech-lef $(UNIT_TECH_LEF)

unit-abstract:
	$(PYTHON) scripts/unit_abstract.py $(UNIT_ABSTRACT_FLAGS) --out $(UNIT_PAIR_LEF)

# Written again from the layout, it must equal the committed file, which is then checked against
# the layout and the released abstract.
unit-abstract-check:
	@mkdir -p $(UNIT_ABSTRACT_DIR)
	$(PYTHON) scripts/unit_abstract.py $(UNIT_ABSTRACT_FLAGS) --out $(UNIT_ABSTRACT_DIR)/hiz_cull_pair.lef
	@cmp -s $(UNIT_ABSTRACT_DIR)/hiz_cull_pair.lef $(UNIT_PAIR_LEF) \
	  || { echo "FAIL unit abstract: $(UNIT_PAIR_LEF) differs from the one written again in $(UNIT_ABSTRACT_DIR)"; exit 1; }
	$(PYTHON) scripts/check_unit_abstract.py --abstract $(UNIT_PAIR_LEF) --released $(UNIT_VIEWS)/$(UNIT_LEF) \
	  --def $(UNIT_FINAL_DEF) --tech-lef $(UNIT_TECH_LEF)

# IR SUM
# The 3% IR limit holds for the sum of the levels, since their drops add. The pair's drop at each
# unit's supply pins, from the voltage files of the pair's sign-off run (make signoff), is added to
# the unit's own worst drop per rail, from the unit's whole sign-off run in the same build.
IR_SUM_PAIR_RUN ?= $(BUILD)/signoff/full
IR_SUM_UNIT_REPORT ?= build/signoff/full/report.json

ir-sum:
	$(PYTHON) scripts/ir_sum.py --pair-run $(IR_SUM_PAIR_RUN) --unit-report $(IR_SUM_UNIT_REPORT) \
	  --limits signoff/hiz_pair.limits.toml --power VDD --ground VSS --units $(LEVEL_UNITS)
