# Scan capture check

# The grades' netlists keep two ring node flops under their release 1.2 names, which the list of
# changed registers of release 1.4 maps. Every block's final netlist holds the fixed RTL, and its chains
# are those of the record that the ring release fix writes.
SCAN_CAPTURE := python3 flow/checks/scan_capture.py
SCAN_CAPTURE_OPTIONS = --design $(RING_RELEASE_DESIGN_FILE) --chains $(SCAN_CHAIN_RECORD) \
  $(if $(filter 150split,$(GRADE)),,--renamed $(METAL_FIX_DIR)/changed_registers.txt)
SCAN_CAPTURE_FAIL_DIR = $(OWN_CHECKS_DIR)/scan_capture_fail

OWN_CHECKS += scan-capture

.PHONY: scan-capture scan-capture-fail scan-capture-self-test

scan-capture:
	$(SCAN_CAPTURE) --self-test
	$(SCAN_CAPTURE) $(SCAN_CAPTURE_OPTIONS) $(OWN_NETLIST)

# Case alone, without a layout
scan-capture-self-test:
	$(SCAN_CAPTURE) --self-test

# Planted faults, each in a copy of the netlist
# The reset bypass of u_rst_sync tied to the synchronizer must fail the capture after a rst_n pulse, and
# the clock gate with the most flops among those that the RTL keeps closed, tied open, must fail the
# capture with the resets inactive. The target passes only when both runs end with exit 1 and report
# their capture as failed.
SCAN_CAPTURE_FAULT = { $(SCAN_CAPTURE) --plant $(1) $(SCAN_CAPTURE_OPTIONS) $(OWN_NETLIST); echo "exit $$?"; } 2>&1 \
  | tee $(SCAN_CAPTURE_FAIL_DIR)/$(1).log; grep -q '^exit 1$$' $(SCAN_CAPTURE_FAIL_DIR)/$(1).log

scan-capture-fail:
	mkdir -p $(SCAN_CAPTURE_FAIL_DIR)
	$(call SCAN_CAPTURE_FAULT,reset-bypass)
	grep '^check capture clk after a rst_n pulse: .*: FAIL$$' $(SCAN_CAPTURE_FAIL_DIR)/reset-bypass.log
	$(call SCAN_CAPTURE_FAULT,gate-open)
	grep '^check capture clk, resets inactive: .*: FAIL$$' $(SCAN_CAPTURE_FAIL_DIR)/gate-open.log
