# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

include setup/setup.mk

# SYNTHESIS
SYNTH_TOP ?= hiz_cull
SYNTH_FILE_LIST ?= rtl/hiz_cull.f
SYNTH_SDC ?= constraints/func.sdc
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_THREADS := 4
SYNTH_VT ?= L R SL
SYNTH_MACROS ?= fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
SYNTH_PARAMETERS ?=

# Leaf clock gates from register enables; empty turns them off.
SYNTH_CLOCK_GATE ?= ICGx2_ASAP7_75t_L

# DFFHQx4 has no scan twin and scan flops are swapped in after the floorplan. The fractional
# drive cells stay barred as in the platform.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFASRHQNx1_*

SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(KIT_SOURCE)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
SYNTH_MACRO_LIBS ?= $(foreach master,$(SYNTH_MACROS),$(KIT_SOURCE)/lib/NLDM/$(master).lib)

# The specification's limit on the share of SLVT cells.
SYNTH_SLVT_MAX := 32

SYNTH_SOURCES = $(SYNTH_FILE_LIST) $(shell sed -e 's://.*::' -e '/^[+-]/d' $(SYNTH_FILE_LIST) 2>/dev/null)

.PHONY: synth synth-clean settings-changed

synth: $(SYNTH_NETLIST)

# Rewritten only when a setting changes, so that a new Vt list or dont-use pattern resynthesizes.
SYNTH_SETTINGS := $(BUILD)/synth-settings.txt
$(SYNTH_SETTINGS): settings-changed
	@mkdir -p $(@D)
	@echo "$(SYNTH_FILE_LIST) $(SYNTH_SDC) $(SYNTH_VT) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_PARAMETERS)" | cmp -s - $@ \
	  || echo "$(SYNTH_FILE_LIST) $(SYNTH_SDC) $(SYNTH_VT) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_PARAMETERS)" > $@

$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl $(KIT_STAMP) $(SYNTH_SETTINGS)
	@test -f $(SYNTH_FILE_LIST) || { echo "synthesis: file list $(SYNTH_FILE_LIST) not found"; exit 1; }
	@test $(words $(SYNTH_LIBS)) -eq $$((5 * $(words $(SYNTH_VT)))) \
	  || { echo "synthesis: expected five slow Liberty files for each of $(SYNTH_VT)"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_TOP) from $(SYNTH_FILE_LIST) with $(SYNTH_SDC), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_TOP=$(SYNTH_TOP) SYNTH_KIT=$(KIT_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" \
	SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILE_LIST=$(SYNTH_FILE_LIST) SYNTH_SDC=$(SYNTH_SDC) SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 tools/scan_enable_gates.py $(SYNTH_NETLIST) --port scan_en
	grep -E "FLOW-040|PROOF-001|SEQ-011" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/size.txt
	@awk -v limit=$(SYNTH_SLVT_MAX) '$$1 == "standard" { found = 1 } $$1 == "SL" { share = $$3 + 0 } \
	  END { if (!found) { print "synthesis: no threshold table in size.txt"; exit 1 } \
	        if (share > limit) { printf "synthesis: SLVT share %.1f%% is over %d%%\n", share, limit; exit 1 } \
	        printf "synthesis: SLVT share %.1f%% (at most %d%%)\n", share, limit }' $(SYNTH_DIR)/size.txt \
	  || { rm -f $(SYNTH_NETLIST); exit 1; }

# The two-lane configuration, synthesized once for its size; the block is signed off at four lanes.
.PHONY: synth-two-lanes
synth-two-lanes:
	$(MAKE) synth SYNTH_DIR=$(BUILD)/synth-lanes2 SYNTH_PARAMETERS=LANES=2 SYNTH_SETTINGS=$(BUILD)/synth-lanes2-settings.txt

synth-clean:
	rm -rf $(SYNTH_DIR)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with copies one level down. The scan outputs leave both sides, since scan rewires
# them after synthesis. The reference is the RTL, or with EQUIV_REFERENCE a netlist, which is
# compared register by register without synthesis hints, with library clock gates taken as the
# enables of their flops, so that a spare flop on the free-running clock with a hold mux can stand
# for a gated register. EQUIV_RENAME names instances of the checked netlist's copy after the
# registers that they hold (OLD=NEW, space-separated).
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_REFERENCE ?=
EQUIV_RENAME ?=
EQUIV_WALL := 3600
EQUIV_THREADS := 4

.PHONY: equiv

equiv: $(EQUIV_NETLIST) $(EQUIV_REFERENCE)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/reference.v -f $(SYNTH_FILE_LIST) \
	  > $(EQUIV_DIR)/ref/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref/reference.log; exit 1; }
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/net/$(SYNTH_TOP).v --top $(SYNTH_TOP) --port scan_out \
	  $(addprefix --rename ,$(EQUIV_RENAME))
ifeq ($(EQUIV_REFERENCE),)
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/hints
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@CLOCKS@|clk, hclk|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@WALL@|$(EQUIV_WALL)|' -e "s|@LIBERTY@|$(shell echo $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) | sed 's/ /, /g')|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
else
	python3 tools/drop_ports.py $(EQUIV_REFERENCE) $(EQUIV_DIR)/ref/reference.v --top $(SYNTH_TOP) --port scan_out
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@CLOCKS@|clk, hclk|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@WALL@|$(EQUIV_WALL)|' -e "s|@LIBERTY@|$(shell echo $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) | sed 's/ /, /g')|" \
	  -e "s|, 'ref/reference.v.boxes'||" -e '/^hints:/d' -e 's|^mode: replace|registers: paired\nclock_gates: as_enables|' \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
endif
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0 || { echo "equivalence: eqcheck exit $$status (only 0 passes)"; exit 1; }
