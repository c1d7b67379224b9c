# Hold after detailed routing, on extracted wires
#
# Hold repair at the tree works on estimated wires, and a few paths into the
# SRAM inputs and the late bank leaves come out of routing short of their
# margin. The router's own repair times the extracted layout, inserts the
# delay cells, routes them, extracts again and undoes a round that makes
# anything worse. Setup is aimed at ROUTED_SETUP_MARGIN (tools/tools.mk), which
# covers the gap to sign-off's slow corner on the slowest lane paths.
# Hold pads only the ends under ROUTED_HOLD_MARGIN, as the repairs before
# routing do (ICU_HOLD_REPAIR_ARGS): by default it also pads ends that meet
# the margin narrowly, which put 187 cells on the routed base of the mended
# netlist and brought its hold slack to 0.095 ns on this extraction.
source $::env(ICU_FLOW)/align_routed.tcl
source $::env(ICU_FLOW)/routed_limits.tcl
icu_repair_routed_limits
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args -skip_pin_swap -hold_args {-skip_pin_swap -hold_missed_only}

# Nets that the timing repair rerouted may pass the margined limits again
icu_repair_routed_limits
