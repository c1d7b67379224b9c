# ECO revisions, each a scripted change of the previous revision's routed
# database. The frozen sources stay as they are: each revision's RTL and
# testbench are a patched copy under build/, synthesized anew, compared with
# the previous netlist, and its added logic is joined to the routed layout.
ECO_REVISIONS := eco_a eco_ab

eco_previous_eco_a := base
eco_patch_eco_a := eco/eco_a.patch
eco_logic_eco_a := eco/eco_a_logic.sv
eco_join_eco_a := eco/eco_a_join.tcl
eco_prefix_eco_a := u_xbar.
eco_flops_eco_a := u_xbar.refused_count* spare_*_clkflop*

eco_previous_eco_ab := eco_a
eco_patch_eco_ab := eco/eco_b.patch
eco_logic_eco_ab := eco/eco_b_logic.sv
eco_join_eco_ab := eco/eco_b_join.tcl
eco_prefix_eco_ab := u_scheduler.
eco_flops_eco_ab := u_xbar.refused_count* spare_*_clkflop*
eco_functions_eco_ab := eco/eco_b_functions.py

# ECO B is made of the spares that the base carries, in metal alone
eco_script_eco_a := flow/eco.tcl
eco_script_eco_ab := flow/eco_spares.tcl
eco_allowed_eco_ab := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 \
  sg13g2_xor2_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_dfrbp_1 sg13g2_tiehi sg13g2_tielo
# ECO B's decode lies with the register file near the north pins, where the
# corridor holds no cluster, and takes 15 nor2 at two a cluster. The nearest
# free ones then lie up to about 1.2 mm from the decode's inputs.
ICU_SPARE_REACH := 1400
# A net of the ECO longer than this gets a spare buffer: a nor2_1 or o21ai_1
# spare meets the slew limit with the flow's margin up to about 1 mm of wire,
# and a net's routed length runs up to about twice its span
ICU_SPARE_BUFFER := 500
# An endpoint that the added logic reaches from the other clock with less
# hold slack than this, on estimated wires, gets a spare delay cell: sign-off
# saw such a path 0.19 ns under the flow's extraction, and the flow's margin
# is 0.1 ns
ICU_SPARE_HOLD_MARGIN := 0.3

$(eval $(call value_rule,eco-spares,$(ICU_SPARE_REACH) $(ICU_SPARE_BUFFER) $(ICU_SPARE_HOLD_MARGIN)))

# Sources, netlists and layouts of the previous revision
eco_source = $(if $(filter base,$(1)),.,$(BUILD)/$(1)/src)
eco_synth = $(if $(filter base,$(1)),$(SYNTH_NETLIST),$(BUILD)/$(1)/synth/icu.v)
eco_results = $(LAYOUT_DIR)/results/ihp-sg13g2/icu/$(1)
eco_design_files = $(if $(filter base,$(1)),$(RTL) $(wildcard tb/*.sv) design.json,\
  $(BUILD)/$(1)/src/design.json)

ECO_LIBS := $(SYNTH_LIBS)
ECO_FINISH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

define eco_revision
ECO_$(1) := $(BUILD)/$(1)

# Patched copy of the previous revision's sources
$(eval $(call digest_rule,$(1)-src,$(call eco_design_files,$(eco_previous_$(1))) $(eco_patch_$(1)) \
  scripts/eco_copy.py model/make_cases.py model/icu_model.py))
$(BUILD)/$(1)/src/design.json: $(call content,$(1)-src)
	python3 scripts/eco_copy.py --source $(call eco_source,$(eco_previous_$(1))) \
	  --patch $(eco_patch_$(1)) --out $(BUILD)/$(1)/src --cases $(BUILD)/$(1)/src/tests/cases
	python3 model/make_cases.py --revision $(1) --cases $(BUILD)/$(1)/src/tests/cases > $(BUILD)/$(1)/cases.log

$(call eco_tool_rules,$(1))

# Nets of the previous layout that the ECO re-drives by their function
ifneq ($(eco_functions_$(1)),)
$(eval $(call digest_rule,$(1)-find,$(call eco_results,$(eco_previous_$(1)))/6_final.v \
  $(eco_functions_$(1)) scripts/eco_find.py scripts/netlist_sim.py))
$(call content,$(1)-find): $(call eco_results,$(eco_previous_$(1)))/6_final.gds
$(BUILD)/$(1)/logic/found.tcl: $(call content,$(1)-find)
	@mkdir -p $$(@D)
	python3 scripts/eco_find.py --netlist $(call eco_results,$(eco_previous_$(1)))/6_final.v \
	  --lib $(firstword $(ECO_LIBS)) --functions $(eco_functions_$(1)) --out $$@
eco_found_$(1) := $(BUILD)/$(1)/logic/found.tcl
endif

# The change on the previous revision's routed database, then its final
# database, netlist, parasitics and GDS
$(eval $(call digest_rule,$(1)-layout,$(call eco_results,$(eco_previous_$(1)))/6_final.odb \
  $(BUILD)/$(1)/logic/cells.tcl $(eco_join_$(1)) $(eco_script_$(1)) flow/eco_join.tcl tools/eco_route.tcl \
  flow/routed_limits.tcl flow/config.mk \
  $(if $(eco_functions_$(1)),$(BUILD)/$(1)/logic/found.tcl)))
$(call content,$(1)-layout): $(call eco_results,$(eco_previous_$(1)))/6_final.gds $(BUILD)/$(1)/logic/cells.tcl \
  $$(eco_found_$(1))
$(call eco_results,$(1))/6_final.gds: $(call content,$(1)-layout) $(call content,eco-spares) $(BUILD)/$(1)/diff/points.txt
	@echo "layout: $(1) started $$$$(date +%T)"
	rm -rf $(call eco_results,$(1)) && mkdir -p $(call eco_results,$(1))
	cp $(call eco_results,$(eco_previous_$(1)))/6_final.odb $(call eco_results,$(1))/5_eco_start.odb
	cp $(call eco_results,$(eco_previous_$(1)))/6_final.sdc $(call eco_results,$(1))/5_eco_start.sdc
	cp $(call eco_results,$(eco_previous_$(1)))/6_final.spef $(call eco_results,$(1))/5_eco_start.spef
	ICU_ECO_CELLS=$(abspath $(BUILD)/$(1)/logic/cells.tcl) ICU_ECO_JOIN=$(abspath $(eco_join_$(1))) \
	  ICU_ECO_ROUTE=$(abspath tools/eco_route.tcl) ICU_ECO_NAME=$(1) ICU_SPARE_REACH=$(ICU_SPARE_REACH) \
	  ICU_SPARE_BUFFER=$(ICU_SPARE_BUFFER) ICU_SPARE_HOLD_MARGIN=$(ICU_SPARE_HOLD_MARGIN) \
	  ICU_ECO_FOUND=$(if $(eco_functions_$(1)),$(abspath $(BUILD)/$(1)/logic/found.tcl)) \
	  $(ECO_FINISH) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath $(eco_script_$(1))) RUN_LOG_NAME_STEM=5_eco
	$(ECO_FINISH) FLOW_VARIANT=$(1) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_FINISH) FLOW_VARIANT=$(1) do-gds
	mkdir -p $(BUILD)/$(1)/final
	cp $(call eco_results,$(1))/6_final.def $(BUILD)/$(1)/final/icu.def
	cp $(call eco_results,$(1))/6_final.v $(BUILD)/$(1)/final/icu.v
	cp $(call eco_results,$(1))/6_final.gds $(BUILD)/$(1)/final/icu.gds
	cp $(LAYOUT_DIR)/reports/ihp-sg13g2/icu/$(1)/eco_changes.txt $(BUILD)/$(1)/final/
	$(if $(eco_allowed_$(1)),cp $(addprefix $(LAYOUT_DIR)/reports/ihp-sg13g2/icu/$(1)/,eco_spares.txt \
	  eco_spares_used.txt eco_nets.txt) $(BUILD)/$(1)/final/)

.PHONY: $(1) $(1)-sources $(1)-checks
$(1)-sources: $(BUILD)/$(1)/src/design.json
$(1): $(call eco_results,$(1))/6_final.gds

# The project's own checks on the revision's layout and sources
$(1)-checks: $(1)
	$(MAKE) --no-print-directory own-checks THREADS=$(THREADS) CHECKS=build/checks/$(1) \
	  SCAN_NETLIST=$(BUILD)/$(1)/final/icu.v \
	  RESET_RTL="$$$$(python3 -c "import json; print(' '.join(json.load(open('$(BUILD)/$(1)/src/design.json'))['files']))")" \
	  LATENCY_RTL="$$$$(python3 -c "import json; print(' '.join(json.load(open('$(BUILD)/$(1)/src/design.json'))['files']))")" \
	  BENCH_FILES=$(BUILD)/$(1)/src/tb/icu_tb.sv FIGURES_DEF=$(BUILD)/$(1)/final/icu.def \
	  FIGURES_ADDED="$(eco_flops_$(1))" HOLD_REVISION=$(1) \
	  $(if $(eco_allowed_$(1)),SPARES_USED=$(BUILD)/$(1)/final/eco_spares_used.txt)
	$(if $(eco_allowed_$(1)),$(MAKE) --no-print-directory $(1)-spares-cut THREADS=$(THREADS))
	$(MAKE) --no-print-directory $(1)-diff-check THREADS=$(THREADS)

# Setup and hold through the nets that a metal-only change routed again
.PHONY: $(1)-report
$(1)-report: $(call eco_results,$(1))/6_final.gds
	ICU_ECO_NETS=$(abspath $(BUILD)/$(1)/final/eco_nets.txt) \
	  $(ECO_FINISH) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/report_eco.tcl) RUN_LOG_NAME_STEM=6_eco_report

# A metal-only change must stop when a kind runs out: the same script on a
# copy of the start whose pool keeps one spare of each kind
.PHONY: $(1)-spares-cut
$(1)-spares-cut: $(call eco_results,$(1))/6_final.gds
	rm -rf $(call eco_results,$(1)_cut) && mkdir -p $(call eco_results,$(1)_cut)
	$(foreach kind,odb sdc spef,cp $(call eco_results,$(eco_previous_$(1)))/6_final.$(kind) \
	  $(call eco_results,$(1)_cut)/5_eco_start.$(kind) &&) true
	! ICU_ECO_CELLS=$(abspath $(BUILD)/$(1)/logic/cells.tcl) ICU_ECO_JOIN=$(abspath $(eco_join_$(1))) \
	  ICU_ECO_NAME=$(1) ICU_SPARE_REACH=$(ICU_SPARE_REACH) ICU_SPARE_BUFFER=$(ICU_SPARE_BUFFER) \
	  ICU_SPARE_HOLD_MARGIN=$(ICU_SPARE_HOLD_MARGIN) ICU_SPARE_POOL_CUT=1 ICU_ECO_FOUND=$(if $(eco_functions_$(1)),$(abspath $(BUILD)/$(1)/logic/found.tcl)) \
	  $(ECO_FINISH) FLOW_VARIANT=$(1)_cut run RUN_SCRIPT=$(abspath $(eco_script_$(1))) RUN_LOG_NAME_STEM=5_eco \
	  > $(LAYOUT_DIR)/$(1)_spares_cut.log 2>&1
	grep -m 1 "eco: no free .* spare within" $(LAYOUT_DIR)/$(1)_spares_cut.log
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

# Base layout's final files for the first revision
$(call eco_results,base)/6_final.odb $(call eco_results,base)/6_final.sdc: $(LAYOUT_RESULTS)/6_final.gds

.PHONY: eco eco-sources
eco: $(ECO_REVISIONS)
eco-sources: $(addsuffix -sources,$(ECO_REVISIONS))

# The compare-point lists repeat, and their step fails on bad inputs
.PHONY: eco-diff-check
eco-diff-check: $(addsuffix -diff-check,$(ECO_REVISIONS))
