# Hold cells of a routed layout by cause, at the fast corner. HOLD_REVISION
# picks the base or an ECO revision. HOLD_DEF, HOLD_NETLIST and HOLD_SPEF
# may also name any other layout, and HOLD_SPEF=extract takes the
# parasitics from its routing.
HOLD_REVISION ?= base
HOLD_DEF ?= $(if $(filter base,$(HOLD_REVISION)),$(FINAL),$(BUILD)/$(HOLD_REVISION)/final)/icu.def
HOLD_NETLIST ?= $(dir $(HOLD_DEF))icu.v
HOLD_SPEF ?= $(LAYOUT_DIR)/results/ihp-sg13g2/icu/$(HOLD_REVISION)/6_final.spef
HOLD_FUNC_SDC ?= constraints/icu_func.sdc
HOLD_SHIFT_SDC ?= constraints/icu_shift.sdc
HOLD_OUT ?= $(CHECKS)/hold/$(HOLD_REVISION)

# Bounds by cause (specification, Hold cells by cause): half of release
# 1.2's count in the same revision for the causes that the tree drives, and
# 1.2's count for the rest. Spaces in a cause are written as underscores.
HOLD_BOUNDS_base = nominal_to_nominal 154 into_bank_registers 817 bank_to_nominal 0 bank_SRAM_inputs 64 \
  job_SRAM_inputs 219 scan_nominal_to_nominal 141 scan_nominal_to_bank 168 scan_bank_to_nominal 0 \
  scan_bank_to_bank 120 scan_other 103 port_registers_and_ports 345 aclk_domain 17 other 16
HOLD_BOUNDS_eco_a = nominal_to_nominal 153 into_bank_registers 831 bank_to_nominal 0 bank_SRAM_inputs 67 \
  job_SRAM_inputs 220 scan_nominal_to_nominal 148 scan_nominal_to_bank 174 scan_bank_to_nominal 0 \
  scan_bank_to_bank 125 scan_other 106 port_registers_and_ports 348 aclk_domain 17 other 16
HOLD_BOUNDS_eco_ab = nominal_to_nominal 155 into_bank_registers 831 bank_to_nominal 0 bank_SRAM_inputs 67 \
  job_SRAM_inputs 220 scan_nominal_to_nominal 148 scan_nominal_to_bank 174 scan_bank_to_nominal 0 \
  scan_bank_to_bank 125 scan_other 106 port_registers_and_ports 348 aclk_domain 12 other 16
HOLD_BOUNDS ?= $(HOLD_BOUNDS_$(HOLD_REVISION))
HOLD_PENDING ?= tb/pending

HOLD_ENV = HOLD_LEFS="$(LAYOUT_LEFS)" HOLD_LIBS="$(FIGURES_LIBS_fast)" HOLD_DEF=$(HOLD_DEF) \
  HOLD_NETLIST=$(HOLD_NETLIST) HOLD_SPEF=$(HOLD_SPEF) HOLD_FUNC_SDC=$(HOLD_FUNC_SDC) \
  HOLD_SHIFT_SDC=$(HOLD_SHIFT_SDC) HOLD_GROUPS=flow/clock_latency.tcl HOLD_WORK=$(HOLD_OUT) \
  HOLD_RC=$(FIGURES_PLATFORM)/setRC.tcl HOLD_RCX=$(FIGURES_PLATFORM)/rcx_patterns.rules \
  HOLD_BOUNDS="$(HOLD_BOUNDS)" HOLD_PENDING=$(HOLD_PENDING)

.PHONY: hold-causes
hold-causes:
	$(call need_file,$(HOLD_DEF),make route writes the final layout)
	@mkdir -p $(HOLD_OUT)
	@echo "hold causes: $(HOLD_DEF)"
	@TIMEFORMAT='run time %R s'; { time $(HOLD_ENV) $(OPENROAD_EXE) -no_splash -exit scripts/hold_causes.tcl \
	  > $(HOLD_OUT)/hold_causes.log 2>&1; status=$$?; } 2> $(HOLD_OUT)/time.txt; \
	  cat $(HOLD_OUT)/time.txt >> $(HOLD_OUT)/hold_causes.log; \
	  $(call judge,$(HOLD_OUT)/hold_causes.log,HOLD CAUSES,hold cells|run time)
