# Each bank's own flops behind one clock buffer of their own
#
# The tree builder balances the branch behind each buffer against the rest of
# the tree, so the bank flops arrive with the others. After the tree a delay
# cell goes in front of each of these buffers (flow/post_cts.tcl), which
# delays the bank flops alone and leaves the SRAM clock pins on the nominal
# tree. The buffer is kept from the tree builder, which would otherwise hang
# some of its flops on the main tree.
set banks [dict create]
foreach cell [get_cells -filter "is_sequential" g_bank*.u_bank.*] {
  regexp {^g_bank\[(\d+)\]\.u_bank\.} [get_full_name $cell] -> bank
  dict lappend banks $bank [get_pins -of_objects $cell -filter "is_clock"]
}
if {[dict size $banks] == 0} {
  error "bank clock: no bank flops found"
}

dict for {bank pins} $banks {
  set root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -buffer_name bank${bank}_clock_root -net_name bank${bank}_clock]
  set_dont_touch $root
  puts "bank clock: bank $bank, [llength $pins] flops behind [get_full_name $root]"
}
