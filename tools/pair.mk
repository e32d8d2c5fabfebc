# PAIR SYNTHESIS
# Both units are one hard macro, read from its SS timing view and abstract: the released views
# once they are committed, else those that make handoff builds at the unit's level.
PAIR_UNIT_VIEWS_DIR ?= $(if $(wildcard views/hiz_cull),views/hiz_cull,build/handoff/views)
SYNTH_TOP := hiz_pair
SYNTH_MACROS := hiz_cull

# Whole paths without links, because eqcheck reads the Liberty from its own folder.
PAIR_UNIT_VIEWS := $(or $(realpath $(PAIR_UNIT_VIEWS_DIR)),$(PAIR_UNIT_VIEWS_DIR))
SYNTH_MACRO_LIBS := $(PAIR_UNIT_VIEWS)/hiz_cull_SS.lib
SYNTH_MACRO_LEFS := $(PAIR_UNIT_VIEWS)/hiz_cull.lef
export SYNTH_MACRO_LEFS

$(BUILD)/synth/hiz_pair.v: $(SYNTH_MACRO_LIBS) $(SYNTH_MACRO_LEFS)
