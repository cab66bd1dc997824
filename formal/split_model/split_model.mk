# Memory model proof of the split-bank derivative

# Kit model proof
# proof-split-model proves by induction, with no bound on the length of the run, that the memory model
# of the wrapper proof contains the kit's behavioral model of each macro that it stands for, the
# 512 x 64 macro of the block's wrapper and the 256 x 64 macro of the split halves. The kit's cell and
# core models are read where the kit installs them, in their functional view, and the wrapper proof's
# cell for the same macro takes the same pins in every cycle, with A_BIST_EN low and the other BIST
# pins free. Both are clocked through one gate cell with a free enable, which is read as a clock
# enable. The model's free word is driven from the word that the kit loads into its read register.
# Both cells then give the same A_DOUT in every cycle, and the model's tracked word equals the kit
# array's word at the tracked address, which is free in the first step and held after it. The kit's
# array and read register start arbitrary, and the model's tracked word and output start as the kit's.
# The kit's array stays one memory, which the solver holds as an array of 512 or 256 words in place of
# 32,768 or 16,384 flops. A cover run for each size reaches a read after a masked write to the tracked
# word, a masked write that reads through, and a read of an untracked word. The four runs take about
# a second each.
# proof-split-model-fail runs copies of the model with planted faults, at both sizes, and passes only
# when each copy fails its own assertion with a trace in a run from the start: a tracked word that
# misses writes without a read, a masked bit written, a write that reads through the old word, a read
# while the memory is disabled, and an address compare that ignores the top bit.
SPLIT_MODEL_DIR := $(abspath build/pembina_tde_150_split/formal/split_model)
SPLIT_MODEL_SOURCES := $(SPLIT_MODEL_DIR)/sources
SPLIT_MODEL_JOB := $(SPLIT_MODEL_DIR)/split_model
SPLIT_MODEL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SPLIT_MODEL_CELLS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SPLIT_MODEL_CORE := RM_IHPSG13_1P_core_behavioral_bm_bist
SPLIT_MODEL_MODEL := formal/split_wrapper/sram_model.sv
SPLIT_MODEL_SIZES := 512 256
SPLIT_MODEL_PROOFS := prove_512 prove_256 reach_512 reach_256
SPLIT_MODEL_FAULTS := missed_write masked_bit_written old_word_through read_while_disabled address_bit_ignored

.PHONY: proof-split-model proof-split-model-fail split-model-sources

# Copy the kit's models without their celldefine lines
split-model-sources:
	mkdir -p $(SPLIT_MODEL_SOURCES)
	cp $(SPLIT_MODEL_KIT)/$(SPLIT_MODEL_CORE).v $(SPLIT_MODEL_SOURCES)/$(SPLIT_MODEL_CORE).v
	for cell in $(SPLIT_MODEL_CELLS); do \
	  sed '/^`celldefine$$/d; /^`endcelldefine$$/d' $(SPLIT_MODEL_KIT)/$$cell.v > $(SPLIT_MODEL_SOURCES)/$$cell.v || exit 1; \
	  test $$(diff $(SPLIT_MODEL_KIT)/$$cell.v $(SPLIT_MODEL_SOURCES)/$$cell.v | grep -c '^[<>]') -eq 2 || exit 1; \
	  test $$(diff $(SPLIT_MODEL_KIT)/$$cell.v $(SPLIT_MODEL_SOURCES)/$$cell.v | grep -c '^< `\(end\)\?celldefine$$') -eq 2 || exit 1; \
	  echo "sources: $$cell read from the kit without its two celldefine lines"; \
	done
	sed 's/^module RM_IHPSG13_1P_/module model_RM_IHPSG13_1P_/' formal/split_wrapper/macro_cells.sv \
	  > $(SPLIT_MODEL_SOURCES)/macro_cells.sv
	test $$(grep -c '^module model_RM_IHPSG13_1P_' $(SPLIT_MODEL_SOURCES)/macro_cells.sv) -eq 2
	sed 's/^      if (tracked) begin/      if (tracked \&\& A_REN) begin/' \
	  $(SPLIT_MODEL_MODEL) > $(SPLIT_MODEL_SOURCES)/sram_model_missed_write.sv
	! cmp -s $(SPLIT_MODEL_MODEL) $(SPLIT_MODEL_SOURCES)/sram_model_missed_write.sv
	sed "s/| (A_DIN & A_BM);/| (A_DIN \& (A_BM | 64'd1));/" \
	  $(SPLIT_MODEL_MODEL) > $(SPLIT_MODEL_SOURCES)/sram_model_masked_bit_written.sv
	! cmp -s $(SPLIT_MODEL_MODEL) $(SPLIT_MODEL_SOURCES)/sram_model_masked_bit_written.sv
	sed 's/A_DOUT <= tracked ? written_word : untracked_word;/A_DOUT <= tracked ? tracked_word : untracked_word;/' \
	  $(SPLIT_MODEL_MODEL) > $(SPLIT_MODEL_SOURCES)/sram_model_old_word_through.sv
	! cmp -s $(SPLIT_MODEL_MODEL) $(SPLIT_MODEL_SOURCES)/sram_model_old_word_through.sv
	sed 's/end else if (A_MEN && A_REN) begin/end else if (A_REN) begin/' \
	  $(SPLIT_MODEL_MODEL) > $(SPLIT_MODEL_SOURCES)/sram_model_read_while_disabled.sv
	! cmp -s $(SPLIT_MODEL_MODEL) $(SPLIT_MODEL_SOURCES)/sram_model_read_while_disabled.sv
	sed 's/= A_ADDR == tracked_address;/= A_ADDR[ADDRESS_BITS-2:0] == tracked_address[ADDRESS_BITS-2:0];/' \
	  $(SPLIT_MODEL_MODEL) > $(SPLIT_MODEL_SOURCES)/sram_model_address_bit_ignored.sv
	! cmp -s $(SPLIT_MODEL_MODEL) $(SPLIT_MODEL_SOURCES)/sram_model_address_bit_ignored.sv

# Run one task at a time, as for the wrapper proof.
proof-split-model: split-model-sources
	for task in $(SPLIT_MODEL_PROOFS); do \
	  (cd formal/split_model && sby -f -d $(SPLIT_MODEL_JOB)_$$task split_model.sby $$task) > /dev/null; \
	  echo "proof: $$task $$(cat $(SPLIT_MODEL_JOB)_$$task/status 2>/dev/null || echo 'gave no status')"; \
	  grep -q '^PASS ' $(SPLIT_MODEL_JOB)_$$task/status || exit 1; \
	done
	for words in $(SPLIT_MODEL_SIZES); do \
	  grep 'successful proof by k-induction' $(SPLIT_MODEL_JOB)_prove_$$words/logfile.txt || exit 1; \
	  grep 'summary: *reached cover statement' $(SPLIT_MODEL_JOB)_reach_$$words/logfile.txt || exit 1; \
	  test $$(grep -c 'summary: *reached cover statement' $(SPLIT_MODEL_JOB)_reach_$$words/logfile.txt) -eq 3 || exit 1; \
	done

proof-split-model-fail: split-model-sources
	for fault in $(SPLIT_MODEL_FAULTS); do \
	  for words in $(SPLIT_MODEL_SIZES); do \
	    task=$${fault}_$$words; \
	    (cd formal/split_model && sby -f -d $(SPLIT_MODEL_JOB)_$$task split_model.sby $$task) > /dev/null; \
	    echo "proof: $$task $$(cat $(SPLIT_MODEL_JOB)_$$task/status 2>/dev/null || echo 'gave no status')"; \
	    grep -q '^FAIL ' $(SPLIT_MODEL_JOB)_$$task/status || exit 1; \
	    test -s $(SPLIT_MODEL_JOB)_$$task/engine_0/trace.vcd || exit 1; \
	  done; \
	done
	for words in $(SPLIT_MODEL_SIZES); do \
	  grep 'summary: *failed assertion.*word_equal' $(SPLIT_MODEL_JOB)_missed_write_$$words/logfile.txt || exit 1; \
	  grep 'summary: *failed assertion.*word_equal' $(SPLIT_MODEL_JOB)_masked_bit_written_$$words/logfile.txt || exit 1; \
	  grep 'summary: *failed assertion.*read_equal' $(SPLIT_MODEL_JOB)_old_word_through_$$words/logfile.txt || exit 1; \
	  grep 'summary: *failed assertion.*read_equal' $(SPLIT_MODEL_JOB)_read_while_disabled_$$words/logfile.txt || exit 1; \
	  grep 'summary: *failed assertion.*word_equal' $(SPLIT_MODEL_JOB)_address_bit_ignored_$$words/logfile.txt || exit 1; \
	done
