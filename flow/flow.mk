# Layout of the icu block, from the synthesized netlist to GDS

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/icu.v
LAYOUT_SDC ?= $(BUILD)/synth/icu.sdc
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/icu/base
LAYOUT_PLAN := $(LAYOUT_DIR)/floorplan
PLACED := $(BUILD)/place
FINAL := $(BUILD)/final

LAYOUT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

# Each step keeps its database and a DEF of it
define layout_step
	@echo "layout: $(1) started $$(date +%T)"
	$(ORFS) do-$(1)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$(1)_def ICU_STEP=$(1)
endef

# Inputs of each step, by content
$(eval $(call digest_rule,layout-synth,$(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/config.mk))
$(eval $(call digest_rule,layout-plan,$(LAYOUT_NETLIST) flow/floorplan.py))
$(eval $(call digest_rule,layout-outline,$(LAYOUT_PLAN)/floorplan.mk $(LAYOUT_PLAN)/floorplan.tcl \
  flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/scan_swap.tcl))
$(eval $(call digest_rule,layout-macros,flow/macros.tcl))
$(eval $(call digest_rule,layout-rows,flow/rows.tcl))
$(eval $(call digest_rule,layout-grid,flow/pdn.tcl flow/checks.tcl flow/check_floorplan.tcl flow/post_pdn.tcl \
  flow/spares.tcl))
$(eval $(call digest_rule,layout-stitch,flow/place_skip_io.tcl flow/scan_stitch.tcl flow/ties.tcl flow/write_sdc.tcl))
$(eval $(call digest_rule,layout-detail,flow/repair_place.tcl flow/checks.tcl flow/check_place.tcl))
$(call content,layout-synth): $(LAYOUT_NETLIST) $(LAYOUT_SDC)
$(call content,layout-plan): $(LAYOUT_NETLIST)
$(call content,layout-outline): $(LAYOUT_PLAN)/floorplan.mk

$(LAYOUT_PLAN)/floorplan.mk: $(call content,layout-plan)
	python3 flow/floorplan.py --netlist $(LAYOUT_NETLIST) --out $(LAYOUT_PLAN) \
	  $(addprefix --lef ,$(filter-out %_tech.lef,$(LAYOUT_LEFS)))

# Synthesis netlist and constraints handed to the flow as its synthesis output
$(LAYOUT_RESULTS)/1_synth.odb: $(call content,layout-synth)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# The scan swap takes the constraints on flop pins with the old cells. The
# synthesis SDC names the same pins, so it is carried over.
$(LAYOUT_RESULTS)/2_1_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(call content,layout-outline)
	$(call layout_step,2_1_floorplan)
	cp $(LAYOUT_RESULTS)/1_synth.sdc $(LAYOUT_RESULTS)/2_1_floorplan.sdc

$(LAYOUT_RESULTS)/2_2_floorplan_macro.odb: $(LAYOUT_RESULTS)/2_1_floorplan.odb $(call content,layout-macros)
	$(call layout_step,2_2_floorplan_macro)

$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb: $(LAYOUT_RESULTS)/2_2_floorplan_macro.odb $(call content,layout-rows)
	$(call layout_step,2_3_floorplan_tapcell)

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb $(call content,layout-grid)
	$(call layout_step,2_4_floorplan_pdn)
	$(ORFS) do-2_floorplan do-2_floorplan.sdc
	cp $(LAYOUT_RESULTS)/2_4_floorplan_pdn.def $(LAYOUT_RESULTS)/2_floorplan.def

# The SDC constrains the scan ports only once the chains exist, so it is read
# again after stitching, and the later steps, which all load the floorplan's
# SDC, get that one
$(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(call content,layout-stitch)
	$(call layout_step,3_1_place_gp_skip_io)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_sdc.tcl) RUN_LOG_NAME_STEM=3_1_sdc ICU_STEP=3_1_place_gp_skip_io
	cp $(LAYOUT_RESULTS)/3_1_place_gp_skip_io.sdc $(LAYOUT_RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_2_place_iop

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb
	$(call layout_step,3_3_place_gp)

$(LAYOUT_RESULTS)/3_4_place_resized.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(call layout_step,3_4_place_resized)

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_4_place_resized.odb $(call content,layout-detail)
	$(call layout_step,3_5_place_dp)
	$(ORFS) do-3_place do-3_place.sdc
	cp $(LAYOUT_RESULTS)/3_5_place_dp.def $(LAYOUT_RESULTS)/3_place.def
	mkdir -p $(PLACED)
	cp $(LAYOUT_RESULTS)/3_place.def $(PLACED)/icu.def
	cp $(LAYOUT_RESULTS)/3_5_place_dp.v $(PLACED)/icu.v

# Clock tree, with the bank offset and the aclk alignment behind it, then
# hold of the scan shift paths
$(eval $(call digest_rule,layout-clock,flow/bank_clock.tcl flow/post_cts.tcl flow/clock_latency.tcl \
  flow/checks.tcl flow/shift_hold.tcl flow/scan_restitch.tcl constraints/icu_shift.sdc))
$(eval $(call value_rule,layout-tree,$(CTS_TOOL_ARGS)))

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(call content,layout-clock) \
    $(call content,layout-tree)
	$(call layout_step,4_1_cts)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold_def \
	  ICU_STEP=4_2_shift_hold
	cp $(LAYOUT_RESULTS)/4_2_shift_hold.odb $(LAYOUT_RESULTS)/4_cts.odb
	cp $(LAYOUT_RESULTS)/4_2_shift_hold.def $(LAYOUT_RESULTS)/4_cts.def

# Global route with the repairs on its wires, then detailed route with
# antenna repair and the last hold repair on extracted wires, and fill cells
$(eval $(call digest_rule,layout-grt,flow/grt_repair.tcl))

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(call content,layout-grt)
	$(call layout_step,5_1_grt)

$(eval $(call digest_rule,layout-route,$(ROUTE_TOOL_TCL) flow/routed_limits.tcl flow/align_routed.tcl flow/clock_latency.tcl \
  flow/clock_balance.tcl flow/spare_clock.tcl))
$(eval $(call value_rule,layout-route-margin,$(ROUTED_HOLD_MARGIN) $(ROUTED_SETUP_MARGIN)))

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(call content,layout-route) \
    $(call content,layout-route-margin)
	$(call layout_step,5_2_route)
	$(call layout_step,5_3_fillcell)
	$(ORFS) do-5_route do-5_route.sdc
	cp $(LAYOUT_RESULTS)/5_3_fillcell.def $(LAYOUT_RESULTS)/5_route.def

# Final database, DEF, netlist and parasitics, and the GDS merged with the
# cells' and the SRAMs' layouts
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	mkdir -p $(FINAL)
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL)/icu.def
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL)/icu.v
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL)/icu.gds

.PHONY: floorplan place place-check place-report cts cts-report route route-report picture spare-map signoff
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_place.odb
cts: $(LAYOUT_RESULTS)/4_cts.odb
route: $(LAYOUT_RESULTS)/6_final.gds

# Placed design against the floorplan and scan targets, and its pins against
# the committed pin order. A bank turned over on purpose must be caught too,
# and so must a spare cell moved off its cluster, two pins swapped in a copy
# of the pin order, and the shared SRAM tie nets under a reach of 10 um.
LAYOUT_CHECK = python3 scripts/check_floorplan.py --plan $(LAYOUT_PLAN)/floorplan.json \
  --floorplan $(LAYOUT_RESULTS)/2_floorplan.def --placed $(LAYOUT_RESULTS)/3_place.def \
  --config flow/config.mk --limits signoff/icu.limits.toml $(addprefix --lef ,$(LAYOUT_LEFS))
PIN_ORDER_CHECK = python3 scripts/pin_order.py $(LAYOUT_RESULTS)/3_place.def --check

place-check: place
	$(LAYOUT_CHECK)
	! $(LAYOUT_CHECK) --flip-bank 0 > $(LAYOUT_DIR)/flipped.log
	grep "FAIL: .*orientation" $(LAYOUT_DIR)/flipped.log
	! $(LAYOUT_CHECK) --move-spare spare_c00_nand0 > $(LAYOUT_DIR)/spare_moved.log
	grep "FAIL: spare_c00_nand0 is not where the floorplan put it" $(LAYOUT_DIR)/spare_moved.log
	$(PIN_ORDER_CHECK) constraints/icu_pin_order.csv
	awk -F, 'BEGIN { OFS = "," } NR == 3 { split($$0, first, ","); next } \
	  NR == 4 { name = $$4; $$4 = first[4]; first[4] = name; print first[1], first[2], first[3], first[4] } \
	  { print }' constraints/icu_pin_order.csv > $(LAYOUT_DIR)/pins_swapped.csv
	! $(PIN_ORDER_CHECK) $(LAYOUT_DIR)/pins_swapped.csv > $(LAYOUT_DIR)/pins_swapped.log
	grep "differs .* in 2 rows" $(LAYOUT_DIR)/pins_swapped.log
	! $(ORFS) run RUN_SCRIPT=$(abspath flow/check_ties.tcl) RUN_LOG_NAME_STEM=3_ties_short \
	  ICU_TIE_REACH=10 > $(LAYOUT_DIR)/ties_short.log 2>&1
	grep -m 1 "lies .* from its tie cell" $(LAYOUT_DIR)/ties_short.log

# The committed pin order, written afresh from the placed DEF
.PHONY: pin-order
pin-order: place
	python3 scripts/pin_order.py $(LAYOUT_RESULTS)/3_place.def --source "the placed DEF" \
	  -o constraints/icu_pin_order.csv

# Timing of the worst paths and congestion of a first global route
place-report: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report

# Bank offset, SRAM read, lane to address and SRAM input hold at both corners,
# on estimated wires after the tree and on extracted ones after routing
cts-report: cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_paths.tcl) RUN_LOG_NAME_STEM=4_paths ICU_STEP=4_cts

route-report: route
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_paths.tcl) RUN_LOG_NAME_STEM=6_paths ICU_STEP=6_final

# Picture of the routed block, drawn by OpenROAD and cut to a small palette
picture: $(LAYOUT_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen ICU_DEF=$(FINAL)/icu.def ICU_LEFS="$(LAYOUT_LEFS)" \
	  ICU_IMAGE=$(LAYOUT_DIR)/layout.png openroad -no_splash -exit flow/picture.tcl
	python3 flow/png_palette.py $(LAYOUT_DIR)/layout.png doc/layout.png

# Map of the spare clusters over the macros, with the spares that eco_ab uses
spare-map: eco_ab
	python3 scripts/spare_map.py $(BUILD)/eco_ab/final/icu.def doc/spares.png \
	  --used $(BUILD)/eco_ab/final/eco_spares_used.txt $(addprefix --lef ,$(filter-out %_tech.lef,$(LAYOUT_LEFS)))

# Hand-off views: GDS, netlist, DEF, SPEF, the constraints of both modes, a
# Liberty model at each corner, the LEF abstract, the pin list and the pin
# order. The SPEF is the flow's extraction with the platform's nominal rules,
# at every corner. A later revision is handed off from its own database and
# files by setting the variables below.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
HANDOFF_NETLIST ?= $(FINAL)/icu.v
HANDOFF_DEF ?= $(FINAL)/icu.def
HANDOFF_GDS ?= $(FINAL)/icu.gds
HANDOFF_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
handoff_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(1).lib \
  $(HANDOFF_SRAM_LIBS)/RM_IHPSG13_2P_1024x32_c2_bm_bist_$(2).lib \
  $(HANDOFF_SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(2).lib
HANDOFF_LIBS_slow := $(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ := $(call handoff_libs,typ_1p20V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast := $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C)

$(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.spef $(FINAL)/icu.v $(FINAL)/icu.def \
  $(FINAL)/icu.gds: $(LAYOUT_RESULTS)/6_final.gds

# The hand-off constraints must give every port the slack that the project's
# constraints give it, setup and hold, at the slow corner with the SPEF. The
# written port delays are rounded to 1 fs and the timer's float sums differ
# by under 0.01 ps, while a wrong latency or a lost pessimism credit moves a
# port by tens of ps.
HANDOFF_TOLERANCE_PS := 0.1
HANDOFF_CHECKS = $(HANDOFF)/checks

# $(call handoff_timer,LOG,SETTINGS) runs flow/handoff_sdc.tcl at the slow corner
define handoff_timer
HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF)/icu.spef \
  HANDOFF_RC=$(HANDOFF_RC) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) $(2) \
  $(OPENROAD_EXE) -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(1) 2>&1
endef

.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_NETLIST) $(HANDOFF_DEF) $(HANDOFF_GDS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_CHECKS)
	cp $(HANDOFF_GDS) $(HANDOFF)/icu.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF)/icu.v
	cp $(HANDOFF_DEF) $(HANDOFF)/icu.def
	cp $(HANDOFF_SPEF) $(HANDOFF)/icu.spef
	grep -v '^set_driving_cell' constraints/icu_func.sdc > $(HANDOFF)/model.sdc
	@for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(HANDOFF_LIBS_slow)";; typ) libs="$(HANDOFF_LIBS_typ)";; \
	    fast) libs="$(HANDOFF_LIBS_fast)";; esac; \
	  HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_DIR=$(HANDOFF) \
	    HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF)/model.sdc \
	    HANDOFF_SPEF=$(HANDOFF)/icu.spef HANDOFF_RC=$(HANDOFF_RC) \
	    $(OPENROAD_EXE) -no_splash -threads $(THREADS) -exit flow/handoff.tcl \
	    > $(HANDOFF)/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	  grep -E '^worst slack' $(HANDOFF)/$$corner.log | sed "s/^/$$corner: /"; \
	done
	rm $(HANDOFF)/model.sdc
	python3 scripts/lib_corners.py $(HANDOFF)/icu_slow.lib $(HANDOFF)/icu_typ.lib $(HANDOFF)/icu_fast.lib
	@for mode in func shift; do \
	  $(call handoff_timer,$(HANDOFF_CHECKS)/$$mode-project.log,HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=constraints/icu_$$mode.sdc HANDOFF_WRITE=$(HANDOFF)/icu_$$mode.sdc \
	    HANDOFF_SLACKS=$(HANDOFF_CHECKS)/$$mode-project.csv) \
	    || { tail -20 $(HANDOFF_CHECKS)/$$mode-project.log; exit 1; }; \
	  if grep -n '^[[:space:]]*source' $(HANDOFF)/icu_$$mode.sdc; then \
	    echo "handoff: icu_$$mode.sdc still sources a file"; exit 1; fi; \
	  $(call handoff_timer,$(HANDOFF_CHECKS)/$$mode-handoff.log,HANDOFF_SDC=$(HANDOFF)/icu_$$mode.sdc \
	    HANDOFF_SLACKS=$(HANDOFF_CHECKS)/$$mode-handoff.csv \
	    HANDOFF_SLACKS_REF=$(HANDOFF_CHECKS)/$$mode-project.csv); status=$$?; \
	  grep '^handoff sdc' $(HANDOFF_CHECKS)/$$mode-handoff.log | sed "s/^handoff sdc/$$mode/"; \
	  [[ $$status -eq 0 ]] || exit 1; \
	done
	@echo "func, one input delay 2 ps later, must fail:"
	@awk '!done && /^set_input_delay .* -max /{ $$2 = sprintf("%.6f", $$2 + 0.002); done = 1 } { print }' \
	  $(HANDOFF)/icu_func.sdc > $(HANDOFF_CHECKS)/func-moved.sdc
	@! $(call handoff_timer,$(HANDOFF_CHECKS)/func-moved.log,HANDOFF_SDC=$(HANDOFF_CHECKS)/func-moved.sdc \
	  HANDOFF_SLACKS=$(HANDOFF_CHECKS)/func-moved.csv HANDOFF_SLACKS_REF=$(HANDOFF_CHECKS)/func-project.csv)
	@grep -m 2 '^handoff sdc: .* apart' $(HANDOFF_CHECKS)/func-moved.log | sed 's/^handoff sdc: /    /'
	python3 scripts/pin_order.py --check constraints/icu_pin_order.csv $(HANDOFF)/icu.def
	cp constraints/icu_pin_order.csv $(HANDOFF)/
	@for view in icu.lef icu_pins.csv icu_slow.lib icu_typ.lib icu_fast.lib icu_func.sdc icu_shift.sdc \
	    icu_pin_order.csv; do \
	  [[ -s $(HANDOFF)/$$view ]] || { echo "handoff: $$view missing"; exit 1; }; done
	ls $(HANDOFF)

# Every check from a clean checkout: the layout to GDS, the project's own
# checks on it, then the sign-off command
# SIGNOFF_ARGS=--record writes the figures of each run to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: route
	$(MAKE) --no-print-directory own-checks THREADS=$(THREADS)
	signoff run signoff/icu.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory power-targets POWER_RUN=build/signoff/icu
	$(MAKE) --no-print-directory eco_a-checks THREADS=$(THREADS)
	signoff run signoff/icu_eco_a.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory power-targets POWER_RUN=build/signoff/icu_eco_a
	$(MAKE) --no-print-directory eco_ab-checks THREADS=$(THREADS)
	signoff run signoff/icu_eco_ab.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory power-targets POWER_RUN=build/signoff/icu_eco_ab
	$(MAKE) --no-print-directory eco-bench eco-sustained THREADS=$(THREADS)

# Views of each revision, each in a folder of its own. eco_a goes into a
# stepping with all layers and eco_ab then changes its metal alone, so the
# chip top needs both.
HANDOFF_ECO_A = $(LAYOUT_DIR)/results/ihp-sg13g2/icu/eco_a
HANDOFF_ECO_AB = $(LAYOUT_DIR)/results/ihp-sg13g2/icu/eco_ab
handoff: route
	$(MAKE) --no-print-directory handoff-views THREADS=$(THREADS) HANDOFF=$(BUILD)/handoff/base
	$(MAKE) --no-print-directory eco_ab THREADS=$(THREADS)
	$(MAKE) --no-print-directory handoff-views THREADS=$(THREADS) HANDOFF=$(BUILD)/handoff/eco_a \
	  HANDOFF_ODB=$(HANDOFF_ECO_A)/6_final.odb HANDOFF_SPEF=$(HANDOFF_ECO_A)/6_final.spef \
	  HANDOFF_NETLIST=$(BUILD)/eco_a/final/icu.v HANDOFF_DEF=$(BUILD)/eco_a/final/icu.def \
	  HANDOFF_GDS=$(BUILD)/eco_a/final/icu.gds
	$(MAKE) --no-print-directory handoff-views THREADS=$(THREADS) HANDOFF=$(BUILD)/handoff/eco_ab \
	  HANDOFF_ODB=$(HANDOFF_ECO_AB)/6_final.odb HANDOFF_SPEF=$(HANDOFF_ECO_AB)/6_final.spef \
	  HANDOFF_NETLIST=$(BUILD)/eco_ab/final/icu.v HANDOFF_DEF=$(BUILD)/eco_ab/final/icu.def \
	  HANDOFF_GDS=$(BUILD)/eco_ab/final/icu.gds
