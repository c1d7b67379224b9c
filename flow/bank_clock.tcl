# Each bank's clock behind one buffer of its own
#
# The buffer drives what the bank takes straight from clk: its clock gates
# and its ungated flops. The flops behind a gate stay on the gate's own net,
# so the tree is built below each gate and stops with it. The tree builder
# balances the branch behind each buffer against the rest of the tree, so
# the bank arrives with the others. After the tree a delay cell goes in front
# of each of these buffers (flow/post_cts.tcl), which delays the whole bank
# and leaves the SRAM clock pins on the nominal tree. The buffer is kept from
# the tree builder, which would otherwise hang some of its sinks on the main
# tree.
set clock_net [get_nets -of_objects [get_ports clk]]
set banks [dict create]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> bank] && ![string match *.u_sram.* $name]} {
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
  set root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -buffer_name bank${bank}_clock_root -net_name bank${bank}_clock]
  set_dont_touch $root
  set behind [expr {[dict exists $gated $bank] ? [dict get $gated $bank] : 0}]
  puts "bank clock: bank $bank, [llength $pins] clock pins behind [get_full_name $root],\
    $behind flops behind its gates"
}
