# Four-state simulation by Poppy: no control output of adair_dpd is unknown after reset.

POPPY_EXE ?= poppy
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := models/asap7_cells.sv models/fakeram_256x64.v models/fakeregfile_64x64.v models/fakeram7_128x64.v

.PHONY: xprop
xprop:
	mkdir -p $(BUILD_DIR)/xprop
	$(POPPY_EXE) sim $(SIM_MODELS) $(RTL_FILES) tests/xprop/adair_dpd_xprop_tb.sv \
	  --top adair_dpd_xprop_tb --seed 1 > $(BUILD_DIR)/xprop/run.log 2>&1 || { tail -20 $(BUILD_DIR)/xprop/run.log; exit 1; }
	grep -q "^XPROP PASS" $(BUILD_DIR)/xprop/run.log
	tail -1 $(BUILD_DIR)/xprop/run.log
