# The project's own power targets on a sign-off run's power check
# (specification, Clock distribution, Targets): the workload's power and the
# clock tree group. POWER_RUN names the sign-off folder of one configuration,
# which a run of signoff/NAME.toml, in full or with --only power, writes.

.PHONY: power-targets

POWER_RUN ?= build/signoff/icu
POWER_TOTAL_MAX_MW ?= 33.5
POWER_TREE_MAX_MW ?= 6.2
POWER_PENDING ?= tb/pending

power-targets:
	python3 scripts/power_targets.py --run $(POWER_RUN) --pending $(POWER_PENDING) \
	  --total-max $(POWER_TOTAL_MAX_MW) --tree-max $(POWER_TREE_MAX_MW)
