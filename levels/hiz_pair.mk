# DUAL-UNIT CLUSTER
# Two hardened copies of release 1.6's four-lane unit, u_even and u_odd, behind one unit's
# interface, with the pair's own logic. The units' RTL is release 1.6's patched copy in
# build/eco/src (make eco-src at either level), so that the pair and the unit's own sign-off read
# the same files; the units' layout is release 1.6's changed layout.
BUILD := build/hiz_pair
FINAL_DIR := $(BUILD)/pnr
SPARES_USED :=
SPARE_GROUPS_ON :=
ECO_DIR := build/eco

# SOURCES
SYNTH_FILE_LIST := rtl/pair/hiz_pair.f
LEVEL_DESIGN := levels/hiz_pair/design.json
TB_DESIGN := levels/hiz_pair/design.json

# CONSTRAINTS AND SIGN-OFF
CONSTRAINTS_DIR := constraints/hiz_pair
SYNTH_SDC := constraints/hiz_pair/func.sdc
PNR_SDC := constraints/hiz_pair/flow.sdc
POWER_SOURCES := signoff/hiz_pair.power.toml
SIGNOFF_CONFIG := signoff/hiz_pair.toml

# LAYOUT
# The level's settings source the four-lane block's and set what the pair changes. The units are
# placed with the pair's own abstract, timed with their released functional views and merged
# from the changed layout's GDS.
PNR_DESIGN := hiz_pair
PNR_SETTINGS := flow/hiz_cull/setup.tcl flow/hiz_pair/setup.tcl
PNR_LEVEL_SHARED := flow/hiz_pair/level.tcl
PNR_MACRO_LEFS := views/hiz_cull/hiz_cull_pair.lef
PNR_MACRO_LIBS := views/hiz_cull/hiz_cull_%.lib
PNR_MACRO_GDS := build/eco/pnr/final.gds
FLOORPLAN_RULES := pair
FEED_POINT_FLAGS = --units u_even u_odd --unit-feeds signoff/power.toml --settings $(PNR_SETTINGS)
LEVEL_IMAGES := doc/images/hiz_pair
PICTURE_FLAGS = --pair --feeds $(POWER_SOURCES) --size 560

# What each part of the level adds to make.
-include flow/views.mk
-include tb/pair/pair.mk
-include tools/pair.mk
-include scripts/pair_checks.mk
-include flow/pair.mk

# The hardened units, whose own checks the pair's replace (make checks).
LEVEL_UNITS := u_even u_odd

# What CI and make checks run at this level besides the common lists.
LEVEL_CI := model-pair ci-function ci-flow ci-equiv ci-early
LEVEL_CHECKS := pair-checks unit-abstract-check flat-timing pair-skew pair-clock-slew ir-sum
