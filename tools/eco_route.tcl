# Routing of the ECO's changed nets and its last repairs, by the layout tool
#
# The incremental session of global routing closes on the changed nets, the
# detailed router works from the present wires, and the routed repair times
# the extracted layout as in the base flow. Fillers go back last.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# Antennas of the rerouted nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}

# Sign-off times the slow corner with this extraction's capacitance times
# 1.12. On the release 1.0 layouts that cost the paths that weak cells drive
# over long wires up to 6.2% of their arrival (runs/correlation-01.rst), and
# an earlier ECO A state 0.81 ns on a lane to bank address path arriving near
# 11.7 ns, 6.9% (runs/eco-a.rst). At a latest required time of 12.29 ns a
# path that the repair leaves at margin M needs M >= 0.069 x 12.29 / 1.069 =
# 0.79 ns. With 0.1 ns for the rest (this extraction up to 0.07 ns optimistic
# once scaled, 12 ps between the timers, the share held for fill) a margin
# of 0.9 ns keeps sign-off's slack above 0.1 ns. ECO A's lane to bank 9
# address path read 1.255 ns here and 0.522 ns at sign-off on the tree of
# release 1.3, below release 1.2's 0.552 ns, untouched by a repair that
# aimed at 0.9. So the repair aims at 0.552 + 0.79 = 1.34, rounded to
# 1.4 ns, and leaves the clock tree alone (no last gasp).
# Hold pads only the ends under the margin, as the base's routed repair
# does (tools/routed_repair.tcl); padding the ends that met it narrowly put
# about 290 cells on eco_a, most at the input port registers.
set setup_margin 1.4
source $::env(ICU_FLOW)/routed_limits.tcl
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_pin_swap -skip_last_gasp} -hold_args {-skip_pin_swap -hold_missed_only}
icu_repair_routed_limits

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
