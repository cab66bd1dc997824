# Read gate check of the split-bank derivative

# Planted read gate fault
# The bench runs a copy of the derivative whose read gate takes its enable from read_valid, one cycle
# after the load, on the partial-load run and in the simulator's four-state run. It passes only when
# both runs fail and name read_gate_open, the accumulator's check of the read gate. The check that it
# replaced, pix_valid || !accept_event, passes on this copy, because accept_event contains pix_valid.
SPLIT_READ_GATE_FAULT_DIR := $(SPLIT_BENCH_DIR)/read_gate_fault
SPLIT_READ_GATE_CHECK := read_gate_open

.PHONY: bench-split-read-gate-fail split-read-gate-fault-sources

split-read-gate-fault-sources:
	mkdir -p $(SPLIT_READ_GATE_FAULT_DIR)
	sed '/u_read_gate (/,/);/ s/^    \.enable    (pix_valid),$$/    .enable    (read_valid),/' \
	  split/rtl/tde_accumulator.sv > $(SPLIT_READ_GATE_FAULT_DIR)/tde_accumulator.sv
	test $$(diff split/rtl/tde_accumulator.sv $(SPLIT_READ_GATE_FAULT_DIR)/tde_accumulator.sv | grep -c '^>') -eq 1
	grep -q '$(SPLIT_READ_GATE_CHECK): assert property' $(SPLIT_READ_GATE_FAULT_DIR)/tde_accumulator.sv
	$(call SPLIT_DESIGN_WITH,$(SPLIT_DESIGN),split/rtl/tde_accumulator.sv,$(SPLIT_READ_GATE_FAULT_DIR)/tde_accumulator.sv,$(SPLIT_READ_GATE_FAULT_DIR)/design.json)

bench-split-read-gate-fail: split-read-gate-fault-sources
	DESIGN_FILE=$(SPLIT_READ_GATE_FAULT_DIR)/design.json BENCH_BUILD=$(SPLIT_READ_GATE_FAULT_DIR)/bench \
	  BENCH_RUNS="test=partial" FOUR_STATE_RUN=+test=partial BENCH_EXPECT_ERROR=$(SPLIT_READ_GATE_CHECK) \
	  $(BENCH_COMMAND)
