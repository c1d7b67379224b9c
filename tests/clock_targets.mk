# Clock tree targets on the routed layout, at the slow, typical and fast corners

.PHONY: clock-targets

CLOCK_STAGES_MAX ?= 16
CLOCK_ARRIVAL_MAX_NS ?= 2.4
CLOCK_SPREAD_MAX_PS ?= 150
CLOCK_SLEW_MAX_PS ?= 130
CLOCK_WIRE_MAX_MM ?= 200

# A placed layout has no tree to measure, so the layout is extracted unless
# a SPEF file is named
CLOCK_TARGETS_PARASITICS ?= $(if $(filter estimate,$(FIGURES_PARASITICS)),extract,$(FIGURES_PARASITICS))
CLOCK_TARGETS_PENDING ?= tb/pending
CLOCK_TARGETS_DIR ?= $(CHECKS)/clock-targets

CLOCK_TARGETS_LIBS_slow = $(FIGURES_LIBS_slow)
CLOCK_TARGETS_LIBS_fast = $(FIGURES_LIBS_fast)
CLOCK_TARGETS_LIBS_typ = $(FIGURES_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FIGURES_SRAM_LIBS)/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(FIGURES_SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

CLOCK_TARGETS_ENV = CLOCK_TARGETS_LEFS="$(LAYOUT_LEFS)" CLOCK_TARGETS_DEF=$(FIGURES_DEF) \
  CLOCK_TARGETS_SDC=$(FIGURES_SDC) CLOCK_TARGETS_PARASITICS=$(CLOCK_TARGETS_PARASITICS) \
  CLOCK_TARGETS_RC=$(FIGURES_PLATFORM)/setRC.tcl CLOCK_TARGETS_RCX=$(FIGURES_PLATFORM)/rcx_patterns.rules \
  CLOCK_TARGETS_WORK=$(CLOCK_TARGETS_DIR) CLOCK_TARGETS_PENDING=$(CLOCK_TARGETS_PENDING) \
  CLOCK_STAGES_MAX=$(CLOCK_STAGES_MAX) CLOCK_ARRIVAL_MAX_NS=$(CLOCK_ARRIVAL_MAX_NS) \
  CLOCK_SPREAD_MAX_PS=$(CLOCK_SPREAD_MAX_PS) CLOCK_SLEW_MAX_PS=$(CLOCK_SLEW_MAX_PS) \
  CLOCK_WIRE_MAX_MM=$(CLOCK_WIRE_MAX_MM)

clock-targets:
	$(call need_file,$(FIGURES_DEF),make route writes the final layout)
	@mkdir -p $(CLOCK_TARGETS_DIR)
	@failed=0; \
	for corner in slow typ fast; do \
	  libs="$(CLOCK_TARGETS_LIBS_slow)"; \
	  [[ $$corner == typ ]] && libs="$(CLOCK_TARGETS_LIBS_typ)"; \
	  [[ $$corner == fast ]] && libs="$(CLOCK_TARGETS_LIBS_fast)"; \
	  echo "clock targets, $$corner corner: $(FIGURES_DEF)"; \
	  $(CLOCK_TARGETS_ENV) CLOCK_TARGETS_CORNER=$$corner CLOCK_TARGETS_LIBS="$$libs" \
	    $(OPENROAD_EXE) -no_splash -exit -threads $(THREADS) scripts/clock_targets.tcl \
	    > $(CLOCK_TARGETS_DIR)/$$corner.log 2>&1; \
	  status=$$?; \
	  ( $(call judge,$(CLOCK_TARGETS_DIR)/$$corner.log,CLOCK TARGETS,target|group|figure|bank: [a-z]+ +offsets) ) || \
	    failed=$$((failed + 1)); \
	done; \
	echo "clock targets: $$failed of 3 corners failed"; \
	[[ $$failed -eq 0 ]]
