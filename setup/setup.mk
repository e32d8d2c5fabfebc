# TRIMMED METAL STACK
KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(BUILD)/kit/asap7
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_STAMP := $(KIT_DIR)/trim_stack.txt

.PHONY: kit kit-clean

kit: $(KIT_STAMP)

$(KIT_STAMP): setup/trim_stack.py
	python3 setup/trim_stack.py --kit $(KIT_SOURCE) --out $(KIT_DIR)

kit-clean:
	rm -rf $(KIT_DIR)
