# Adair-DPD: model, RTL tests, layout and sign-off.
# make ci is the test command that CI runs; make signoff rebuilds everything and signs off.

BUILD_DIR ?= build
SIGNOFF_CONFIG = signoff/adair_dpd.toml
UNIT_TESTS = actuator capture control correlator aligner solver

.PHONY: ci model unit bench early signoff

include flow/flow.mk
include tools/sim.mk
include tests/scan/scan.mk
include scripts/checks.mk

model:
	for file in model/*.py; do python3 $$file || exit 1; done

unit:
	mkdir -p $(BUILD_DIR)/unit
	for unit in $(UNIT_TESTS); do \
	  bash tests/unit/$$unit/run.sh > $(BUILD_DIR)/unit/$$unit.log 2>&1 || { tail -20 $(BUILD_DIR)/unit/$$unit.log; exit 1; }; \
	  echo "$$unit: $$(tail -1 $(BUILD_DIR)/unit/$$unit.log)"; \
	done

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(BUILD_DIR)/signoff/early

ci: model unit xprop bench place check_floorplan early

signoff: final
	signoff run $(SIGNOFF_CONFIG)
