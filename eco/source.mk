# METAL-ONLY CHANGE, SOURCES
# Release 1.5's sources build the base layout unchanged. COUNT_HOLD and revision 3 are a
# patch to the RTL, testbench, model and cases, which make applies to a copy in build/eco/src.
# A level may add patches of its own after it (ECO_LEVEL_PATCHES).
ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/count_hold.patch
ECO_LEVEL_PATCHES ?=
ECO_TREES := rtl tb model tests/cases
# The pair level's own sources share these folders but are no part of the unit, so a change of
# theirs must not make the unit's copy again.
ECO_TREE_FILES = $(shell find $(ECO_TREES) -type f -not -name '*.pyc' -not -path 'rtl/pair/*' -not -path 'tb/pair/*' \
  -not -path 'tests/cases/pair/*' -not -path 'tests/cases/faults/pair_*' -not -name '*hiz_pair*' | sort)
PYTHON ?= python3

.PHONY: eco-src eco-synth eco-model eco-mutants eco-inputs

eco-src: $(ECO_DIR)/stamps/src.txt

# The copy is made again only when the patch or a file of the trees changes.
eco-inputs:
	@$(PYTHON) flow/scripts/stamp.py --out $(ECO_DIR)/stamps/src-inputs.txt --settings flow/hiz_cull/setup.tcl \
	  --files $(ECO_PATCH) $(ECO_LEVEL_PATCHES) $(ECO_TREE_FILES)

$(ECO_DIR)/stamps/src.txt: eco-inputs
	@command -v patch > /dev/null || { echo "eco: patch is not installed"; exit 1; }
	@if ! cmp -s $(ECO_DIR)/stamps/src-inputs.txt $@ || ! test -f $(ECO_SRC)/rtl/hiz_cull.f; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
	  cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	  find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} + && \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH) && \
	  for level_patch in $(ECO_LEVEL_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$level_patch || exit 1; done && \
	  sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/hiz_cull.f && \
	  cp $(ECO_DIR)/stamps/src-inputs.txt $@ && echo "eco: patched sources in $(ECO_SRC)"; \
	fi

$(ECO_SRC)/rtl/hiz_cull.f: $(ECO_DIR)/stamps/src.txt

# The new RTL's netlist, with the settings of the base synthesis.
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

# The sub-make synthesizes into this same path, so the rule stands only in the calling make.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/stamps/src.txt $(wildcard $(ECO_SRC)/rtl/*.sv)
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILE_LIST=$(ECO_SRC)/rtl/hiz_cull.f \
	  SYNTH_SETTINGS=$(ECO_DIR)/synth-settings.txt
endif

# The model's tests and the check that the patched cases equal a fresh generation.
eco-model: $(ECO_DIR)/stamps/src.txt
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_hiz_model.py
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --check tests/cases

# Every hand-made mutant of the new lines must fail sign-off's bench runs.
ECO_MUTANTS := $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_JOBS := 6

eco-mutants: $(ECO_DIR)/stamps/src.txt
	$(PYTHON) scripts/eco_mutants.py --source $(ECO_SRC) --design $(LEVEL_DESIGN) --config $(SIGNOFF_CONFIG) \
	  --work $(ECO_DIR)/mutants --jobs $(ECO_MUTANT_JOBS) $(ECO_MUTANTS)

# The new RTL's netlist against the new RTL.
.PHONY: eco-equiv-synth
eco-equiv-synth: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_SYNTH_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_FILE_LIST=$(ECO_SRC)/rtl/hiz_cull.f SYNTH_SETTINGS=$(ECO_DIR)/synth-settings.txt \
	  EQUIV_DIR=$(ECO_DIR)/equiv-synth --old-file=$(ECO_SYNTH_NETLIST)
