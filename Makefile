# Adair-DPD: model, RTL tests, layout and sign-off.
# make ci is the test command that CI runs; make signoff rebuilds everything and signs off.

BUILD_DIR ?= build

# the configuration: adair_dpd, the product at TAPS = 3, or adair_dpd_taps4
CONFIG ?= adair_dpd
DESIGN_JSON = $(if $(filter adair_dpd,$(CONFIG)),design.json,designs/$(CONFIG).json)
SIGNOFF_CONFIG = signoff/$(CONFIG).toml
# a derivative's checks and hand-off files go in folders of their own
CONFIG_SUBDIR = $(if $(filter adair_dpd,$(CONFIG)),,/$(CONFIG))
# sign-off empties its output folder, so a derivative's partial runs go beside the product's
CONFIG_SUFFIX = $(if $(filter adair_dpd,$(CONFIG)),,-$(CONFIG))
UNIT_TESTS = actuator capture control correlator aligner solver

.PHONY: ci ci-checks model unit tables bench faults early routed signoff release

include flow/flow.mk
include tools/sim.mk
include tests/scan/scan.mk
include scripts/checks.mk
include tools/equiv.mk
include handoff.mk

model:
	for file in model/*.py; do python3 $$file || exit 1; done

unit:
	mkdir -p $(BUILD_DIR)/unit
	for unit in $(UNIT_TESTS); do \
	  bash tests/unit/$$unit/run.sh > $(BUILD_DIR)/unit/$$unit.log 2>&1 || { tail -20 $(BUILD_DIR)/unit/$$unit.log; exit 1; }; \
	  echo "$$unit: $$(tail -1 $(BUILD_DIR)/unit/$$unit.log)"; \
	done

# the testbench's exact learning tables: written again by their generator, tb/exact_learning.py,
# and compared with the committed file; any difference fails
tables:
	mkdir -p $(BUILD_DIR)/tables
	python3 tb/exact_learning.py --write $(BUILD_DIR)/tables/adair_dpd_exact_tables.sv
	@if cmp -s tb/adair_dpd_exact_tables.sv $(BUILD_DIR)/tables/adair_dpd_exact_tables.sv; then \
	  echo "tables: tb/adair_dpd_exact_tables.sv equals its generator's output"; \
	else \
	  diff tb/adair_dpd_exact_tables.sv $(BUILD_DIR)/tables/adair_dpd_exact_tables.sv | head -20; \
	  echo "tables: FAIL: tb/adair_dpd_exact_tables.sv differs from tb/exact_learning.py's output"; exit 1; \
	fi

# function checks of the sign-off command, which need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/bench$(CONFIG_SUFFIX)

# the project's own checks, each on a copy of the built layout with a planted fault
faults:
	$(MAKE) -j $(HANDOFF_JOBS) handoff
	signoff run $(SIGNOFF_CONFIG) -j 4 --only faults --out $(BUILD_DIR)/signoff/faults$(CONFIG_SUFFIX)

# constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(BUILD_DIR)/signoff/early$(CONFIG_SUFFIX)

# the routed layout: legal, routed without violations, fully constrained, no negative slack
ROUTED_CHECKS ?= structure,placement,macros,grid,routing,parasitics,slack,constrained,sdc,exceptions
routed: final
	signoff run $(SIGNOFF_CONFIG) -j 8 --only $(ROUTED_CHECKS) --out $(BUILD_DIR)/signoff/routed$(CONFIG_SUFFIX)

# CI takes both configurations: their layouts side by side through detailed
# routing, then the checks of each in turn, each part timed. On the routed
# layout CI leaves out the constraint audits (constrained, sdc, exceptions),
# which run single-threaded for about an hour a configuration; the early check
# runs them on the placed layout, and every whole sign-off on the routed one.
CI_ROUTED_CHECKS = structure,placement,macros,grid,routing,parasitics,slack
CI_CONFIGS = adair_dpd adair_dpd_taps4
ci: model unit tables
	$(MAKE) -j 2 $(addprefix ci-layout-,$(CI_CONFIGS))
	for config in $(CI_CONFIGS); do \
	  start=$$(date +%s); \
	  $(MAKE) CONFIG=$$config ROUTED_CHECKS=$(CI_ROUTED_CHECKS) ci-checks || exit 1; \
	  echo "ci: checks of $$config took $$(( $$(date +%s) - start )) s"; \
	done

ci-layout-%:
	@mkdir -p $(BUILD_DIR)
	@start=$$(date +%s); \
	$(MAKE) CONFIG=$* final > $(BUILD_DIR)/ci-layout-$*.log 2>&1 || { tail -40 $(BUILD_DIR)/ci-layout-$*.log; exit 1; }; \
	echo "ci: layout of $* through detailed routing took $$(( $$(date +%s) - start )) s"

ci-checks: xprop bench check_floorplan early routed equiv scan-shift

# every level from a clean checkout to GDS, the hand-off views (a planted fault of the sign-off reads
# them), the whole sign-off, then the project's own checks and the records that read its outputs
# (power split, worst paths)
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
HANDOFF_JOBS ?= 4
signoff: final gds
	$(MAKE) -j $(HANDOFF_JOBS) handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) -k xprop scan-shift layout-checks power-split path-report

# a release: the hand-off views and the whole sign-off with the release bars
# A release compares its figures with runs/signoff.csv, which a run of its own
# writes (make signoff SIGNOFF_FLAGS=--record); the two flags don't combine.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
