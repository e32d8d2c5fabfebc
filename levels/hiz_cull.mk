# RELEASE 1.6, FOUR LANES
# Release 1.6 is a metal-only change on release 1.5's layout: the flow builds the base in
# build/pnr, eco/source.mk patches a copy of the sources, flow/metal.mk makes the change in
# build/eco/pnr, and the checks, views and sign-off read the changed layout and sources.
BUILD := build
LEVEL_METAL_CHANGE := 1
FINAL_DIR := $(BUILD)/eco/pnr
SPARES_USED := $(FINAL_DIR)/reports/spares_used.tsv
SPARE_GROUPS_ON := $(FINAL_DIR)/reports/groups_on.tsv

# Release 1.6's constraints keep their place at the top of constraints/.
CONSTRAINTS_DIR := constraints
PNR_SDC := constraints/hiz_cull.sdc
POWER_SOURCES := signoff/power.toml
SIGNOFF_CONFIG := signoff/hiz_cull.toml
LEVEL_DESIGN := eco/design.json

# What CI and make checks run at this level besides the common lists.
LEVEL_CI := ci-model ci-function ci-flow ci-equiv ci-early sim-two-lanes
LEVEL_CHECKS := eco-equiv

# What each part of the level adds to make.
-include flow/views.mk
