# SIMULATOR COMMAND LINES
# The testbench runs in four states, compiled and run in one call.
SIM_BENCH = $(SIM) sim --top $(1) --cache $(2)

# Start the design from random flop and memory contents (seed as argument).
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module hiz_cull

# Lines that the simulators print themselves, left out when a run's last line is judged.
SIM_OWN_LINES := -e '^- ' -e '^poppy:'
