# MURPHI MODELS
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := messages pipeline flags
MODEL_TIME := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR_FLAGS := --threads 2 --deadlock-detection off --colour off

# Constant overrides, for example MODEL_SET="FAULT=1 STALE_MARK=0"
MODEL_SET ?=
MODEL_TAG := $(if $(strip $(MODEL_SET)),-$(subst =,,$(subst $() ,-,$(strip $(MODEL_SET)))))

.PHONY: model model-tool model-pipeline-progress $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES)) model-pipeline-progress

# The progress check of the pipeline runs with a tracker of one, to stay
# within five minutes.
model-pipeline-progress:
	$(MAKE) --no-print-directory model-pipeline MODEL_SET="PROGRESS=1 TRACK=1 $(MODEL_SET)"

model-tool:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }

# Each run fails on an error trace, a crash, a time-out or a log without the
# checker's closing verdict.
$(addprefix model-,$(MODEL_NAMES)): model-%: model-tool
	@mkdir -p $(MODEL_BUILD)
	cp model/murphi/$*.m $(MODEL_BUILD)/$*$(MODEL_TAG).m
	for setting in $(MODEL_SET); do \
	  sed -i -E "s/^  $${setting%%=*}: [^;]*;/  $${setting%%=*}: $${setting#*=};/" $(MODEL_BUILD)/$*$(MODEL_TAG).m; \
	  grep -qE "^  $${setting%%=*}: $${setting#*=};" $(MODEL_BUILD)/$*$(MODEL_TAG).m || { echo "model: no constant $${setting%%=*} in $*"; exit 1; }; \
	done
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*$(MODEL_TAG).c $(MODEL_BUILD)/$*$(MODEL_TAG).m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$*$(MODEL_TAG) $(MODEL_BUILD)/$*$(MODEL_TAG).c -lpthread
	set -o pipefail; timeout $(MODEL_TIME) $(MODEL_BUILD)/$*$(MODEL_TAG) 2>&1 \
	  | grep -v -E '^\s+thread [0-9]+: [0-9]+ states explored' > $(MODEL_BUILD)/$*$(MODEL_TAG).log; \
	  status=$$?; \
	  tail -n 4 $(MODEL_BUILD)/$*$(MODEL_TAG).log; \
	  grep -q "No error found" $(MODEL_BUILD)/$*$(MODEL_TAG).log || status=1; \
	  echo "model $*$(MODEL_TAG): $$( [ $$status = 0 ] && echo pass || echo FAIL, see $(MODEL_BUILD)/$*$(MODEL_TAG).log)"; \
	  exit $$status
