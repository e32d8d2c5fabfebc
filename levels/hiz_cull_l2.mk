# TWO-LANE DERIVATIVE
# Release 1.6's function with two cull lanes at 909 ps, laid out by the flow on its own
# floorplan. Its sources are the tree with release 1.6's patch and the lane count's patch,
# made in build/hiz_cull_l2/src; the top module stays hiz_cull.
BUILD := build/hiz_cull_l2
FINAL_DIR := $(BUILD)/pnr
SPARES_USED :=
SPARE_GROUPS_ON :=

# SOURCES
ECO_DIR := $(BUILD)
ECO_LEVEL_PATCHES := eco/port_cases.patch levels/hiz_cull_l2/lanes.patch
SYNTH_FILE_LIST := $(BUILD)/src/rtl/hiz_cull.f
TB_ROOT := $(BUILD)/src
TB_DESIGN := levels/hiz_cull_l2/design.json
LEVEL_DESIGN := levels/hiz_cull_l2/design.json

# CONSTRAINTS AND SIGN-OFF
CONSTRAINTS_DIR := constraints/hiz_cull_l2
SYNTH_SDC := constraints/hiz_cull_l2/func.sdc
PNR_SDC := constraints/hiz_cull_l2/flow.sdc
POWER_SOURCES := signoff/hiz_cull_l2.power.toml
SIGNOFF_CONFIG := signoff/hiz_cull_l2.toml

# LAYOUT
# The level's settings source the four-lane block's and set only what differs, so both files
# and the four-lane block's scripts are inputs of every stage.
PNR_SETTINGS := flow/hiz_cull/setup.tcl flow/hiz_cull_l2/setup.tcl
PNR_BASE_BLOCK_DIR := flow/hiz_cull
LEVEL_IMAGES := doc/images/hiz_cull_l2

# What CI and make checks run at this level besides the common lists.
LEVEL_CI := ci-function ci-flow ci-equiv ci-early latency-stream
LEVEL_CHECKS := latency-stream
