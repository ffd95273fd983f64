# Physical flow of adair_dpd, included by the top Makefile

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR = $(BUILD_DIR)/adair_dpd
FLOW_TOP = adair_dpd

include tools/tools.mk

# sources and constraints
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC = constraints/adair_dpd.func.sdc
FLOW_SHIFT_SDC = constraints/adair_dpd.shift.sdc
FLOW_SCRIPTS := $(wildcard flow/lib/*.tcl) flow/adair_dpd/setup.tcl flow/adair_dpd/scan.tcl

export FLOW_DIR PLATFORM_DIR FLOW_SDC FLOW_SHIFT_SDC

.PHONY: synth floorplan place cts route final check_floorplan

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/1_synth.v: $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
	$(call run_synth,$(FLOW_TOP),$(FLOW_RTL),$(FLOW_SDC),$(FLOW_DIR)/synth)
	cp $(FLOW_DIR)/synth/synth.v $@

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/adair_dpd/floorplan.tcl flow/adair_dpd/pdn.tcl $(FLOW_SCRIPTS)
	$(call run_pnr,flow/adair_dpd/floorplan.tcl,$(FLOW_DIR)/logs/2_floorplan.log)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb flow/adair_dpd/place.tcl $(FLOW_SCRIPTS)
	$(call run_pnr,flow/adair_dpd/place.tcl,$(FLOW_DIR)/logs/3_place.log)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/adair_dpd/cts.tcl $(FLOW_SCRIPTS)
	$(call run_pnr,flow/adair_dpd/cts.tcl,$(FLOW_DIR)/logs/4_cts.log)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb flow/adair_dpd/route.tcl $(FLOW_SCRIPTS)
	$(call run_pnr,flow/adair_dpd/route.tcl,$(FLOW_DIR)/logs/5_route.log)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_route.odb flow/adair_dpd/finish.tcl $(FLOW_SCRIPTS)
	$(call run_pnr,flow/adair_dpd/finish.tcl,$(FLOW_DIR)/logs/6_final.log)

check_floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def
