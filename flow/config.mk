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
export ICU_SHIFT_SDC = $(ICU_ROOT)/constraints/icu_shift.sdc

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

# Eight neighbouring SRAM pins of one kind span up to about 70 um of the pin
# edge, and their tie cell sits a halo and a row outside it. The repair
# accepted tie nets of flop pins up to 1.07 mm long in the same placement.
export ICU_TIE_REACH = 150
export POST_FLOORPLAN_TCL = $(ICU_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ICU_FLOW)/macros.tcl
export TAPCELL_TCL = $(ICU_FLOW)/rows.tcl
export PDN_TCL = $(ICU_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ICU_FLOW)/post_pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ICU_FLOW)/place_skip_io.tcl
export POST_DETAIL_PLACE_TCL = $(ICU_FLOW)/repair_place.tcl
export PLACE_DENSITY = 0.50

# Every repair of slew and load keeps 15% of the limit in hand. Sign-off
# times the slow corner with the nominal extraction's capacitance times 1.12,
# which gives a net that its wire dominates up to 12% more load and slew
# (a margin of 10.7%), and the flow's extraction reads up to 4% below
# sign-off's nominal one. The routed repairs judge the same margins
# (flow/routed_limits.tcl).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# Clock tree, with fanout 8 at the leaves (specification, Clock
# distribution). Without a limit on the distance between buffers the tree
# builder took the block from 25 to 33 cells deep to 11 to 14, and from
# 3.10 to 3.42 ns at the nominal registers to 1.93 to 2.03 ns, on estimated
# wires. No leaf driver is weaker than sg13g2_buf_2, so that a flop added
# to a leaf later does not make it the weakest one. The tool's own options
# for the tree come from tools/.
export PRE_CTS_TCL = $(ICU_FLOW)/bank_clock.tcl
export CTS_CLUSTER_SIZE = 8
CTS_LEAF_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_buffer {$(CTS_LEAF_CELLS)} $(CTS_TOOL_ARGS)

# On the routed layout, nominal branches are evened out to the latest
# nominal register (the 1.0 quantile) with buffers alone, in up to six
# rounds (flow/clock_balance.tcl). Routed, one sg13g2_buf_2 there added 0.11
# to 0.17 ns, so a tighter tolerance left branches that no cell fits. Each
# kind's routed shift is measured after the first round, and a buffer that
# took its branch past the aim by more than a better kind or none would is
# taken out and the branch padded again, which needs rounds of its own.
export ICU_CLOCK_BALANCE_PS = 50
export ICU_CLOCK_BALANCE_AIM = 1.0
export ICU_CLOCK_BALANCE_ROUNDS = 6
export ICU_CLOCK_PAD_CELLS = sg13g2_buf_2 0.10 sg13g2_buf_4 0.06 sg13g2_buf_8 0.03

# Clock slew bound at the typical corner that the spare-leaf step and the
# ECO leaf choice keep to
export ICU_CLOCK_SLEW_TYP_PS = 130

# Bank offset and aclk alignment behind the tree, then the port budgets and
# repair at both corners. The SRAM inputs need the hold margin, and the
# repairs swap no pins, so that the equivalence checks pair the logic.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ICU_FLOW)/post_cts.tcl
export ICU_BANK_CLOCK_DELAY = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
export ICU_ALIGN_CELLS = sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.05
# aclk ahead of clk at the port registers after the tree, on estimated wires.
# Routing has moved aclk 35 to 131 ps later against that estimate, so the
# routed layout is aligned again to within ICU_ALIGN_ROUTED_PS on its own
# extraction (flow/align_routed.tcl), which trims this coarse start. A
# buffer at the aclk root moves it about 95 ps there, so the band is half
# that: at 40 ps the routed gap swung between -55 and +48 ps.
export ICU_ALIGN_LEAD = 0.01
# Delay in front of the aclk registers that launch into clk, which moves
# hold margin from the paths that load them to the crossings that they
# launch (flow/post_cts.tcl)
export ICU_REQUEST_CLOCK_DELAY = sg13g2_dlygate4sd1_1
# A clk clock gate whose registers all capture from aclk registers and launch
# into none takes its clock from higher up the tree: from the first net of
# the same sense at least ICU_CAPTURE_CLOCK_LEAD ns ahead of its leaf at the
# fast corner, on estimated wires, which must have a pin within
# ICU_CAPTURE_CLOCK_REACH um of the gate (flow/post_cts.tcl). The only such
# gate is u_regs' length gate. At 0.15 ns the walk passed a net 0.149 ns
# ahead and took the one above it, 0.256 ns ahead but 0.56 mm off: its new
# wire slowed the lane branches below it by 0.1 ns, and the routed balance
# put 293 buffers where it had put 213. Two stages up, 70 um off, the
# slot_length crossings kept 0.24 to 0.37 ns of routed hold slack without
# a cell at the fast corner, where they had kept 0.05 to 0.19 ns.
export ICU_CAPTURE_CLOCK_LEAD = 0.12
export ICU_CAPTURE_CLOCK_REACH = 150
# The nominal flops of each clk chain are reordered by clock arrival within
# windows of this many flops along their order by place
export ICU_RESTITCH_WINDOW = 8
export ICU_ALIGN_ROUTED_PS = 50
export HOLD_SLACK_MARGIN = 0.1
# The hold repairs before routing (after the tree, in shift and on the global
# routes) pad only the ends that miss the margin: by default they also pad
# ends that meet it narrowly, which left 0.23 to 0.41 ns of routed hold slack
# on hold cells of the aclk crossings (flow/grt_repair.tcl)
export ICU_HOLD_REPAIR_ARGS = -hold_missed_only
export PRE_GLOBAL_ROUTE_TCL = $(ICU_FLOW)/grt_repair.tcl
# The repair on the global routes times the tree before the routed balance,
# which moves early branches up to 0.1 ns later: at the margin of 0.1 ns it
# padded 11 to 17 direct paths from the job port registers into
# u_job_rx.write_data that kept 0.14 ns or more routed without the cell. It
# pads to the routed repair's margin instead (flow/grt_repair.tcl).
export ICU_GRT_HOLD_MARGIN = 0.05

# Hold aimed at on the scan chain inputs in shift, on top of the margin
# (flow/shift_hold.tcl)
export ICU_SCAN_IN_HOLD = 0.5
export SKIP_PIN_SWAP = 1

# Fill cells alone after routing, since decap cells break the deck's rule M1.b.
# The wide ones carry no decap and cut the fill count, which sets the deck's time.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
