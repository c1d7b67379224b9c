# Testbench runs in Verilator

bench = $(shell python3 -c "import json; b = json.load(open('design.json'))['bench']; print(' '.join($(1)))")
BENCH_TOP := $(call bench,[b['top']])
BENCH_FILES := $(call bench,b['files'])
BENCH_PLUSARGS := $(call bench,b['plusargs'])
PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# The cell models need the library's primitives
BENCH_MODELS := $(SRAM_MODELS) $(dir $(CELL_MODELS))sg13g2_udp.v $(CELL_MODELS)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module $(BENCH_TOP) -j $(THREADS)

# $(call bench_build,FOLDER,DIGEST,RTL FILES)
define bench_build
$(1)/obj/$(BENCH_TOP): $(call content,$(2))
	@mkdir -p $$(@D)
	@echo "verilator: $(1), $(THREADS) threads"
	@TIMEFORMAT='%R s'; { time verilator $(VERILATOR_FLAGS) --Mdir $$(@D) -o $(BENCH_TOP) \
	  $(BENCH_MODELS) $(3) $(BENCH_FILES) > $(1)/build.log 2>&1; } 2> $(1)/build-time.txt \
	  || { grep -m 20 -E '%Error|error' $(1)/build.log; exit 1; }
	@echo "built in $$$$(cat $(1)/build-time.txt)"
endef

# $(call bench_run,BINARY,LOG,PLUSARGS) runs the bench once, keeps its output
# in LOG and fails unless its verdict is BENCH PASS. The simulator's own
# report follows the verdict, so the last BENCH line is taken.
define bench_run
run_start=$$(date +%s.%N); \
$(1) $(3) +period_ns=$(PERIOD_NS) > $(2) 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -n 1); \
printf '%-40s %6.2f s  %s\n' "$(3)" $$seconds "$$verdict"; \
grep -E '^(mismatch|FIGURE|lane use)' $(2) | sed 's/^/    /'; \
[[ $$status -eq 0 && $$verdict == "BENCH PASS" ]]
endef

# Committed runs. The bench's list in design.json holds twelve runs at most,
# so the one that runs in the sign-off extra bench instead is named here.
SIM := $(BUILD)/sim
SIM_MORE_PLUSARGS := +test=odd_offset
SIM_PLUSARGS := $(BENCH_PLUSARGS) $(SIM_MORE_PLUSARGS)
$(eval $(call digest_rule,sim,$(BENCH_MODELS) $(RTL) $(BENCH_FILES)))
$(eval $(call bench_build,$(SIM),sim,$(RTL)))

.PHONY: sim
sim: $(SIM)/obj/$(BENCH_TOP)
	@failed=0; start=$$(date +%s.%N); \
	for plusargs in $(SIM_PLUSARGS); do \
	  log=$(SIM)/$$(echo $${plusargs#+test=} | tr -c 'A-Za-z0-9_\n' _).log; \
	  $(call bench_run,$(SIM)/obj/$(BENCH_TOP),$$log,$$plusargs) || failed=$$((failed + 1)); \
	done; \
	echo "$(words $(SIM_PLUSARGS)) runs in $$(echo "$$(date +%s.%N) - $$start" | bc) s, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# Sustained load at 3, 4 and 5 lanes. Each lane count builds against a copy
# of the top whose LANES default alone is changed, because the bench never
# overrides parameters. One set of S = 2560 vectors serves all of them.
SUSTAINED := $(BUILD)/sustained
SUSTAINED_LANES := 3 4 5
SUSTAINED_S := 2560
SUSTAINED_SLOTS := 3
SUSTAINED_CASES := $(SUSTAINED)/cases-s$(SUSTAINED_S)-n$(SUSTAINED_SLOTS)
TOP_RTL := rtl/$(TOP).sv

$(eval $(call digest_rule,sustained-cases,model/make_cases.py model/icu_model.py))

$(SUSTAINED_CASES)/sustained/param.hex: $(call content,sustained-cases)
	@mkdir -p $(SUSTAINED_CASES)
	@echo "vectors: S = $(SUSTAINED_S), $(SUSTAINED_SLOTS) checked slots"
	@TIMEFORMAT='%R s'; time python3 model/make_cases.py sustained --slot-length $(SUSTAINED_S) \
	  --slots $(SUSTAINED_SLOTS) --out $(SUSTAINED_CASES)

# The copy is rewritten only when its text changes, so its digest holds.
# The sed must change exactly the one default, or the copy is refused.
define sustained_lanes
$(SUSTAINED)/lanes$(1)/$(TOP).sv: $(TOP_RTL)
	@mkdir -p $$(@D)
	@sed -E 's/^(\s*parameter\s+int\s+LANES\s*=\s*)[0-9]+/\1$(1)/' $$< > $$@.new
	@if [[ $$$$(grep -cE '^\s*parameter\s+int\s+LANES\s*=\s*$(1)\s*$$$$' $$@.new) -ne 1 || \
	  $$$$(diff $$< $$@.new | grep -c '^>') -gt 1 ]]; then \
	  echo "LANES default not found exactly once in $$<"; rm -f $$@.new; exit 1; fi
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(eval $(call digest_rule,sustained-lanes$(1),$(BENCH_MODELS) $(filter-out $(TOP_RTL),$(RTL)) \
  $(SUSTAINED)/lanes$(1)/$(TOP).sv $(BENCH_FILES)))
$(call content,sustained-lanes$(1)): $(SUSTAINED)/lanes$(1)/$(TOP).sv
$(eval $(call bench_build,$(SUSTAINED)/lanes$(1),sustained-lanes$(1),\
  $(filter-out $(TOP_RTL),$(RTL)) $(SUSTAINED)/lanes$(1)/$(TOP).sv))
endef

$(foreach lanes,$(SUSTAINED_LANES),$(eval $(call sustained_lanes,$(lanes))))

# Every run must pass, show users_per_slot of 16 or more and no latency error
.PHONY: sustained
sustained: $(foreach lanes,$(SUSTAINED_LANES),$(SUSTAINED)/lanes$(lanes)/obj/$(BENCH_TOP)) \
  $(SUSTAINED_CASES)/sustained/param.hex
	@failed=0; \
	for lanes in $(SUSTAINED_LANES); do \
	  folder=$(SUSTAINED)/lanes$$lanes; \
	  echo "LANES=$$lanes"; \
	  for plusargs in "+test=workload" "+cases=$(SUSTAINED_CASES) +test=sustained"; do \
	    log=$$folder/$${plusargs##*+test=}.log; \
	    $(call bench_run,$$folder/obj/$(BENCH_TOP),$$log,$$plusargs) || failed=$$((failed + 1)); \
	    users=$$(awk '/^FIGURE users_per_slot/ {print $$3}' $$log); \
	    error=$$(awk '/^FIGURE latency_error_cycles/ {print $$3}' $$log); \
	    if [[ -z $$users || -z $$error || $$users -lt 16 || $$error -ne 0 ]]; then \
	      echo "    users_per_slot '$$users', latency_error_cycles '$$error': below the requirement"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "sustained: $$failed failures"; \
	[[ $$failed -eq 0 ]]
