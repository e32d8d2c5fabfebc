# OWN CHECKS IN SIMULATION
-include tools/checks.mk

PYTHON ?= python3
CHECKS_DIR := $(BUILD)/checks
CHECKS_KIT_MODELS ?= $(KIT_SOURCE)/verilog/stdcell
CHECKS_MACRO_MODELS := tb/models
CHECKS_FILE_LIST ?= rtl/hiz_cull.f

# The scan and four-state harnesses instantiate the level's top module.
CHECKS_TOP ?= $(PNR_DESIGN)

.PHONY: scan-shift four-state pass-stale latency-stream

# SCAN SHIFT
# The placed netlist by default; the routed one with SCAN_NETLIST=$(PNR_DIR)/final.v.
SCAN_NETLIST ?= $(PNR_DIR)/place.v
SCAN_CHAINS ?= $(PNR_DIR)/reports/scan_chains.tsv
SCAN_FLAGS ?=

scan-shift:
	@test -n "$(SIM)" || { echo "FAIL scan shift: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --kit-models $(CHECKS_KIT_MODELS) --macro-models $(CHECKS_MACRO_MODELS) --harness tests/scan/scan_shift_tb.sv \
	  --sim-command "$(call CHECKS_SIM_NETLIST,scan_shift_tb,$(CHECKS_DIR)/scan/cache,$(CHECKS_TOP))" \
	  --work $(CHECKS_DIR)/scan $(SCAN_FLAGS)

# FOUR-STATE RESET
FOUR_STATE_NETLISTS ?= $(SYNTH_NETLIST)
FOUR_STATE_FLAGS ?=

four-state:
	@test -n "$(SIM)" || { echo "FAIL four-state reset: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	$(PYTHON) scripts/four_state.py --file-list $(CHECKS_FILE_LIST) \
	  --rtl-models $(wildcard $(CHECKS_MACRO_MODELS)/*.v) tb/kit_cells.sv \
	  --netlist $(FOUR_STATE_NETLISTS) --kit-models $(CHECKS_KIT_MODELS) --macro-models $(CHECKS_MACRO_MODELS) \
	  --harness tests/four_state/four_state_tb.sv \
	  --rtl-command "$(call CHECKS_SIM_RTL,four_state_tb,$(CHECKS_DIR)/four_state/cache-rtl,$(CHECKS_TOP))" \
	  --netlist-command "$(call CHECKS_SIM_NETLIST,four_state_tb,$(CHECKS_DIR)/four_state/cache-netlist,$(CHECKS_TOP))" \
	  --work $(CHECKS_DIR)/four_state --sdc $(CONSTRAINTS_DIR)/func.sdc $(FOUR_STATE_FLAGS)

# STALE PASS OWNER
# A lane read on a bank whose epoch pass ended while the bank gate was closed. The RTL harness
# checks take their script, harness, top and build folder from one name (pass_stale).
CHECKS_RTL_RUN = $(PYTHON) scripts/$(1).py --file-list $(CHECKS_FILE_LIST) \
  --rtl-models $(wildcard $(CHECKS_MACRO_MODELS)/*.v) tb/kit_cells.sv \
  --harness tests/$(1)/$(1)_tb.sv \
  --sim-command "$(call CHECKS_SIM_RTL,$(1)_tb,$(CHECKS_DIR)/$(1)/cache)" \
  --work $(CHECKS_DIR)/$(1) --period-ns $(TB_PERIOD_NS)

pass-stale:
	@test -n "$(SIM)" || { echo "FAIL stale pass owner: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	@test -n "$(TB_PERIOD_NS)" || { echo "FAIL stale pass owner: no core period, tb/tb.mk reads it"; exit 1; }
	$(call CHECKS_RTL_RUN,pass_stale)

# LATENCY OVER A STREAM
# Four-tile primitives offered every second cycle, the tile-test rate of two lanes, against
# the latency limit in the level's locked limits. LATENCY_FLAGS=--interval=1 offers one a
# cycle, which outruns the walker and must fail.
LATENCY_LIMITS ?= signoff/$(LEVEL).limits.toml
LATENCY_FLAGS ?=

latency-stream: eco-src
	@test -n "$(SIM)" || { echo "FAIL latency stream: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	@test -n "$(TB_PERIOD_NS)" || { echo "FAIL latency stream: no core period, tb/tb.mk reads it"; exit 1; }
	$(call CHECKS_RTL_RUN,latency_stream) --limits $(LATENCY_LIMITS) $(LATENCY_FLAGS)

# IDLE POWER RATIO
# The routed netlist with its SPEF by default. Before routing:
#   make power-ratio POWER_NETLIST=$(PNR_DIR)/place.v POWER_SPEF= POWER_DEF=$(PNR_DIR)/place.def
OPENROAD ?= openroad
POWER_NETLIST ?= $(PNR_DIR)/final.v
POWER_SPEF ?= $(PNR_DIR)/final.spef
POWER_DEF ?=
POWER_SDC ?= $(CONSTRAINTS_DIR)/func.sdc
POWER_FLAGS ?=
POWER_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(KIT_SOURCE)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
POWER_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(KIT_SOURCE)/lib/NLDM/$(macro).lib)

.PHONY: power-ratio

power-ratio:
	@test -n "$(SIM)" || { echo "FAIL idle power ratio: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	@test $(words $(POWER_LIBS)) -eq 15 \
	  || { echo "FAIL idle power ratio: $(words $(POWER_LIBS)) typical Liberty files found, 15 expected"; exit 1; }
	$(PYTHON) scripts/power_ratio.py --netlist $(POWER_NETLIST) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF),--def $(POWER_DEF) --rc $(PNR_PLATFORM_DIR)/setRC.tcl) \
	  --sdc $(POWER_SDC) --lefs $(PNR_KIT_LEFS) --libs $(POWER_LIBS) --macro-libs $(POWER_MACRO_LIBS) \
	  --kit-models $(CHECKS_KIT_MODELS) --macro-models $(CHECKS_MACRO_MODELS) \
	  --bench $(TB_SOURCES) --harness tests/power/power_dump_tb.sv \
	  --sim-command "$(call CHECKS_SIM_POWER,power_dump_tb,$(CHECKS_DIR)/power/cache,$(TB_ROOT)/tb)" \
	  --power-command "$(OPENROAD) -no_init -no_splash -threads 3 -exit" --power-script tests/power/power.tcl \
	  --work $(CHECKS_DIR)/power $(POWER_FLAGS)

# POWER BREAKDOWN
# Reads the dumps that power-ratio left, so the netlist and SPEF must be the ones they were
# taken on. Pins that the dumps do not name fail the annotation check.
POWER_IDLE_VCD ?= $(CHECKS_DIR)/power/idle.vcd
POWER_WORKLOAD_VCD ?= $(CHECKS_DIR)/power/workload.vcd

.PHONY: power-breakdown

power-breakdown:
	@for dump in $(POWER_IDLE_VCD) $(POWER_WORKLOAD_VCD); do \
	  test -f $$dump || { echo "FAIL power breakdown: $$dump not found, run make power-ratio first" \
	    "or name the dumps with POWER_IDLE_VCD and POWER_WORKLOAD_VCD"; exit 1; }; \
	done
	@test $(words $(POWER_LIBS)) -eq 15 \
	  || { echo "FAIL power breakdown: $(words $(POWER_LIBS)) typical Liberty files found, 15 expected"; exit 1; }
	mkdir -p $(CHECKS_DIR)/power
	$(PYTHON) scripts/power_breakdown.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --sdc $(POWER_SDC) \
	  --idle-vcd $(POWER_IDLE_VCD) --workload-vcd $(POWER_WORKLOAD_VCD) \
	  --lefs $(PNR_KIT_LEFS) --libs $(POWER_LIBS) --macro-libs $(POWER_MACRO_LIBS) \
	  --power-command "$(OPENROAD) -no_init -no_splash -threads 3 -exit" --power-script tests/power/branches.tcl \
	  --work $(CHECKS_DIR)/power/breakdown --report $(CHECKS_DIR)/power/breakdown.txt

# ONE SPARE GROUP ON
# Idle and workload power after a metal-only change turns on the largest spare group. The copy
# takes the SPEF's date, since the power check holds a netlist and its SPEF to one layout run.
SPARE_GROUP_DIR := $(CHECKS_DIR)/power_group

.PHONY: spare-group-power

spare-group-power:
	$(PYTHON) scripts/spare_group_on.py --netlist $(POWER_NETLIST) --plan $(FINAL_DIR)/reports/spares.tsv \
	  --out $(SPARE_GROUP_DIR)/final.v
	touch -r $(POWER_SPEF) $(SPARE_GROUP_DIR)/final.v
	$(MAKE) power-ratio POWER_NETLIST=$(SPARE_GROUP_DIR)/final.v POWER_FLAGS="--work $(SPARE_GROUP_DIR)/run"
