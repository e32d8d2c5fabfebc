# UNIT VIEWS
# Release 1.6's LEF and Liberty views are committed in views/hiz_cull, so that the pair level
# reads them without building the unit. Sign-off at hiz_cull proves them equal to the views that
# the hand-off builds from the changed layout ([[rebuilt]] in signoff/hiz_cull.toml).
UNIT_VIEWS := views/hiz_cull
UNIT_HANDOFF_VIEWS := build/handoff/views
UNIT_FINAL_DEF := build/eco/pnr/final.def
UNIT_LEF := hiz_cull.lef
UNIT_TIMING_VIEWS := $(foreach mode,_ _shift_,$(foreach corner,SS TT FF,hiz_cull$(mode)$(corner).lib))

.PHONY: views-update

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

