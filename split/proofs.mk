# Proofs of the split-bank derivative

# The targets name their sources and build folder, so they give the same runs under every GRADE.
SPLIT_FORMAL_DIR := $(abspath build/pembina_tde_150_split/formal)
SPLIT_WRAPPER := split/rtl/tde_sram_512x64.sv

# Split wrapper proof
# proof-split-wrapper puts the split wrapper and the block's 512 x 64 wrapper into one miter on the same
# accesses, with every macro of both replaced by one memory model written from the kit's behavioral
# model, and proves by induction, with no bound on the length of the run, that both give the same rdata
# in every cycle after the first read. Each model keeps only the word at one tracked address, which is
# free in the first step and held after it, and returns a free word for every other read. The proof holds
# for every tracked address, and every cycle after the first read follows a read of some address, so
# it covers every word and every cycle. Both memories start equal and arbitrary, and every other register
# of both wrappers, read_high and the macro outputs among them, starts arbitrary. Nothing is claimed
# before the first read, because the block's wrapper gives unknown data until then. The proof also shows
# that the split wrapper enables only the addressed half, clocks it only in the cycles of its requests,
# passes address, data, mask and delay select as the 512 x 64 wrapper does, and holds the BIST port off.
# The gate cells are read as clock enables, and each model counts its clock edges. A cover run then
# reaches back-to-back reads across the halves in both orders and a read after a masked write followed
# by an idle cycle, each ending in a compared read of the tracked word. Both take a few seconds.
# proof-split-wrapper-fail runs copies of the split wrapper with planted faults, without the relations
# that the induction needs, and passes only when each copy fails its own property in a run from the
# start: read data selected by the current address, read_high loading in every cycle, read_high loading
# on writes too, and writes that enable both halves (on rdata and on the half enables), the high
# half clocked in every cycle, and the low half reading on its writes as well. The last is the mutant
# that the sign-off's mutant check leaves alive: the macro then shows the written word, which the slices
# never capture, since they capture only in the cycle after a read.
SPLIT_WRAPPER_SOURCES := $(SPLIT_FORMAL_DIR)/split_wrapper_sources
SPLIT_WRAPPER_JOB := $(SPLIT_FORMAL_DIR)/split_wrapper
SPLIT_WRAPPER_RENAME := s/^module tde_sram_512x64 /module tde_sram_512x64_split /
SPLIT_WRAPPER_PROOFS := prove reach
SPLIT_WRAPPER_FAULTS := current_address select_every_cycle select_on_write both_halves_write_data \
  both_halves_write_pins ungated_high read_on_write

.PHONY: proof-split-wrapper proof-split-wrapper-fail split-wrapper-sources

split-wrapper-sources:
	mkdir -p $(SPLIT_WRAPPER_SOURCES)
	sed '$(SPLIT_WRAPPER_RENAME)' $(SPLIT_WRAPPER) > $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split.sv
	grep -q '^module tde_sram_512x64_split ' $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split.sv
	sed '$(SPLIT_WRAPPER_RENAME); s/assign rdata = read_high ? rdata_high : rdata_low;/assign rdata = addr[8] ? rdata_high : rdata_low;/' \
	  $(SPLIT_WRAPPER) > $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_current_address.sv
	! cmp -s $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split.sv $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_current_address.sv
	sed "$(SPLIT_WRAPPER_RENAME); s/if (req && !we) begin/if (1'b1) begin/" \
	  $(SPLIT_WRAPPER) > $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_select_every_cycle.sv
	! cmp -s $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split.sv $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_select_every_cycle.sv
	sed '$(SPLIT_WRAPPER_RENAME); s/if (req && !we) begin/if (req) begin/' \
	  $(SPLIT_WRAPPER) > $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_select_on_write.sv
	! cmp -s $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split.sv $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_select_on_write.sv
	sed '$(SPLIT_WRAPPER_RENAME); s/assign req_low  = req & ~addr\[8\];/assign req_low  = req \& (~addr[8] | we);/; s/assign req_high = req & addr\[8\];/assign req_high = req \& (addr[8] | we);/' \
	  $(SPLIT_WRAPPER) > $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_both_halves_write.sv
	! cmp -s $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split.sv $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_both_halves_write.sv
	sed '$(SPLIT_WRAPPER_RENAME); s/\.A_CLK       (clk_high)/.A_CLK       (clk)/' \
	  $(SPLIT_WRAPPER) > $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_ungated_high.sv
	! cmp -s $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split.sv $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_ungated_high.sv
	sed '$(SPLIT_WRAPPER_RENAME); s/\.A_REN       (req_low \& ~we)/.A_REN       (req_low)/' \
	  $(SPLIT_WRAPPER) > $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_read_on_write.sv
	! cmp -s $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split.sv $(SPLIT_WRAPPER_SOURCES)/tde_sram_512x64_split_read_on_write.sv

# Run one task at a time. With several tasks in one call the prover was seen to hang after a time-out.
proof-split-wrapper: split-wrapper-sources
	for task in $(SPLIT_WRAPPER_PROOFS); do \
	  (cd formal/split_wrapper && sby -f -d $(SPLIT_WRAPPER_JOB)_$$task split_wrapper.sby $$task) > /dev/null; \
	  echo "proof: $$task $$(cat $(SPLIT_WRAPPER_JOB)_$$task/status 2>/dev/null || echo 'gave no status')"; \
	  grep -q '^PASS ' $(SPLIT_WRAPPER_JOB)_$$task/status || exit 1; \
	done
	grep 'successful proof by k-induction' $(SPLIT_WRAPPER_JOB)_prove/logfile.txt
	grep 'reached cover statement' $(SPLIT_WRAPPER_JOB)_reach/logfile.txt
	test $$(grep -c 'summary: *reached cover statement' $(SPLIT_WRAPPER_JOB)_reach/logfile.txt) -eq 3

proof-split-wrapper-fail: split-wrapper-sources
	for task in $(SPLIT_WRAPPER_FAULTS); do \
	  (cd formal/split_wrapper && sby -f -d $(SPLIT_WRAPPER_JOB)_$$task split_wrapper.sby $$task) > /dev/null; \
	  echo "proof: $$task $$(cat $(SPLIT_WRAPPER_JOB)_$$task/status 2>/dev/null || echo 'gave no status')"; \
	  grep -q '^FAIL ' $(SPLIT_WRAPPER_JOB)_$$task/status || exit 1; \
	done
	grep 'summary: *failed assertion.*rdata_equal' $(SPLIT_WRAPPER_JOB)_current_address/logfile.txt
	grep 'summary: *failed assertion.*rdata_equal' $(SPLIT_WRAPPER_JOB)_select_every_cycle/logfile.txt
	grep 'summary: *failed assertion.*rdata_equal' $(SPLIT_WRAPPER_JOB)_select_on_write/logfile.txt
	grep 'summary: *failed assertion.*rdata_equal' $(SPLIT_WRAPPER_JOB)_both_halves_write_data/logfile.txt
	grep 'summary: *failed assertion.*low_enables\|summary: *failed assertion.*high_enables' \
	  $(SPLIT_WRAPPER_JOB)_both_halves_write_pins/logfile.txt
	grep 'summary: *failed assertion.*high_clocked' $(SPLIT_WRAPPER_JOB)_ungated_high/logfile.txt
	grep 'summary: *failed assertion.*rdata_equal' $(SPLIT_WRAPPER_JOB)_read_on_write/logfile.txt

# Comparison of the split bank RTL with release 1.4
# compare-split-rtl synthesizes the release 1.4 RTL of the 150 MHz grade and release 1.5's derivative
# RTL, whose file list split/release15.json keeps, each from its design file without the file that
# declares tde_sram_512x64, so that the four bank wrappers stay black boxes of the same ports in both,
# described by a Liberty model of their own. The two netlists are then compared register by register, as
# releases 1.3 and 1.4 were: every register and clock gate, every output and every input pin of every
# black box, the bank wrappers' 140 each among them, must be equal, and the count of box pins compared
# must be that of the netlists. Before the real comparison the check must find a planted fault, a copy
# of the derivative whose accumulator inverts address bit 0 of u_bank2, and that pin alone different. It
# takes about a minute and a half.
SPLIT_COMPARE_DIR := build/pembina_tde_150_split/compare_release_1_4
SPLIT_COMPARE_NEW_DESIGN := split/release15.json
SPLIT_COMPARE_OLD_DESIGN := eco/metal_fix/design_150.json
SPLIT_COMPARE_BOX := tde_sram_512x64
SPLIT_COMPARE_BOX_LIB := $(abspath formal/split_compare/tde_sram_512x64_box.lib)
SPLIT_COMPARE_CHECK := python3 formal/split_compare/split_compare.py
SPLIT_COMPARE_MISCONNECTED := $(SPLIT_COMPARE_DIR)/misconnected
SPLIT_COMPARE_FAULT_PIN := u_accumulator.u_bank2.addr[0]
SPLIT_COMPARE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(SPLIT_COMPARE_OLD_DESIGN)"))["clocks"][0]["period_ns"])')

# Leave the 512 x 64 macro out of the libraries, since neither netlist holds one.
SPLIT_COMPARE_ENV = RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports CLOCK_PERIOD=$(SPLIT_COMPARE_PERIOD) \
  SDC_FILE=eco/metal_fix/constraints/func.sdc \
  LIB_FILES="$(filter-out %/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib,$(SLOW_LIB_FILES)) $(SPLIT_COMPARE_BOX_LIB)" \
  TYP_LIB_FILES="$(filter-out %/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib,$(TYP_LIB_FILES)) $(SPLIT_COMPARE_BOX_LIB)" \
  ADDITIONAL_LEFS="$(filter-out %/RM_IHPSG13_1P_512x64_c2_bm_bist.lef,$(ADDITIONAL_LEFS))" \
  COMPARE_THREADS=$(NUM_CORES) COMPARE_BUDGET_S=240
SPLIT_COMPARE_SYNTH = mkdir -p $(1) && $(SPLIT_COMPARE_ENV) VERILOG_FILES="$$(cat $(1)/files.txt)" $(SYNTH_COMMAND) > $(1)/synth.log
SPLIT_COMPARE_RUN = $(SPLIT_COMPARE_ENV) $(SPLIT_COMPARE_CHECK) prepare --new $(1)/1_synth.v --old $(SPLIT_COMPARE_DIR)/release_1_4/1_synth.v \
  --box $(SPLIT_COMPARE_BOX) --instances 4 --out $(1)/compare && \
  $(SPLIT_COMPARE_ENV) $(call RELEASE_COMPARE_COMMAND,$(1)/compare) && $(call BOX_PINS_COMMAND,$(1)/compare)

.PHONY: compare-split-rtl

compare-split-rtl:
	@echo "compare: release 1.4 RTL with the bank wrappers as black boxes"
	mkdir -p $(SPLIT_COMPARE_DIR)/release_1_4
	$(SPLIT_COMPARE_CHECK) sources --design $(SPLIT_COMPARE_OLD_DESIGN) --box $(SPLIT_COMPARE_BOX) \
	  > $(SPLIT_COMPARE_DIR)/release_1_4/files.txt
	$(call SPLIT_COMPARE_SYNTH,$(SPLIT_COMPARE_DIR)/release_1_4)
	@echo "compare: planted fault, address bit 0 of u_bank2 inverted in a copy of the accumulator"
	mkdir -p $(SPLIT_COMPARE_MISCONNECTED)
	sed 's/\.addr  (mem_word\[2\]),/.addr  ({mem_word[2][8:1], ~mem_word[2][0]}),/' rtl/tde_accumulator.sv \
	  > $(SPLIT_COMPARE_MISCONNECTED)/tde_accumulator.sv
	! cmp -s rtl/tde_accumulator.sv $(SPLIT_COMPARE_MISCONNECTED)/tde_accumulator.sv
	$(SPLIT_COMPARE_CHECK) sources --design $(SPLIT_COMPARE_NEW_DESIGN) --box $(SPLIT_COMPARE_BOX) \
	  --replace rtl/tde_accumulator.sv=$(SPLIT_COMPARE_MISCONNECTED)/tde_accumulator.sv > $(SPLIT_COMPARE_MISCONNECTED)/files.txt
	$(call SPLIT_COMPARE_SYNTH,$(SPLIT_COMPARE_MISCONNECTED))
	$(call SPLIT_COMPARE_RUN,$(SPLIT_COMPARE_MISCONNECTED))
	$(SPLIT_COMPARE_CHECK) check --folder $(SPLIT_COMPARE_MISCONNECTED)/compare --expect-differing '$(SPLIT_COMPARE_FAULT_PIN)'
	@echo "compare: split bank RTL with the bank wrappers as black boxes"
	mkdir -p $(SPLIT_COMPARE_DIR)/split
	$(SPLIT_COMPARE_CHECK) sources --design $(SPLIT_COMPARE_NEW_DESIGN) --box $(SPLIT_COMPARE_BOX) \
	  > $(SPLIT_COMPARE_DIR)/split/files.txt
	$(call SPLIT_COMPARE_SYNTH,$(SPLIT_COMPARE_DIR)/split)
	@echo "compare: split bank RTL against release 1.4"
	$(call SPLIT_COMPARE_RUN,$(SPLIT_COMPARE_DIR)/split)
	$(SPLIT_COMPARE_CHECK) check --folder $(SPLIT_COMPARE_DIR)/split/compare

# Register-group gate proof
# proof-split-gates puts each changed unit, the aspect corrector and the accumulator, into one miter with
# its release 1.5 RTL on the same inputs, and proves by induction, with no bound on the length of the
# run, that every register of release 1.5 and every output are equal in every cycle, and for the
# accumulator every pin of its four bank wrappers as well. Both copies start in reset, with the
# registers that have no reset equal and arbitrary, and every input is free after the first cycle,
# unit_enable, scan_en and rst_n included. The bank wrappers are stubs that give a free word after
# every edge, the same word to both copies. The gate cells are read as clock enables. The enable
# registers have no counterpart in release 1.5, and the induction holds each to the stage that it
# follows. proof-split-gates-fail runs two copies with a faulty enable, without those relations, and
# passes only when each fails its register comparison in a run from reset: a product enable taken one
# cycle late from in_valid, and a clear enable that resets to 0, so that the word count of the clear
# after reset misses its first cycle. A late enable in the accumulator's event pipeline would show only
# after that clear of 512 cycles, which is too deep for the run.
SPLIT_GATES_SOURCES := $(SPLIT_FORMAL_DIR)/split_gates_sources
SPLIT_GATES_JOB := $(SPLIT_FORMAL_DIR)/split_gates
SPLIT_GATES_PROOFS := aspect_prove accumulator_prove
SPLIT_GATES_FAULTS := aspect_late_product accumulator_closed_clear

.PHONY: proof-split-gates proof-split-gates-fail split-gates-sources

split-gates-sources:
	mkdir -p $(SPLIT_GATES_SOURCES)
	sed 's/^module tde_aspect (/module tde_aspect_release (/' rtl/tde_aspect.sv > $(SPLIT_GATES_SOURCES)/tde_aspect_release.sv
	grep -q '^module tde_aspect_release (' $(SPLIT_GATES_SOURCES)/tde_aspect_release.sv
	sed 's/^module tde_accumulator (/module tde_accumulator_release (/' rtl/tde_accumulator.sv \
	  > $(SPLIT_GATES_SOURCES)/tde_accumulator_release.sv
	grep -q '^module tde_accumulator_release (' $(SPLIT_GATES_SOURCES)/tde_accumulator_release.sv
	sed 's/product_enable_q <= in_valid_next & ~in_mark_next;/product_enable_q <= in_valid \& ~in_mark;/' \
	  split/rtl/tde_aspect.sv > $(SPLIT_GATES_SOURCES)/tde_aspect_late_product.sv
	! cmp -s split/rtl/tde_aspect.sv $(SPLIT_GATES_SOURCES)/tde_aspect_late_product.sv
	sed "s/clear_enable_q <= 1'b1;/clear_enable_q <= 1'b0;/" \
	  split/rtl/tde_accumulator.sv > $(SPLIT_GATES_SOURCES)/tde_accumulator_closed_clear.sv
	! cmp -s split/rtl/tde_accumulator.sv $(SPLIT_GATES_SOURCES)/tde_accumulator_closed_clear.sv

# Run one task at a time, as for the wrapper proof.
proof-split-gates: split-gates-sources
	for task in $(SPLIT_GATES_PROOFS); do \
	  (cd formal/split_gates && sby -f -d $(SPLIT_GATES_JOB)_$$task split_gates.sby $$task) > /dev/null; \
	  echo "proof: $$task $$(cat $(SPLIT_GATES_JOB)_$$task/status 2>/dev/null || echo 'gave no status')"; \
	  grep -q '^PASS ' $(SPLIT_GATES_JOB)_$$task/status || exit 1; \
	  grep 'successful proof by k-induction' $(SPLIT_GATES_JOB)_$$task/logfile.txt || exit 1; \
	done

proof-split-gates-fail: split-gates-sources
	for task in $(SPLIT_GATES_FAULTS); do \
	  (cd formal/split_gates && sby -f -d $(SPLIT_GATES_JOB)_$$task split_gates.sby $$task) > /dev/null; \
	  echo "proof: $$task $$(cat $(SPLIT_GATES_JOB)_$$task/status 2>/dev/null || echo 'gave no status')"; \
	  grep -q '^FAIL ' $(SPLIT_GATES_JOB)_$$task/status || exit 1; \
	  grep 'summary: *failed assertion.*registers_equal' $(SPLIT_GATES_JOB)_$$task/logfile.txt || exit 1; \
	done
