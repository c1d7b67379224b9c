# Corner order of the hand-off timing views (scripts/lib_corners.py), and
# the check seen to fail: on a fast view that is the slow one, as a session
# with several corners loaded would write it, and on a missing view
LIB_CORNERS_CASES := tests/cases/lib_corners

.PHONY: lib-corners-test
lib-corners-test:
	@echo "lib corners: views in order"
	@python3 scripts/lib_corners.py $(LIB_CORNERS_CASES)/slow.lib $(LIB_CORNERS_CASES)/typ.lib \
	  $(LIB_CORNERS_CASES)/fast.lib | sed 's/^/    /'; [[ $${PIPESTATUS[0]} -eq 0 ]]
	@echo "lib corners: the slow view given as the fast one must fail"
	@mkdir -p $(CHECKS)
	@! python3 scripts/lib_corners.py $(LIB_CORNERS_CASES)/slow.lib $(LIB_CORNERS_CASES)/typ.lib \
	  $(LIB_CORNERS_CASES)/slow.lib > $(CHECKS)/lib_corners_swapped.txt 2>&1 \
	  || { cat $(CHECKS)/lib_corners_swapped.txt; exit 1; }
	@sed 's/^/    /' $(CHECKS)/lib_corners_swapped.txt
	@echo "lib corners: a missing view must fail"
	@! python3 scripts/lib_corners.py $(LIB_CORNERS_CASES)/slow.lib $(LIB_CORNERS_CASES)/typ.lib \
	  $(LIB_CORNERS_CASES)/none.lib > /dev/null 2>&1
	@echo "lib corners: test passed"
