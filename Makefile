# Pembina-TDE build

include flow/config.mk
include tools/tools.mk

RESULTS_DIR := build/$(CONFIG_NAME)
REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs
STAMP_DIR := $(RESULTS_DIR)/stamps
SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml

# Final layout
# Every block hands off the layout of the ring release fix, 13_final. The fix starts from the grades'
# 11_final, the layout of release 1.4's metal fix, which starts from release 1.3's 9_final, the layout
# of the change stage, which in turn starts from the base's 7_final. The derivative's fix starts from
# its base's 7_final (flow/config.mk).
FINAL := $(RESULTS_DIR)/$(FINAL_STAGE)
export FINAL_STAGE

# Netlist that sign-off compares the final layout with: the fixed RTL's
SIGNOFF_NETLIST := $(RESULTS_DIR)/ring_release/1_synth.v

# RTL as the design description lists it
VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
RTL_FILES := $(VERILOG_FILES)

export DESIGN_NAME CONFIG_NAME DESIGN_FILE GRADE CLOCK_PERIOD NUM_CORES PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS
export LIB_FILES SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES CORNERS
export DONT_USE_CELLS SYNTH_DONT_USE_CELLS HOLD_SLACK_MARGIN SDC_FILE SDC_SHIFT_FILE
export RESULTS_DIR REPORTS_DIR LOG_DIR SCRIPTS_DIR VERILOG_FILES

# Variables whose values a stage depends on
SYNTH_ENV := DESIGN_NAME CLOCK_PERIOD LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS SYNTH_DONT_USE_CELLS SDC_FILE
STAGE_ENV := DESIGN_NAME GRADE CLOCK_PERIOD PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES SLOW_LIB_FILES \
  TYP_LIB_FILES FAST_LIB_FILES CORNERS DONT_USE_CELLS HOLD_SLACK_MARGIN SDC_FILE SDC_SHIFT_FILE

STAMP := python3 flow/stamp.py

.PHONY: all lint bench bench-ring-reset bench-ring-reset-fail bench-ring-reset-served-fail model-check synth floorplan place cts route eco final views ci ci-signoff place-checks \
  equiv early floorplan-check floorplan-check-self-test picture signoff clean FORCE

all: final

# Checks on the sources
lint:
	$(LINT_COMMAND)

bench:
	$(BENCH_COMMAND)

# Reset races between the ring and the core (review rows R35 and R44)
# The released RTL must pass at both grades' core periods. Release 1.2 must fail where the late ring reset
# view lets the core perform the last COMMIT a second time, and release 1.3 where it refuses the read
# that follows a read cut after its address within the crossing bound. Both older releases perform a
# read once its address is complete, which +read_on_address tells the bench.
RING_RESET_BENCH := --top ring_reset_race_tb --bench tb/ring_reset_race_tb.sv
RING_RESET_R35 := [ring reset after completion, late capture 2]
RING_RESET_R44 := [cut read after its address, then read]

bench-ring-reset:
	$(RING_RESET_COMMAND) $(RING_RESET_BENCH) eco/ring_release/design.json eco/ring_release/design_150.json

bench-ring-reset-fail:
	$(RING_RESET_COMMAND) $(RING_RESET_BENCH) --plusarg +read_on_address \
	  --expect-check '$(RING_RESET_R35) repeated access' --expect-check '$(RING_RESET_R35) commit_pending' \
	  design.json design_150.json

bench-ring-reset-served-fail:
	$(RING_RESET_COMMAND) $(RING_RESET_BENCH) --plusarg +read_on_address \
	  --expect-check '$(RING_RESET_R44) served' eco/design.json

# Synthesis
synth: $(RESULTS_DIR)/1_synth.v

$(RESULTS_DIR)/1_synth.v: FORCE
	@$(STAMP) $(STAMP_DIR)/synth.json --name synth --log $(LOG_DIR)/synth.log \
	  --inputs $(RTL_FILES) tools/synth.tcl $(STAGE_CONSTRAINTS) --env $(SYNTH_ENV) \
	  --outputs $@ $(RESULTS_DIR)/1_synth_stages -- $(SYNTH_COMMAND)

# Floorplan, pins, scan swap and power grid
floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/1_synth.v FORCE
	@$(STAMP) $(STAMP_DIR)/floorplan.json --name floorplan --log $(LOG_DIR)/floorplan.log \
	  --inputs $< $(wildcard $(STAGE_COMMON) $(FLOORPLAN_SCRIPTS)) $(STAGE_CONSTRAINTS) --env $(STAGE_ENV) \
	  --outputs $@ -- $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/floorplan.tcl)

# Global placement, scan stitch and detailed placement
place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $(STAMP_DIR)/place.json --name place --log $(LOG_DIR)/place.log \
	  --inputs $< $(wildcard $(STAGE_COMMON) $(PLACE_SCRIPTS)) $(STAGE_CONSTRAINTS) --env $(STAGE_ENV) \
	  --outputs $@ $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v \
	  -- $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/place.tcl)

$(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v: $(RESULTS_DIR)/3_place.odb ;

# Clock tree
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb FORCE
	@$(STAMP) $(STAMP_DIR)/cts.json --name cts --log $(LOG_DIR)/cts.log \
	  --inputs $< $(wildcard $(STAGE_COMMON) $(CTS_SCRIPTS)) $(STAGE_CONSTRAINTS) --env $(STAGE_ENV) \
	  --outputs $@ -- $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/cts.tcl)

# Routing
# The derivative keeps its global routes as a stage of their own, so that a
# layout can be judged on them before it is routed in detail.
ifeq ($(GRADE),150split)
ROUTE_START := $(RESULTS_DIR)/5_1_grt.odb

grt: $(RESULTS_DIR)/5_1_grt.odb

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb FORCE
	@$(STAMP) $(STAMP_DIR)/grt.json --name grt --log $(LOG_DIR)/grt.log \
	  --inputs $< $(wildcard $(STAGE_COMMON) $(GRT_SCRIPTS)) $(STAGE_CONSTRAINTS) --env $(STAGE_ENV) \
	  --outputs $@ -- $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/global_route.tcl)
else
ROUTE_START := $(RESULTS_DIR)/4_cts.odb
endif

route: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb: $(ROUTE_START) FORCE
	@$(STAMP) $(STAMP_DIR)/route.json --name route --log $(LOG_DIR)/route.log \
	  --inputs $< $(wildcard $(STAGE_COMMON) $(ROUTE_SCRIPTS)) $(STAGE_CONSTRAINTS) --env $(STAGE_ENV) \
	  --outputs $@ -- $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/route.tcl)

# Repairs on the routed design
eco: $(RESULTS_DIR)/6_eco.odb

$(RESULTS_DIR)/6_eco.odb: $(RESULTS_DIR)/5_route.odb FORCE
	@$(STAMP) $(STAMP_DIR)/eco.json --name eco --log $(LOG_DIR)/eco.log \
	  --inputs $< $(wildcard $(STAGE_COMMON) $(ECO_SCRIPTS) $(ROUTER_HOOKS)) $(STAGE_CONSTRAINTS) --env $(STAGE_ENV) \
	  --outputs $@ -- $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/eco.tcl)

# Fill, final database, DEF and netlist
final: $(RESULTS_DIR)/7_final.odb

$(RESULTS_DIR)/7_final.odb: $(RESULTS_DIR)/6_eco.odb FORCE
	@$(STAMP) $(STAMP_DIR)/final.json --name final --log $(LOG_DIR)/final.log \
	  --inputs $< $(wildcard $(STAGE_COMMON) $(FINAL_SCRIPTS)) $(STAGE_CONSTRAINTS) --env $(STAGE_ENV) \
	  --outputs $@ $(RESULTS_DIR)/7_final.def $(RESULTS_DIR)/7_final.v $(RESULTS_DIR)/7_final.gds \
	  $(RESULTS_DIR)/7_final.spef $(RESULTS_DIR)/7_final_slow.spef $(RESULTS_DIR)/7_final_fast.spef \
	  -- $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/final.tcl)

$(RESULTS_DIR)/7_final.def $(RESULTS_DIR)/7_final.v $(RESULTS_DIR)/7_final.gds: $(RESULTS_DIR)/7_final.odb ;

# Hand-off views
# The abstract, each mode's constraints and each corner's timing model come from sessions of their own,
# because a session with several corners gives every timing model the slow corner's clock-to-output.
VIEWS_DIR := $(RESULTS_DIR)/views
VIEWS := $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc \
  $(VIEWS_DIR)/$(DESIGN_NAME)_capture.sdc $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEWS_SESSION_COMMAND = VIEWS_SESSION=$(1) SDC_FILE=$(METAL_FIX_SDC_FILE) SDC_SHIFT_FILE=$(METAL_FIX_SDC_SHIFT_FILE) \
  SDC_CAPTURE_FILE=$(SDC_CAPTURE_FILE) $(STAMP) $(STAMP_DIR)/views_$(1).json --name views_$(1) \
  --log $(LOG_DIR)/views_$(1).log --inputs $(FINAL).odb $(wildcard $(STAGE_COMMON) $(VIEWS_SCRIPTS)) \
  $(METAL_FIX_CONSTRAINTS) $(2) --env $(STAGE_ENV) FINAL_STAGE VIEWS_SESSION SDC_CAPTURE_FILE --outputs $(3) \
  -- $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/views.tcl)

views: $(VIEWS)

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(FINAL).odb FORCE
	@$(call VIEWS_SESSION_COMMAND,layout,$(FINAL).v $(FINAL).gds,\
	  $@ $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).gds)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(FINAL).odb FORCE
	@$(call VIEWS_SESSION_COMMAND,$*,$(METAL_FIX_SDC_SHIFT_FILE) $(SDC_CAPTURE_FILE) $(FINAL)_slow.spef,$@)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL).odb FORCE
	@$(call VIEWS_SESSION_COMMAND,$*,$(METAL_FIX_SDC_FILE) $(FINAL)_$*.spef,\
	  $@ $(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)

# Bus pin order table
BUS_PIN_TABLE := $(VIEWS_DIR)/$(DESIGN_NAME)_bus_pins.csv

$(BUS_PIN_TABLE): $(FINAL).def FORCE
	python3 flow/checks/bus_pin_order.py --self-test
	python3 flow/checks/bus_pin_order.py

# Hand-off copies
# Each text view that integration reads first is copied with a generator line in place of the router's
# stamp. The committed copies in views/ must equal these, which the sign-off's rebuilt check holds.
HANDOFF_DIR := $(RESULTS_DIR)/handoff
HANDOFF_VIEWS := $(DESIGN_NAME).lef $(foreach corner,$(CORNERS),$(DESIGN_NAME)_$(corner).lib) \
  $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc $(DESIGN_NAME)_capture.sdc $(DESIGN_NAME)_bus_pins.csv
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
GRADE_ARGUMENT := $(if $(filter-out 120,$(GRADE)), GRADE=$(GRADE))
HANDOFF_NOTE = Generated by make handoff$(GRADE_ARGUMENT) with $(1). Refresh $(VIEWS_COMMITTED)/ with make update-views$(GRADE_ARGUMENT).
HANDOFF_COPY = @mkdir -p $(@D); { echo '$(1)'; sed '1{/$(VIEW_STAMP_PATTERN)/d}' $<; } >$@.tmp && mv $@.tmp $@

$(HANDOFF_DIR)/%.lef: $(VIEWS_DIR)/%.lef FORCE
	$(call HANDOFF_COPY,# $(call HANDOFF_NOTE,flow/scripts/views.tcl))

$(HANDOFF_DIR)/%.sdc: $(VIEWS_DIR)/%.sdc FORCE
	$(call HANDOFF_COPY,# $(call HANDOFF_NOTE,flow/scripts/views.tcl))

$(HANDOFF_DIR)/%.lib: $(VIEWS_DIR)/%.lib FORCE
	$(call HANDOFF_COPY,/* $(call HANDOFF_NOTE,flow/scripts/views.tcl) */)

$(HANDOFF_DIR)/%.csv: $(VIEWS_DIR)/%.csv FORCE
	$(call HANDOFF_COPY,# $(call HANDOFF_NOTE,flow/checks/bus_pin_order.py))

# Hand-off to chip integration
# The view checks read the hand-off copies, the built netlist and parasitics, and the committed bus pin order.
.PHONY: handoff update-views

# The fixed RTL's netlist goes with the views, since sign-off compares the layout with it.
handoff: $(HANDOFF_FILES) $(SIGNOFF_NETLIST)
	@$(MAKE) --no-print-directory lef-view liberty-view

update-views: $(HANDOFF_FILES)
	mkdir -p $(VIEWS_COMMITTED)
	cp $(HANDOFF_FILES) $(VIEWS_COMMITTED)/

# Continuous integration
ci:
	python3 flow/ci.py

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_$(CONFIG_NAME)

model-check:
	python3 tests/test_model.py

place-checks: $(RESULTS_DIR)/3_place.odb
	CHECK_SDC=$(SDC_FILE) $(call LAYOUT_CHECK_COMMAND,flow/place_checks.tcl,$(REPORTS_DIR)/place_checks_func.json)
	CHECK_SDC=$(SDC_SHIFT_FILE) $(call LAYOUT_CHECK_COMMAND,flow/place_checks.tcl,$(REPORTS_DIR)/place_checks_shift.json)
ifeq ($(GRADE),150split)
	CHECK_SDC=$(SDC_CAPTURE_FILE) $(call LAYOUT_CHECK_COMMAND,flow/place_checks.tcl,$(REPORTS_DIR)/place_checks_capture.json)
endif

# Capture constraints on the final layout
# The capture constraints name the registers of the release 1.4 RTL, which the grades reach only with
# the metal fix, so their check reads the final layout.
.PHONY: capture-checks

capture-checks: $(FINAL).odb
	CHECK_STAGE=$(FINAL_STAGE) CHECK_SDC=$(SDC_CAPTURE_FILE) \
	  $(call LAYOUT_CHECK_COMMAND,flow/place_checks.tcl,$(REPORTS_DIR)/capture_checks.json)

equiv: $(RESULTS_DIR)/3_place.v
	$(call EQUIV_COMMAND,$<)

# The sign-off configuration describes the fixed block, so the early run takes the final layout.
early: $(FINAL).def
	signoff run $(SIGNOFF_CONFIG) --early $<

# CI holds the derivative's constraints to its placed DEF, whose netlist is the release 1.4 RTL's.
.PHONY: early-placed

early-placed: $(RESULTS_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

floorplan-check: $(RESULTS_DIR)/3_place.def
	python3 flow/checks/check_floorplan.py --self-test
	python3 flow/checks/check_floorplan.py

# Cases alone, without a layout
floorplan-check-self-test:
	python3 flow/checks/check_floorplan.py --self-test

# Picture of the placed block
# The viewer exits with 0 even after an error, so the picture must be newer than its DEF.
picture: $(RESULTS_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/scripts/place_picture.tcl
	test $(REPORTS_DIR)/3_place.png -nt $<

# Own sign-off checks
# Each check first runs on its bad case in tests/cases and must see it fail. The netlist checks take the
# final netlist, or the placed one until routing has run.
OWN_CHECKS_DIR ?= build/own_checks/$(CONFIG_NAME)
OWN_NETLIST = $(firstword $(wildcard $(FINAL).v) $(RESULTS_DIR)/3_place.v)
# The abstract must equal release 1.2's of the same grade, and at 150 MHz the 120 MHz one as well. The
# derivative's outline is its own, so its abstract must have the 120 MHz block's pins on the same edges, in
# the same order along each edge and on the same layers, and match its own committed bus pin order. It
# must also equal release 1.5's abstract byte for byte, but for the antenna figures of its pins, which
# follow the routing behind each pin.
ifeq ($(GRADE),150split)
LEF_VIEW_OPTIONS := --same-pins-as views/$(DESIGN_NAME).lef --table $(VIEWS_COMMITTED)/$(DESIGN_NAME)_bus_pins.csv \
  --exact split/reference/pembina_tde.lef
else
LEF_REFERENCES := $(LEF_REFERENCE) $(patsubst views%,eco/metal_fix/reference%,$(VIEWS_COMMITTED))/$(DESIGN_NAME).lef
LEF_VIEW_OPTIONS := $(foreach reference,$(LEF_REFERENCES),--reference $(reference))
endif
OWN_CHECKS := scan-shift reset-xstate gated-flops sram-hold power-ratio no-topmetal2 lef-view liberty-view
export OWN_CHECKS_DIR

.PHONY: own-checks $(OWN_CHECKS) power-view power-stage clock-power cts-read-check-fail power-checks-self-test

# The ring release fix adds two flops to chain 7, which its stage writes into a record of its own.
SCAN_CHAIN_RECORD = $(firstword $(wildcard $(RESULTS_DIR)/12_scan_chains.txt) $(RESULTS_DIR)/3_scan_chains.txt)

scan-shift:
	python3 flow/checks/scan_shift.py --self-test
	python3 flow/checks/scan_shift.py --chains $(SCAN_CHAIN_RECORD) $(OWN_NETLIST)

# The RTL half runs the released RTL, with the ring release fix.
reset-xstate:
	python3 flow/checks/reset_xstate.py --self-test
	DESIGN_FILE=$(RING_RELEASE_DESIGN_FILE) python3 flow/checks/reset_xstate.py

gated-flops:
	python3 flow/checks/gated_flops.py --self-test
	python3 flow/checks/gated_flops.py $(OWN_NETLIST)

sram-hold:
	python3 flow/checks/sram_hold.py --self-test
	python3 flow/checks/sram_hold.py $(FINAL).v

power-ratio:
	python3 flow/checks/power_ratio.py --self-test
	python3 flow/checks/power_ratio.py

# Power of a stage before detailed routing
# A stage's view is its netlist, layout and estimated wires, stamped with the
# stage's database, so that the power check refuses a view of another layout.
POWER_VIEW_STAGE ?= 4_cts

power-view:
	POWER_VIEW_STAGE=$(POWER_VIEW_STAGE) $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/power_view.tcl) \
	  > $(LOG_DIR)/power_view_$(POWER_VIEW_STAGE).log 2>&1
	python3 flow/checks/power_ratio.py --stamp-view $(POWER_VIEW_STAGE)

power-stage:
	python3 flow/checks/power_ratio.py --stage $(POWER_VIEW_STAGE)

# The derivative's clock tree stage must stop on an SRAM read below its margin
# with no late capture (review row R55). The stage runs on a copy of the placed
# layout with the check's margin raised to a full nanosecond, which every read
# misses.
CTS_READ_CHECK_DIR := $(RESULTS_DIR)/cts_read_check

cts-read-check-fail: $(RESULTS_DIR)/3_place.odb
	rm -rf $(CTS_READ_CHECK_DIR) && mkdir -p $(CTS_READ_CHECK_DIR)
	cp $< $(CTS_READ_CHECK_DIR)/3_place.odb
	! CTS_READ_MARGIN=1.0 RESULTS_DIR=$(CTS_READ_CHECK_DIR) REPORTS_DIR=$(CTS_READ_CHECK_DIR) \
	  $(call LAYOUT_COMMAND,$(SCRIPTS_DIR)/cts.tcl) > $(CTS_READ_CHECK_DIR)/cts.log 2>&1
	grep 'SRAM reads below the margin of 1.0 ns with no late capture' $(CTS_READ_CHECK_DIR)/cts.log

# Self-tests of the power breakdown, the power check with its stage views, and the abstract check
power-checks-self-test:
	python3 flow/power/clock_power.py --self-test
	python3 flow/checks/power_ratio.py --self-test
	python3 flow/checks/lef_view.py --self-test

# Clock and register power by segment and unit
CLOCK_POWER_STAGE ?= final

clock-power:
	python3 flow/power/clock_power.py --self-test
	python3 flow/power/clock_power.py --stage $(CLOCK_POWER_STAGE) --results $(RESULTS_DIR)

no-topmetal2:
	$${PYTHON_EXE:-python3} flow/checks/no_topmetal2.py --self-test
	$${PYTHON_EXE:-python3} flow/checks/no_topmetal2.py

lef-view:
	python3 flow/checks/lef_view.py --self-test
	python3 flow/checks/lef_view.py $(LEF_VIEW_OPTIONS)

liberty-view:
	python3 flow/checks/liberty_view.py --self-test
	python3 flow/checks/liberty_view.py

# Every check runs even when an earlier one fails.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Sign-off
signoff: $(FINAL).def $(HANDOFF_FILES) $(SIGNOFF_NETLIST)
	@status=0; signoff run $(SIGNOFF_CONFIG) || status=1; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

clean:
	rm -rf $(RESULTS_DIR)

FORCE:

# Floorplan picture
# The picture is drawn from the final DEF, with the cells of the ring release fix ringed and the spare
# clusters boxed, and is copied into the documents by its own target, so that a rebuild leaves the
# committed picture alone. The derivative's picture also draws the gcells that global routing left over
# capacity.
FLOORPLAN_PICTURE := $(REPORTS_DIR)/$(FINAL_STAGE)_floorplan.png

.PHONY: floorplan-picture floorplan-picture-doc

floorplan-picture: $(FINAL).def
	$${PYTHON_EXE:-python3} flow/scripts/floorplan_picture.py --def $< --changes $(REPORTS_DIR)/12_ring_release.txt \
	  $(if $(filter 150split,$(GRADE)),--congestion $(REPORTS_DIR)/5_route_congestion.rpt) \
	  $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) --out $(FLOORPLAN_PICTURE)

floorplan-picture-doc: floorplan-picture
	cp $(FLOORPLAN_PICTURE) doc/images/floorplan$(if $(filter-out 120,$(GRADE)),_$(GRADE)).png

# Reports behind the path and size record
# The layout tool alone reads its databases, so the stage listings come from it, and the path report
# times the final netlist in the open timer. PATHS_SPEF_DIR=DIR times another extraction of the same
# layout, with one slow_*.spef and one fast_*.spef.
PATHS_DIR := $(REPORTS_DIR)/paths
GROWTH_DIR := $(REPORTS_DIR)/growth
GROWTH_STAGES := 2_floorplan 3_place 4_cts 5_route 6_eco 7_final
SRAM_REPORT_DIR := $(REPORTS_DIR)/sram

.PHONY: path-report synth-units cell-growth sram-clock clock-coupling capture-paths

path-report: $(RESULTS_DIR)/7_final.v
	PATHS_DIR=$(PATHS_DIR) PATHS_SPEF_DIR=$(PATHS_SPEF_DIR) sta -no_splash -exit flow/reports/path_report.tcl

# Worst paths of the scan capture mode, with the paths that no other mode times
# CAPTURE_SPEF_DIR=PATH reads another extraction of the final layout, such as sign-off's parasitics folder.
CAPTURE_PATHS_DIR ?= $(REPORTS_DIR)/capture_paths
CAPTURE_SPEF_DIR ?=

capture-paths: $(FINAL).v
	CAPTURE_PATHS_DIR=$(CAPTURE_PATHS_DIR) CAPTURE_SPEF_DIR=$(CAPTURE_SPEF_DIR) SDC_CAPTURE_FILE=$(SDC_CAPTURE_FILE) \
	  sta -no_splash -exit flow/reports/capture_paths.tcl

# Clock arrival, hold and read slack at each SRAM, and the hold buffers on its inputs
sram-clock: $(RESULTS_DIR)/7_final.v
	SRAM_REPORT_DIR=$(SRAM_REPORT_DIR) sta -no_splash -exit flow/reports/sram_clock.tcl

# Coupling of every clock net by level of the tree
# CLOCK_SPEF=PATH reads another extraction of the final layout, such as sign-off's parasitics/slow_*.spef.
CLOCK_SPEF ?= $(RESULTS_DIR)/7_final.spef
CLOCK_COUPLING_DIR ?= $(REPORTS_DIR)/clock_coupling

clock-coupling: $(RESULTS_DIR)/7_final.v
	python3 flow/reports/clock_coupling.py --spef $(CLOCK_SPEF) --netlist $< --sdc $(SDC_FILE) --out $(CLOCK_COUPLING_DIR)

synth-units: $(RESULTS_DIR)/1_synth.v
	python3 flow/reports/synth_units.py $< --out $(REPORTS_DIR)/synth_units.txt

cell-growth: $(RESULTS_DIR)/7_final.odb
	@for stage in $(GROWTH_STAGES); do \
	  GROWTH_STAGE=$$stage GROWTH_DIR=$(GROWTH_DIR) $(call LAYOUT_COMMAND,flow/reports/stage_cells.tcl) || exit 1; \
	done
	python3 flow/reports/cell_growth.py $(GROWTH_DIR)

# Slot counter proof
# proof-sweep-slot proves by induction that the slot counter never takes its hold path with bit 8 set,
# and fails on any other outcome. proof-sweep-slot-fail runs a false claim on the same harness (bit 8
# never set) and passes only when the prover finds it broken, at slot 256 after about two minutes.
FORMAL_DIR := $(abspath $(RESULTS_DIR)/formal)

.PHONY: proof-sweep-slot proof-sweep-slot-fail

proof-sweep-slot:
	cd formal/sweep_slot && sby -f -d $(FORMAL_DIR)/sweep_slot_prove sweep_slot.sby prove
	grep -q '^PASS 0 ' $(FORMAL_DIR)/sweep_slot_prove/status

proof-sweep-slot-fail:
	cd formal/sweep_slot && sby -f -d $(FORMAL_DIR)/sweep_slot_seen_to_fail sweep_slot.sby seen_to_fail
	grep -q '^FAIL 0 ' $(FORMAL_DIR)/sweep_slot_seen_to_fail/status
	grep 'asserted in frame' $(FORMAL_DIR)/sweep_slot_seen_to_fail/logfile.txt

# Candidate line proof
# proof-candidates-line puts the candidate unit and that of release 1.0 into one miter on the same inputs
# and proves by induction that every output is equal in every cycle, with no bound on the length of the
# run. The miter states how the registers of the two copies relate, and the proof checks these relations
# as well. Registers that both releases clock alike are equal. Each open stage, the look-ahead compares
# and the insert registers are equal only while the unit can read them. Registers without reset start
# from one arbitrary state shared by both copies, except that the open stages, look-ahead compares and
# insert registers start arbitrary in each. The gate cells are read as clock enables on the core clock,
# and the unit is checked in the one-lane configuration of the block, in functional mode. The unit's one
# concurrent assertion is deleted from both copies, because the proof's reader can't parse it. The
# induction step runs in two parts of about a minute each, against seven minutes for one run over all
# relations. The look-ahead relations are proved from the register relations of the same cycle, and the
# register relations from every relation of the cycle before.
# proof-candidates-line-fail runs a copy whose stage 33 is never clocked, and passes only when a bounded
# run from reset finds stage 33 apart in cycle 35 (in under two minutes, with the unit kept running)
# and the register part of the induction step fails on the same relation (in about three minutes). It
# then runs a copy whose look-ahead compare reads stage 31 in place of stage 32, and passes only when
# the look-ahead part fails on that compare (in under a minute).
CANDIDATES_PROOF_SOURCES := $(FORMAL_DIR)/candidates_sources
RELEASE_1_0 := a2c8e52

.PHONY: proof-candidates-line proof-candidates-line-fail candidates-proof-sources

candidates-proof-sources:
	mkdir -p $(CANDIDATES_PROOF_SOURCES)
	git show $(RELEASE_1_0):rtl/tde_candidates.sv | sed '/^  assert property/d; s/^module tde_candidates /module tde_candidates_release /' \
	  > $(CANDIDATES_PROOF_SOURCES)/tde_candidates_release.sv
	grep -q '^module tde_candidates_release ' $(CANDIDATES_PROOF_SOURCES)/tde_candidates_release.sv
	sed '/^  assert property/d' rtl/tde_candidates.sv > $(CANDIDATES_PROOF_SOURCES)/tde_candidates.sv
	sed '/^  assert property/d; s/(open_pending\[i-1\])/(open_pending[i-1] \&\& i != 33)/' rtl/tde_candidates.sv \
	  > $(CANDIDATES_PROOF_SOURCES)/tde_candidates_misgated.sv
	! cmp -s $(CANDIDATES_PROOF_SOURCES)/tde_candidates.sv $(CANDIDATES_PROOF_SOURCES)/tde_candidates_misgated.sv
	sed '/^  assert property/d; s/? open_s\[32\] : open_s\[33\]/? open_s[31] : open_s[33]/' rtl/tde_candidates.sv \
	  > $(CANDIDATES_PROOF_SOURCES)/tde_candidates_misread.sv
	! cmp -s $(CANDIDATES_PROOF_SOURCES)/tde_candidates.sv $(CANDIDATES_PROOF_SOURCES)/tde_candidates_misread.sv

proof-candidates-line: candidates-proof-sources
	cd formal/candidates_line && sby -f -d $(FORMAL_DIR)/candidates_line_registers candidates_line.sby registers
	cd formal/candidates_line && sby -f -d $(FORMAL_DIR)/candidates_line_look_ahead candidates_line.sby look_ahead
	grep -q '^PASS' $(FORMAL_DIR)/candidates_line_registers/status
	grep -q '^PASS' $(FORMAL_DIR)/candidates_line_look_ahead/status
	grep 'successful proof' $(FORMAL_DIR)/candidates_line_registers/logfile.txt $(FORMAL_DIR)/candidates_line_look_ahead/logfile.txt

proof-candidates-line-fail: candidates-proof-sources
	cd formal/candidates_line && sby -f -d $(FORMAL_DIR)/candidates_line_seen_to_fail candidates_line.sby seen_to_fail
	cd formal/candidates_line && sby -f -d $(FORMAL_DIR)/candidates_line_seen_to_fail_registers candidates_line.sby seen_to_fail_registers
	grep -q '^FAIL' $(FORMAL_DIR)/candidates_line_seen_to_fail/status
	grep -q '^UNKNOWN' $(FORMAL_DIR)/candidates_line_seen_to_fail_registers/status
	grep 'failed assertion.*g_stage_same\[33\]' $(FORMAL_DIR)/candidates_line_seen_to_fail/logfile.txt
	grep 'failed assertion.*g_stage_same\[33\]' $(FORMAL_DIR)/candidates_line_seen_to_fail_registers/logfile.txt
	cd formal/candidates_line && sby -f -d $(FORMAL_DIR)/candidates_line_seen_to_fail_look_ahead candidates_line.sby seen_to_fail_look_ahead
	grep -q '^UNKNOWN' $(FORMAL_DIR)/candidates_line_seen_to_fail_look_ahead/status
	grep 'failed assertion.*look_ahead_compare' $(FORMAL_DIR)/candidates_line_seen_to_fail_look_ahead/logfile.txt

# Functional ECO of release 1.3
# The patch in eco/ changes copies of the RTL and constraints, which make eco-sources writes into eco/rtl
# and eco/constraints and CI compares with the patch. The base layout is release 1.2's, which the stages
# above build from rtl/ and flow/constraints/ as they are. The ECO synthesizes the patched RTL and
# carries the change into the final database of the base as a stage of its own.
ECO_PATCH := eco/ring_handshake.patch
ECO_DESIGN_FILE := eco/$(notdir $(DESIGN_FILE))
ECO_VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_FILE)"))["files"]))' 2>/dev/null)
ECO_SDC_FILE := eco/constraints/func.sdc
ECO_SDC_SHIFT_FILE := eco/constraints/shift.sdc
ECO_CONSTRAINTS := $(ECO_SDC_FILE) eco/constraints/crossings.sdc
ECO_RESULTS_DIR := $(RESULTS_DIR)/eco
export ECO_SDC_FILE ECO_SDC_SHIFT_FILE ECO_RESULTS_DIR

# Metal-only ECO of release 1.4
# A second patch applies after the first to copies of the files as release 1.3 has them, and make
# eco-sources writes the files that it changes into eco/metal_fix. The other files of the release 1.4
# RTL are release 1.3's.
METAL_FIX_DIR := eco/metal_fix
METAL_FIX_PATCH := $(METAL_FIX_DIR)/ring_service.patch
METAL_FIX_DESIGN_FILE := $(METAL_FIX_DIR)/$(notdir $(DESIGN_FILE))
METAL_FIX_VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_FIX_DESIGN_FILE)"))["files"]))' 2>/dev/null)
METAL_FIX_SDC_FILE := $(METAL_FIX_DIR)/constraints/func.sdc
METAL_FIX_SDC_SHIFT_FILE := $(METAL_FIX_DIR)/constraints/shift.sdc
METAL_FIX_CONSTRAINTS := $(METAL_FIX_SDC_FILE) $(METAL_FIX_DIR)/constraints/crossings.sdc
METAL_FIX_RESULTS_DIR := $(RESULTS_DIR)/metal_fix
export METAL_FIX_SDC_FILE METAL_FIX_SDC_SHIFT_FILE METAL_FIX_RESULTS_DIR

# Ring release fix
# A third patch applies after both to the ring node as release 1.4 has it, and make eco-sources writes
# the node into eco/ring_release. Each block's design file there is its release 1.4 or release 1.6
# design file with that node. The constraints are release 1.4's.
RING_RELEASE_DIR := eco/ring_release
RING_RELEASE_PATCH := $(RING_RELEASE_DIR)/ring_release.patch
RING_RELEASE_DESIGN_FILE := $(RING_RELEASE_DIR)/$(if $(filter 150split,$(GRADE)),design_150_split.json,$(notdir $(DESIGN_FILE)))
RING_RELEASE_VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RING_RELEASE_DESIGN_FILE)"))["files"]))' 2>/dev/null)
RING_RELEASE_RESULTS_DIR := $(RESULTS_DIR)/ring_release

.PHONY: eco-sources eco-sources-check eco-synth eco-lint

eco-sources:
	python3 eco/apply_patch.py $(ECO_PATCH)
	python3 eco/apply_patch.py --out $(METAL_FIX_DIR) $(ECO_PATCH) $(METAL_FIX_PATCH)
	python3 eco/apply_patch.py --out $(RING_RELEASE_DIR) $(ECO_PATCH) $(METAL_FIX_PATCH) $(RING_RELEASE_PATCH)

eco-sources-check:
	python3 eco/apply_patch.py --check $(ECO_PATCH)
	python3 eco/apply_patch.py --check --out $(METAL_FIX_DIR) $(ECO_PATCH) $(METAL_FIX_PATCH)
	python3 eco/apply_patch.py --check --out $(RING_RELEASE_DIR) $(ECO_PATCH) $(METAL_FIX_PATCH) $(RING_RELEASE_PATCH)

eco-lint:
	$(MAKE) --no-print-directory lint RTL_FILES="$(ECO_VERILOG_FILES)"

# Synthesis of the patched RTL
eco-synth: $(ECO_RESULTS_DIR)/1_synth.v

$(ECO_RESULTS_DIR)/1_synth.v: FORCE
	@RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_RESULTS_DIR)/reports VERILOG_FILES="$(ECO_VERILOG_FILES)" \
	  SDC_FILE=$(ECO_SDC_FILE) $(STAMP) $(STAMP_DIR)/eco_synth.json --name eco-synth --log $(LOG_DIR)/eco_synth.log \
	  --inputs $(ECO_VERILOG_FILES) tools/synth.tcl $(ECO_CONSTRAINTS) --env $(SYNTH_ENV) \
	  --outputs $@ $(ECO_RESULTS_DIR)/1_synth_stages -- $(SYNTH_COMMAND)

# Synthesis of the release 1.4 RTL
# The metal-only ECO is made by hand on the layout, and this netlist is what sign-off compares it with.
.PHONY: metal-fix-synth

metal-fix-synth: $(METAL_FIX_RESULTS_DIR)/1_synth.v

$(METAL_FIX_RESULTS_DIR)/1_synth.v: FORCE
	@RESULTS_DIR=$(METAL_FIX_RESULTS_DIR) REPORTS_DIR=$(METAL_FIX_RESULTS_DIR)/reports \
	  VERILOG_FILES="$(METAL_FIX_VERILOG_FILES)" SDC_FILE=$(METAL_FIX_SDC_FILE) $(STAMP) $(STAMP_DIR)/metal_fix_synth.json \
	  --name metal-fix-synth --log $(LOG_DIR)/metal_fix_synth.log --inputs $(METAL_FIX_VERILOG_FILES) tools/synth.tcl \
	  $(METAL_FIX_CONSTRAINTS) --env $(SYNTH_ENV) --outputs $@ $(METAL_FIX_RESULTS_DIR)/1_synth_stages -- $(SYNTH_COMMAND)

# Synthesis of the fixed RTL
# The fix is made by hand on the layout, and this netlist is what sign-off compares it with.
.PHONY: ring-release-synth

ring-release-synth: $(RING_RELEASE_RESULTS_DIR)/1_synth.v

$(RING_RELEASE_RESULTS_DIR)/1_synth.v: FORCE
	@RESULTS_DIR=$(RING_RELEASE_RESULTS_DIR) REPORTS_DIR=$(RING_RELEASE_RESULTS_DIR)/reports \
	  VERILOG_FILES="$(RING_RELEASE_VERILOG_FILES)" SDC_FILE=$(METAL_FIX_SDC_FILE) $(STAMP) $(STAMP_DIR)/ring_release_synth.json \
	  --name ring-release-synth --log $(LOG_DIR)/ring_release_synth.log --inputs $(RING_RELEASE_VERILOG_FILES) tools/synth.tcl \
	  $(METAL_FIX_CONSTRAINTS) --env $(SYNTH_ENV) --outputs $@ $(RING_RELEASE_RESULTS_DIR)/1_synth_stages -- $(SYNTH_COMMAND)

# Functional change on the routed base
# The change stage reads the base's final database and writes the changed, routed and filled one. Its
# constraints are the patched copies, which name the new registers.
CHANGE_SCRIPTS := flow/scripts/change.tcl flow/scripts/change_settings.tcl flow/scripts/change_edit.tcl \
  flow/scripts/change_place.tcl flow/scripts/corners.tcl
CHANGE_ENV := $(STAGE_ENV)

.PHONY: change

change: $(RESULTS_DIR)/8_change.odb

$(RESULTS_DIR)/8_change.odb: $(RESULTS_DIR)/7_final.odb $(ECO_RESULTS_DIR)/1_synth.v FORCE
	@SDC_FILE=$(ECO_SDC_FILE) SDC_SHIFT_FILE=$(ECO_SDC_SHIFT_FILE) $(STAMP) $(STAMP_DIR)/change.json --name change \
	  --log $(LOG_DIR)/change.log --inputs $< $(wildcard $(STAGE_COMMON) $(CHANGE_SCRIPTS)) $(ECO_CONSTRAINTS) \
	  --env $(CHANGE_ENV) --outputs $@ -- $(call LAYOUT_COMMAND,flow/scripts/change.tcl)

# Final database and streams of the change
CHANGE_FINAL_SCRIPTS := flow/scripts/change_final.tcl flow/scripts/corners.tcl flow/scripts/gds_merge.py

.PHONY: change-final

CHANGE_FINAL := $(RESULTS_DIR)/9_final

change-final: $(CHANGE_FINAL).odb

$(CHANGE_FINAL).odb: $(RESULTS_DIR)/8_change.odb FORCE
	@SDC_FILE=$(ECO_SDC_FILE) SDC_SHIFT_FILE=$(ECO_SDC_SHIFT_FILE) $(STAMP) $(STAMP_DIR)/change_final.json \
	  --name change-final --log $(LOG_DIR)/change_final.log --inputs $< $(wildcard $(STAGE_COMMON) $(CHANGE_FINAL_SCRIPTS)) \
	  $(ECO_CONSTRAINTS) --env $(CHANGE_ENV) --outputs $@ $(CHANGE_FINAL).def $(CHANGE_FINAL).v $(CHANGE_FINAL).gds \
	  $(CHANGE_FINAL).spef $(CHANGE_FINAL)_slow.spef $(CHANGE_FINAL)_fast.spef -- $(call LAYOUT_COMMAND,flow/scripts/change_final.tcl)

$(CHANGE_FINAL).def $(CHANGE_FINAL).v $(CHANGE_FINAL).gds: $(CHANGE_FINAL).odb ;

# Metal fix on the release 1.3 layout
# The fix starts from the change's final database and changes only pin connections and wires: spare cells
# of the ring node take up the new logic, and the nets whose pins changed are routed again on Metal2 and
# Metal3 in a session of their own, with every other wire held. Its final layout is the release's.
METAL_FIX_START := $(CHANGE_FINAL)
METAL_FIX_FINAL := $(RESULTS_DIR)/11_final
METAL_FIX_SCRIPTS := flow/scripts/metal_fix.tcl flow/scripts/metal_fix_settings.tcl flow/scripts/metal_fix_edit.tcl \
  flow/scripts/metal_fix_route.tcl flow/scripts/change_edit.tcl flow/scripts/corners.tcl
METAL_FIX_ROUTE_SESSION = $(call LAYOUT_COMMAND,flow/scripts/metal_fix_route.tcl)
METAL_FIX_STAGE_CONSTRAINTS := $(METAL_FIX_CONSTRAINTS) $(METAL_FIX_SDC_SHIFT_FILE)

.PHONY: metal-fix metal-fix-final

metal-fix: $(RESULTS_DIR)/10_metal_fix.odb

$(RESULTS_DIR)/10_metal_fix.odb: $(METAL_FIX_START).odb FORCE
	@SDC_FILE=$(METAL_FIX_SDC_FILE) SDC_SHIFT_FILE=$(METAL_FIX_SDC_SHIFT_FILE) METAL_FIX_ROUTE_SESSION='$(METAL_FIX_ROUTE_SESSION)' \
	  $(STAMP) $(STAMP_DIR)/metal_fix.json --name metal-fix --log $(LOG_DIR)/metal_fix.log \
	  --inputs $< $(wildcard $(STAGE_COMMON) $(METAL_FIX_SCRIPTS) $(CHECK_HOOKS)) $(METAL_FIX_STAGE_CONSTRAINTS) \
	  --env $(CHANGE_ENV) METAL_FIX_ROUTE_SESSION --outputs $@ $(RESULTS_DIR)/10_metal_fix.def \
	  $(RESULTS_DIR)/metal_fix/nets.txt -- $(call LAYOUT_COMMAND,flow/scripts/metal_fix.tcl)

$(RESULTS_DIR)/metal_fix/nets.txt: $(RESULTS_DIR)/10_metal_fix.odb ;

# Final database and streams of the metal fix
METAL_FIX_FINAL_SCRIPTS := flow/scripts/metal_fix_final.tcl flow/scripts/metal_fix_settings.tcl flow/scripts/corners.tcl \
  flow/scripts/gds_merge.py flow/checks/layer_changes.py

metal-fix-final: $(METAL_FIX_FINAL).odb

$(METAL_FIX_FINAL).odb: $(RESULTS_DIR)/10_metal_fix.odb FORCE
	@SDC_FILE=$(METAL_FIX_SDC_FILE) SDC_SHIFT_FILE=$(METAL_FIX_SDC_SHIFT_FILE) $(STAMP) $(STAMP_DIR)/metal_fix_final.json \
	  --name metal-fix-final --log $(LOG_DIR)/metal_fix_final.log --inputs $< $(METAL_FIX_START).def \
	  $(RESULTS_DIR)/metal_fix/nets.txt $(wildcard $(STAGE_COMMON) $(METAL_FIX_FINAL_SCRIPTS) $(CHECK_HOOKS)) \
	  $(METAL_FIX_STAGE_CONSTRAINTS) --env $(CHANGE_ENV) \
	  --outputs $@ $(METAL_FIX_FINAL).def $(METAL_FIX_FINAL).v $(METAL_FIX_FINAL).gds \
	  $(METAL_FIX_FINAL).spef $(METAL_FIX_FINAL)_slow.spef $(METAL_FIX_FINAL)_fast.spef \
	  -- $(call LAYOUT_COMMAND,flow/scripts/metal_fix_final.tcl)

$(METAL_FIX_FINAL).def $(METAL_FIX_FINAL).v $(METAL_FIX_FINAL).gds: $(METAL_FIX_FINAL).odb ;

# Ring release fix on the final layout
# The fix reads each block's final database and writes the fixed, routed and filled one. Two flops and
# five gates of the fixed ring node, with a tie cell, go into the gaps beside the node's input register,
# and only the nets whose pins change are routed again. Its final layout is the one that every block
# hands off.
RING_RELEASE_SCRIPTS := flow/scripts/ring_release.tcl flow/scripts/ring_release_edit.tcl flow/scripts/change_settings.tcl \
  flow/scripts/change_edit.tcl flow/scripts/change_place.tcl $(SCRIPTS_DIR)/corners.tcl
RING_RELEASE_STAGE_CONSTRAINTS := $(METAL_FIX_CONSTRAINTS) $(METAL_FIX_SDC_SHIFT_FILE)
RING_RELEASE_FINAL := $(RESULTS_DIR)/13_final

.PHONY: ring-release ring-release-final ring-release-equiv

ring-release: $(RESULTS_DIR)/12_ring_release.odb

$(RESULTS_DIR)/12_ring_release.odb: $(RESULTS_DIR)/$(RING_RELEASE_START).odb FORCE
	@SDC_FILE=$(METAL_FIX_SDC_FILE) SDC_SHIFT_FILE=$(METAL_FIX_SDC_SHIFT_FILE) RING_RELEASE_START=$(RING_RELEASE_START) \
	  $(STAMP) $(STAMP_DIR)/ring_release.json --name ring-release --log $(LOG_DIR)/ring_release.log \
	  --inputs $< $(RESULTS_DIR)/3_scan_chains.txt $(wildcard $(STAGE_COMMON) $(RING_RELEASE_SCRIPTS)) \
	  $(RING_RELEASE_STAGE_CONSTRAINTS) --env $(CHANGE_ENV) RING_RELEASE_START \
	  --outputs $@ $(RESULTS_DIR)/12_scan_chains.txt $(REPORTS_DIR)/12_ring_release.txt \
	  -- $(call LAYOUT_COMMAND,flow/scripts/ring_release.tcl)

$(RESULTS_DIR)/12_scan_chains.txt $(REPORTS_DIR)/12_ring_release.txt: $(RESULTS_DIR)/12_ring_release.odb ;

# Final database and streams of the fix
RING_RELEASE_FINAL_SCRIPTS := flow/scripts/ring_release_final.tcl $(SCRIPTS_DIR)/corners.tcl $(SCRIPTS_DIR)/gds_merge.py

ring-release-final: $(RING_RELEASE_FINAL).odb

$(RING_RELEASE_FINAL).odb: $(RESULTS_DIR)/12_ring_release.odb FORCE
	@SDC_FILE=$(METAL_FIX_SDC_FILE) SDC_SHIFT_FILE=$(METAL_FIX_SDC_SHIFT_FILE) $(STAMP) $(STAMP_DIR)/ring_release_final.json \
	  --name ring-release-final --log $(LOG_DIR)/ring_release_final.log --inputs $< \
	  $(wildcard $(STAGE_COMMON) $(RING_RELEASE_FINAL_SCRIPTS) $(CHECK_HOOKS)) $(RING_RELEASE_STAGE_CONSTRAINTS) --env $(CHANGE_ENV) \
	  --outputs $@ $(RING_RELEASE_FINAL).def $(RING_RELEASE_FINAL).v $(RING_RELEASE_FINAL).gds \
	  $(RING_RELEASE_FINAL).spef $(RING_RELEASE_FINAL)_slow.spef $(RING_RELEASE_FINAL)_fast.spef \
	  -- $(call LAYOUT_COMMAND,flow/scripts/ring_release_final.tcl)

$(RING_RELEASE_FINAL).def $(RING_RELEASE_FINAL).v $(RING_RELEASE_FINAL).gds: $(RING_RELEASE_FINAL).odb ;

# Equivalence of the fixed layout with the fixed RTL
ring-release-equiv: $(RING_RELEASE_FINAL).v $(RING_RELEASE_RESULTS_DIR)/1_synth.v
	RESULTS_DIR=$(RING_RELEASE_RESULTS_DIR) VERILOG_FILES="$(RING_RELEASE_VERILOG_FILES)" $(call EQUIV_COMMAND,$<)

# Logic of the metal fix
# The fan-in of the ring node's wait flag and of the two flops that the fix reuses, before and after it.
METAL_FIX_PINS := u_ring_node.xfer_wait$$_DFFE_PP0P_/D u_ring_node.ack_sync$$_DFF_PP0_/D u_ring_node.ack_last$$_DFF_PP0_/D

.PHONY: metal-fix-logic

metal-fix-logic: $(METAL_FIX_FINAL).v
	python3 flow/reports/fan_in.py --depth 4 $(METAL_FIX_START).v $(foreach pin,$(METAL_FIX_PINS),'$(pin)')
	python3 flow/reports/fan_in.py --depth 4 $< $(foreach pin,$(METAL_FIX_PINS),'$(pin)')

# Layers changed by the metal fix
# The check first sees a copy of the start layout with one Metal4 wire moved fail.
.PHONY: layer-changes

layer-changes: $(METAL_FIX_FINAL).def
	python3 flow/checks/layer_changes.py --self-test $(METAL_FIX_START).def
	python3 flow/checks/layer_changes.py $(METAL_FIX_START).def $< --nets $(RESULTS_DIR)/metal_fix/nets.txt

# Masks changed by the metal fix
# The final GDS is compared with release 1.3's, layer by layer, and only the masks of the wires that the fix
# routes may differ. The check first sees a copy of the start GDS with one Metal4 shape moved fail.
METAL_FIX_MASKS := Metal1 Via1 Metal2 Via2 Metal3

.PHONY: mask-changes

mask-changes: $(METAL_FIX_FINAL).gds
	$${PYTHON_EXE:-python3} flow/checks/gds_layer_changes.py --self-test $(METAL_FIX_START).gds $< \
	  --allowed $(METAL_FIX_MASKS)

# Equivalence of the changed layout with the patched RTL
.PHONY: eco-equiv

eco-equiv: $(CHANGE_FINAL).v
	RESULTS_DIR=$(ECO_RESULTS_DIR) VERILOG_FILES="$(ECO_VERILOG_FILES)" $(call EQUIV_COMMAND,$<)

# Equivalence of the metal fix's layout with the release 1.4 RTL
.PHONY: metal-fix-equiv

metal-fix-equiv: $(METAL_FIX_FINAL).v $(METAL_FIX_RESULTS_DIR)/1_synth.v
	RESULTS_DIR=$(METAL_FIX_RESULTS_DIR) VERILOG_FILES="$(METAL_FIX_VERILOG_FILES)" $(call EQUIV_COMMAND,$<)

# Comparison of release 1.3 with release 1.2
# Each synthesized netlist is first proved equal to its own RTL. The two netlists are then compared
# register by register, with registers paired by name and assumed equal, so that each register's next
# state, each clock gate, each macro input and each output is compared as a function of the registers and
# inputs. Every point that differs must match a line of the changed register list, and every register
# that a line matches must differ. A register that one release lacks counts as changed, and its output is
# a free input on both sides. Before the real comparison the check must fail on two planted faults, each
# alone: a copy of the 1.3 RTL whose catalog answer waits for the end of the initialization, and a list
# that adds that equal register.
COMPARE_DIR := $(RESULTS_DIR)/compare_release_1_2
CHANGED_REGISTERS := eco/changed_registers.txt
MISEDITED_DIR := $(COMPARE_DIR)/misedited
MISEDITED_REGISTER := u_registers.catalog_answer
MISEDITED_VERILOG_FILES := $(patsubst eco/rtl/tde_registers.sv,$(MISEDITED_DIR)/tde_registers.sv,$(ECO_VERILOG_FILES))
RELEASE_CHECK := python3 flow/checks/release_compare.py

.PHONY: compare-release-1-2

compare-release-1-2: $(RESULTS_DIR)/1_synth.v $(ECO_RESULTS_DIR)/1_synth.v
	@echo "compare: release 1.2 netlist against its RTL"
	EQUIV_DIR=$(COMPARE_DIR)/release_1_2_rtl $(call EQUIV_COMMAND,$(RESULTS_DIR)/1_synth.v)
	@echo "compare: release 1.3 netlist against its RTL"
	EQUIV_DIR=$(COMPARE_DIR)/release_1_3_rtl RESULTS_DIR=$(ECO_RESULTS_DIR) VERILOG_FILES="$(ECO_VERILOG_FILES)" \
	  $(call EQUIV_COMMAND,$(ECO_RESULTS_DIR)/1_synth.v)
	@echo "compare: planted fault, $(MISEDITED_REGISTER) changed in a copy of the 1.3 RTL"
	mkdir -p $(MISEDITED_DIR)
	sed 's/catalog_answer  <= catalog_step;/catalog_answer  <= catalog_step \&\& !init;/' eco/rtl/tde_registers.sv \
	  > $(MISEDITED_DIR)/tde_registers.sv
	! cmp -s eco/rtl/tde_registers.sv $(MISEDITED_DIR)/tde_registers.sv
	RESULTS_DIR=$(MISEDITED_DIR) REPORTS_DIR=$(MISEDITED_DIR)/reports VERILOG_FILES="$(MISEDITED_VERILOG_FILES)" \
	  SDC_FILE=$(ECO_SDC_FILE) $(SYNTH_COMMAND) > $(MISEDITED_DIR)/synth.log
	$(RELEASE_CHECK) prepare --list $(CHANGED_REGISTERS) --new $(MISEDITED_DIR)/1_synth.v --old $(RESULTS_DIR)/1_synth.v \
	  --out $(MISEDITED_DIR)/compare
	$(call RELEASE_COMPARE_COMMAND,$(MISEDITED_DIR)/compare)
	$(RELEASE_CHECK) check --list $(CHANGED_REGISTERS) --folder $(MISEDITED_DIR)/compare --expect-unlisted $(MISEDITED_REGISTER)
	@echo "compare: release 1.3 against release 1.2"
	$(RELEASE_CHECK) prepare --list $(CHANGED_REGISTERS) --new $(ECO_RESULTS_DIR)/1_synth.v --old $(RESULTS_DIR)/1_synth.v \
	  --out $(COMPARE_DIR)/release_1_3
	$(call RELEASE_COMPARE_COMMAND,$(COMPARE_DIR)/release_1_3)
	@echo "compare: planted fault, $(MISEDITED_REGISTER) added to the list"
	$(RELEASE_CHECK) check --list $(CHANGED_REGISTERS) --folder $(COMPARE_DIR)/release_1_3 --expect-unchanged $(MISEDITED_REGISTER)
	@echo "compare: changed registers of release 1.3"
	$(RELEASE_CHECK) check --list $(CHANGED_REGISTERS) --folder $(COMPARE_DIR)/release_1_3

# Comparison of release 1.4 with release 1.3
# The same check as above, on the synthesized netlists of release 1.3 and release 1.4, with the list of
# eco/metal_fix. Its planted faults are a copy of the 1.4 RTL whose catalog answer waits for the end of
# the initialization, and a list that adds that equal register.
COMPARE_1_3_DIR := $(RESULTS_DIR)/compare_release_1_3
METAL_FIX_CHANGED_REGISTERS := $(METAL_FIX_DIR)/changed_registers.txt
METAL_FIX_MISEDITED_DIR := $(COMPARE_1_3_DIR)/misedited
METAL_FIX_MISEDITED_VERILOG_FILES := $(patsubst eco/rtl/tde_registers.sv,$(METAL_FIX_MISEDITED_DIR)/tde_registers.sv,$(METAL_FIX_VERILOG_FILES))

.PHONY: compare-release-1-3

compare-release-1-3: $(ECO_RESULTS_DIR)/1_synth.v $(METAL_FIX_RESULTS_DIR)/1_synth.v
	@echo "compare: release 1.3 netlist against its RTL"
	EQUIV_DIR=$(COMPARE_1_3_DIR)/release_1_3_rtl RESULTS_DIR=$(ECO_RESULTS_DIR) VERILOG_FILES="$(ECO_VERILOG_FILES)" \
	  $(call EQUIV_COMMAND,$(ECO_RESULTS_DIR)/1_synth.v)
	@echo "compare: release 1.4 netlist against its RTL"
	EQUIV_DIR=$(COMPARE_1_3_DIR)/release_1_4_rtl RESULTS_DIR=$(METAL_FIX_RESULTS_DIR) \
	  VERILOG_FILES="$(METAL_FIX_VERILOG_FILES)" $(call EQUIV_COMMAND,$(METAL_FIX_RESULTS_DIR)/1_synth.v)
	@echo "compare: planted fault, $(MISEDITED_REGISTER) changed in a copy of the 1.4 RTL"
	mkdir -p $(METAL_FIX_MISEDITED_DIR)
	sed 's/catalog_answer  <= catalog_step;/catalog_answer  <= catalog_step \&\& !init;/' eco/rtl/tde_registers.sv \
	  > $(METAL_FIX_MISEDITED_DIR)/tde_registers.sv
	! cmp -s eco/rtl/tde_registers.sv $(METAL_FIX_MISEDITED_DIR)/tde_registers.sv
	RESULTS_DIR=$(METAL_FIX_MISEDITED_DIR) REPORTS_DIR=$(METAL_FIX_MISEDITED_DIR)/reports \
	  VERILOG_FILES="$(METAL_FIX_MISEDITED_VERILOG_FILES)" SDC_FILE=$(METAL_FIX_SDC_FILE) $(SYNTH_COMMAND) \
	  > $(METAL_FIX_MISEDITED_DIR)/synth.log
	$(RELEASE_CHECK) prepare --list $(METAL_FIX_CHANGED_REGISTERS) --new $(METAL_FIX_MISEDITED_DIR)/1_synth.v \
	  --old $(ECO_RESULTS_DIR)/1_synth.v --out $(METAL_FIX_MISEDITED_DIR)/compare
	$(call RELEASE_COMPARE_COMMAND,$(METAL_FIX_MISEDITED_DIR)/compare)
	$(RELEASE_CHECK) check --list $(METAL_FIX_CHANGED_REGISTERS) --folder $(METAL_FIX_MISEDITED_DIR)/compare \
	  --expect-unlisted $(MISEDITED_REGISTER)
	@echo "compare: release 1.4 against release 1.3"
	$(RELEASE_CHECK) prepare --list $(METAL_FIX_CHANGED_REGISTERS) --new $(METAL_FIX_RESULTS_DIR)/1_synth.v \
	  --old $(ECO_RESULTS_DIR)/1_synth.v --out $(COMPARE_1_3_DIR)/release_1_4
	$(call RELEASE_COMPARE_COMMAND,$(COMPARE_1_3_DIR)/release_1_4)
	@echo "compare: planted fault, $(MISEDITED_REGISTER) added to the list"
	$(RELEASE_CHECK) check --list $(METAL_FIX_CHANGED_REGISTERS) --folder $(COMPARE_1_3_DIR)/release_1_4 \
	  --expect-unchanged $(MISEDITED_REGISTER)
	@echo "compare: changed registers of release 1.4"
	$(RELEASE_CHECK) check --list $(METAL_FIX_CHANGED_REGISTERS) --folder $(COMPARE_1_3_DIR)/release_1_4

include split/benches.mk
include split/read_gate.mk
include split/cts_checks.mk
include split/proofs.mk
include formal/split_model/split_model.mk
include flow/checks/scan_capture.mk
include formal/ring_crossing/ring_crossing.mk
include tb/ring_release.mk
