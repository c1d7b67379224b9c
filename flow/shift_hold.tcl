# Hold of the scan shift paths, under the shift constraints alone
#
# The functional constraints hold scan_en at 0 and keep scan_in out of hold
# timing, so no repair so far has seen a shift path. The worst of these is
# scan_in into a chain's first flop where that flop sits on a late bank
# leaf. The new cells are kept from the later repairs, which time the
# functional mode only.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(ICU_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# clk chains ordered from the latest clock to the earliest on the built
# tree, and the new hops buffered and legalised
source $::env(ICU_FLOW)/scan_restitch.tcl
repair_design_helper
detailed_placement
estimate_parasitics -placement

# A chain that starts on a bank flop gets the bank offset at its input too.
# Its input delay counts from the mean clock arrival, which moves between
# estimated and extracted wires, and a repair to the margin alone left one
# such input 0.04 ns short at sign-off.
proc scan_heads {net} {
  set heads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend heads {*}[scan_heads [get_nets -of_objects $output]]
    } else {
      lappend heads $pin
    }
  }
  return $heads
}

foreach port [get_ports scan_in*] {
  foreach pin [scan_heads [get_nets -of_objects $port]] {
    if {![string match g_bank*.u_bank.* [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    foreach cell $::env(ICU_BANK_CLOCK_DELAY) {
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name scan_delay -net_name scan_delayed
    }
    puts "shift hold: [get_full_name $port] delayed at [get_full_name $pin]"
  }
}
# A chain input's hold rests on the absolute clock arrival at its first flop
# against the mean arrival at the clk registers, which moves by tenths of a
# ns between these estimated wires and sign-off's extraction: a chain that
# started on a gated aclk flop, repaired to the margin here, missed hold by
# 0.20 to 0.24 ns at sign-off. The repair therefore takes the chain inputs
# ICU_SCAN_IN_HOLD earlier for hold; shift has 40 ns for setup.
set core [at_mean_arrival clk]
set_input_delay {*}$core -min [expr {-$::env(ICU_SCAN_IN_HOLD)}] [get_ports scan_in*]
estimate_parasitics -placement
repair_timing_helper -hold {*}$::env(ICU_HOLD_REPAIR_ARGS)
detailed_placement
estimate_parasitics -placement
report_worst_slack -min

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts "shift hold: $added cells added and kept"

source $::env(ICU_FLOW)/checks.tcl
check_placement -verbose
icu_check_fanout
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
