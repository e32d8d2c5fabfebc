# Inanga-HIZ hiz_cull implementation
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/top.mk
# The scan flush runs on the routed netlist, as signed off.
SCAN_NETLIST ?= $(FINAL_DIR)/final.v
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

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_hiz_model.py
	python3 model/gen_cases.py --check tests/cases

ci-function: kit
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-flow: kit
	$(MAKE) place check-floorplan

ci-equiv: ci-flow
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/place.v

ci-early: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out $(CI_DIR)/early

# The simulation checks join the layout's own checks, so make signoff runs them too.
checks: scan-shift four-state pass-stale power-ratio
scan-shift power-ratio: $(FINAL_DIR)/final.odb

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
