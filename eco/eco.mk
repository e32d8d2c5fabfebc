# METAL-ONLY CHANGE
# Release 1.2's sources build the base layout unchanged. The change to the RTL, model,
# testbench and cases is a patch that make applies to a copy, and the layout change is a script
# on the routed base.
ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/dw_pass.patch
ECO_TREES := rtl tb model tests/cases
ECO_TREE_FILES = $(shell find $(ECO_TREES) -type f -not -name '*.pyc' | sort)

.PHONY: eco-src eco-synth

eco-src: $(ECO_DIR)/stamps/src.txt

$(ECO_DIR)/stamps/src.txt: pnr-stamps
	@$(PYTHON) flow/scripts/stamp.py --out $(ECO_DIR)/stamps/src-inputs.txt --settings $(PNR_BLOCK_DIR)/setup.tcl \
	  --files $(ECO_PATCH) $(ECO_TREE_FILES)
	@if ! cmp -s $(ECO_DIR)/stamps/src-inputs.txt $@ || ! test -f $(ECO_SRC)/rtl/hiz_cull.f; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
	  cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH) && \
	  sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/hiz_cull.f && \
	  cp $(ECO_DIR)/stamps/src-inputs.txt $@ && echo "eco: patched sources in $(ECO_SRC)"; \
	fi

# The new RTL's netlist, the reference that the patched layout is proved against.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

# The sub-make synthesizes into this same path, so the rule stands only in the calling make.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/stamps/src.txt $(wildcard $(ECO_SRC)/rtl/*.sv)
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILE_LIST=$(ECO_SRC)/rtl/hiz_cull.f \
	  SYNTH_SETTINGS=$(ECO_DIR)/synth-settings.txt
endif

# LAYOUT CHANGE
# The base is release 1.2's routed block, rebuilt by the flow from its own sources. The change
# runs only on the base whose DEF matches the release (run 019), so that the masks it keeps are
# the released ones.
ECO_PNR := $(ECO_DIR)/pnr
ECO_BASE_DEF := $(PNR_DIR)/final.def
ECO_BASE_SHA256 := $(shell cat eco/base.sha256 2>/dev/null)
ECO_THREADS := 8
ECO_TOP_LAYER := M5
ECO_ENV = PNR_DESIGN=$(PNR_DESIGN) PNR_BLOCK_DIR=$(PNR_BLOCK_DIR) PNR_DIR=$(ECO_PNR) PNR_PLATFORM_DIR=$(PNR_PLATFORM_DIR) \
  PNR_THREADS=$(ECO_THREADS) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS) ECO_THREADS=$(ECO_THREADS)

# Runs a layout script of the change with its log in ECO_PNR/logs.
define eco_stage
	@test -n "$(PNR)" || { echo "layout: PNR is not set; tools/tools.mk names the layout tool"; exit 1; }
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	set -o pipefail; $(ECO_ENV) $(2) $(PNR) -no_init -threads $(ECO_THREADS) -exit $(1) 2>&1 | tee $(ECO_PNR)/logs/$(3).log
endef

.PHONY: eco-base eco-layout eco-gds eco-equiv eco-equiv-synth

eco-base: $(ECO_BASE_DEF)
	@test -n "$(ECO_BASE_SHA256)" || { echo "eco: eco/base.sha256 is missing"; exit 1; }
	@echo "$(ECO_BASE_SHA256)  $(ECO_BASE_DEF)" | sha256sum --check --status \
	  || { echo "eco: $(ECO_BASE_DEF) is not release 1.2's base (sha256 $$(sha256sum $(ECO_BASE_DEF) | cut -c1-8), $(ECO_BASE_SHA256) expected)"; exit 1; }
	@echo "eco: base $(ECO_BASE_DEF) matches release 1.2 (sha256 $$(echo $(ECO_BASE_SHA256) | cut -c1-8))"

$(ECO_PNR)/stamps/edit.txt: pnr-stamps
	@$(PYTHON) flow/scripts/stamp.py --out $@ --settings $(PNR_BLOCK_DIR)/setup.tcl --sections $(PNR_SHARED_SECTIONS) \
	  --files eco/patch.tcl eco/base.sha256 $(PNR_SHARED)
$(ECO_PNR)/stamps/route.txt: pnr-stamps
	@$(PYTHON) flow/scripts/stamp.py --out $@ --settings $(PNR_BLOCK_DIR)/setup.tcl --sections "DETAILED ROUTE" \
	  --files eco/route.tcl eco/splice.py eco/eco.mk
$(ECO_PNR)/stamps/finish.txt: pnr-stamps
	@$(PYTHON) flow/scripts/stamp.py --out $@ --settings $(PNR_BLOCK_DIR)/setup.tcl --sections $(PNR_SHARED_SECTIONS) \
	  --files eco/load_def.tcl eco/finish.tcl scripts/scan_chains.py $(PNR_SHARED)
$(ECO_PNR)/stamps/gds.txt: pnr-stamps
	@$(PYTHON) flow/scripts/stamp.py --out $@ --settings $(PNR_BLOCK_DIR)/setup.tcl --files flow/scripts/gds.py $(KIT_STAMP)
$(ECO_PNR)/stamps/skew.txt: pnr-stamps
	@$(PYTHON) flow/scripts/stamp.py --out $@ --settings $(PNR_BLOCK_DIR)/setup.tcl --files flow/scripts/skew.tcl $(PNR_SDC_FILES)

# New connections on the spares, and the wires of every changed net removed.
$(ECO_PNR)/edit.def: $(PNR_DIR)/final.odb $(ECO_PNR)/stamps/edit.txt
	$(MAKE) --no-print-directory eco-base
	$(call eco_stage,eco/patch.tcl,ECO_BASE_ODB=$(PNR_DIR)/final.odb,patch)
	test -s $(ECO_PNR)/changed_nets.txt

# The changed nets routed with every other wire held, and spliced into the edited DEF.
$(ECO_PNR)/final.def: $(ECO_PNR)/edit.def $(ECO_PNR)/stamps/route.txt
	$(call eco_stage,eco/route.tcl,ECO_DEF=$(ECO_PNR)/edit.def ECO_NETS=$(ECO_PNR)/changed_nets.txt \
	  ECO_OUT=$(ECO_PNR)/route.def ECO_TOP_LAYER=$(ECO_TOP_LAYER),route)
	$(PYTHON) eco/splice.py --edited $(ECO_PNR)/edit.def --routed $(ECO_PNR)/route.def \
	  --nets $(ECO_PNR)/changed_nets.txt --out $@.part 2>&1 | tee $(ECO_PNR)/logs/splice.log; \
	  test $${PIPESTATUS[0]} -eq 0 && mv $@.part $@

# Database, netlist, SPEF and reports of the patched block, and its scan chains.
$(ECO_PNR)/final.odb: $(ECO_PNR)/final.def $(ECO_PNR)/stamps/finish.txt
	$(call eco_stage,eco/load_def.tcl,ECO_DEF=$(ECO_PNR)/final.def ECO_ODB=$(ECO_PNR)/spliced.odb,load_def)
	$(call eco_stage,eco/finish.tcl,ECO_ODB=$(ECO_PNR)/spliced.odb,finish)
	$(PYTHON) scripts/scan_chains.py --netlist $(ECO_PNR)/final.v --chains $(PNR_DIR)/reports/scan_chains.tsv \
	  --out $(ECO_PNR)/reports/scan_chains.tsv
	cp $(PNR_DIR)/reports/spares.tsv $(ECO_PNR)/reports/spares.tsv

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb $(ECO_PNR)/stamps/gds.txt
	$(PYTHON_EXE) flow/scripts/gds.py --def $(ECO_PNR)/final.def --lyt $(PNR_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PNR_KIT_LEFS) --gds $(PNR_KIT_GDS) --allow-empty 'fake.*' --out $@ 2>&1 \
	  | tee $(ECO_PNR)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_PNR)/reports/skew_%.tsv: $(ECO_PNR)/final.odb $(ECO_PNR)/stamps/skew.txt
	rm -f $@ $(ECO_PNR)/reports/clock_slew_$*.tsv
	SKEW_CORNER=$* SKEW_DEF=$(ECO_PNR)/final.def SKEW_SPEF=$(ECO_PNR)/final.spef SKEW_OUT=$@ \
	  SKEW_SLEW_OUT=$(ECO_PNR)/reports/clock_slew_$*.tsv $(ECO_ENV) \
	  $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit flow/scripts/skew.tcl > $(ECO_PNR)/logs/skew_$*.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/logs/skew_$*.log; exit 1; }
	test -s $@

eco-layout: $(ECO_PNR)/final.odb
eco-gds: $(ECO_PNR)/final.gds

# EQUIVALENCE
# The patched netlist against the new RTL's netlist, and that netlist against the new RTL. The
# spare flop that holds the new register is named after it in the proof's copy, since the checker
# pairs registers by name before it searches.
ECO_REGISTERS := spare_c03_SDFHx1_0=u_regs.cfg_dw_pass$$_DFFE_PP_

eco-equiv-synth: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_SYNTH_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_FILE_LIST=$(ECO_SRC)/rtl/hiz_cull.f SYNTH_SETTINGS=$(ECO_DIR)/synth-settings.txt \
	  EQUIV_DIR=$(ECO_DIR)/equiv-synth --old-file=$(ECO_SYNTH_NETLIST)

eco-equiv: $(ECO_PNR)/final.odb eco-equiv-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_PNR)/final.v EQUIV_REFERENCE=$(ECO_SYNTH_NETLIST) \
	  EQUIV_RENAME='$(ECO_REGISTERS)' SYNTH_FILE_LIST=$(ECO_SRC)/rtl/hiz_cull.f SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_SETTINGS=$(ECO_DIR)/synth-settings.txt EQUIV_DIR=$(ECO_DIR)/equiv --old-file=$(ECO_PNR)/final.v --old-file=$(ECO_SYNTH_NETLIST)

# The hand-off's netlist view is proved as the changed layout's netlist is, against the new RTL's
# netlist, which make eco-equiv-synth proves against the new RTL.
HANDOFF_REFERENCE = the new RTL's netlist $(ECO_SYNTH_NETLIST)
HANDOFF_EQUIV_FLAGS = EQUIV_REFERENCE=$(ECO_SYNTH_NETLIST) EQUIV_RENAME='$(ECO_REGISTERS)' \
  SYNTH_FILE_LIST=$(ECO_SRC)/rtl/hiz_cull.f SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SETTINGS=$(ECO_DIR)/synth-settings.txt

# Sign-off reads the patched sources and the new RTL's netlist, which the layout does not need.
signoff release $(HANDOFF_CHECKS)/netlist.log: $(ECO_SYNTH_NETLIST)
