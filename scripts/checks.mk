# Layout checks of adair_dpd against the specification's own targets, included by the top Makefile.
# make layout-checks runs them all (add -k to see every result); each target runs one check.

BUILD_DIR ?= build
FLOW_DIR ?= $(BUILD_DIR)/adair_dpd
CHECKS_DIR ?= $(BUILD_DIR)/checks$(CONFIG_SUBDIR)
CHECK_SETTINGS = --settings flow/adair_dpd/setup.tcl $(if $(CONFIG_SUBDIR),--settings flow/$(CONFIG)/setup.tcl)
CHECK_JOBS ?= 2

# layouts, override on the command line to check another
PLACED_DEF ?= $(FLOW_DIR)/3_place.def
FINAL_DEF ?= $(FLOW_DIR)/6_final.def
TIMED_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.def $(FLOW_DIR)/5_route.def $(FLOW_DIR)/4_cts.def) $(FLOW_DIR)/4_cts.def)
VT_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.def $(FLOW_DIR)/5_route.def $(FLOW_DIR)/4_cts.def) $(PLACED_DEF))

.PHONY: layout-checks floorplan-final clock-report clock-levels crossing-report utilization vt-share m7-reservation power-split path-report placement-picture

layout-checks: utilization vt-share m7-reservation floorplan-final clock-report crossing-report

# the floorplan targets again on the final layout, with its macro clock gates
floorplan-final:
	python3 scripts/check_floorplan.py $(FINAL_DEF) --gates $(CHECK_SETTINGS)

clock-report:
	python3 scripts/clock_report.py --def $(TIMED_DEF) --flow-dir $(FLOW_DIR) --out-dir $(CHECKS_DIR) --jobs $(CHECK_JOBS)

# each tree level at SS and FF, against the configuration's level budget where it has one
# The budget is a plan for each level, so a miss fails this target but not layout-checks, which hold
# the trees to the specification's limits through the clock report.
CLOCK_BUDGET = $(wildcard flow/$(CONFIG)/clock_budget.toml)
clock-levels:
	python3 scripts/clock_levels.py --def $(TIMED_DEF) --flow-dir $(FLOW_DIR) --out-dir $(CHECKS_DIR)/levels --jobs $(CHECK_JOBS) \
	  $(if $(CLOCK_BUDGET),--budget $(CLOCK_BUDGET))

# LAYOUT_RUN and LAYOUT_COMMIT name the layout in the report's head
crossing-report:
	python3 scripts/crossing_report.py --def $(TIMED_DEF) --flow-dir $(FLOW_DIR) --out-dir $(CHECKS_DIR) --jobs $(CHECK_JOBS) \
	  --run "$(LAYOUT_RUN)" --commit "$(LAYOUT_COMMIT)"

utilization:
	python3 scripts/utilization.py --def $(PLACED_DEF)

vt-share:
	python3 scripts/vt_share.py --def $(VT_DEF) --flow-dir $(FLOW_DIR)

m7-reservation:
	python3 scripts/m7_reservation.py --def $(FINAL_DEF) --flow-dir $(FLOW_DIR)

# power of the sign-off's power run, split by clock, unit, category and clock gate
# POWER_LAYOUT must be the layout that the run measured (its layout/final.def will do)
SIGNOFF_POWER ?= $(BUILD_DIR)/signoff/$(CONFIG)/power
POWER_LAYOUT ?= $(FLOW_DIR)/6_final.odb
POWER_DIR ?= $(BUILD_DIR)/power$(CONFIG_SUBDIR)

power-split: PNR_THREADS = 4
power-split: export POWER_LAYOUT := $(POWER_LAYOUT)
power-split: export POWER_CELLS := $(POWER_DIR)/cells.tsv
power-split:
	$(call run_pnr,scripts/power_clocks.tcl,$(POWER_DIR)/clocks.log)
	python3 scripts/power_split.py $(SIGNOFF_POWER) --cells $(POWER_DIR)/cells.tsv --limits signoff/$(CONFIG).limits.toml

# worst paths on the parasitics of a whole sign-off, which writes them to SIGNOFF_OUT
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(CONFIG)

path-report:
	python3 scripts/path_report.py --def $(FINAL_DEF) --flow-dir $(FLOW_DIR) --config $(CONFIG) --signoff-dir $(SIGNOFF_OUT) \
	  --out-dir $(CHECKS_DIR) --jobs $(CHECK_JOBS)

PLACEMENT_PNG ?= runs/placement.png

placement-picture:
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} scripts/placement_picture.py --def $(FINAL_DEF) --png $(PLACEMENT_PNG)
