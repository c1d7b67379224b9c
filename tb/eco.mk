# Testbench runs of the ECO revisions, on their patched copies. Each copy is
# built at 3 and 5 lanes through the top's ICU_LANES define (ECO A changes a
# winner only at 5), and the sustained load runs at 3, 4 and 5 lanes. The
# sign-off command counts the ECO runs only for coverage and mutants, and
# leaves them out of a release, so these targets judge them.
ECO_BENCH_RUNS_eco_a := workload prefetch odd_offset eco_a_starve eco_a_io eco_a_clear
ECO_BENCH_RUNS_eco_ab := workload registers prefetch odd_offset eco_a_starve eco_a_io eco_a_clear eco_b_status \
  eco_b_reset
ECO_BENCH_LANES := 3 5
ECO_SUSTAINED_LANES := 3 4 5

# $(call eco_bench_build,REVISION,LANES)
define eco_bench_build
$(BUILD)/$(1)/bench$(2)/obj/$(BENCH_TOP): $(call content,$(1)-src) $(BUILD)/$(1)/src/design.json
	@mkdir -p $$(@D)
	@echo "verilator: $(1), LANES=$(2), $(THREADS) threads"
	@verilator $(VERILATOR_FLAGS) -DICU_LANES=$(2) --Mdir $$(@D) -o $(BENCH_TOP) $(BENCH_MODELS) \
	  $(addprefix $(BUILD)/$(1)/src/,$(RTL) $(BENCH_FILES)) > $$(@D)/../build.log 2>&1 \
	  || { grep -m 20 -E '%Error|error' $$(@D)/../build.log; exit 1; }
endef

$(foreach revision,$(ECO_REVISIONS),$(foreach lanes,$(sort $(ECO_BENCH_LANES) $(ECO_SUSTAINED_LANES)),\
  $(eval $(call eco_bench_build,$(revision),$(lanes)))))

# Every run passes, and the workload shows 16 users per slot and no latency
# error at each lane count
.PHONY: eco-bench eco-sustained
eco-bench: $(foreach revision,$(ECO_REVISIONS),$(foreach lanes,$(ECO_BENCH_LANES),\
    $(BUILD)/$(revision)/bench$(lanes)/obj/$(BENCH_TOP)))
	@failed=0; \
	for revision in $(ECO_REVISIONS); do \
	  case $$revision in eco_a) runs="$(ECO_BENCH_RUNS_eco_a)";; eco_ab) runs="$(ECO_BENCH_RUNS_eco_ab)";; esac; \
	  for lanes in $(ECO_BENCH_LANES); do \
	    folder=$(BUILD)/$$revision/bench$$lanes; \
	    echo "$$revision, LANES=$$lanes"; \
	    for run in $$runs; do \
	      $(call bench_run,$$folder/obj/$(BENCH_TOP),$$folder/$$run.log,+test=$$run +cases=$(BUILD)/$$revision/src/tests/cases) \
	        || failed=$$((failed + 1)); \
	    done; \
	  done; \
	done; \
	echo "eco bench: $$failed failed"; \
	[[ $$failed -eq 0 ]]

eco-sustained: $(foreach revision,$(ECO_REVISIONS),$(foreach lanes,$(ECO_SUSTAINED_LANES),\
    $(BUILD)/$(revision)/bench$(lanes)/obj/$(BENCH_TOP))) $(SUSTAINED_CASES)/sustained/param.hex
	@failed=0; \
	for revision in $(ECO_REVISIONS); do \
	  for lanes in $(ECO_SUSTAINED_LANES); do \
	    folder=$(BUILD)/$$revision/bench$$lanes; \
	    echo "$$revision, LANES=$$lanes"; \
	    for plusargs in "+cases=$(BUILD)/$$revision/src/tests/cases +test=workload" \
	        "+cases=$(SUSTAINED_CASES) +test=sustained"; do \
	      log=$$folder/$${plusargs##*+test=}-sustained.log; \
	      $(call bench_run,$$folder/obj/$(BENCH_TOP),$$log,$$plusargs) || failed=$$((failed + 1)); \
	      users=$$(awk '/^FIGURE users_per_slot/ {print $$3}' $$log); \
	      error=$$(awk '/^FIGURE latency_error_cycles/ {print $$3}' $$log); \
	      if [[ -z $$users || -z $$error || $$users -lt 16 || $$error -ne 0 ]]; then \
	        echo "    users_per_slot '$$users', latency_error_cycles '$$error': below the requirement"; \
	        failed=$$((failed + 1)); \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "eco sustained: $$failed failures"; \
	[[ $$failed -eq 0 ]]
