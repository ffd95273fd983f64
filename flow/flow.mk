# Physical flow of adair_dpd, included by the top Makefile

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR = $(BUILD_DIR)/$(CONFIG)
FLOW_TOP = adair_dpd

include tools/tools.mk

# sources and constraints
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_DEFINES := $(shell python3 -c 'import json; print(" ".join("%s=%s" % item for item in json.load(open("$(DESIGN_JSON)")).get("defines", {}).items()))')
FLOW_SDC = constraints/adair_dpd.func.sdc
FLOW_SHIFT_SDC = constraints/adair_dpd.shift.sdc
FLOW_SCRIPTS := $(wildcard flow/lib/*.tcl) flow/adair_dpd/setup.tcl flow/adair_dpd/scan.tcl

# A derivative runs the product's stage scripts, with its own settings read
# after the product's.
ifneq ($(CONFIG),adair_dpd)
FLOW_BLOCK_SETUP = flow/$(CONFIG)/setup.tcl
FLOW_SCRIPTS += $(wildcard flow/$(CONFIG)/*.tcl)
export FLOW_BLOCK_SETUP
endif

export FLOW_DIR PLATFORM_DIR FLOW_SDC FLOW_SHIFT_SDC

.PHONY: synth floorplan place cts route eco final check_floorplan flow_inputs

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
final: $(FLOW_DIR)/6_final.odb

# stage stamps
# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp holding the sha256 of its inputs and
# settings, and the stamp is rewritten only when that text changes. A fresh
# clone or a touched file then leaves the stages alone.
FLOW_STAMPS = $(FLOW_DIR)/stamps
FLOW_SETTINGS = platform $(PLATFORM_DIR), synthesis $(SYNTH_EXE) with $(SYNTH_THREADS) threads, \
  layout $(PNR_EXE) with $(PNR_THREADS) threads

define write_stamp
@mkdir -p $(FLOW_STAMPS)
@{ echo "$(FLOW_SETTINGS)"; sha256sum $(sort $(filter-out flow_inputs,$^)); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

$(FLOW_STAMPS)/1_synth.sha256: $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl $(DESIGN_JSON) flow_inputs
	$(write_stamp)

$(FLOW_STAMPS)/2_floorplan.sha256: $(FLOW_DIR)/1_synth.v $(FLOW_SDC) flow/adair_dpd/floorplan.tcl \
    flow/adair_dpd/pdn.tcl flow/adair_dpd/pdn_grid.tcl $(FLOW_SCRIPTS) flow_inputs
	$(write_stamp)

$(FLOW_STAMPS)/3_place.sha256: $(FLOW_DIR)/2_floorplan.odb $(FLOW_SDC) flow/adair_dpd/place.tcl \
    $(FLOW_SCRIPTS) flow_inputs
	$(write_stamp)

$(FLOW_STAMPS)/4_cts.sha256: $(FLOW_DIR)/3_place.odb $(FLOW_SDC) flow/adair_dpd/cts.tcl $(FLOW_SCRIPTS) flow_inputs
	$(write_stamp)

$(FLOW_STAMPS)/5_route.sha256: $(FLOW_DIR)/4_cts.odb $(FLOW_SDC) flow/adair_dpd/route.tcl \
    flow/adair_dpd/pdn_grid.tcl $(FLOW_SCRIPTS) flow_inputs
	$(write_stamp)

$(FLOW_STAMPS)/5_eco.sha256: $(FLOW_DIR)/5_route.odb $(FLOW_SDC) flow/adair_dpd/eco.tcl $(FLOW_SCRIPTS) flow_inputs
	$(write_stamp)

$(FLOW_STAMPS)/6_final.sha256: $(FLOW_DIR)/5_eco.odb $(FLOW_SDC) flow/adair_dpd/finish.tcl \
    $(FLOW_SCRIPTS) flow_inputs
	$(write_stamp)

# stages
$(FLOW_DIR)/1_synth.v: $(FLOW_STAMPS)/1_synth.sha256
	$(call run_synth,$(FLOW_TOP),$(FLOW_RTL),$(FLOW_SDC),$(FLOW_DIR)/synth,$(FLOW_DEFINES))
	cp $(FLOW_DIR)/synth/synth.v $@

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/2_floorplan.sha256
	$(call run_pnr,flow/adair_dpd/floorplan.tcl,$(FLOW_DIR)/logs/2_floorplan.log)

$(FLOW_DIR)/3_place.odb: $(FLOW_STAMPS)/3_place.sha256
	$(call run_pnr,flow/adair_dpd/place.tcl,$(FLOW_DIR)/logs/3_place.log)

$(FLOW_DIR)/4_cts.odb: $(FLOW_STAMPS)/4_cts.sha256
	$(call run_pnr,flow/adair_dpd/cts.tcl,$(FLOW_DIR)/logs/4_cts.log)

$(FLOW_DIR)/5_route.odb: $(FLOW_STAMPS)/5_route.sha256
	$(call run_pnr,flow/adair_dpd/route.tcl,$(FLOW_DIR)/logs/5_route.log)

$(FLOW_DIR)/5_eco.odb: $(FLOW_STAMPS)/5_eco.sha256
	$(call run_pnr,flow/adair_dpd/eco.tcl,$(FLOW_DIR)/logs/5_eco.log)

$(FLOW_DIR)/6_final.odb: $(FLOW_STAMPS)/6_final.sha256
	$(call run_pnr,flow/adair_dpd/finish.tcl,$(FLOW_DIR)/logs/6_final.log)

check_floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def $(CHECK_SETTINGS)
