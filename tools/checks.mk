# OWN CHECKS IN THE SIMULATOR
# Netlists run from X with the kit's cell models and without their specify blocks. The RTL runs
# keep the default four-state start. A harness that serves every level takes the level's top
# module, the third argument, as the macro HARNESS_TOP.
CHECKS_SIM_THREADS := 3
CHECKS_SIM_RTL = $(SIM) sim --top $(1) --cache $(2) --threads $(CHECKS_SIM_THREADS) --build-threads $(CHECKS_SIM_THREADS) \
  $(if $(3),-DHARNESS_TOP=$(3))
CHECKS_SIM_NETLIST = $(call CHECKS_SIM_RTL,$(1),$(2),$(3)) -nospecify

# The power runs start the design from random flop and memory contents, as the bench's random
# start runs do, so that the activity holds no unknown values.
CHECKS_SIM_POWER = $(call CHECKS_SIM_NETLIST,$(1),$(2)) --two-state=random:1 --two-state-module hiz_cull -I$(3)
