# FOUR LANES
# Release 1.6's function with the port mends, laid out by the flow from RTL. The sources are the
# tree with release 1.6's patch and the ports' test cases, made in build/eco/src; the pair level
# reads the same copy for its units.
BUILD := build
FINAL_DIR := $(BUILD)/pnr
SPARES_USED :=
SPARE_GROUPS_ON :=

# SOURCES
ECO_DIR := $(BUILD)/eco
ECO_SYNTH_DIR := $(BUILD)/synth
ECO_LEVEL_PATCHES := eco/port_cases.patch
SYNTH_FILE_LIST := $(ECO_DIR)/src/rtl/hiz_cull.f
LEVEL_DESIGN := eco/design.json

# CONSTRAINTS AND SIGN-OFF
# The four-lane constraints keep their place at the top of constraints/.
CONSTRAINTS_DIR := constraints
PNR_SDC := constraints/hiz_cull.sdc
POWER_SOURCES := signoff/power.toml
SIGNOFF_CONFIG := signoff/hiz_cull.toml

# What CI and make checks run at this level besides the common lists.
LEVEL_CI := ci-model ci-function ci-flow ci-equiv ci-early sim-two-lanes
LEVEL_CHECKS :=

# What each part of the level adds to make.
-include flow/views.mk
