# Four-state simulation by Poppy: no control output of adair_dpd is unknown after reset.

POPPY_EXE ?= poppy
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join("-D %s=%s" % item for item in json.load(open("$(DESIGN_JSON)")).get("defines", {}).items()))')
XPROP_DIR = $(BUILD_DIR)/xprop$(CONFIG_SUBDIR)
SIM_MODELS := models/asap7_cells.sv models/fakeram_256x64.v models/fakeregfile_64x64.v models/fakeram7_128x64.v

.PHONY: xprop
xprop:
	mkdir -p $(XPROP_DIR)
	$(POPPY_EXE) sim $(RTL_DEFINES) $(SIM_MODELS) $(RTL_FILES) tests/xprop/adair_dpd_xprop_tb.sv \
	  --top adair_dpd_xprop_tb --seed 1 > $(XPROP_DIR)/run.log 2>&1 || { tail -20 $(XPROP_DIR)/run.log; exit 1; }
	grep -q "^XPROP PASS" $(XPROP_DIR)/run.log
	tail -1 $(XPROP_DIR)/run.log
