# PHYSICAL DESIGN

# The layout tool's command is PNR, from tools/tools.mk.
OPENROAD ?= openroad
PYTHON ?= python3

PNR_DESIGN ?= hiz_cull
PNR_THREADS ?= 8
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),$(BUILD)/synth/$(PNR_DESIGN).v)
PNR_SDC ?= constraints/$(PNR_DESIGN).sdc
PNR_PLATFORM_DIR ?= $(if $(KIT_DIR),$(KIT_DIR),$(BUILD)/kit/asap7)

PNR_BLOCK_FILES := $(wildcard flow/$(PNR_DESIGN)/*.tcl)
PNR_COMMON := flow/scripts/load.tcl flow/scripts/checks.tcl $(PNR_BLOCK_FILES)

export PNR_DESIGN PNR_THREADS PNR_DIR PNR_NETLIST PNR_SDC PNR_PLATFORM_DIR
export PNR_BLOCK_DIR := flow/$(PNR_DESIGN)

# Each stage runs in its own session and leaves STAGE.odb, STAGE.def and a log.
define pnr_stage
	@test -n "$(PNR)" || { echo "layout: PNR is not set; tools/tools.mk names the layout tool"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	set -o pipefail; $(PNR) -no_init -threads $(PNR_THREADS) -exit flow/scripts/$(1).tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/$(1).log
endef

.PHONY: floorplan gplace place picture check-floorplan power-sources pnr-clean

floorplan: $(PNR_DIR)/floorplan.odb
gplace: $(PNR_DIR)/gplace.odb
place: $(PNR_DIR)/place.odb
picture: $(PNR_DIR)/place.png

$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) $(KIT_STAMP) flow/scripts/floorplan.tcl flow/scripts/scan.tcl $(PNR_COMMON)
	$(call pnr_stage,floorplan)

$(PNR_DIR)/gplace.odb: $(PNR_DIR)/floorplan.odb flow/scripts/gplace.tcl flow/scripts/scan.tcl $(PNR_COMMON)
	$(call pnr_stage,gplace)

$(PNR_DIR)/place.odb: $(PNR_DIR)/gplace.odb flow/scripts/place.tcl $(PNR_COMMON)
	$(call pnr_stage,place)

$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/scripts/picture.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/picture.log
	test -s $@

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/place.def --platform $(PNR_PLATFORM_DIR) \
	  --settings $(PNR_BLOCK_DIR)/setup.tcl --flow-files $(PNR_BLOCK_FILES) flow/scripts/*.tcl flow/flow.mk \
	  --power signoff/power.toml $(addprefix --pending ,$(wildcard signoff/pending))

# Feed points follow the M7 straps; the file is committed and read by sign-off.
power-sources: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/feed_points.py --def $(PNR_DIR)/place.def --out signoff/power.toml

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/logs $(PNR_DIR)/reports
