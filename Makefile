# Inanga-HIZ hiz_cull implementation
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

# Release 1.6 is a metal-only change on release 1.5's layout: the flow builds the base in
# build/pnr, eco/source.mk patches a copy of the sources, flow/metal.mk makes the change in
# build/eco/pnr, and the checks, views and sign-off read the changed layout and sources.
FINAL_DIR := $(BUILD)/eco/pnr
SPARES_USED := $(FINAL_DIR)/reports/spares_used.tsv
SPARE_GROUPS_ON := $(FINAL_DIR)/reports/groups_on.tsv

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/top.mk
-include eco/source.mk
-include flow/metal.mk
# The scan flush and the power check run on the changed routed netlist, as signed off, and the
# simulation checks of the RTL on the patched sources.
SCAN_NETLIST ?= $(FINAL_DIR)/final.v
SCAN_CHAINS ?= $(FINAL_DIR)/reports/scan_chains.tsv
POWER_NETLIST ?= $(FINAL_DIR)/final.v
POWER_SPEF ?= $(FINAL_DIR)/final.spef
CHECKS_FILE_LIST ?= $(ECO_SRC)/rtl/hiz_cull.f
FOUR_STATE_NETLISTS ?= $(ECO_SYNTH_NETLIST)
-include scripts/checks_sim.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/hiz_cull.toml
CI_DIR := $(BUILD)/ci

.PHONY: help ci ci-model ci-function ci-flow ci-equiv ci-early

help:
	@echo "targets: ci model sim synth equiv floorplan place check-floorplan pictures signoff handoff release"

# CONTINUOUS INTEGRATION
# Sign-off's function checks, the reference model and its cases, and the flow through
# placement with its own checks, equivalence and the early sign-off run.
ci: ci-model ci-function ci-flow ci-equiv ci-early sim-two-lanes

ci-model: eco-model
	python3 -m pytest -q -p no:cacheprovider model/test_hiz_model.py
	python3 model/gen_cases.py --check tests/cases

ci-function: kit eco-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-flow: kit
	$(MAKE) place check-floorplan

ci-equiv: ci-flow
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/place.v

ci-early: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out $(CI_DIR)/early

# The simulation checks join the layout's own checks, so make signoff runs them too.
checks: scan-shift four-state pass-stale power-ratio eco-equiv
scan-shift power-ratio: $(FINAL_DIR)/final.odb
four-state: $(ECO_SYNTH_NETLIST)
four-state pass-stale: eco-src

# The change's two proofs: the new RTL's netlist against the new RTL, and the changed layout's
# netlist against that netlist.
.PHONY: eco-equiv
eco-equiv: eco-equiv-synth metal-equiv

# Sign-off reads the patched sources and the new RTL's netlist, which the layout does not need.
signoff release: eco-src $(ECO_SYNTH_NETLIST)

# The hand-off's netlist view is proved as the changed layout's netlist is, against the new RTL's
# netlist with registers paired by name.
HANDOFF_REFERENCE = the new RTL's netlist $(ECO_SYNTH_NETLIST)
HANDOFF_EQUIV_FLAGS = EQUIV_REFERENCE=$(ECO_SYNTH_NETLIST) EQUIV_RENAME='$(METAL_REGISTERS)' \
  SYNTH_FILE_LIST=$(ECO_SRC)/rtl/hiz_cull.f
$(HANDOFF_CHECKS)/netlist.log: $(ECO_SYNTH_NETLIST)

# RELEASE
# Run from a clean checkout with build/ empty: the views first, because the release-only
# faults damage them, then every level under the release bars, which allow nothing open,
# then the own checks.
.PHONY: release

release: kit $(FINAL_DIR)/final.gds $(PNR_SKEW_REPORTS)
	@for list in signoff/pending tb/pending; do \
	  if [ -s $$list ]; then echo "release: $$list is not empty"; exit 1; fi; done
	status=0; $(MAKE) handoff || status=1; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --release $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/release || status=1; \
	  $(MAKE) checks || status=1; exit $$status
