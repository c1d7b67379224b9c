# Structure of the clk tree level by level, and a picture of its top levels

.PHONY: clock-map

FIGURES_DEF ?= build/icu/final/icu.def
CHECKS ?= build/checks
CLOCK_MAP_DIR ?= $(CHECKS)/clock-tree
CLOCK_MAP_PICTURE ?= doc/clock_tree.png

clock-map:
	@[[ -f $(FIGURES_DEF) ]] || { echo "$(FIGURES_DEF) is missing: make route writes the final layout"; exit 1; }
	@mkdir -p $(CLOCK_MAP_DIR)
	@python3 scripts/clock_tree_map.py $(FIGURES_DEF) $(CLOCK_MAP_PICTURE) --csv $(CLOCK_MAP_DIR)/levels.csv \
	  $(addprefix --lef ,$(filter-out %_tech.lef,$(LAYOUT_LEFS))) > $(CLOCK_MAP_DIR)/levels.txt; \
	  status=$$?; cat $(CLOCK_MAP_DIR)/levels.txt; exit $$status
