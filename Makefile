# Inanga-HIZ hiz_cull implementation
SHELL := /bin/bash
.DEFAULT_GOAL := help

# LEVELS
# hiz_cull is release 1.6 with four lanes, hiz_cull_l2 the two-lane derivative, and hiz_pair two
# hardened copies of release 1.6 behind one unit's interface. Every target works on one level,
# chosen by LEVEL; its file sets the build folder, sources, constraints, feed points and sign-off
# configuration. The top module is hiz_cull at the first two and hiz_pair at the third.
LEVELS := hiz_cull hiz_cull_l2 hiz_pair
LEVEL ?= hiz_cull
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
include levels/$(LEVEL).mk
export LEVEL

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/top.mk
-include eco/source.mk
ifdef LEVEL_METAL_CHANGE
-include flow/metal.mk
endif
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
CI_DIR := $(BUILD)/ci

.PHONY: help ci ci-level ci-constraints ci-model ci-function ci-flow ci-equiv ci-early constraints

help:
	@echo "targets: ci model sim synth equiv floorplan place check-floorplan pictures signoff handoff release"
	@echo "levels: $(LEVELS), chosen with LEVEL= (now $(LEVEL))"

# CONTINUOUS INTEGRATION
# The constraints of every level against their templates, then each level's own list: sign-off's
# function checks, the flow through placement with its own checks, equivalence and the early
# sign-off run, and what the level adds (LEVEL_CI).
ci: ci-constraints
	status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory ci-level LEVEL=$$level || status=1; done; \
	  exit $$status

ci-level: $(LEVEL_CI)

ci-constraints:
	$(PYTHON) scripts/level_constraints.py --check --limits signoff/hiz_cull.limits.toml --out constraints \
	  --flow-name hiz_cull.sdc
	$(PYTHON) scripts/level_constraints.py --check --limits signoff/hiz_cull_l2.limits.toml --out constraints/hiz_cull_l2
	$(PYTHON) scripts/level_constraints.py --check --limits signoff/hiz_pair.limits.toml --out constraints/hiz_pair \
	  --templates constraints/templates/pair --names $(PAIR_CONSTRAINTS)
	$(PYTHON) scripts/level_constraints.py --check --limits signoff/hiz_pair.limits.toml --out constraints/hiz_pair \
	  --names $(PAIR_VIEW_CONSTRAINTS)

# Each level's constraints from the templates and the periods of its locked limits. The pair has
# templates of its own for its modes and flow, and takes the common ones for its views and top.
PAIR_CONSTRAINTS := func.sdc shift.sdc flow.sdc
PAIR_VIEW_CONSTRAINTS := handoff.sdc handoff_shift.sdc top_func.sdc top_shift.sdc

constraints:
	$(PYTHON) scripts/level_constraints.py --limits signoff/hiz_cull.limits.toml --out constraints --flow-name hiz_cull.sdc
	$(PYTHON) scripts/level_constraints.py --limits signoff/hiz_cull_l2.limits.toml --out constraints/hiz_cull_l2
	$(PYTHON) scripts/level_constraints.py --limits signoff/hiz_pair.limits.toml --out constraints/hiz_pair \
	  --templates constraints/templates/pair --names $(PAIR_CONSTRAINTS)
	$(PYTHON) scripts/level_constraints.py --limits signoff/hiz_pair.limits.toml --out constraints/hiz_pair \
	  --names $(PAIR_VIEW_CONSTRAINTS)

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

# The simulation checks join the layout's own checks, so make signoff runs them too; the level
# adds its own (LEVEL_CHECKS).
# A level of hardened units (LEVEL_UNITS) has checks of its own in their place: the unit's
# four-state target would make the unit's netlist folder again, and the others read one netlist.
ifeq ($(LEVEL_UNITS),)
checks: scan-shift four-state pass-stale power-ratio $(LEVEL_CHECKS)
scan-shift power-ratio: $(FINAL_DIR)/final.odb
four-state: $(ECO_SYNTH_NETLIST)
four-state pass-stale: eco-src
else
checks: $(LEVEL_CHECKS)
endif

# The change's two proofs: the new RTL's netlist against the new RTL, and the changed layout's
# netlist against that netlist.
.PHONY: eco-equiv
eco-equiv: eco-equiv-synth metal-equiv

# Sign-off reads the patched sources and the new RTL's netlist, which the layout does not need.
# A level of hardened units reads the units' patched sources only: its own netlist is the
# layout's synthesis, and the unit's netlist rule would make the unit's synthesis folder again.
ifeq ($(LEVEL_UNITS),)
signoff release: eco-src $(ECO_SYNTH_NETLIST)
else
signoff release: eco-src
endif

# The hand-off's netlist view is proved as the changed layout's netlist is, against the new RTL's
# netlist with registers paired by name. A level of hardened units proves its own module against
# its RTL.
ifeq ($(LEVEL_UNITS),)
HANDOFF_REFERENCE = the new RTL's netlist $(ECO_SYNTH_NETLIST)
HANDOFF_EQUIV_FLAGS = EQUIV_REFERENCE=$(ECO_SYNTH_NETLIST) EQUIV_RENAME='$(METAL_REGISTERS)' \
  SYNTH_FILE_LIST=$(ECO_SRC)/rtl/hiz_cull.f
$(HANDOFF_CHECKS)/netlist.log: $(ECO_SYNTH_NETLIST)
endif

# RELEASE
# Run from a clean checkout with build/ empty: the views first, because the release-only
# faults damage them, then every level under the release bars, which allow nothing open,
# then the own checks.
.PHONY: release

# Pending rows of the other level do not hold this one back.
release: kit $(FINAL_DIR)/final.gds $(PNR_SKEW_REPORTS)
	@for list in signoff/pending tb/pending; do \
	  if [ -f $$list ] && grep -E '^$(LEVEL)[:.]' $$list; then echo "release: $$list lists $(LEVEL)"; exit 1; fi; done
	status=0; $(MAKE) handoff || status=1; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --release $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/release || status=1; \
	  $(MAKE) -k checks || status=1; exit $$status
