# OWN CHECKS IN SIMULATION
-include tools/checks.mk

PYTHON ?= python3
CHECKS_DIR := $(BUILD)/checks
CHECKS_KIT_MODELS ?= $(KIT_SOURCE)/verilog/stdcell
CHECKS_MACRO_MODELS := tb/models

.PHONY: scan-shift four-state

# SCAN SHIFT
# The placed netlist by default; the routed one with SCAN_NETLIST=$(PNR_DIR)/final.v.
SCAN_NETLIST ?= $(PNR_DIR)/place.v
SCAN_CHAINS ?= $(PNR_DIR)/reports/scan_chains.tsv
SCAN_FLAGS ?=

scan-shift:
	@test -n "$(SIM)" || { echo "FAIL scan shift: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --kit-models $(CHECKS_KIT_MODELS) --macro-models $(CHECKS_MACRO_MODELS) --harness tests/scan/scan_shift_tb.sv \
	  --sim-command "$(call CHECKS_SIM_NETLIST,scan_shift_tb,$(CHECKS_DIR)/scan/cache)" \
	  --work $(CHECKS_DIR)/scan $(SCAN_FLAGS)

# FOUR-STATE RESET
FOUR_STATE_NETLISTS ?= $(SYNTH_NETLIST)
FOUR_STATE_FLAGS ?=

four-state:
	@test -n "$(SIM)" || { echo "FAIL four-state reset: SIM is not set, tools/checks.mk needs tools/tools.mk"; exit 1; }
	$(PYTHON) scripts/four_state.py --file-list rtl/hiz_cull.f \
	  --rtl-models $(wildcard $(CHECKS_MACRO_MODELS)/*.v) tb/kit_cells.sv \
	  --netlist $(FOUR_STATE_NETLISTS) --kit-models $(CHECKS_KIT_MODELS) --macro-models $(CHECKS_MACRO_MODELS) \
	  --harness tests/four_state/four_state_tb.sv \
	  --rtl-command "$(call CHECKS_SIM_RTL,four_state_tb,$(CHECKS_DIR)/four_state/cache-rtl)" \
	  --netlist-command "$(call CHECKS_SIM_NETLIST,four_state_tb,$(CHECKS_DIR)/four_state/cache-netlist)" \
	  --work $(CHECKS_DIR)/four_state $(FOUR_STATE_FLAGS)
