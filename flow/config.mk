# Layout of the icu block in IHP SG13G2 (OpenROAD-flow-scripts design config)
ICU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export ICU_FLOW := $(ICU_ROOT)/flow

export DESIGN_NAME = icu
export DESIGN_NICKNAME = icu
export PLATFORM = ihp-sg13g2

# Netlist and constraints from synthesis
LAYOUT_NETLIST ?= $(ICU_ROOT)/build/icu/synth/icu.v
LAYOUT_SDC ?= $(ICU_ROOT)/build/icu/synth/icu.sdc
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE = $(LAYOUT_SDC)
export ICU_SDC = $(LAYOUT_SDC)

# Thread count is pinned so that runs compare
export NUM_CORES ?= 4
export OR_SEED = 1

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners, each with the SRAM views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)

# Floorplan, with the outline from flow/floorplan.py and tracks on the cells' grid
ICU_PLAN = $(WORK_HOME)/floorplan
-include $(ICU_PLAN)/floorplan.mk
export ICU_PLAN_TCL = $(ICU_PLAN)/floorplan.tcl
export MAKE_TRACKS = $(ICU_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(ICU_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins are placed with the outline, so the pad ring's files stay out
export FOOTPRINT_TCL = $(ICU_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# Scan flops in, then macros, rows and grid. Tie cells are shared after the
# first global placement, by flow/ties.tcl.
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(ICU_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ICU_FLOW)/macros.tcl
export TAPCELL_TCL = $(ICU_FLOW)/rows.tcl
export PDN_TCL = $(ICU_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ICU_FLOW)/check_floorplan.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ICU_FLOW)/place_skip_io.tcl
export POST_DETAIL_PLACE_TCL = $(ICU_FLOW)/repair_place.tcl
export PLACE_DENSITY = 0.50

# Later stages
export HOLD_SLACK_MARGIN = 0.1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
