# TOP CHECK
# A netlist top with copies of the block (TOP_COPIES), timed on the hand-off views and flat on
# the routed netlist. The unit levels place two copies and compare both with the block alone.
# A level of hardened units places one copy and compares the views with flat timing of the same
# top, which comes first (TOP_RUNS). TOP_VIEWS can name another views folder, which is then
# taken as it stands.
TOP_DIR ?= $(BUILD)/top
TOP_VIEWS ?= $(HANDOFF_VIEWS)
TOP_THREADS ?= 4
TOP_MODES := func shift
TOP_CORNERS := SS TT FF
TOP_TOP ?= hiz_cull_pair
TOP_COPIES ?= even odd
TOP_RUNS ?= alone views flat
TOP_BASELINE := $(firstword $(TOP_RUNS))
TOP_NETLIST := $(TOP_DIR)/$(TOP_TOP).v
TOP_PARASITICS := $(TOP_DIR)/$(TOP_TOP).spef
TOP_SESSIONS := $(foreach run,$(TOP_RUNS),$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(run)_$(mode)_$(corner))))

# A view may be 2 ps optimistic and 10 ps pessimistic against flat timing of the block, as the
# hand-off holds it. The summary adds the move of each clock pin's edge in the pair.
TOP_VIEW_OPTIMISM_PS := $(HANDOFF_OPTIMISM_PS)
TOP_VIEW_PESSIMISM_PS := $(HANDOFF_PESSIMISM_PS)

# The pair's constraints are generated with the block's, at the level's periods.
TOP_SDC := $(CONSTRAINTS_DIR)/top_func.sdc $(CONSTRAINTS_DIR)/top_shift.sdc

# A block of hardened units reads its own SPEF joined to the unit's at the unit pins
# (TOP_BLOCK_SPEF), as its hand-off does, and under each unit the unit's SPEF without the port nets
# that the joined file carries (TOP_UNIT_SPEF, % for the instance). Read one level down with both
# files whole, the timer added the two annotations of each unit port wire (2.9 fF more on
# scan_in[9], 1.8 fF on ahb_hrdata[29] and 12 fF on scan_en at each unit pin of run 035's views).
TOP_SCRIPTS := flow/top/pair_timing.tcl flow/top/reference.tcl flow/scripts/handoff_spare_gates.tcl
TOP_UNIT_VIEW := $(if $(HANDOFF_UNITS),$(TOP_VIEWS)/$(HANDOFF_UNIT_DESIGN).spef)
TOP_UNIT_SPEF := $(if $(HANDOFF_UNITS),$(TOP_DIR)/$(HANDOFF_UNIT_DESIGN)_%.spef)
TOP_UNIT_FILES := $(foreach unit,$(HANDOFF_UNITS),$(subst %,$(unit),$(TOP_UNIT_SPEF)))
TOP_BLOCK_SPEF := $(if $(HANDOFF_UNITS),$(TOP_DIR)/$(PNR_DESIGN)_stitched.spef,$(TOP_VIEWS)/$(PNR_DESIGN).spef)
TOP_BLOCK_VIEWS := $(addprefix $(TOP_VIEWS)/$(PNR_DESIGN),.v .spef .sdc _shift.sdc) $(TOP_UNIT_VIEW) $(TOP_UNIT_FILES)
TOP_ENV = PNR_DESIGN=$(PNR_DESIGN) PNR_BLOCK_DIR=$(HANDOFF_LEAF_BLOCK_DIR) PNR_PLATFORM_DIR=$(PNR_PLATFORM_DIR) \
  TOP_VIEWS=$(TOP_VIEWS) TOP_NETLIST=$(TOP_NETLIST) TOP_PARASITICS=$(TOP_PARASITICS) TOP_CONSTRAINTS=$(CONSTRAINTS_DIR) \
  TOP_TOP=$(TOP_TOP) TOP_COPIES='$(TOP_COPIES)' TOP_BASELINE=$(TOP_BASELINE) TOP_BLOCK_SPEF=$(TOP_BLOCK_SPEF) \
  TOP_UNITS='$(HANDOFF_UNITS)' TOP_UNIT_SPEF=$(TOP_UNIT_SPEF)

.PHONY: top-check top-views top-clean
.SECONDARY: $(TOP_NETLIST) $(TOP_PARASITICS) $(addprefix $(TOP_DIR)/,$(addsuffix .tsv,$(TOP_SESSIONS))) \
  $(if $(HANDOFF_UNITS),$(TOP_BLOCK_SPEF) $(TOP_UNIT_FILES))

top-check: $(TOP_DIR)/summary.tsv
	@column -t -s "$$(printf '\t')" $<

ifeq ($(TOP_VIEWS),$(HANDOFF_VIEWS))
top-views: handoff
else
top-views:
	@for view in $(PNR_DESIGN).v $(PNR_DESIGN).spef $(PNR_DESIGN).sdc $(PNR_DESIGN)_shift.sdc; do \
	  test -s $(TOP_VIEWS)/$$view || { echo "top: $(TOP_VIEWS)/$$view is missing or empty"; exit 1; }; done
endif

# NETLIST AND PARASITICS
# Both are made again from new views, as the sessions are.
$(TOP_NETLIST): $(TOP_VIEWS)/$(PNR_DESIGN).v flow/top/pair_netlist.py | top-views
	@mkdir -p $(@D)
	$(PYTHON) flow/top/pair_netlist.py --netlist $(TOP_VIEWS)/$(PNR_DESIGN).v --design $(PNR_DESIGN) \
	  --top $(TOP_TOP) --copies $(TOP_COPIES) --out $@.part
	mv $@.part $@

$(TOP_PARASITICS): $(TOP_BLOCK_SPEF) flow/top/pair_spef.py | top-views
	@mkdir -p $(@D)
	$(PYTHON) flow/top/pair_spef.py --spef $(TOP_BLOCK_SPEF) --design $(TOP_TOP) --copies $(TOP_COPIES) --out $@.part
	mv $@.part $@

ifneq ($(HANDOFF_UNITS),)
$(TOP_BLOCK_SPEF): $(TOP_VIEWS)/$(PNR_DESIGN).spef $(TOP_UNIT_VIEW) flow/pair/stitch_spef.py | top-views
	@mkdir -p $(@D)
	$(PYTHON) flow/pair/stitch_spef.py --pair $(TOP_VIEWS)/$(PNR_DESIGN).spef --unit $(TOP_UNIT_VIEW) \
	  --instances $(HANDOFF_UNITS) --out $@.part
	mv $@.part $@

$(TOP_UNIT_FILES): $(TOP_UNIT_SPEF): $(TOP_VIEWS)/$(PNR_DESIGN).spef $(TOP_UNIT_VIEW) flow/top/unit_spef.py \
    flow/pair/stitch_spef.py | top-views
	@mkdir -p $(@D)
	$(PYTHON) flow/top/unit_spef.py --pair $(TOP_VIEWS)/$(PNR_DESIGN).spef --unit $(TOP_UNIT_VIEW) \
	  --instance $* --out $@.part
	mv $@.part $@
endif

# TIMING SESSIONS
# One session a corner and mode. A session that fails leaves no figures, and the summary
# reports it with the other failures.
top_mode = $(word 1,$(subst _, ,$(1)))
top_corner = $(word 2,$(subst _, ,$(1)))
define top_session
	@mkdir -p $(TOP_DIR)
	@rm -f $@
	@$(TOP_ENV) TOP_RUN=$(1) TOP_MODE=$(call top_mode,$*) TOP_CORNER=$(call top_corner,$*) \
	  TOP_REFERENCE=$(TOP_DIR)/$(TOP_BASELINE)_$*_reference.tcl TOP_OUT=$@ \
	  $(STA) -no_init -threads $(TOP_THREADS) -exit flow/top/pair_timing.tcl > $(TOP_DIR)/$(1)_$*.log 2>&1 \
	  && echo "top: $(1) $* done" \
	  || { grep -h '^FAIL ' $(TOP_DIR)/$(1)_$*.log || echo "top: $(1) $* stopped, log in $(TOP_DIR)/$(1)_$*.log"; rm -f $@; }
endef

$(TOP_DIR)/alone_%.tsv: $(TOP_BLOCK_VIEWS) $(TOP_BLOCK_SPEF) $(TOP_SCRIPTS) | top-views
	$(call top_session,alone)

$(TOP_DIR)/views_%.tsv: $(TOP_DIR)/$(TOP_BASELINE)_%.tsv $(TOP_NETLIST) $(TOP_SCRIPTS) $(TOP_SDC) | top-views
	$(call top_session,views)

$(TOP_DIR)/flat_%.tsv: $(TOP_BLOCK_VIEWS) $(TOP_BLOCK_SPEF) $(TOP_NETLIST) $(TOP_PARASITICS) $(TOP_SCRIPTS) $(TOP_SDC) | top-views
	$(call top_session,flat)

# SUMMARY
$(TOP_DIR)/summary.tsv: top-views $(addprefix $(TOP_DIR)/,$(addsuffix .tsv,$(TOP_SESSIONS))) flow/top/pair_summary.py
	$(PYTHON) flow/top/pair_summary.py --dir $(TOP_DIR) --modes $(TOP_MODES) --corners $(TOP_CORNERS) \
	  --runs $(TOP_RUNS) --copies $(TOP_COPIES) --optimism $(TOP_VIEW_OPTIMISM_PS) --pessimism $(TOP_VIEW_PESSIMISM_PS) \
	  || { column -t -s "$$(printf '\t')" $@; exit 1; }

top-clean:
	rm -rf $(TOP_DIR)
