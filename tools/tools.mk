# Synthesis, equivalence and the layout tool

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# A value that changes a result is kept like a file digest
define value_rule
$(call content,$(1)): FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
SYNTH := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/icu.v
SYNTH_SDC := $(SYNTH)/icu.sdc

$(eval $(call digest_rule,synth,$(RTL) constraints/icu_func.sdc /opt/signoff/sdc.tcl tools/synth.tcl))
$(eval $(call value_rule,lanes-$(LANES),LANES=$(LANES)))

# $(call synth_run,FOLDER,LANES,FLAT or HIER)
define synth_run
$(1)/icu.v: $(call content,synth) $(call content,lanes-$(2))
	@mkdir -p $$(@D)
	@echo "gatesyn: $(1), LANES=$(2), $(3), $(THREADS) threads"
	@TIMEFORMAT='%R s'; { time gatesyn tools/synth.tcl $$(@D) $(2) $(THREADS) $(3) $(RTL) \
	  > $$(@D)/synth.log 2>&1; } 2> $$(@D)/time.txt || { tail -40 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $$(@D)/synth.log; echo "time $$$$(cat $$(@D)/time.txt)"
endef

$(eval $(call synth_run,$(SYNTH),$(LANES),FLAT))
$(SYNTH_SDC): $(SYNTH_NETLIST)

# Cell counts by unit, and at the other lane counts
$(eval $(call synth_run,$(BUILD)/synth-hier,$(LANES),HIER))
$(foreach lanes,$(filter-out $(LANES),3 4 5),$(eval $(call value_rule,lanes-$(lanes),LANES=$(lanes))))
$(foreach lanes,$(filter-out $(LANES),3 4 5),$(eval $(call synth_run,$(BUILD)/synth-lanes$(lanes),$(lanes),FLAT)))

.PHONY: synth synth-counts
synth: $(SYNTH_NETLIST)
synth-counts: $(BUILD)/synth-hier/icu.v $(foreach lanes,$(filter-out $(LANES),3 4 5),$(BUILD)/synth-lanes$(lanes)/icu.v)

# Equivalence of a netlist with the RTL, by default the synthesized one.
# EQ_NETLIST names another, such as the placed netlist after scan stitching,
# and EQ_IGNORE the cells without function that the layout adds.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH)/stages
EQ_IGNORE ?=
EQ_WALL ?= 3600
EQ_NAME := $(notdir $(patsubst %/,%,$(dir $(EQ_NETLIST))))
EQ_DIR ?= $(BUILD)/eqcheck/$(EQ_NAME)

$(eval $(call digest_rule,eqcheck-$(EQ_NAME),$(EQ_NETLIST) $(RTL) tools/eqcheck_job.py))
$(call content,eqcheck-$(EQ_NAME)): | $(EQ_NETLIST)

$(EQ_DIR)/pass: $(call content,eqcheck-$(EQ_NAME)) $(call content,lanes-$(LANES))
	@rm -f $@
	python3 tools/eqcheck_job.py --netlist $(EQ_NETLIST) --stages $(EQ_STAGES) --work $(@D) \
	  $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --ignore ,$(EQ_IGNORE)) \
	  --threads $(THREADS) --wall $(EQ_WALL)
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port scan_out --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(RTL) \
	  > $(@D)/out/ref.log 2>&1 || { cat $(@D)/out/ref.log; exit 1; }
	cd $$(realpath $(@D)) || exit 1; TIMEFORMAT='eqcheck %R s'; \
	  time eqcheck --config job.yaml > out/eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' out/eqcheck.out; exit $$status
	touch $@

.PHONY: eqcheck
eqcheck: $(EQ_DIR)/pass

# Layout runs the stock flow on laypnr
export OPENROAD_EXE := $(shell which laypnr)

# The placed, stitched netlist against the RTL
.PHONY: equiv-place
equiv-place: place
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(BUILD)/place/icu.v

# The tree builder spends skew on setup unless it is bounded, which would
# move the SRAM clock pins off the nominal tree. Left to itself it aims the
# leaves at 84 ps of slew at the slow corner, which split 265 of its 1,115
# leaves to four sinks or fewer; a leaf aim of 140 ps at the slow corner is
# about 95 ps at the typical one, against the bound of 130 ps there and
# sign-off's 150 ps.
export CTS_TOOL_ARGS = -max_skew 0.1 -max_slew 0.14

# Hold on extracted wires once the router has finished, with its own repair.
# The margin covers the gap between the flow's extraction and sign-off's.
ROUTE_TOOL_TCL := tools/routed_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(abspath $(ROUTE_TOOL_TCL))
export ROUTED_HOLD_MARGIN = 0.05
# Setup slack that the routed repair aims at on its own extraction. Sign-off
# times the slow corner with 1.12 times the capacitance and 5% OCV, which
# on the lane paths of weak gates driving 80 to 180 fF at 1.1 to 1.7 ns of
# slew read 0.57 ns below this extraction (1.418 against 0.844 ns), under
# the own target of 1.137 ns. Aimed at 1.8 ns, the repair resized those
# gates and sign-off read 1.380 ns.
export ROUTED_SETUP_MARGIN = 1.8

# Simulator runs of the own checks
-include tools/sim.mk
