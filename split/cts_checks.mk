# Clock tree checks of the split-bank derivative seen to fail

.PHONY: cts-root-shift-fail cts-read-final-fail

# The clock tree stage must stop when the root sizing moves a capture clock
# late against its launch clock by more than the hold margin less sign-off's
# hold goal (review row R70). The stage runs on a copy of the placed layout,
# and after the sizing it takes clkbuf_leaf_1_clk, the buffer ahead of the
# sweep's unit gate, one buffer further down than the sizing took it (from
# 8x to 4x). That moved the sweep's registers 0.072 ns late against the
# register file's at the fast corner, and hold there fell to 0.027 ns.
CTS_ROOT_SHIFT_DIR := $(RESULTS_DIR)/cts_root_shift
CTS_ROOT_SHIFT_BUFFER := clkbuf_leaf_1_clk

cts-root-shift-fail: $(RESULTS_DIR)/3_place.odb
	@test "$(GRADE)" = 150split || { echo "$@ runs with GRADE=150split"; exit 1; }
	rm -rf $(CTS_ROOT_SHIFT_DIR) && mkdir -p $(CTS_ROOT_SHIFT_DIR)
	cp $< $(CTS_ROOT_SHIFT_DIR)/3_place.odb
	! CTS_ROOT_SHIFT=$(CTS_ROOT_SHIFT_BUFFER) RESULTS_DIR=$(CTS_ROOT_SHIFT_DIR) REPORTS_DIR=$(CTS_ROOT_SHIFT_DIR) \
	  $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/cts.tcl) > $(CTS_ROOT_SHIFT_DIR)/cts.log 2>&1
	grep '$(CTS_ROOT_SHIFT_BUFFER): sized to sg13g2_buf_4 for a planted shift' $(CTS_ROOT_SHIFT_DIR)/cts.log
	grep 'root sizing shifts [0-9]* hold paths beyond the bound of 0.050 ns' $(CTS_ROOT_SHIFT_DIR)/cts.log

# The stage must also stop on an SRAM read below the margin after the late
# capture step has delayed its capture clock (review row R71). The check's
# margin is raised to 0.3 ns, above the catalog's 0.217 ns behind its one
# delay buffer and below every other read, so that the catalog's read alone
# is judged under it.
CTS_READ_FINAL_DIR := $(RESULTS_DIR)/cts_read_final

cts-read-final-fail: $(RESULTS_DIR)/3_place.odb
	@test "$(GRADE)" = 150split || { echo "$@ runs with GRADE=150split"; exit 1; }
	rm -rf $(CTS_READ_FINAL_DIR) && mkdir -p $(CTS_READ_FINAL_DIR)
	cp $< $(CTS_READ_FINAL_DIR)/3_place.odb
	! CTS_READ_MARGIN=0.3 RESULTS_DIR=$(CTS_READ_FINAL_DIR) REPORTS_DIR=$(CTS_READ_FINAL_DIR) \
	  $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/cts.tcl) > $(CTS_READ_FINAL_DIR)/cts.log 2>&1
	grep 'SRAM reads below the margin of 0.3 ns after the late capture step: u_matcher.u_catalog.u_macro at' \
	  $(CTS_READ_FINAL_DIR)/cts.log
	! grep 'with no late capture:' $(CTS_READ_FINAL_DIR)/cts.log
