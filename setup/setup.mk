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

# MACRO VIEWS FOR POWER
# Sign-off counts the specification's macro power on its own, so its Liberty copies carry no
# power groups.
MACRO_VIEW_DIR := $(BUILD)/kit/macros
MACRO_VIEW_STAMP := $(MACRO_VIEW_DIR)/fakeregfile_64x64.lib

kit: $(MACRO_VIEW_STAMP)

$(MACRO_VIEW_STAMP): setup/macro_views.py
	python3 setup/macro_views.py --lib-dir $(KIT_SOURCE)/lib/NLDM --out $(MACRO_VIEW_DIR) \
	  fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
