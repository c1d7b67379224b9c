# Each bank's clock behind buffers of its own
#
# The bank root drives what the bank takes straight from clk, its four
# gates other than the capture gate and its ungated flops, and sits at their
# centroid, which lies up to 2 mm from the SRAM towards the crossbar. The
# tree builder takes its clock from the nearby tree and balances the branch
# behind it against the rest. The capture gate stays on clk at the SRAM
# pins. After the tree the same delay pair goes in front of the root and of
# the capture gate (flow/post_cts.tcl), which delays the whole bank and
# leaves the SRAM clock pins on the nominal tree. The root is kept from the
# tree builder, which would otherwise hang some of its sinks on the main
# tree.
set clock_net [get_nets -of_objects [get_ports clk]]
set banks [dict create]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> bank] && ![string match *.u_sram.* $name] &&
      ![string match *.u_capture_gate.* $name]} {
    dict lappend banks $bank $pin
  }
}
set gated [dict create]
foreach cell [get_cells -filter "is_sequential" g_bank*.u_bank.*] {
  regexp {^g_bank\[(\d+)\]\.u_bank\.} [get_full_name $cell] -> bank
  set pin [get_pins -of_objects $cell -filter "is_clock"]
  if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $clock_net]} {
    dict incr gated $bank
  }
}
if {[dict size $banks] == 0} {
  error "bank clock: no bank clock pins on [get_full_name $clock_net]"
}

dict for {bank pins} $banks {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -buffer_name bank${bank}_clock_root -net_name bank${bank}_clock]
  set_dont_touch $root
  set inst [[ord::get_db_block] findInst [get_full_name $root]]
  $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $inst setPlacementStatus PLACED
  set behind [expr {[dict exists $gated $bank] ? [dict get $gated $bank] : 0}]
  puts "bank clock: bank $bank, [llength $pins] clock pins behind [get_full_name $root],\
    $behind flops behind its gates"
}
