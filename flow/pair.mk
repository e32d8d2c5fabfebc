# FLAT TIMING OF THE PAIR
# Sign-off times the pair on the units' views, which leaves out the paths inside the units and
# counts skew over the pair's own registers. These sessions link the pair's routed netlist with
# both units' routed netlists and parasitics, one mode and corner each, and time the same design
# once more on the views, so that the two can be compared class by class.
FLAT_DIR := $(BUILD)/checks/flat
FLAT_SKEW_DIR := $(BUILD)/checks/skew
FLAT_THREADS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_SESSIONS := $(foreach run,flat views,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(run)_$(mode)_$(corner))))

# INPUTS
# The pair's layout and release 1.6's changed layout of the unit, with the unit's SRAM views
# (typical only) and its committed timing views. The SPEFs are the flow's own, which fit its
# netlists by construction. Sign-off's extraction of each level (parasitics/SS.spef of its run,
# the same at every corner) can be named instead once its run is on the same layout. It reads
# the long channel wires slower than the flow's extraction does.
FLAT_PAIR_SOURCE_NETLIST ?= $(FINAL_DIR)/final.v
FLAT_PAIR_SOURCE_SPEF ?= $(FINAL_DIR)/final.spef
FLAT_UNIT_DIR ?= build/pnr
FLAT_UNIT_SOURCE_NETLIST ?= $(FLAT_UNIT_DIR)/final.v
FLAT_UNIT_SPEF ?= $(FLAT_UNIT_DIR)/final.spef
FLAT_VIEWS ?= views/hiz_cull
FLAT_SRAM_LIBS ?= $(foreach master,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,build/kit/macros/$(master).lib)
FLAT_CONSTRAINTS ?= $(CONSTRAINTS_DIR)

# The unit's own bound on its handshake between clk and hclk, from its locked limits.
FLAT_UNIT_LIMITS := signoff/hiz_cull.limits.toml
FLAT_UNIT_BOUND_PS = $(shell awk -F' *= *' '$$1 == "max_delay_ns" { printf "%g", $$2 * 1000 }' $(FLAT_UNIT_LIMITS))

# Sign-off's own timing of the pair on the views, and the unit's alone, once their runs exist.
FLAT_SIGNOFF ?= $(BUILD)/signoff/full/timing
FLAT_UNIT_SIGNOFF ?= build/signoff/full/timing
FLAT_UNIT_CONSTRAINTS := func=constraints/func.sdc shift=constraints/shift.sdc

FLAT_SCRIPTS := flow/pair/flat_timing.tcl flow/scripts/handoff_spare_gates.tcl
FLAT_INPUTS := $(FLAT_DIR)/pair.v $(FLAT_DIR)/pair.spef $(FLAT_DIR)/unit.v $(FLAT_UNIT_SPEF) $(FLAT_SRAM_LIBS) \
  $(addprefix $(FLAT_CONSTRAINTS)/,func.sdc shift.sdc)

.PHONY: flat-timing pair-skew pair-clock-slew flat-clean
.SECONDARY: $(addprefix $(FLAT_DIR)/,$(addsuffix .tsv,$(FLAT_SESSIONS)) pair.v unit.v pair.spef routed.spef)

# NETLISTS AND PARASITICS
# Cells without a pin (fill and taps) are left out, so that every other cell links. The pair's
# nets that reach a unit pin take the unit's port wiring, stitched at the pin.
FLAT_BARE_CELL := '^\s*\S+\s+\S+\s+\(\);\s*$$'

# The pair's netlist and SPEF are copied together, since the layout may be written again while
# the sessions run.
$(FLAT_DIR)/pair.v: $(FLAT_PAIR_SOURCE_NETLIST) $(FLAT_PAIR_SOURCE_SPEF)
	@mkdir -p $(@D)
	grep -vE $(FLAT_BARE_CELL) $(FLAT_PAIR_SOURCE_NETLIST) > $@.part
	cp $(FLAT_PAIR_SOURCE_SPEF) $(FLAT_DIR)/routed.spef
	mv $@.part $@

$(FLAT_DIR)/routed.spef: $(FLAT_DIR)/pair.v
	@test -s $@ || { echo "FAIL flat timing: no copy of $(FLAT_PAIR_SOURCE_SPEF)"; exit 1; }

$(FLAT_DIR)/unit.v: $(FLAT_UNIT_SOURCE_NETLIST)
	@mkdir -p $(@D)
	grep -vE $(FLAT_BARE_CELL) $< > $@.part
	mv $@.part $@

$(FLAT_DIR)/pair.spef: $(FLAT_DIR)/routed.spef $(FLAT_UNIT_SPEF) flow/pair/stitch_spef.py
	$(PYTHON) flow/pair/stitch_spef.py --pair $(FLAT_DIR)/routed.spef --unit $(FLAT_UNIT_SPEF) \
	  --instances u_even u_odd --out $@.part
	mv $@.part $@

# TIMING SESSIONS
# One session a run, mode and corner. The flat sessions also write the register clock arrivals
# and the clock-path slews. A session that fails leaves none of its tables, so the summary and
# the clock checks fail on it.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
FLAT_ENV = PNR_BLOCK_DIR=$(PNR_BLOCK_DIR) PNR_PLATFORM_DIR=$(PNR_PLATFORM_DIR) FLAT_SRAM_LIBS="$(FLAT_SRAM_LIBS)" \
  FLAT_PAIR_NETLIST=$(FLAT_DIR)/pair.v FLAT_UNIT_NETLIST=$(FLAT_DIR)/unit.v FLAT_UNIT_SPEF=$(FLAT_UNIT_SPEF) \
  FLAT_VIEWS=$(FLAT_VIEWS) FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_UNIT_BOUND_PS=$(FLAT_UNIT_BOUND_PS)

define flat_session
	@mkdir -p $(FLAT_DIR) $(FLAT_SKEW_DIR)
	@rm -f $@ $(if $(filter flat,$(1)),$(FLAT_SKEW_DIR)/skew_$*.tsv $(FLAT_SKEW_DIR)/clock_slew_$*.tsv)
	@test -n "$(FLAT_UNIT_BOUND_PS)" || { echo "FAIL flat timing: no max_delay_ns in $(FLAT_UNIT_LIMITS)"; exit 1; }
	@$(FLAT_ENV) FLAT_RUN=$(1) FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$@ \
	  FLAT_VIEWS_OUT=$(FLAT_DIR)/views_$*.tsv FLAT_THROUGH_PINS=$(FLAT_THROUGH_PINS) \
	  FLAT_PAIR_SPEF=$(2) FLAT_CLOCK_OUT=$(FLAT_SKEW_DIR)/skew_$*.tsv FLAT_SLEW_OUT=$(FLAT_SKEW_DIR)/clock_slew_$*.tsv \
	  $(STA) -no_init -threads $(FLAT_THREADS) -exit flow/pair/flat_timing.tcl > $(FLAT_DIR)/$(1)_$*.log 2>&1 \
	  && echo "flat timing: $(1) $* done" \
	  || { grep -h '^FAIL ' $(FLAT_DIR)/$(1)_$*.log || echo "flat timing: $(1) $* stopped, log in $(FLAT_DIR)/$(1)_$*.log"; rm -f $@; }
endef

# The flat run takes the worst paths that end on unit pins in the views run and times each flat
# through its pin (FLAT_THROUGH_PINS a unit and check).
FLAT_THROUGH_PINS ?= 20

$(FLAT_DIR)/flat_%.tsv: $(FLAT_INPUTS) $(FLAT_SCRIPTS) $(FLAT_DIR)/views_%.tsv
	$(call flat_session,flat,$(FLAT_DIR)/pair.spef)

# The views run reads the pair's own SPEF, in which the units' pins are macro pins.
$(FLAT_DIR)/views_%.tsv: $(FLAT_DIR)/pair.v $(FLAT_DIR)/routed.spef $(FLAT_SRAM_LIBS) $(FLAT_SCRIPTS) \
  $(addprefix $(FLAT_CONSTRAINTS)/,func.sdc shift.sdc)
	$(call flat_session,views,$(FLAT_DIR)/routed.spef)

# SUMMARY
flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .tsv,$(FLAT_SESSIONS))) flow/pair/flat_summary.py
	$(PYTHON) flow/pair/flat_summary.py --dir $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --signoff $(FLAT_SIGNOFF) --constraints $(FLAT_CONSTRAINTS) \
	  --unit-signoff $(FLAT_UNIT_SIGNOFF) --unit-constraints $(FLAT_UNIT_CONSTRAINTS) --out $(FLAT_DIR)/summary.tsv

# FLAT SKEW AND CLOCK-PATH SLEW
# Skew over the pair's and both units' registers at SS and FF in functional mode, by the unit's
# skew rule, with any turned-on spare groups of the units counted (FLAT_GROUPS_ON names their
# report; the four-lane level turns none on). Clock-path slew at every corner in both modes,
# against each mode's constraints.
FLAT_GROUPS_ON ?=

pair-skew: $(FLAT_DIR)/flat_func_SS.tsv $(FLAT_DIR)/flat_func_FF.tsv
	$(PYTHON) scripts/check_skew.py --units u_even u_odd --corners SS FF \
	  --reports SS=$(FLAT_SKEW_DIR)/skew_func_SS.tsv FF=$(FLAT_SKEW_DIR)/skew_func_FF.tsv \
	  $(if $(FLAT_GROUPS_ON),--groups-on $(FLAT_GROUPS_ON))

pair-clock-slew: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(mode)_$(corner).tsv))
	status=0; for mode in $(FLAT_MODES); do \
	  echo "clock slew, $$mode mode:"; \
	  $(PYTHON) scripts/check_clock_slew.py --units u_even u_odd --corners $(FLAT_CORNERS) \
	    --constraints $(FLAT_CONSTRAINTS)/$$mode.sdc \
	    $(if $(FLAT_GROUPS_ON),--groups-on $(FLAT_GROUPS_ON) --plan $(FLAT_UNIT_DIR)/reports/spares.tsv) \
	    --reports $(foreach corner,$(FLAT_CORNERS),$(corner)=$(FLAT_SKEW_DIR)/clock_slew_$${mode}_$(corner).tsv) || status=1; \
	done; exit $$status

flat-clean:
	rm -rf $(FLAT_DIR) $(FLAT_SKEW_DIR)
