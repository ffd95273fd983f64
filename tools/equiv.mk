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
	mkdir -p $(BUILD_DIR)/equiv$(CONFIG_SUBDIR)
	python3 tools/equiv.py --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) --design $(DESIGN_JSON) \
	  --out "$$(readlink -f $(BUILD_DIR))/equiv$(CONFIG_SUBDIR)" --platform $(PLATFORM_DIR) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

# Surviving mutants of the RTL against the final netlist, which make equiv proves
# equal to the RTL. The netlist is taken as it is: these targets never rebuild
# the layout. The scan_mode mutant differs from the RTL only in scan_mode, so it
# is compared register by register in function. The aligner mutant changes a
# reset value, which only a comparison from reset can judge.
MUTANT_DIR = "$$(readlink -f $(BUILD_DIR))/mutant_equiv"
MUTANT_RUN = python3 tools/mutant_equiv.py --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) \
  --platform $(PLATFORM_DIR) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

.PHONY: mutant-equiv mutant-equiv-scan mutant-equiv-aligner mutant-equiv-control
mutant-equiv: mutant-equiv-scan mutant-equiv-aligner

mutant-equiv-scan:
	mkdir -p $(BUILD_DIR)/mutant_equiv
	$(MUTANT_RUN) --patch tb/mutants/rst_fs_scan_mode.patch --mode replace \
	  --constants scan_mode=0,scan_en=0 --out $(MUTANT_DIR)/rst_fs_scan_mode

mutant-equiv-aligner:
	mkdir -p $(BUILD_DIR)/mutant_equiv
	$(MUTANT_RUN) --patch tb/mutants/aligner_start_reset.patch --mode reset \
	  --constants scan_mode=0,scan_en=0 --out $(MUTANT_DIR)/aligner_start_reset

# A mutant that the bench kills, which the same job must find different.
mutant-equiv-control:
	mkdir -p $(BUILD_DIR)/mutant_equiv
	$(MUTANT_RUN) --patch tb/mutants/control/rst_fs_release.patch --mode replace \
	  --constants scan_mode=0,scan_en=0 --out $(MUTANT_DIR)/rst_fs_release
