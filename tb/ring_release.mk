# Ring reset released under running packets

RING_RELEASE_BENCH := --top ring_release_tb --bench tb/ring_release_tb.sv
RING_RELEASE_BUILD := build/ring_release
RING_RELEASE_PHASES := 5.0 21.0
RING_RELEASE_DESIGNS := eco/ring_release/design.json eco/ring_release/design_150.json eco/ring_release/design_150_split.json

# Checks that the RTL before the ring release fix fails
# That RTL takes a byte of the tail as a header, changes the bytes that follow it and requests a
# read. The read is requested even where the tail leaves unchanged (byte 0 at edge -4).
RING_RELEASE_OLD_FAILS := \
  --expect-check '[passing header, byte 0 at edge 0] tail forwarded' \
  --expect-check '[passing header, byte 0 at edge 2] tail forwarded' \
  --expect-check '[passing header, byte 0 at edge -4] core request' \
  --expect-check '[own read, byte 0 at edge 2] tail forwarded' \
  --expect-check '[own read, byte 0 at edge 2] core request' \
  --expect-check '[own write, byte 0 at edge 0] core request'

.PHONY: bench-ring-release bench-ring-release-fail

# Run all three blocks at two ring_clk phases
bench-ring-release:
	@for phase in $(RING_RELEASE_PHASES); do \
	  RING_RESET_BUILD=$(RING_RELEASE_BUILD)/phase_$$phase $(RING_RESET_COMMAND) $(RING_RELEASE_BENCH) \
	    --plusarg +ring_phase_ns=$$phase $(RING_RELEASE_DESIGNS) || exit 1; \
	done

bench-ring-release-fail:
	RING_RESET_BUILD=$(RING_RELEASE_BUILD)/metal_fix $(RING_RESET_COMMAND) $(RING_RELEASE_BENCH) \
	  $(RING_RELEASE_OLD_FAILS) \
	  eco/metal_fix/design.json eco/metal_fix/design_150.json split/design.json
