# Hand-off views of adair_dpd for the top, included by the top Makefile

BUILD_DIR ?= build
FLOW_DIR ?= $(BUILD_DIR)/adair_dpd
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_LAYOUT ?= $(FLOW_DIR)
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

HANDOFF_FILES = $(HANDOFF_DIR)/adair_dpd.gds $(HANDOFF_DIR)/adair_dpd.lef $(HANDOFF_DIR)/adair_dpd.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/adair_dpd_$(corner).lib $(HANDOFF_DIR)/adair_dpd_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/adair_dpd.$(mode).sdc) $(HANDOFF_DIR)/crossing_endpoints.tsv

.PHONY: handoff gds

handoff: $(HANDOFF_FILES)

gds: $(HANDOFF_LAYOUT)/6_final.gds

export HANDOFF_LAYOUT PLATFORM_DIR
$(HANDOFF_FILES) $(HANDOFF_WORK)/adair_dpd.raw.lef $(HANDOFF_WORK)/adair_dpd.spef: PNR_THREADS = $(HANDOFF_THREADS)

# GDS
# Sign-off reads the stream beside the final DEF, so it is written there and copied.
$(HANDOFF_LAYOUT)/6_final.gds: $(HANDOFF_LAYOUT)/6_final.def scripts/handoff/stream.py
	mkdir -p $(HANDOFF_WORK)
	klayout -zz -r scripts/handoff/stream.py -rd def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(HANDOFF_WORK)/stream.log 2>&1 || { tail -20 $(HANDOFF_WORK)/stream.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/adair_dpd.gds: $(HANDOFF_LAYOUT)/6_final.gds
	cp $< $@

# LEF abstract
$(HANDOFF_WORK)/adair_dpd.raw.lef: export HANDOFF_RAW_LEF = $@
$(HANDOFF_WORK)/adair_dpd.raw.lef: $(HANDOFF_LAYOUT)/6_final.odb scripts/handoff/abstract.tcl
	$(call run_pnr,scripts/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF_DIR)/adair_dpd.lef: $(HANDOFF_WORK)/adair_dpd.raw.lef $(HANDOFF_LAYOUT)/6_final.def scripts/handoff/abstract_lef.py
	python3 scripts/handoff/abstract_lef.py --raw $< --def $(HANDOFF_LAYOUT)/6_final.def --out $@ \
	  || { rm -f $@; exit 1; }

# parasitics
# The platform's rules hold one model, so the corners share one extraction.
$(HANDOFF_WORK)/adair_dpd.spef: export HANDOFF_SPEF = $@
$(HANDOFF_WORK)/adair_dpd.spef: $(HANDOFF_LAYOUT)/6_final.odb scripts/handoff/parasitics.tcl
	$(call run_pnr,scripts/handoff/parasitics.tcl,$(HANDOFF_WORK)/parasitics.log)

$(HANDOFF_DIR)/adair_dpd_%.spef: $(HANDOFF_WORK)/adair_dpd.spef
	cp $< $@

# timing views
# The driving cell of the inputs would be counted into every arc of the
# model, so the views are written from the functional SDC without it.
$(HANDOFF_WORK)/adair_dpd.views.sdc: constraints/adair_dpd.func.sdc
	mkdir -p $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n set_driving_cell $@

$(HANDOFF_DIR)/adair_dpd_%.lib: export HANDOFF_CORNER = $*
$(HANDOFF_DIR)/adair_dpd_%.lib: export HANDOFF_VIEW = $@
$(HANDOFF_DIR)/adair_dpd_%.lib: export HANDOFF_SPEF = $(HANDOFF_WORK)/adair_dpd.spef
$(HANDOFF_DIR)/adair_dpd_%.lib: export HANDOFF_SDC = $(HANDOFF_WORK)/adair_dpd.views.sdc
$(HANDOFF_DIR)/adair_dpd_%.lib: $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_WORK)/adair_dpd.spef \
    $(HANDOFF_WORK)/adair_dpd.views.sdc scripts/handoff/timing_view.tcl
	$(call run_pnr,scripts/handoff/timing_view.tcl,$(HANDOFF_WORK)/timing_$*.log)
	test -s $@

# netlist and constraints
$(HANDOFF_DIR)/adair_dpd.v: $(HANDOFF_LAYOUT)/6_final.v
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/adair_dpd.%.sdc: constraints/adair_dpd.%.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# inter-clock endpoints
$(HANDOFF_DIR)/crossing_endpoints.tsv: $(HANDOFF_LAYOUT)/6_final.def constraints/adair_dpd.func.sdc \
    scripts/crossing_report.py scripts/crossing_report.tcl scripts/crossing_structures.toml scripts/layout_session.tcl
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/crossing_report.py --def $< --out-dir $(HANDOFF_WORK)/crossing --endpoints $@ \
	  --jobs $(CHECK_JOBS) > $(HANDOFF_WORK)/crossing.log 2>&1 || { tail -20 $(HANDOFF_WORK)/crossing.log; rm -f $@; exit 1; }
