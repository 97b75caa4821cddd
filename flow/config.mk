# ORFS settings for twrx_chip, read through DESIGN_CONFIG

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = twrx_chip
export DESIGN_NICKNAME = twrx_chip
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow
export NUM_CORES ?= 8
export OR_SEED ?= 1

# SRAM views
# They come from the kit, because the platform's copy of the slow view gives A_DOUT a limit of 6.4e-14 pF,
# which stops repair_design (RSZ-0169).
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Corners
# Synthesis maps against the slow corner, where setup is judged.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE = $(PROJECT_ROOT)/constraints/twrx_flow.sdc
export SYNTH_HDL_FRONTEND = slang
# Hierarchical synthesis keeps each lane's registers its own; flat synthesis merges equal ones across lanes.
export SYNTH_HIERARCHICAL = 1
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
# The platform's list bars sg13g2_slgcp_1, which the clock gate wrapper instantiates, so this list overrides it.
# Pads stay out of mapping, or ABC uses input pads as buffers.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pad.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Wire and via parasitics for every stage's estimates: the platform's, scaled per corner, with the kit's cuts
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement stays off, the setting under which scan chains have placed on this kit. The chains are
# stitched in the hook that closes global placement.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Repair
# Sign-off's extraction gave long signal wires about half as much capacitance again as the platform's wire
# model, and vias ten times its resistance, so weak cells that met the slew limit on estimates missed it by up
# to 2.6 ns once routed (runs/signoff-12.rst). Repair therefore aims well inside the slew and load limits.
export SLEW_MARGIN = 40
export CAP_MARGIN = 25
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Settings of the later stages, kept apart so that a change there starts the flow from that stage
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
