# Tools of the flow

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
export SYNTHESIS ROUTER SIMULATOR EQUIVALENCE

# Synthesis
SYNTH_COMMAND := $(SYNTHESIS) tools/synth.tcl

# RTL lint
# Kit cells and macros are declared by their ports alone, as black boxes.
LINT_COMMAND = $(SYNTHESIS) lint --rules chip --top $(DESIGN_NAME) --empty-blackboxes \
  --ours tools/lint_cells.sv $(RTL_FILES)

# Repair hooks that the layout scripts source, for options of the router's own
ROUTER_HOOKS := tools/router_hooks.tcl
export ROUTER_HOOKS

# Check hooks that the metal fix stages source, for checks of the router's own
CHECK_HOOKS := tools/check_hooks.tcl
export CHECK_HOOKS

# Layout stages, one session each
LAYOUT_COMMAND = $(ROUTER) -exit -no_init -no_splash -threads $(NUM_CORES) $(1)

# Checks on a layout
# The session stops at a constraint that names nothing, and ends with an error when a check fails.
LAYOUT_CHECK_COMMAND = $(ROUTER) --run-record $(2) --no-guess -exit -no_init -no_splash -threads $(NUM_CORES) $(1)

# Equivalence of a layout netlist with the RTL
EQUIV_COMMAND = python3 tools/equiv.py $(1)

# Register by register comparison of two netlists
# The folder holds the pair in in/golden.v and in/candidate.v, and gets the differing points in points.json.
RELEASE_COMPARE_COMMAND = python3 tools/compare_release.py $(1)

# Testbench runs
BENCH_COMMAND := tools/run_bench.sh
# Log of the bench's four-state run, which FOUR_STATE_RUN picks
BENCH_FOUR_STATE_LOG := poppy.log

# Reset race bench runs, one for each design file given
RING_RESET_COMMAND := tools/run_ring_reset.sh

# Output traces of the testbench runs, one design file a call
OUTPUT_TRACE_COMMAND := tools/run_output_trace.sh

# First line of every view that the router writes
# It names the router's build, so the hand-off copies drop it and put their own generator line first.
VIEW_STAMP_PATTERN := ^\(\# \|\/\* \)generated-by: $(ROUTER)

# Pins of black boxes that a register by register comparison checked
# The folder of the comparison gets their count in box_pins.json.
BOX_PINS_COMMAND = python3 tools/box_pins.py $(1)
