# TESTBENCH
-include tools/sim.mk

# The tree's bench and RTL, or a level's made copy of them (TB_ROOT).
TB_ROOT ?= .
TB_DIR := $(BUILD)/tb
TB_TOP := hiz_cull_tb
TB_SOURCES := $(TB_ROOT)/tb/hiz_tb_pkg.sv $(TB_ROOT)/tb/hiz_cull_tb.sv
TB_INCLUDES := $(addprefix $(TB_ROOT)/tb/,hiz_tb_traffic.svh hiz_tb_runs.svh models/macro_activity.svh)
TB_RTL = $(shell sed -e 's://.*::' -e '/^[+-]/d' $(TB_ROOT)/rtl/hiz_cull.f)
TB_MODELS := $(wildcard tb/models/*.v)
TB_ALL = $(TB_RTL) $(TB_MODELS) tb/kit_cells.sv $(TB_SOURCES)
# The core period from the level's functional constraints, in ns.
TB_PERIOD_NS := $(shell awk '$$1 == "create_clock" && $$3 == "clk" && $$4 == "-period" { printf "%.3f", $$5 / 1000 }' $(CONSTRAINTS_DIR)/func.sdc)
ifeq ($(TB_PERIOD_NS),)
$(error $(CONSTRAINTS_DIR)/func.sdc gives no period for clk)
endif

# Runs as the level's design description lists them, one word each with commas between plusargs.
TB_DESIGN ?= design.json
TB_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" +", ",").lstrip("+") for a in json.load(open("$(TB_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
TB_RESET_RUNS := test=reset_core test=reset_ahb test=reset_both test=reset_ports
TB_SEEDS := 1 2 3

# A run passes when the last line that it prints itself is BENCH PASS.
define tb_judge
if grep -v $(SIM_OWN_LINES) -e '^\s*$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS'; then \
  echo "pass  $(2)"; \
else \
  echo "FAIL  $(2)  ($(1))"; failed=1; \
fi
endef

.PHONY: sim sim-verilator sim-random-start sim-verilator-random-start sim-two-lanes

# every run in the simulator
sim:
	@test -n "$(SIM)" || { echo "SIM is not set: tools/tools.mk names the simulator"; exit 1; }
	@mkdir -p $(TB_DIR)/sim
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(TB_DIR)/sim/$$(echo $$run | tr ',=' '_-').log; \
	  $(call SIM_BENCH,$(TB_TOP),$(TB_DIR)/sim/cache) -I$(TB_ROOT)/tb $(TB_ALL) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  $(call tb_judge,$$log,$$run); \
	done; \
	exit $$failed

# the reset runs from random start states
sim-random-start:
	@test -n "$(SIM)" || { echo "SIM is not set: tools/tools.mk names the simulator"; exit 1; }
	@mkdir -p $(TB_DIR)/random
	@failed=0; \
	for seed in $(TB_SEEDS); do \
	  for run in $(TB_RESET_RUNS); do \
	    log=$(TB_DIR)/random/$$(echo $$run | tr ',=' '_-')_start$$seed.log; \
	    $(call SIM_BENCH,$(TB_TOP),$(TB_DIR)/random/cache) $(call SIM_RANDOM_START,$$seed) -I$(TB_ROOT)/tb $(TB_ALL) \
	      +$$run +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    $(call tb_judge,$$log,$$run start $$seed); \
	  done; \
	done; \
	exit $$failed

# Verilator, as sign-off builds the bench
TB_VERILATOR := $(TB_DIR)/verilator/V$(TB_TOP)
TB_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module $(TB_TOP) -I$(TB_ROOT)/tb

$(TB_VERILATOR): $(TB_ALL) $(TB_INCLUDES) $(TB_ROOT)/rtl/hiz_cull.f
	@mkdir -p $(TB_DIR)/verilator
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_DIR)/verilator $(TB_ALL) > $(TB_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(TB_DIR)/verilator/build.log; exit 1; }

sim-verilator: $(TB_VERILATOR)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(TB_DIR)/verilator/$$(echo $$run | tr ',=' '_-').log; \
	  $(TB_VERILATOR) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  $(call tb_judge,$$log,$$run); \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; \
	echo "runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed

# Verilator from random flop contents, for the reset runs
TB_VERILATOR_X := $(TB_DIR)/verilator-x/V$(TB_TOP)

$(TB_VERILATOR_X): $(TB_ALL) $(TB_INCLUDES) $(TB_ROOT)/rtl/hiz_cull.f
	@mkdir -p $(TB_DIR)/verilator-x
	verilator $(TB_VERILATOR_FLAGS) --x-initial unique --x-assign unique --Mdir $(TB_DIR)/verilator-x $(TB_ALL) \
	  > $(TB_DIR)/verilator-x/build.log 2>&1 || { tail -20 $(TB_DIR)/verilator-x/build.log; exit 1; }

sim-verilator-random-start: $(TB_VERILATOR_X)
	@failed=0; \
	for seed in $(TB_SEEDS); do \
	  for run in $(TB_RESET_RUNS); do \
	    log=$(TB_DIR)/verilator-x/$$(echo $$run | tr ',=' '_-')_start$$seed.log; \
	    $(TB_VERILATOR_X) +$$run +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    $(call tb_judge,$$log,$$run start $$seed); \
	  done; \
	done; \
	exit $$failed

# Verilator with two cull lanes, the cases and the workload
TB_TWO_LANES_DIR := $(BUILD)/tb-two-lanes
TB_TWO_LANES := $(TB_TWO_LANES_DIR)/V$(TB_TOP)
TB_TWO_LANES_RUNS := test=cases test=workload

$(TB_TWO_LANES): $(TB_ALL) $(TB_INCLUDES) $(TB_ROOT)/rtl/hiz_cull.f
	@mkdir -p $(TB_TWO_LANES_DIR)
	verilator $(TB_VERILATOR_FLAGS) -DHIZ_LANES=2 --Mdir $(TB_TWO_LANES_DIR) $(TB_ALL) > $(TB_TWO_LANES_DIR)/build.log 2>&1 \
	  || { tail -20 $(TB_TWO_LANES_DIR)/build.log; exit 1; }

sim-two-lanes: $(TB_TWO_LANES)
	@failed=0; \
	for run in $(TB_TWO_LANES_RUNS); do \
	  log=$(TB_TWO_LANES_DIR)/$$(echo $$run | tr ',=' '_-').log; \
	  $(TB_TWO_LANES) +$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  $(call tb_judge,$$log,$$run with two lanes); \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; \
	exit $$failed
