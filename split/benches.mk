# Benches of the split-bank derivative

# The targets name their design files, so they give the same runs under every GRADE. Both are the
# released RTL, with the ring release fix.
SPLIT_DESIGN := eco/ring_release/design_150_split.json
SPLIT_REFERENCE_DESIGN := eco/ring_release/design_150.json
SPLIT_BENCH_DIR := build/pembina_tde_150_split/benches

.PHONY: bench-split bench-ring-reset-split compare-split-outputs split-fault-sources bench-split-capture-fault \
  split-capture-fault-sources split-checks-design

# Copy a design file with one source replaced: design file, source, replacement, new design file
SPLIT_DESIGN_WITH = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  files = [sys.argv[3] if name == sys.argv[2] else name for name in design["files"]]; \
  assert files != design["files"], "no file replaced"; design["files"] = files; \
  json.dump(design, open(sys.argv[4], "w"), indent=2)' $(1) $(2) $(3) $(4)

# Locked testbench with the bank slice capture checks
# Sign-off's bench must reach the design at its ports alone, so the checks stay out of its design file.
# The derivative's own benches run a copy of it with the checks among the bench files, which binds them
# to the four slices in every run.
SPLIT_CHECKS_DESIGN := $(SPLIT_BENCH_DIR)/design_checks.json
SLICE_CHECKS := tb/tde_bank_slice_checks.sv

split-checks-design:
	mkdir -p $(SPLIT_BENCH_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  assert sys.argv[2] not in design["bench"]["files"], "checks already listed"; \
	  design["bench"]["files"].append(sys.argv[2]); json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(SPLIT_DESIGN) $(SLICE_CHECKS) $(SPLIT_CHECKS_DESIGN)

bench-split: split-checks-design
	DESIGN_FILE=$(SPLIT_CHECKS_DESIGN) BENCH_BUILD=$(SPLIT_BENCH_DIR)/bench $(BENCH_COMMAND)

# Capture checks seen to fail
# A copy of the bank slice that also captures in the cycle after a write must fail the capture checks.
# The bank's output holds its last read through a write, so the copy captures the word that it already
# holds and the bench alone does not see the fault.
SPLIT_CAPTURE_FAULT_DIR := $(SPLIT_BENCH_DIR)/capture_fault
SPLIT_CAPTURE_FAULT_RUNS := test=partial test=crowded

split-capture-fault-sources: split-checks-design
	mkdir -p $(SPLIT_CAPTURE_FAULT_DIR)
	sed 's/^      capture_enable <= event_read | window_read;$$/      capture_enable <= event_read | window_read | event_write;/' \
	  rtl/tde_bank_slice.sv > $(SPLIT_CAPTURE_FAULT_DIR)/tde_bank_slice.sv
	! cmp -s rtl/tde_bank_slice.sv $(SPLIT_CAPTURE_FAULT_DIR)/tde_bank_slice.sv
	$(call SPLIT_DESIGN_WITH,$(SPLIT_CHECKS_DESIGN),rtl/tde_bank_slice.sv,$(SPLIT_CAPTURE_FAULT_DIR)/tde_bank_slice.sv,$(SPLIT_CAPTURE_FAULT_DIR)/design.json)

bench-split-capture-fault: split-capture-fault-sources
	DESIGN_FILE=$(SPLIT_CAPTURE_FAULT_DIR)/design.json BENCH_BUILD=$(SPLIT_CAPTURE_FAULT_DIR)/bench \
	  BENCH_RUNS="$(SPLIT_CAPTURE_FAULT_RUNS)" FOUR_STATE_RUN=+test=partial BENCH_EXPECT_ERROR=capture_only_after_read \
	  $(BENCH_COMMAND)

# Reset races between the ring and the core, with the capture checks

bench-ring-reset-split:
	RING_RESET_BUILD=$(SPLIT_BENCH_DIR)/ring_reset $(RING_RESET_COMMAND) $(RING_RESET_BENCH) --with $(SLICE_CHECKS) \
	  $(SPLIT_DESIGN)

# Outputs and bank reads against the 150 MHz grade
# Every run of the locked testbench is simulated on the 150 MHz grade's RTL and on the derivative, with a
# recorder bound to the block that samples every output port at each rising edge of both clocks. At each
# clk edge it also records the read data of each bank wrapper that was read at the edge before, which is
# the word that the bank's slice captures. The comparison takes the port list from the block's declaration
# and fails on any differing sample or bank word, on a missing, short or unreadable trace, and when no
# run recorded a bank read. Its self-test spoils copies of one trace and must see each fail.
# Two planted faults follow, each on two runs. In the first, the derivative's read data follow the
# current address in place of the read's, and the comparison must find that copy different.
# The copy fails the bench, and most of its other runs go on to the bench's time limits with traces of
# up to 400 MB. In the second, bit 0 of the high halves' write data is stuck at 0, so counts of cells in
# words 256 to 511 of lane 0 stay at 0. Its outputs must stay equal and its bank reads must differ, a
# fault that only the bank words show.
OUTPUT_RECORDER := tb/tde_output_recorder.sv
SPLIT_TRACE_DIR := $(SPLIT_BENCH_DIR)/output_traces
SPLIT_FAULT_DIR := $(SPLIT_BENCH_DIR)/planted_fault
SPLIT_FAULT_RUNS := test_partial test_crowded
SPLIT_BANK_FAULT_DIR := $(SPLIT_BENCH_DIR)/planted_bank_fault
SPLIT_BANK_FAULT_RUNS := test_workload test_partial
SPLIT_COMPARE := python3 split/compare_outputs.py --reference-design $(SPLIT_REFERENCE_DESIGN) \
  --reference $(SPLIT_TRACE_DIR)/release_1_4

split-fault-sources:
	mkdir -p $(SPLIT_FAULT_DIR)
	sed 's/^  assign rdata = read_high ? rdata_high : rdata_low;$$/  assign rdata = addr[8] ? rdata_high : rdata_low;/' \
	  split/rtl/tde_sram_512x64.sv > $(SPLIT_FAULT_DIR)/tde_sram_512x64.sv
	! cmp -s split/rtl/tde_sram_512x64.sv $(SPLIT_FAULT_DIR)/tde_sram_512x64.sv
	$(call SPLIT_DESIGN_WITH,$(SPLIT_DESIGN),split/rtl/tde_sram_512x64.sv,$(SPLIT_FAULT_DIR)/tde_sram_512x64.sv,$(SPLIT_FAULT_DIR)/design.json)
	mkdir -p $(SPLIT_BANK_FAULT_DIR)
	sed '/u_macro_high (/,/);/ s/^    \.A_DIN       (wdata),$$/    .A_DIN       ({wdata[63:1], 1'"'"'b0}),/' \
	  split/rtl/tde_sram_512x64.sv > $(SPLIT_BANK_FAULT_DIR)/tde_sram_512x64.sv
	test $$(diff split/rtl/tde_sram_512x64.sv $(SPLIT_BANK_FAULT_DIR)/tde_sram_512x64.sv | grep -c '^>') -eq 1
	$(call SPLIT_DESIGN_WITH,$(SPLIT_DESIGN),split/rtl/tde_sram_512x64.sv,$(SPLIT_BANK_FAULT_DIR)/tde_sram_512x64.sv,$(SPLIT_BANK_FAULT_DIR)/design.json)

compare-split-outputs: split-fault-sources
	$(OUTPUT_TRACE_COMMAND) --recorder $(OUTPUT_RECORDER) --out $(SPLIT_TRACE_DIR)/release_1_4 $(SPLIT_REFERENCE_DESIGN)
	$(OUTPUT_TRACE_COMMAND) --recorder $(OUTPUT_RECORDER) --out $(SPLIT_TRACE_DIR)/split $(SPLIT_DESIGN)
	$(SPLIT_COMPARE) --candidate-design $(SPLIT_DESIGN) --candidate $(SPLIT_TRACE_DIR)/split \
	  --self-test $(SPLIT_TRACE_DIR)/self_test
	$(SPLIT_COMPARE) --candidate-design $(SPLIT_DESIGN) --candidate $(SPLIT_TRACE_DIR)/split
	$(OUTPUT_TRACE_COMMAND) --allow-bench-fail --recorder $(OUTPUT_RECORDER) --out $(SPLIT_TRACE_DIR)/planted_fault \
	  $(addprefix --only ,$(SPLIT_FAULT_RUNS)) $(SPLIT_FAULT_DIR)/design.json
	$(SPLIT_COMPARE) --candidate-design $(SPLIT_FAULT_DIR)/design.json --candidate $(SPLIT_TRACE_DIR)/planted_fault \
	  $(addprefix --only ,$(SPLIT_FAULT_RUNS)) --expect-difference
	$(OUTPUT_TRACE_COMMAND) --allow-bench-fail --recorder $(OUTPUT_RECORDER) --out $(SPLIT_TRACE_DIR)/planted_bank_fault \
	  $(addprefix --only ,$(SPLIT_BANK_FAULT_RUNS)) $(SPLIT_BANK_FAULT_DIR)/design.json
	$(SPLIT_COMPARE) --candidate-design $(SPLIT_BANK_FAULT_DIR)/design.json --candidate $(SPLIT_TRACE_DIR)/planted_bank_fault \
	  $(addprefix --only ,$(SPLIT_BANK_FAULT_RUNS)) --expect-difference banks

# Group gate checks on a planted fault
# The bench runs a copy of the derivative whose product enable is taken one cycle late from in_valid, on
# the partial-load run and in the simulator's four-state run. It passes only when both runs fail and
# name the check of the product gate in the aspect corrector, which fires before any output differs.
SPLIT_GATE_FAULT_DIR := $(SPLIT_BENCH_DIR)/gate_fault
SPLIT_GATE_FAULT_CHECK = tde_aspect.sv:$(shell grep -n 'disable iff (!rst_n) product_enable_q' split/rtl/tde_aspect.sv | cut -d: -f1)

.PHONY: bench-split-gates-fail

bench-split-gates-fail:
	mkdir -p $(SPLIT_GATE_FAULT_DIR)
	sed 's/product_enable_q <= in_valid_next & ~in_mark_next;/product_enable_q <= in_valid \& ~in_mark;/' \
	  split/rtl/tde_aspect.sv > $(SPLIT_GATE_FAULT_DIR)/tde_aspect.sv
	! cmp -s split/rtl/tde_aspect.sv $(SPLIT_GATE_FAULT_DIR)/tde_aspect.sv
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  files = [sys.argv[3] if name == sys.argv[2] else name for name in design["files"]]; \
	  assert files != design["files"], "no file replaced"; design["files"] = files; \
	  design["bench"]["plusargs"] = ["+test=partial"]; json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	  $(SPLIT_DESIGN) split/rtl/tde_aspect.sv $(SPLIT_GATE_FAULT_DIR)/tde_aspect.sv $(SPLIT_GATE_FAULT_DIR)/design.json
	! DESIGN_FILE=$(SPLIT_GATE_FAULT_DIR)/design.json BENCH_BUILD=$(SPLIT_GATE_FAULT_DIR)/bench FOUR_STATE_RUN=+test=partial \
	  $(BENCH_COMMAND) > $(SPLIT_GATE_FAULT_DIR)/bench.log 2>&1
	grep -E '^(PASS|FAIL)|passed' $(SPLIT_GATE_FAULT_DIR)/bench.log
	grep -q '^0 passed, 2 failed$$' $(SPLIT_GATE_FAULT_DIR)/bench.log
	grep -l '$(SPLIT_GATE_FAULT_CHECK)' $(SPLIT_GATE_FAULT_DIR)/bench/verilator_test_partial.log $(SPLIT_GATE_FAULT_DIR)/bench/$(BENCH_FOUR_STATE_LOG)
	test $$(grep -l '$(SPLIT_GATE_FAULT_CHECK)' $(SPLIT_GATE_FAULT_DIR)/bench/verilator_test_partial.log \
	  $(SPLIT_GATE_FAULT_DIR)/bench/$(BENCH_FOUR_STATE_LOG) | wc -l) -eq 2
