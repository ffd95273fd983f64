# Equivalence of the final netlist to the RTL, included by the top Makefile

BUILD_DIR ?= build
FLOW_DIR ?= $(BUILD_DIR)/adair_dpd
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
EQUIV_NETLIST ?= $(FLOW_DIR)/6_final.v
EQUIV_STAGES ?= $(FLOW_DIR)/synth/stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800

.PHONY: equiv

# The flow's own netlist is brought up to date first; another one is taken as it is.
# The check runs in the resolved folder, because eqcheck refuses a path
# through the build symbolic link.
equiv: $(if $(filter $(FLOW_DIR)/6_final.v,$(EQUIV_NETLIST)),$(FLOW_DIR)/6_final.odb)
	mkdir -p $(BUILD_DIR)/equiv
	python3 tools/equiv.py --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) \
	  --out "$$(readlink -f $(BUILD_DIR))/equiv" --platform $(PLATFORM_DIR) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)
