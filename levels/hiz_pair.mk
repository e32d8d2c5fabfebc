# DUAL-UNIT CLUSTER
# Two hardened copies of the four-lane unit, u_even and u_odd, behind one unit's interface, with
# the pair's own logic. The units' RTL is the four-lane level's patched copy in build/eco/src
# (make eco-src at either level), so that the pair and the unit's own sign-off read the same
# files; the units' layout is the four-lane level's.
BUILD := build/hiz_pair
FINAL_DIR := $(BUILD)/pnr
SPARES_USED :=
SPARE_GROUPS_ON :=
ECO_DIR := build/eco
ECO_LEVEL_PATCHES := eco/port_cases.patch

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
# from the four-lane level's GDS.
PNR_DESIGN := hiz_pair
PNR_SETTINGS := flow/hiz_cull/setup.tcl flow/hiz_pair/setup.tcl
PNR_LEVEL_SHARED := flow/hiz_pair/level.tcl
PNR_MACRO_LEFS := views/hiz_cull/hiz_cull_pair.lef
PNR_MACRO_LIBS := views/hiz_cull/hiz_cull_%.lib
PNR_MACRO_GDS := build/pnr/final.gds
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

# HAND-OFF AND TOP CHECK
# The pair's views carry both units: the netlist holds the unit's routed netlist after the
# pair's own, and the unit's SPEF stands beside the pair's. The timing views are written on the
# units' committed views of the same corner and mode. Sessions on the netlist read the unit's
# settings, whose macros are the SRAMs inside the units. The top check times one pair in a GPU
# top, flat first, so that the session on the views can count from the flat reference register.
HANDOFF_UNITS := $(LEVEL_UNITS)
HANDOFF_UNIT_DESIGN := hiz_cull
HANDOFF_UNIT_FROM := build/pnr
HANDOFF_UNIT_PROOF := build/handoff/checks/netlist.log
HANDOFF_MACRO_LIBS := views/hiz_cull/hiz_cull_%.lib
HANDOFF_SHIFT_MACRO_LIBS := views/hiz_cull/hiz_cull_shift_%.lib
HANDOFF_MACROS := hiz_cull
HANDOFF_LEAF_BLOCK_DIR := flow/hiz_cull

# The views are also held to flat timing on the AHB write data that the units read (bits 0 to 4)
# and on every bit of read data out of them, whose arcs pass through the units' views.
HANDOFF_UNIT_ARCS := $(foreach bit,0 1 2 3 4,ahb_hwdata[$(bit)] input hclk) \
  $(foreach bit,$(shell seq 0 31),ahb_hrdata[$(bit)] output hclk)

# A unit's view gives each pin a lumped load, where flat timing sees the unit's port wire behind
# the pin. On scan_en, whose wire inside the unit holds 12 fF, the pair's last buffer then reads
# 3.5 ps slower on the views, and the shift views' scan_en hold against hclk 3.3 to 3.7 ps
# optimistic (run 033's layout). The shift views are held to 5 ps of optimism, and the
# integration notes give the margin.
HANDOFF_SHIFT_OPTIMISM_PS := 5
TOP_TOP := hiz_pair_top
TOP_COPIES := pair
TOP_RUNS := flat views
