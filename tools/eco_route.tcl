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

# Sign-off reads about 10% more delay than this extraction on the long,
# slow-slewed paths from the lanes to the far banks' address pins: the ECO's
# mask put one at -0.22 ns there while this repair saw +0.59 ns. So the
# repair aims at a setup margin of 1 ns, which only the paths the change
# lengthened lack, and leaves the clock tree alone (no last gasp).
set setup_margin 1.0
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_pin_swap -skip_last_gasp} -hold_args -skip_pin_swap

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
