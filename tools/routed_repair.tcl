# Hold after detailed routing, on extracted wires
#
# Hold repair at the tree works on estimated wires, and a few paths into the
# SRAM inputs and the late bank leaves come out of routing short of their
# margin. The router's own repair times the extracted layout, inserts the
# delay cells, routes them, extracts again and undoes a round that makes
# anything worse. Setup already has about 1 ns in hand, so it only keeps it.
source $::env(ICU_FLOW)/align_routed.tcl
source $::env(ICU_FLOW)/routed_limits.tcl
icu_repair_routed_limits
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args -skip_pin_swap -hold_args -skip_pin_swap

# Nets that the timing repair rerouted may pass the margined limits again
icu_repair_routed_limits
