# Synthesis, equivalence and added-logic steps of each ECO revision, called
# from flow/eco.mk for each revision

define eco_tool_rules
# Synthesis of the patched RTL, as for the base
$$(eval $$(call digest_rule,$(1)-synth,$(BUILD)/$(1)/src/design.json constraints/icu_func.sdc tools/synth.tcl))
$(call content,$(1)-synth): $(BUILD)/$(1)/src/design.json
$(BUILD)/$(1)/synth/icu.v: $(call content,$(1)-synth) $(call content,lanes-$(LANES))
	@mkdir -p $$(@D)
	@echo "synthesis: $(1), LANES=$(LANES), $(THREADS) threads"
	@files=$$$$(python3 -c "import json; print(' '.join(json.load(open('$(BUILD)/$(1)/src/design.json'))['files']))"); \
	  gatesyn tools/synth.tcl $$(@D) $(LANES) $(THREADS) FLAT $$$$files > $$(@D)/synth.log 2>&1 \
	  || { tail -40 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $$(@D)/synth.log

# Compare points that the patch changes, against the previous netlist
$$(eval $$(call digest_rule,$(1)-diff,$(call eco_synth,$(eco_previous_$(1))) $(BUILD)/$(1)/synth/icu.v \
  tools/eco_diff.py scripts/netlist_sim.py $(eco_functions_$(1))))
$(call content,$(1)-diff): $(BUILD)/$(1)/synth/icu.v $(call eco_synth,$(eco_previous_$(1)))
$(BUILD)/$(1)/diff/points.txt: $(call content,$(1)-diff)
	@mkdir -p $$(@D)
	@files=$$$$(python3 -c "import json; print(' '.join(json.load(open('$(BUILD)/$(1)/src/design.json'))['files']))"); \
	  gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(ECO_LIBS)) --remove-port scan_out \
	  -o $$(@D)/ref.v $$$$files > $$(@D)/ref.log 2>&1 || { cat $$(@D)/ref.log; exit 1; }
	python3 tools/eco_diff.py --previous $(call eco_synth,$(eco_previous_$(1))) \
	  --patched $(BUILD)/$(1)/synth/icu.v --boxes $$(@D)/ref.v.boxes $(addprefix --lib ,$(ECO_LIBS)) \
	  --work $$(@D) --threads $(THREADS) $(if $(eco_functions_$(1)),--functions $(eco_functions_$(1)))

# The list repeats at one thread, and the step stops on a patch that changes
# nothing and on a run that leaves points undecided
.PHONY: $(1)-diff-check
$(1)-diff-check: $(BUILD)/$(1)/diff/points.txt
	@rm -rf $(BUILD)/$(1)/diff-check && mkdir -p $(BUILD)/$(1)/diff-check/repeat $(BUILD)/$(1)/diff-check/same \
	  $(BUILD)/$(1)/diff-check/undecided
	python3 tools/eco_diff.py --previous $(call eco_synth,$(eco_previous_$(1))) \
	  --patched $(BUILD)/$(1)/synth/icu.v --boxes $(BUILD)/$(1)/diff/ref.v.boxes $(addprefix --lib ,$(ECO_LIBS)) \
	  --work $(BUILD)/$(1)/diff-check/repeat --threads 1 $(if $(eco_functions_$(1)),--functions $(eco_functions_$(1)))
	cmp $(BUILD)/$(1)/diff/points.txt $(BUILD)/$(1)/diff-check/repeat/points.txt
	! python3 tools/eco_diff.py --previous $(BUILD)/$(1)/synth/icu.v \
	  --patched $(BUILD)/$(1)/synth/icu.v --boxes $(BUILD)/$(1)/diff/ref.v.boxes $(addprefix --lib ,$(ECO_LIBS)) \
	  --work $(BUILD)/$(1)/diff-check/same --threads $(THREADS) > $(BUILD)/$(1)/diff-check/same.log 2>&1
	grep -m 1 "eco diff: the two netlists are equivalent" $(BUILD)/$(1)/diff-check/same.log
	! python3 tools/eco_diff.py --previous $(call eco_synth,$(eco_previous_$(1))) \
	  --patched $(BUILD)/$(1)/synth/icu.v --boxes $(BUILD)/$(1)/diff/ref.v.boxes $(addprefix --lib ,$(ECO_LIBS)) \
	  --work $(BUILD)/$(1)/diff-check/undecided --threads $(THREADS) --steps 10 \
	  $(if $(eco_functions_$(1)),--functions $(eco_functions_$(1))) > $(BUILD)/$(1)/diff-check/undecided.log 2>&1
	grep -m 1 "eco diff: the run left [1-9][0-9]* points undecided" $(BUILD)/$(1)/diff-check/undecided.log

# The added logic, synthesized alone and listed cell by cell
$$(eval $$(call digest_rule,$(1)-logic,$(eco_logic_$(1)) tools/eco_logic.tcl scripts/eco_cells.py))
$$(eval $$(call value_rule,$(1)-allowed,$(eco_allowed_$(1))))
$(BUILD)/$(1)/logic/cells.tcl: $(call content,$(1)-logic) $(call content,$(1)-allowed)
	@mkdir -p $$(@D)
	gatesyn tools/eco_logic.tcl $$(@D) $$(basename $$(notdir $(eco_logic_$(1)))) $(eco_logic_$(1)) \
	  "$(eco_allowed_$(1))" \
	  > $$(@D)/synth.log 2>&1 || { tail -40 $$(@D)/synth.log; exit 1; }
	python3 scripts/eco_cells.py $$(@D)/logic.v --out $$@ --register-prefix $(eco_prefix_$(1)) \
	  --cell-prefix $(1)_
endef
