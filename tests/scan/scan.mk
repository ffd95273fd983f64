# Scan shift test on the latest netlist of the flow, in $(BUILD_DIR)/scan

.PHONY: scan-shift

scan-shift: place
	FLOW_DIR=$(FLOW_DIR) SCAN_BUILD=$(BUILD_DIR)/scan$(CONFIG_SUBDIR) bash tests/scan/run.sh
