# Flow settings

DESIGN_NAME := pembina_tde
NUM_CORES ?= 4

# Speed grade
# Both grades build the same RTL with the same scripts. A grade names its
# sign-off configuration, design file and build folder, and the core clock
# period comes from its design file. The stages up to the release 1.4 metal
# fix take release 1.2's sources. The split-bank derivative (GRADE=150split)
# is the 150 MHz grade with each image bank in two 256 x 64 SRAMs. It is laid
# out from the release 1.4 RTL with that wrapper and the release 1.4
# constraints, in an outline of its own. Its scripts folder holds its own
# floorplan, placement and settings, and links to the block's scripts for
# every other stage. All three hand off the layout of the ring release fix,
# which starts from the grades' metal fix and from the derivative's base
# flow.
GRADE ?= 120
SCRIPTS_DIR := flow/scripts
FINAL_STAGE := 13_final
RING_RELEASE_START := 11_final
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ifeq ($(GRADE),120)
CONFIG_NAME := pembina_tde
DESIGN_FILE := design.json
VIEWS_COMMITTED := views
else ifeq ($(GRADE),150)
CONFIG_NAME := pembina_tde_150
DESIGN_FILE := design_150.json
VIEWS_COMMITTED := views/150
LEF_REFERENCE := views/pembina_tde.lef
else ifeq ($(GRADE),150split)
CONFIG_NAME := pembina_tde_150_split
DESIGN_FILE := split/design.json
VIEWS_COMMITTED := views/150_split
SCRIPTS_DIR := split/scripts
RING_RELEASE_START := 7_final
SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
# Scripts of the block that the derivative's own scripts source
SPLIT_BLOCK_SCRIPTS := flow/scripts/settings.tcl flow/scripts/place.tcl flow/scripts/change_settings.tcl \
  flow/scripts/change_place.tcl flow/scripts/pins.tcl flow/scripts/pdn.tcl flow/scripts/tie_share.tcl \
  flow/scripts/corners.tcl $(SCRIPTS_DIR)/corridor.tcl
else
$(error GRADE must be 120, 150 or 150split, not $(GRADE))
endif
CLOCK_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')

# Kit
# Views come from the flow platform of the kit, which is what sign-off reads: its technology LEF
# has other via rules than the copy in the kit's own folder, and its Liberty is another revision.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ADDITIONAL_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# Liberty at each corner, standard cells first
SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
LIB_FILES := $(SLOW_LIB_FILES)
CORNERS := slow fast

# Cells kept out of synthesis and repair
# Fill, decap and antenna cells are placed by their own steps only, and clock gates only where the
# RTL instantiates them.
DONT_USE_CELLS := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_dfrbp_2
# Scan flops come in by swap after the floorplan.
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) sg13g2_sdf*

# Constraints
# The derivative's stages take the release 1.4 constraints. The scan capture mode of release 1.7 is
# timed and handed off for the final layouts of all three blocks and constrains no stage.
SDC_CAPTURE_FILE := flow/constraints/capture.sdc
ifeq ($(GRADE),150split)
SDC_FILE := eco/metal_fix/constraints/func.sdc
SDC_SHIFT_FILE := eco/metal_fix/constraints/shift.sdc
STAGE_CONSTRAINTS := $(SDC_FILE) eco/metal_fix/constraints/crossings.sdc
else
SDC_FILE := flow/constraints/func.sdc
SDC_SHIFT_FILE := flow/constraints/shift.sdc
STAGE_CONSTRAINTS := $(SDC_FILE) flow/constraints/crossings.sdc
endif

# Placement and timing repair
# The derivative's eight bank halves do not all fit at the top of the
# accumulator's tree, and with 0.08 ns the clock tree stage delayed the
# launches into the lower ones too little: 176 hold buffers then stood on
# their inputs after routing, against 12 with 0.10 ns.
HOLD_SLACK_MARGIN := $(if $(filter 150split,$(GRADE)),0.10,0.08)

# Scripts read by each layout stage
STAGE_COMMON := $(SCRIPTS_DIR)/common.tcl $(SCRIPTS_DIR)/settings.tcl $(SPLIT_BLOCK_SCRIPTS)
FLOORPLAN_SCRIPTS := $(SCRIPTS_DIR)/floorplan.tcl $(SCRIPTS_DIR)/pins.tcl $(SCRIPTS_DIR)/pdn.tcl $(SCRIPTS_DIR)/scan_swap.tcl \
  $(if $(filter 150split,$(GRADE)),split/reference/pembina_tde.lef)
PLACE_SCRIPTS := $(SCRIPTS_DIR)/place.tcl $(SCRIPTS_DIR)/scan_stitch.tcl $(SCRIPTS_DIR)/tie_share.tcl
CTS_SCRIPTS := $(SCRIPTS_DIR)/cts.tcl $(SCRIPTS_DIR)/corners.tcl
ifeq ($(GRADE),150split)
GRT_SCRIPTS := $(SCRIPTS_DIR)/global_route.tcl $(SCRIPTS_DIR)/corners.tcl $(SCRIPTS_DIR)/tie_share.tcl $(SCRIPTS_DIR)/buffer_prune.tcl
ROUTE_SCRIPTS := $(SCRIPTS_DIR)/route.tcl $(SCRIPTS_DIR)/corners.tcl
else
ROUTE_SCRIPTS := $(SCRIPTS_DIR)/route.tcl $(SCRIPTS_DIR)/corners.tcl $(SCRIPTS_DIR)/tie_share.tcl $(SCRIPTS_DIR)/buffer_prune.tcl
endif
ECO_SCRIPTS := $(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/corners.tcl
FINAL_SCRIPTS := $(SCRIPTS_DIR)/final.tcl $(SCRIPTS_DIR)/corners.tcl $(SCRIPTS_DIR)/gds_merge.py $(SCRIPTS_DIR)/route_picture.tcl
VIEWS_SCRIPTS := $(SCRIPTS_DIR)/views.tcl
