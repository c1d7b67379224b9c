# Hold repair of the global route step (PRE_GLOBAL_ROUTE_TCL)
#
# The stock step repairs setup and hold on the global routes with the flow's
# margins and nothing else. Unless told -hold_missed_only, its hold repair
# also pads ends that meet the hold margin narrowly. On the tree of release
# 1.3 that step added 758 hold cells where the 367 ends under the margin
# needed 249, and the padding stayed to the end: the aclk crossings into
# u_regs (core_rdata, slot_length, acknowledge, counter_clear) kept 0.23 to
# 0.41 ns of routed hold slack at the fast corner against the margin of
# 0.1 ns. This hook adds ICU_HOLD_REPAIR_ARGS to the step's repair call, as
# flow/post_cts.tcl and flow/shift_hold.tcl do to theirs; the routed repair
# still mends what the routed wires break (runs/hold-repair-01.rst).
#
# The global routes are timed on the tree before the routed balance
# (flow/clock_balance.tcl) moves its early branches later, so the hold
# margin here is the routed repair's, ICU_GRT_HOLD_MARGIN, in place of the
# flow's HOLD_SLACK_MARGIN; the later argument of the two wins
# (runs/relayout-03.rst).
if {[info commands ::icu_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::icu_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::icu_stock_repair_timing_helper {*}$args {*}$::env(ICU_HOLD_REPAIR_ARGS) \
      -hold_margin $::env(ICU_GRT_HOLD_MARGIN)
  }
}
