# PAIR TESTBENCH
# The pair's bench runs on the units' patched sources and the pair's RTL, as the level's design
# description lists them. Logs go to build/hiz_pair/tb.
PAIR_TB_DESIGN := levels/hiz_pair/design.json
PAIR_TB_DIR := build/hiz_pair/tb
PAIR_TB_TOP := hiz_pair_tb
PAIR_TB_SOURCES := tb/hiz_tb_pkg.sv tb/pair/hiz_pair_tb.sv
PAIR_TB_INCLUDES := $(wildcard tb/pair/*.svh) tb/models/macro_activity.svh
PAIR_TB_MODELS := $(wildcard tb/models/*.v)
PAIR_TB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PAIR_TB_DESIGN)"))["files"]))')
PAIR_TB_ALL = $(PAIR_TB_RTL) $(PAIR_TB_MODELS) tb/kit_cells.sv $(PAIR_TB_SOURCES)

# Runs as the design description lists them, one word each with commas between plusargs, and
# the core period of its first clock, which sign-off passes too.
PAIR_TB_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" +", ",").lstrip("+") for a in json.load(open("$(PAIR_TB_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
PAIR_TB_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(PAIR_TB_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
PAIR_TB_SEEDS := 1 2 3

# A run passes when the last line that it prints itself is BENCH PASS.
define pair_tb_judge
if grep -v $(SIM_OWN_LINES) -e '^\s*$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS'; then \
  echo "pass  $(2)"; \
else \
  echo "FAIL  $(2)  ($(1))"; failed=1; \
fi
endef

.PHONY: sim-pair sim-pair-verilator sim-pair-random-start model-pair

# every run in the project's simulator, in four states
sim-pair: $(ECO_DIR)/stamps/src.txt
	@test -n "$(SIM)" || { echo "SIM is not set: tools/tools.mk names the simulator"; exit 1; }
	@mkdir -p $(PAIR_TB_DIR)/sim
	@failed=0; \
	for run in $(PAIR_TB_RUNS); do \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(PAIR_TB_DIR)/sim/$$(echo $$run | tr ',=' '_-').log; \
	  $(call SIM_BENCH,$(PAIR_TB_TOP),$(PAIR_TB_DIR)/sim/cache) -Itb/pair $(PAIR_TB_ALL) $$args \
	    +period_ns=$(PAIR_TB_PERIOD_NS) > $$log 2>&1; \
	  $(call pair_tb_judge,$$log,$$run); \
	done; \
	exit $$failed

# Verilator, as sign-off builds the bench, with the time of all runs together
PAIR_TB_VERILATOR := $(PAIR_TB_DIR)/verilator/V$(PAIR_TB_TOP)
PAIR_TB_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(PAIR_TB_TOP) -Itb/pair

$(PAIR_TB_VERILATOR): $(ECO_DIR)/stamps/src.txt $(PAIR_TB_DESIGN) $(PAIR_TB_SOURCES) $(PAIR_TB_INCLUDES) \
  $(wildcard rtl/pair/*.sv)
	@mkdir -p $(PAIR_TB_DIR)/verilator
	verilator $(PAIR_TB_VERILATOR_FLAGS) --Mdir $(PAIR_TB_DIR)/verilator $(PAIR_TB_ALL) \
	  > $(PAIR_TB_DIR)/verilator/build.log 2>&1 || { tail -20 $(PAIR_TB_DIR)/verilator/build.log; exit 1; }

sim-pair-verilator: $(PAIR_TB_VERILATOR)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(PAIR_TB_RUNS); do \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(PAIR_TB_DIR)/verilator/$$(echo $$run | tr ',=' '_-').log; \
	  $(PAIR_TB_VERILATOR) $$args +period_ns=$(PAIR_TB_PERIOD_NS) > $$log 2>&1; \
	  $(call pair_tb_judge,$$log,$$run); \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; \
	echo "runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed

# the reset runs from random flop contents of both units and the pair
PAIR_TB_VERILATOR_X := $(PAIR_TB_DIR)/verilator-x/V$(PAIR_TB_TOP)
PAIR_TB_RESET_RUNS := test=reset_core test=reset_ahb test=reset_both

$(PAIR_TB_VERILATOR_X): $(ECO_DIR)/stamps/src.txt $(PAIR_TB_DESIGN) $(PAIR_TB_SOURCES) $(PAIR_TB_INCLUDES) \
  $(wildcard rtl/pair/*.sv)
	@mkdir -p $(PAIR_TB_DIR)/verilator-x
	verilator $(PAIR_TB_VERILATOR_FLAGS) --x-initial unique --x-assign unique --Mdir $(PAIR_TB_DIR)/verilator-x \
	  $(PAIR_TB_ALL) > $(PAIR_TB_DIR)/verilator-x/build.log 2>&1 || { tail -20 $(PAIR_TB_DIR)/verilator-x/build.log; exit 1; }

sim-pair-random-start: $(PAIR_TB_VERILATOR_X)
	@failed=0; \
	for seed in $(PAIR_TB_SEEDS); do \
	  for run in $(PAIR_TB_RESET_RUNS); do \
	    log=$(PAIR_TB_DIR)/verilator-x/$$(echo $$run | tr ',=' '_-')_start$$seed.log; \
	    $(PAIR_TB_VERILATOR_X) +$$run +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +period_ns=$(PAIR_TB_PERIOD_NS) > $$log 2>&1; \
	    $(call pair_tb_judge,$$log,$$run start $$seed); \
	  done; \
	done; \
	exit $$failed

# the pair model's own tests, on the unit model of release 1.6, and the committed cases
# against a fresh generation
model-pair: $(ECO_DIR)/stamps/src.txt
	PYTHONDONTWRITEBYTECODE=1 HIZ_UNIT_MODEL=$(ECO_SRC)/model/hiz_model.py \
	  python3 -m pytest -q -p no:cacheprovider model/test_hiz_pair_model.py
	PYTHONDONTWRITEBYTECODE=1 HIZ_UNIT_MODEL=$(ECO_SRC)/model/hiz_model.py \
	  python3 tests/cases/pair/gen_pair_cases.py --check tests/cases/pair
