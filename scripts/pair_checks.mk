# OWN CHECKS OF THE DUAL-UNIT CLUSTER
# The unit's scan, four-state, power and layer checks, run on the pair with both units in it.
# The units are the four-lane level's layout in build/pnr, which the unit's own level builds.
PYTHON ?= python3
PAIR_CHECKS_DIR := $(BUILD)/checks
PAIR_UNITS := u_even u_odd
PAIR_UNIT_DIR ?= build/pnr
PAIR_UNIT_NETLIST ?= $(PAIR_UNIT_DIR)/final.v
PAIR_UNIT_SPEF ?= $(PAIR_UNIT_DIR)/final.spef
PAIR_UNIT_DEF ?= $(PAIR_UNIT_DIR)/final.def
PAIR_UNIT_CHAINS ?= $(PAIR_UNIT_DIR)/reports/scan_chains.tsv
PAIR_KIT_MODELS ?= $(KIT_SOURCE)/verilog/stdcell
PAIR_MACRO_MODELS := tb/models

.PHONY: pair-checks pair-scan-shift pair-four-state pair-power-ratio pair-check-layers

pair-checks: pair-scan-shift pair-four-state pair-power-ratio pair-check-layers pair-drc-markers

# SCAN SHIFT
# Each chain passes u_even's chain of the same number, then u_odd's, then the pair's own flops.
PAIR_SCAN_NETLIST ?= $(FINAL_DIR)/final.v
PAIR_SCAN_CHAINS ?= $(FINAL_DIR)/reports/scan_chains.tsv
PAIR_SCAN_FLAGS ?=

pair-scan-shift:
	@test -n "$(SIM)" || { echo "FAIL scan shift: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	$(PYTHON) scripts/scan_shift.py --netlist $(PAIR_SCAN_NETLIST) --chains $(PAIR_SCAN_CHAINS) \
	  --unit-netlist $(PAIR_UNIT_NETLIST) --unit-chains $(PAIR_UNIT_CHAINS) --units $(PAIR_UNITS) \
	  --kit-models $(PAIR_KIT_MODELS) --macro-models $(PAIR_MACRO_MODELS) --harness tests/scan/scan_shift_tb.sv \
	  --sim-command "$(call CHECKS_SIM_NETLIST,scan_shift_tb,$(PAIR_CHECKS_DIR)/scan/cache,$(CHECKS_TOP))" \
	  --work $(PAIR_CHECKS_DIR)/scan $(PAIR_SCAN_FLAGS)

# FOUR-STATE RESET
# The RTL run reads the units' patched sources and the pair's own. Each netlist of the pair runs
# with both units as their routed netlist.
PAIR_FOUR_STATE_LISTS = $(ECO_SRC)/rtl/hiz_cull.f $(SYNTH_FILE_LIST)
PAIR_FOUR_STATE_NETLISTS ?= $(SYNTH_NETLIST) $(FINAL_DIR)/final.v
PAIR_FOUR_STATE_FLAGS ?=

pair-four-state: eco-src
	@test -n "$(SIM)" || { echo "FAIL four-state reset: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	$(PYTHON) scripts/four_state.py --file-list $(PAIR_FOUR_STATE_LISTS) \
	  --rtl-models $(wildcard $(PAIR_MACRO_MODELS)/*.v) tb/kit_cells.sv \
	  --netlist $(PAIR_FOUR_STATE_NETLISTS) --unit-netlist $(PAIR_UNIT_NETLIST) \
	  --kit-models $(PAIR_KIT_MODELS) --macro-models $(PAIR_MACRO_MODELS) \
	  --harness tests/four_state/four_state_tb.sv \
	  --rtl-command "$(call CHECKS_SIM_RTL,four_state_tb,$(PAIR_CHECKS_DIR)/four_state/cache-rtl,$(CHECKS_TOP))" \
	  --netlist-command "$(call CHECKS_SIM_NETLIST,four_state_tb,$(PAIR_CHECKS_DIR)/four_state/cache-netlist,$(CHECKS_TOP))" \
	  --work $(PAIR_CHECKS_DIR)/four_state --sdc $(CONSTRAINTS_DIR)/func.sdc $(PAIR_FOUR_STATE_FLAGS)

# IDLE POWER RATIO
# The pair bench's idle and workload runs on the routed pair with both units' routed netlists,
# each with its SPEF. The random start takes in the pair's own flops as well as the units'.
PAIR_POWER_NETLIST ?= $(FINAL_DIR)/final.v
PAIR_POWER_SPEF ?= $(FINAL_DIR)/final.spef
PAIR_POWER_FLAGS ?=
PAIR_POWER_SIM = $(patsubst hiz_cull,hiz_pair,$(call CHECKS_SIM_POWER,pair_power_dump_tb,$(PAIR_CHECKS_DIR)/power/cache,tb))

pair-power-ratio:
	@test -n "$(SIM)" || { echo "FAIL idle power ratio: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	@test $(words $(POWER_LIBS)) -eq 15 \
	  || { echo "FAIL idle power ratio: $(words $(POWER_LIBS)) typical Liberty files found, 15 expected"; exit 1; }
	$(PYTHON) scripts/power_ratio.py --netlist $(PAIR_POWER_NETLIST) --spef $(PAIR_POWER_SPEF) \
	  --unit-netlist $(PAIR_UNIT_NETLIST) --unit-spef $(PAIR_UNIT_SPEF) --units $(PAIR_UNITS) --top hiz_pair \
	  --sdc $(CONSTRAINTS_DIR)/func.sdc --libs $(POWER_LIBS) --macro-libs $(POWER_MACRO_LIBS) \
	  --kit-models $(PAIR_KIT_MODELS) --macro-models $(PAIR_MACRO_MODELS) \
	  --bench $(PAIR_TB_SOURCES) --harness tests/pair_power/pair_power_dump_tb.sv \
	  --scope pair_power_dump_tb/bench/dut --sim-command "$(PAIR_POWER_SIM)" \
	  --power-command "$(STA) -no_init -threads 3 -exit" --power-script tests/pair_power/power.tcl \
	  --work $(PAIR_CHECKS_DIR)/power $(PAIR_POWER_FLAGS)

# LAYERS AND STRAPS
# The merged GDS holds both units. The units' own straps are read from their routed DEF, so that
# the share counts them under the pair's core as well as the pair's straps.
pair-check-layers: $(FINAL_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_layers.py --def $(FINAL_DIR)/final.def --gds $(FINAL_DIR)/final.gds \
	  --platform $(PNR_PLATFORM_DIR) --kit-lyt $(KIT_SOURCE)/KLayout/asap7.lyt --power $(POWER_SOURCES) \
	  --macro-lefs $(PNR_MACRO_LEFS) --unit-def $(PAIR_UNIT_DEF) --units $(PAIR_UNITS)

# SRAM PINS INSIDE THE UNITS
# Sign-off's DRC fills a black-box SRAM with its LEF pins only at the top of the layout, so at
# the pair the units' SRAM cells stay empty and the enclosures of the unit's grid vias on the
# SRAMs' M4 pins read as M4.W.3. This holds every such marker of the pair's run to those pins,
# which the unit's own run judges with the pins in place.
PAIR_DRC_RUN ?= $(BUILD)/signoff/full
PAIR_SRAM_LEFS = $(foreach master,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(KIT_DIR)/lef/$(master).lef)

.PHONY: pair-drc-markers
pair-drc-markers:
	$(PYTHON) scripts/check_nested_sram_markers.py --violations $(PAIR_DRC_RUN)/drc/violations.txt --rules M4.W.3 \
	  --top-def $(FINAL_DIR)/final.def --unit-def $(PAIR_UNIT_DEF) --unit-master hiz_cull --sram-lefs $(PAIR_SRAM_LEFS)
