# ICU block: simulation, synthesis, layout and sign-off
SHELL := /bin/bash
.DELETE_ON_ERROR:

TOP := icu
BUILD := build/$(TOP)
THREADS ?= 4
LANES ?= 3

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
  RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# A stage is redone when the content of its inputs changes, not their dates:
# $(call content,NAME,FILES) names a digest file that is rewritten only when
# the digest of FILES changes, so rules depend on it instead of on the files.
content = $(BUILD)/digest/$(1).sha256
define digest_rule
$(call content,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE all test help
all: test

-include tools/tools.mk
-include tools/eco.mk
-include flow/flow.mk
-include flow/eco.mk
-include tb/bench.mk
-include tb/eco.mk

# The README's test command, also run by .ci/run
.PHONY: ci
ci:
	scripts/ci.sh
-include tests/checks.mk
