# Own checks beside sign-off: scan shift, unknown outputs after reset,
# latencies and layout figures. Each target fails on a miss.

CHECKS := build/checks
PLACED_NETLIST := $(BUILD)/place/icu.v
FINAL := $(BUILD)/final

.PHONY: own-checks scan-shift reset-x latency layout-figures spares
own-checks: scan-shift reset-x latency layout-figures spares clock-targets hold-causes

# $(call netlist_folder,NETLIST) is the name of the netlist's own folder
netlist_folder = $(notdir $(patsubst %/,%,$(dir $(1))))

# $(call need_file,FILE,HINT)
need_file = @[[ -f $(1) ]] || { echo "$(1) is missing: $(2)"; exit 1; }

# $(call judge,LOG,WORD,LINES) prints the run's own lines and passes on exit
# status 0 and a line that begins WORD PASS in the log. The shell variable
# status holds the exit status of the run.
define judge
grep -E '^($(3)|$(2))' $(1) | sed 's/^/    /'; \
if [[ $$status -ne 0 ]] || ! grep -qE '^$(2) PASS' $(1); then \
  grep -m 10 -E '^(ERROR|Error|error|%Error)' $(1) | sed 's/^/    /'; false; fi
endef

# Scan shift through every chain. The lengths are traced in the netlist and
# handed to the testbench as an include.
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL)/icu.v) $(PLACED_NETLIST))
SCAN_DIR = $(CHECKS)/scan/$(call netlist_folder,$(SCAN_NETLIST))

scan-shift:
	$(call need_file,$(SCAN_NETLIST),make place writes the placed netlist)
	@mkdir -p $(SCAN_DIR)
	@echo "scan shift: $(SCAN_NETLIST)"
	@python3 tests/scan/trace_chains.py $(SCAN_NETLIST) --include $(SCAN_DIR)/chains.svh \
	  --report $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/trace.log; status=$$?; \
	  sed 's/^/    /' $(SCAN_DIR)/trace.log; [[ $$status -eq 0 ]]
	@printf '%s\n' $(BENCH_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv > $(SCAN_DIR)/files.f
	@$(call check_sim,scan_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/sim.log,,$(SCAN_DIR)); status=$$?; \
	  $(call judge,$(SCAN_DIR)/sim.log,SCAN,chain|mismatch)

# Four-state run of the RTL, and of a netlist unless RESET_NETLIST is empty
RESET_RTL ?= $(RTL)
RESET_NETLIST ?= $(SCAN_NETLIST)
RESET_DIR ?= $(CHECKS)/reset
RESET_NETLIST_DIR = $(RESET_DIR)/$(call netlist_folder,$(RESET_NETLIST))

reset-x:
	@mkdir -p $(RESET_DIR)/rtl
	@printf '%s\n' $(BENCH_MODELS) $(RESET_RTL) tests/reset/reset_tb.sv > $(RESET_DIR)/rtl/files.f
	@echo "reset, RTL"
	@$(call check_sim,reset_tb,$(RESET_DIR)/rtl/files.f,$(RESET_DIR)/rtl/sim.log); status=$$?; \
	  $(call judge,$(RESET_DIR)/rtl/sim.log,RESET,judged|mismatch)
ifneq ($(RESET_NETLIST),)
	$(call need_file,$(RESET_NETLIST),make place writes the placed netlist)
	@mkdir -p $(RESET_NETLIST_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(RESET_NETLIST) tests/reset/reset_tb.sv > $(RESET_NETLIST_DIR)/files.f
	@echo "reset, $(RESET_NETLIST)"
	@$(call check_sim,reset_tb,$(RESET_NETLIST_DIR)/files.f,$(RESET_NETLIST_DIR)/sim.log); status=$$?; \
	  $(call judge,$(RESET_NETLIST_DIR)/sim.log,RESET,judged|mismatch)
endif

# Latencies on runs of the testbench, in cycles. The east latency is exactly
# 2 x S x 28 plus the offset, and the other two are bounds. Back-to-back
# updates of one word must occur in the runs named.
LATENCY_RTL ?= $(RTL)
LATENCY_RUNS ?= workload contention s768 saturation west_gaps long_slot
LATENCY_BACK_TO_BACK ?= workload contention
LATENCY_EAST_OFFSET ?= 7
LATENCY_UPDATE_MAX ?= 4
LATENCY_READOUT_MAX ?= 5
LATENCY_DIR ?= $(CHECKS)/latency

latency:
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(LATENCY_RTL) $(BENCH_FILES) tests/latency/latency_tb.sv > $(LATENCY_DIR)/files.f
	@failed=0; \
	for run in $(LATENCY_RUNS); do \
	  more="+test=$$run +period_ns=$(PERIOD_NS) +east_offset=$(LATENCY_EAST_OFFSET) \
	    +update_max=$(LATENCY_UPDATE_MAX) +readout_max=$(LATENCY_READOUT_MAX)"; \
	  if [[ " $(LATENCY_BACK_TO_BACK) " == *" $$run "* ]]; then more="$$more +need_back_to_back"; fi; \
	  echo "latency, run $$run"; \
	  $(call check_sim,latency_tb,$(LATENCY_DIR)/files.f,$(LATENCY_DIR)/$$run.log,$$more); status=$$?; \
	  ( $(call judge,$(LATENCY_DIR)/$$run.log,LATENCY,LATENCY [a-z]|latency mismatch|BENCH) ) && \
	    grep -qx 'BENCH PASS' $(LATENCY_DIR)/$$run.log || failed=$$((failed + 1)); \
	done; \
	echo "latency: $(words $(LATENCY_RUNS)) runs, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# Layout figures. Until the final layout exists they are taken on the placed
# one, whose clocks have no tree and stay ideal, with parasitics estimated
# from the placement. The final one is extracted. FIGURES_PARASITICS may also
# name a SPEF file. The
# utilization must lie within one point of the floorplan's 46%. The mean clock
# arrival at the aclk port registers must lie within 100 ps of that at the clk
# ones, so that the block adds little to the 300 ps that the chip top may
# leave between the two clock ports. The
# skew at the port registers is shown, and sign-off judges it.
FIGURES_DEF ?= $(firstword $(wildcard $(FINAL)/icu.def) $(LAYOUT_RESULTS)/3_place.def)
FIGURES_CLOCKS ?= $(if $(wildcard $(FINAL)/icu.def),propagated,ideal)
FIGURES_PARASITICS ?= $(if $(wildcard $(FINAL)/icu.def),extract,estimate)
FIGURES_FLOORPLAN_DEF ?= $(LAYOUT_RESULTS)/2_floorplan.def
FIGURES_SDC ?= constraints/icu_func.sdc
FIGURES_UTILIZATION ?= 46
FIGURES_UTILIZATION_TOLERANCE ?= 1.0
FIGURES_ALIGN_MAX_PS ?= 100
# The spare clk flops must sit there too, for a later change in metal
FIGURES_ADDED ?= spare_*_clkflop*
FIGURES_DIR ?= $(CHECKS)/figures

FIGURES_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FIGURES_SRAM_LIBS := $(KIT_REF)/sg13g2_sram/lib
FIGURES_LIBS_slow := $(FIGURES_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FIGURES_SRAM_LIBS)/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(FIGURES_SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
FIGURES_LIBS_fast := $(FIGURES_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(FIGURES_SRAM_LIBS)/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(FIGURES_SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

FIGURES_ENV = FIGURES_LEFS="$(LAYOUT_LEFS)" FIGURES_FLOORPLAN_DEF=$(FIGURES_FLOORPLAN_DEF) \
  FIGURES_UTILIZATION=$(FIGURES_UTILIZATION) FIGURES_UTILIZATION_TOLERANCE=$(FIGURES_UTILIZATION_TOLERANCE) \
  FIGURES_DEF=$(FIGURES_DEF) FIGURES_SDC=$(FIGURES_SDC) FIGURES_PARASITICS=$(FIGURES_PARASITICS) \
  FIGURES_RC=$(FIGURES_PLATFORM)/setRC.tcl FIGURES_RCX=$(FIGURES_PLATFORM)/rcx_patterns.rules FIGURES_WORK=$(FIGURES_DIR) FIGURES_CLOCKS=$(FIGURES_CLOCKS) FIGURES_ALIGN_MAX_PS=$(FIGURES_ALIGN_MAX_PS) \
  FIGURES_ADDED="$(FIGURES_ADDED)"

layout-figures:
	$(call need_file,$(FIGURES_FLOORPLAN_DEF),make floorplan writes it)
	$(call need_file,$(FIGURES_DEF),make place writes the placed layout)
	@mkdir -p $(FIGURES_DIR)
	@failed=0; \
	echo "layout figures, floorplan"; \
	$(FIGURES_ENV) $(OPENROAD_EXE) -no_splash -exit scripts/floorplan_utilization.tcl \
	  > $(FIGURES_DIR)/utilization.log 2>&1; status=$$?; \
	( $(call judge,$(FIGURES_DIR)/utilization.log,FIGURES,figure|FIGURES FAIL) ) || failed=$$((failed + 1)); \
	for corner in slow fast; do \
	  libs="$(FIGURES_LIBS_slow)"; [[ $$corner == fast ]] && libs="$(FIGURES_LIBS_fast)"; \
	  echo "layout figures, $$corner corner"; \
	  $(FIGURES_ENV) FIGURES_CORNER=$$corner FIGURES_LIBS="$$libs" \
	    $(OPENROAD_EXE) -no_splash -exit scripts/clock_figures.tcl > $(FIGURES_DIR)/clocks-$$corner.log 2>&1; \
	  status=$$?; \
	  ( $(call judge,$(FIGURES_DIR)/clocks-$$corner.log,FIGURES,figure|FIGURES FAIL) ) || failed=$$((failed + 1)); \
	done; \
	echo "layout figures: $$failed failed"; \
	[[ $$failed -eq 0 ]]

# Spare clusters of the final layout: whole, in place and, but for those that
# an ECO uses, still free, with the floorplan and scan targets of the
# placement check. SPARES_USED names a file of the spares in use.
SPARES_DEF ?= $(FIGURES_DEF)
SPARES_USED ?=

spares:
	$(call need_file,$(SPARES_DEF),make route writes the final layout)
	@echo "spares: $(SPARES_DEF)"
	@python3 scripts/check_floorplan.py --plan $(LAYOUT_PLAN)/floorplan.json \
	  --floorplan $(LAYOUT_RESULTS)/2_floorplan.def --placed $(SPARES_DEF) --config flow/config.mk \
	  --limits signoff/icu.limits.toml $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) | sed 's/^/    /'; exit $${PIPESTATUS[0]}

# Clock tree targets, the hold cells by cause, and the tree level by level
include tests/clock_targets.mk
include tests/hold_causes.mk
include tests/power_targets.mk
include tests/clock_tree_map.mk
include tests/lib_corners.mk
