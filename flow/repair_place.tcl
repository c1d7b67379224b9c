# Setup repair on the legal placement, then the checks
#
# Legalization moves the cells that global placement left over the macros
# next to the north pins, by up to a few hundred um, so setup is repaired
# again here where it fails.  Hold waits for the clock tree, and pins and
# logic stay as they are for the equivalence check.
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap -repair_tns $::env(TNS_END_PERCENT)
  detailed_placement
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns -max

source $::env(ICU_FLOW)/check_place.tcl
