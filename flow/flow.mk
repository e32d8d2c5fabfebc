# PHYSICAL DESIGN

# The layout tool's command is PNR, from tools/tools.mk.
OPENROAD ?= openroad
PYTHON ?= python3

PNR_DESIGN ?= hiz_cull
PNR_THREADS ?= 8
# The level's folders and netlist are set here and never taken from the environment, where a
# make of the other level, which exports its own, would leave them.
PNR_DIR := $(BUILD)/pnr
# The layout that the checks, the pictures and sign-off read: the flow's own, or a change made on it.
FINAL_DIR ?= $(PNR_DIR)
PNR_NETLIST := $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),$(BUILD)/synth/$(PNR_DESIGN).v)
PNR_SDC ?= constraints/$(PNR_DESIGN).sdc
PNR_PLATFORM_DIR := $(if $(KIT_DIR),$(KIT_DIR),$(BUILD)/kit/asap7)

# The level's settings folder; the design that the flow links is the top module.
PNR_BLOCK_DIR := flow/$(LEVEL)
PNR_FUNC_SDC := $(CONSTRAINTS_DIR)/func.sdc
PNR_BLOCK_FILES := $(wildcard $(PNR_BLOCK_DIR)/*.tcl)
PNR_HOOKS ?= $(wildcard tools/layout_hooks.tcl)
# The flow's constraints and the files that they source; the sign-off modes' own files stay out.
PNR_SDC_FILES := $(PNR_SDC) $(shell sed -n 's/^source \(constraints\/[^ ]*\).*/\1/p' $(PNR_SDC) 2>/dev/null)

# A level of hardened units names their abstract, timing views (% for SS, TT or FF) and GDS; the
# unit levels take their SRAMs from the kit.
PNR_MACRO_LEFS ?=
PNR_MACRO_LIBS ?=
PNR_MACRO_GDS ?=
PNR_MACRO_VIEWS := $(strip $(PNR_MACRO_LEFS) $(foreach pattern,$(PNR_MACRO_LIBS),$(foreach corner,SS FF,$(subst %,$(corner),$(pattern)))))

export PNR_DESIGN PNR_THREADS PNR_DIR PNR_NETLIST PNR_SDC PNR_PLATFORM_DIR PNR_HOOKS PNR_BLOCK_DIR PNR_FUNC_SDC
export PNR_MACRO_LEFS PNR_MACRO_LIBS

# Each stage runs in its own session and leaves STAGE.odb, STAGE.def and a log.
define pnr_stage
	@test -n "$(PNR)" || { echo "layout: PNR is not set; tools/tools.mk names the layout tool"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	set -o pipefail; $(PNR) -no_init -threads $(PNR_THREADS) -exit $(or $(2),flow/scripts/$(1).tcl) 2>&1 \
	  | tee $(PNR_DIR)/logs/$(1).log
endef

.PHONY: floorplan gplace place clock groute route eco finish gds layout picture layout-picture \
  buffer-classes hold-classes hold-spread setup-classes check-floorplan check-clock-rule power-sources pnr-clean pnr-stamps

floorplan: $(PNR_DIR)/floorplan.odb
gplace: $(PNR_DIR)/gplace.odb
place: $(PNR_DIR)/place.odb
clock: $(PNR_DIR)/clock.odb
groute: $(PNR_DIR)/groute.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds
layout: gds
picture: $(PNR_DIR)/place.png

# CONTENT STAMPS
# A stage runs again when the content of what it reads changes: its scripts, the sections of the
# settings that it uses, and for the floorplan the netlist, constraints and kit. Each stamp is
# rewritten only when it changes, so dates alone start nothing.
PNR_SHARED := flow/scripts/load.tcl flow/scripts/checks.tcl flow/scripts/reports.tcl $(PNR_HOOKS) \
  $(if $(PNR_BASE_BLOCK_DIR),$(wildcard $(PNR_BASE_BLOCK_DIR)/*.tcl))$(if $(PNR_LEVEL_SHARED), $(PNR_LEVEL_SHARED))
PNR_SHARED_SECTIONS := LIBRARIES REPORTS "ROUTING LAYERS"
# A level's settings may source another level's and set only what differs (PNR_SETTINGS).
PNR_SETTINGS ?= $(PNR_BLOCK_DIR)/setup.tcl
pnr_stamp = @$(PYTHON) flow/scripts/stamp.py --out $@ --settings $(PNR_SETTINGS) \
  --sections $(PNR_SHARED_SECTIONS) $(1) --files $(PNR_SHARED) $(2)

$(PNR_DIR)/stamps/floorplan.txt: pnr-stamps | $(PNR_NETLIST) $(KIT_STAMP)
	$(call pnr_stamp,FLOORPLAN PINS "POWER GRID" TAPS SCAN,flow/scripts/floorplan.tcl flow/scripts/scan.tcl \
	  $(PNR_BLOCK_DIR)/floorplan.tcl $(PNR_BLOCK_DIR)/pdn.tcl $(PNR_NETLIST) $(PNR_SDC_FILES) $(KIT_STAMP)$(if $(PNR_MACRO_VIEWS), $(PNR_MACRO_VIEWS)))
$(PNR_DIR)/stamps/gplace.txt: pnr-stamps
	$(call pnr_stamp,PLACEMENT SPARES SCAN,flow/scripts/gplace.tcl flow/scripts/scan.tcl flow/scripts/spares.tcl)
$(PNR_DIR)/stamps/place.txt: pnr-stamps
	$(call pnr_stamp,PLACEMENT,flow/scripts/place.tcl)
$(PNR_DIR)/stamps/clock.txt: pnr-stamps
	$(call pnr_stamp,REPAIR "CLOCK TREE" SCAN,flow/scripts/clock.tcl flow/scripts/scan.tcl $(PNR_BLOCK_DIR)/clock.tcl)
$(PNR_DIR)/stamps/groute.txt: pnr-stamps
	$(call pnr_stamp,REPAIR "GLOBAL ROUTE",flow/scripts/groute.tcl)
$(PNR_DIR)/stamps/route.txt: pnr-stamps
	$(call pnr_stamp,"DETAILED ROUTE",flow/scripts/route.tcl)
$(PNR_DIR)/stamps/eco.txt: pnr-stamps
	$(call pnr_stamp,REPAIR "DETAILED ROUTE",$(PNR_BLOCK_DIR)/eco.tcl)
$(PNR_DIR)/stamps/finish.txt: pnr-stamps
	$(call pnr_stamp,FILL,flow/scripts/finish.tcl)
$(PNR_DIR)/stamps/gds.txt: pnr-stamps
	$(call pnr_stamp,,flow/scripts/gds.py $(KIT_STAMP))
$(PNR_DIR)/stamps/skew.txt: pnr-stamps
	$(call pnr_stamp,,flow/scripts/skew.tcl $(PNR_SDC_FILES))

# STAGES
$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/stamps/floorplan.txt
	$(call pnr_stage,floorplan)

$(PNR_DIR)/gplace.odb: $(PNR_DIR)/floorplan.odb $(PNR_DIR)/stamps/gplace.txt
	$(call pnr_stage,gplace)

$(PNR_DIR)/place.odb: $(PNR_DIR)/gplace.odb $(PNR_DIR)/stamps/place.txt
	$(call pnr_stage,place)

$(PNR_DIR)/clock.odb: $(PNR_DIR)/place.odb $(PNR_DIR)/stamps/clock.txt
	$(call pnr_stage,clock)

$(PNR_DIR)/groute.odb: $(PNR_DIR)/clock.odb $(PNR_DIR)/stamps/groute.txt
	$(call pnr_stage,groute)

$(PNR_DIR)/route.odb: $(PNR_DIR)/groute.odb $(PNR_DIR)/stamps/route.txt
	$(call pnr_stage,route)

# Repairs on extracted wires and an incremental route, only where timing misses.
$(PNR_DIR)/eco.odb: $(PNR_DIR)/route.odb $(PNR_DIR)/stamps/eco.txt
	$(call pnr_stage,eco,$(PNR_BLOCK_DIR)/eco.tcl)

# The final DEF and SPEF come with the database.
$(PNR_DIR)/final.odb: $(PNR_DIR)/eco.odb $(PNR_DIR)/stamps/finish.txt
	$(call pnr_stage,finish)

# The fake register file has no layout, so its cells stay empty. A level of hardened units
# takes their abstract and merges their own GDS, SRAMs and all.
PNR_KIT_LEFS = $(PNR_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PNR_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(if $(PNR_MACRO_LEFS),$(PNR_MACRO_LEFS),$(PNR_PLATFORM_DIR)/lef/fakeram_256x64.lef $(PNR_PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(PNR_PLATFORM_DIR)/lef/fakeregfile_64x64.lef)
PNR_KIT_GDS = $(foreach vt,L R SL,$(PNR_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb $(PNR_DIR)/stamps/gds.txt $(PNR_MACRO_GDS)
	$(PYTHON_EXE) flow/scripts/gds.py --def $(PNR_DIR)/final.def --lyt $(PNR_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PNR_KIT_LEFS) --gds $(PNR_KIT_GDS)$(if $(PNR_MACRO_GDS), --blocks $(PNR_MACRO_GDS)) --allow-empty 'fake.*' --out $@ 2>&1 \
	  | tee $(PNR_DIR)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# Register clock arrivals and clock-path slews on the routed design, one open timer session for
# each corner.
PNR_SKEW_REPORTS := $(FINAL_DIR)/reports/skew_slow.tsv $(FINAL_DIR)/reports/skew_fast.tsv

$(PNR_DIR)/reports/skew_%.tsv: $(PNR_DIR)/final.odb $(PNR_DIR)/stamps/skew.txt
	rm -f $@ $(PNR_DIR)/reports/clock_slew_$*.tsv
	SKEW_CORNER=$* SKEW_DEF=$(PNR_DIR)/final.def SKEW_SPEF=$(PNR_DIR)/final.spef SKEW_OUT=$@ \
	  SKEW_SLEW_OUT=$(PNR_DIR)/reports/clock_slew_$*.tsv \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/scripts/skew.tcl > $(PNR_DIR)/logs/skew_$*.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/skew_$*.log; exit 1; }
	test -s $@

$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/scripts/picture.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/picture.log
	test -s $@

# The committed pictures of the routed design: its cells by unit, and its routing. They read the
# routed DEF by name rather than depend on the database, so that drawing them never starts a stage.
PICTURE_DIR ?= $(BUILD)/pictures
LEVEL_IMAGES ?= doc/images
PICTURES := $(LEVEL_IMAGES)/layout.png $(LEVEL_IMAGES)/routing.png
# A level may draw its cells by other classes, and its feed points (PICTURE_FLAGS).
PICTURE_FLAGS ?=

.PHONY: pictures
pictures: layout-picture

layout-picture: $(FINAL_DIR)/final.def scripts/layout_picture.py flow/scripts/picture.tcl
	mkdir -p $(LEVEL_IMAGES) $(PICTURE_DIR)
	$(PYTHON) scripts/layout_picture.py --def $(FINAL_DIR)/final.def --lef $(PNR_KIT_LEFS) --out $(LEVEL_IMAGES)/layout.png \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) $(PICTURE_FLAGS) \
	  > $(PICTURE_DIR)/layout_picture.log 2>&1 || { cat $(PICTURE_DIR)/layout_picture.log; exit 1; }
	cat $(PICTURE_DIR)/layout_picture.log
	PNR_DIR=$(FINAL_DIR) PNR_PICTURE=final PNR_PICTURE_OUT=$(LEVEL_IMAGES)/routing.png PNR_PICTURE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/scripts/picture.tcl \
	  > $(PICTURE_DIR)/routing_picture.log 2>&1 || { tail -20 $(PICTURE_DIR)/routing_picture.log; exit 1; }
	for picture in $(PICTURES); do \
	  test -s $$picture && test $$(stat -c %s $$picture) -lt 300000 || { echo "$$picture: missing or over 300 kB"; exit 1; }; \
	done

# Hold and repair buffers of the final layout by what they serve: input ports by interface, SRAM
# inputs by macro, shift paths into SI pins, and the rest.
buffer-classes: $(PNR_DIR)/final.odb
	CLASS_DEF=$(PNR_DIR)/final.def CLASS_OUT=$(PNR_DIR)/reports/buffer_classes.tsv \
	  $(OPENROAD) -no_init -exit flow/scripts/buffer_classes.tcl > $(PNR_DIR)/logs/buffer_classes.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/buffer_classes.log; exit 1; }
	sed -n '/^class /,$$p' $(PNR_DIR)/logs/buffer_classes.log

# The worst setup paths at the slow corner by class, on a stage's database (CLASS_STAGE).
CLASS_STAGE ?= groute
CLASS_PATHS ?= 50
CLASS_SPEF ?=

setup-classes: $(PNR_DIR)/$(CLASS_STAGE).odb
	CLASS_STAGE=$(CLASS_STAGE) CLASS_PATHS=$(CLASS_PATHS) CLASS_SPEF=$(CLASS_SPEF) CLASS_OUT=$(PNR_DIR)/reports/$(CLASS_STAGE)_setup_classes.tsv \
	  $(PNR) -no_init -threads $(PNR_THREADS) -exit flow/scripts/setup_classes.tcl \
	  > $(PNR_DIR)/logs/setup_classes_$(CLASS_STAGE).log 2>&1 || { tail -20 $(PNR_DIR)/logs/setup_classes_$(CLASS_STAGE).log; exit 1; }
	sed -n '/^class /,$$p' $(PNR_DIR)/logs/setup_classes_$(CLASS_STAGE).log

# Hold slack by the same classes at the fast corner, and setup through the hold cells at the slow
# corner, on the routed design. HOLD_SPEF may name sign-off's extraction in place of the flow's.
HOLD_SPEF ?= $(PNR_DIR)/final.spef

hold-classes: $(PNR_DIR)/final.odb
	for corner in fast slow; do \
	  HOLD_CORNER=$$corner HOLD_DEF=$(PNR_DIR)/final.def HOLD_SPEF=$(HOLD_SPEF) \
	  HOLD_OUT=$(PNR_DIR)/reports/hold_classes_$$corner.tsv \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/scripts/hold_classes.tcl \
	  > $(PNR_DIR)/logs/hold_classes_$$corner.log 2>&1 || { tail -20 $(PNR_DIR)/logs/hold_classes_$$corner.log; exit 1; }; \
	  cat $(PNR_DIR)/reports/hold_classes_$$corner.tsv; \
	done

# Hold slack on global route's estimate, after its repair, against the flow's extraction of the
# routed design and against sign-off's timing facts of the fast corner at this level
# ($(BUILD)/signoff/full/timing/func/FF/sta.tsv after make signoff), for the endpoints that the
# flow leaves near its margin. The tables and logs go to HOLD_SPREAD_DIR, so the layout folder is
# only read.
HOLD_CORNER ?= fast
HOLD_SIGNOFF ?= $(BUILD)/signoff/full/timing/func/$(if $(filter slow,$(HOLD_CORNER)),SS,FF)/sta.tsv
HOLD_SPREAD_DIR := $(BUILD)/checks/hold_spread

# A sign-off file of the other level would pair with this level's endpoints by name, so the script
# holds the file to this level's functional constraints and clock periods.
hold-spread: $(PNR_DIR)/final.odb
	@test -n "$(PNR)" || { echo "layout: PNR is not set; tools/tools.mk names the layout tool"; exit 1; }
	@test -s "$(HOLD_SIGNOFF)" || { echo "FAIL hold spread: sign-off's fast-corner timing $(HOLD_SIGNOFF) is missing or empty"; \
	  echo "hold spread: run make LEVEL=$(LEVEL) signoff first, or name the file with HOLD_SIGNOFF"; exit 1; }
	@mkdir -p $(HOLD_SPREAD_DIR)
	HOLD_ODB=$(PNR_DIR)/groute.odb HOLD_CORNER=$(HOLD_CORNER) HOLD_OUT=$(HOLD_SPREAD_DIR)/hold_groute.tsv PNR_DIR=$(HOLD_SPREAD_DIR) \
	  $(PNR) -no_init -threads $(PNR_THREADS) -exit flow/scripts/hold_endpoints.tcl > $(HOLD_SPREAD_DIR)/hold_groute.log 2>&1 \
	  || { tail -20 $(HOLD_SPREAD_DIR)/hold_groute.log; exit 1; }
	HOLD_ODB=$(PNR_DIR)/final.odb HOLD_CORNER=$(HOLD_CORNER) HOLD_SPEF=$(PNR_DIR)/final.spef HOLD_OUT=$(HOLD_SPREAD_DIR)/hold_final.tsv \
	  PNR_DIR=$(HOLD_SPREAD_DIR) $(PNR) -no_init -threads $(PNR_THREADS) -exit flow/scripts/hold_endpoints.tcl \
	  > $(HOLD_SPREAD_DIR)/hold_final.log 2>&1 || { tail -20 $(HOLD_SPREAD_DIR)/hold_final.log; exit 1; }
	$(PYTHON) scripts/hold_spread.py --estimate $(HOLD_SPREAD_DIR)/hold_groute.tsv \
	  --extracted $(HOLD_SPREAD_DIR)/hold_final.tsv --signoff $(HOLD_SIGNOFF) --constraints $(PNR_FUNC_SDC) \
	  --margin $$(cat $(PNR_SETTINGS) | sed -n 's/^set hold_margin \([0-9.]*\).*/\1/p' | tail -1)

check-floorplan: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/place.def --platform $(PNR_PLATFORM_DIR) \
	  --settings $(PNR_SETTINGS) --flow-files $(PNR_BLOCK_FILES) flow/scripts/*.tcl flow/flow.mk \
	  --power $(POWER_SOURCES) --level $(LEVEL) $(addprefix --pending ,$(wildcard signoff/pending))$(if $(FLOORPLAN_RULES), --rules $(FLOORPLAN_RULES) --macro-lefs $(PNR_MACRO_LEFS))

pnr-stamps:

# OWN CHECKS
# Utilization is measured after placement repair, the rest on the routed design.
.PHONY: checks check-layers check-utilization check-slvt check-skew check-clock-slew spares

ifeq ($(LEVEL_UNITS),)
checks: check-floorplan check-layers check-utilization check-slvt check-skew check-clock-slew check-clock-rule spares
else
# The pair's outline is held by its floorplan check and has no utilization target before its
# RTL freeze; the utilization script reads no hardened block.
checks: check-floorplan check-slvt check-clock-rule
endif

# The constraints' clock-path limits against the rule that sets them from the kit's tables.
check-clock-rule: kit
	$(PYTHON) scripts/clock_slew_rule.py --lib-dir $(PNR_PLATFORM_DIR)/lib/NLDM --check $(CONSTRAINTS_DIR)/func.sdc \
	  $(CONSTRAINTS_DIR)/shift.sdc

check-layers: $(FINAL_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_layers.py --def $(FINAL_DIR)/final.def --gds $(FINAL_DIR)/final.gds \
	  --platform $(PNR_PLATFORM_DIR) --kit-lyt $(KIT_SOURCE)/KLayout/asap7.lyt --power $(POWER_SOURCES)

check-utilization: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/check_utilization.py --def $(PNR_DIR)/place.def --platform $(PNR_PLATFORM_DIR)

check-slvt: $(FINAL_DIR)/final.odb
	$(PYTHON) scripts/check_slvt.py --def $(FINAL_DIR)/final.def --platform $(PNR_PLATFORM_DIR) \
	  $(if $(PNR_MACRO_LEFS),--macro-lefs $(PNR_MACRO_LEFS))

# A metal-only change names the spare groups that it turned on (SPARE_GROUPS_ON), whose flops
# must then be timed like any other.
SPARE_GROUPS_ON ?=

check-skew: $(PNR_SKEW_REPORTS)
	$(PYTHON) scripts/check_skew.py --reports slow=$(FINAL_DIR)/reports/skew_slow.tsv fast=$(FINAL_DIR)/reports/skew_fast.tsv \
	  $(if $(SPARE_GROUPS_ON),--groups-on $(SPARE_GROUPS_ON))

check-clock-slew: $(PNR_SKEW_REPORTS)
	$(PYTHON) scripts/check_clock_slew.py --constraints $(CONSTRAINTS_DIR)/func.sdc \
	  --reports slow=$(FINAL_DIR)/reports/clock_slew_slow.tsv fast=$(FINAL_DIR)/reports/clock_slew_fast.tsv \
	  $(if $(SPARE_GROUPS_ON),--groups-on $(SPARE_GROUPS_ON) --plan $(FINAL_DIR)/reports/spares.tsv)

# The routed block's spare cells by kind and cluster, against the clusters planned at placement.
spares: $(FINAL_DIR)/final.odb
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DIR)/final.def --plan $(FINAL_DIR)/reports/spares.tsv \
	  --settings $(PNR_SETTINGS) --platform $(PNR_PLATFORM_DIR) $(if $(SPARES_USED),--used $(SPARES_USED))

# Feed points follow the M7 straps; the file is committed and read by sign-off. A level of
# hardened units continues their own feed points (FEED_POINT_FLAGS).
power-sources: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/feed_points.py --def $(PNR_DIR)/place.def --out $(POWER_SOURCES)$(if $(FEED_POINT_FLAGS), $(FEED_POINT_FLAGS))

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/*.spef $(PNR_DIR)/*.gds \
	  $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/stamps

# SIGN-OFF
# From a clean checkout: kit and the power-free macro views, synthesis, every layout stage, the GDS and the clock reports, then
# the sign-off command and the own checks. The checks run even when sign-off fails, and each
# runs past a failing one (make -k), so that every check gives its result.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
.PHONY: signoff

signoff: kit $(FINAL_DIR)/final.gds $(PNR_SKEW_REPORTS)
	status=0; $(SIGNOFF) run $(or $(SIGNOFF_CONFIG),signoff/$(PNR_DESIGN).toml) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full \
	  || status=1; $(MAKE) -k checks || status=1; exit $$status
