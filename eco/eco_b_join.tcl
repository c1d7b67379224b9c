# ECO B joins the routed eco_a layout
#
# The late-cancel register reads the lanes' drop pulses and the user-slots
# that the scheduler holds for them, and the core side's request registers.
# The read data and error registers of the core side take the new index
# through a gate in front of their data pins. The slave's decode is the net
# that the simulation of the netlist found to compute it; its driver now
# feeds the wider decode, which drives the net in its place.
set lanes 3
set slot_bits 5
for {set lane 0} {$lane < $lanes} {incr lane} {
  eco_bind "lane_dropped\[$lane\]" [eco_register_q "g_lane\[$lane\].u_lane.dropped"]
  for {set bit 0} {$bit < 4} {incr bit} {
    eco_bind "running_user\[[expr {$lane * 4 + $bit}]\]" \
      [eco_register_q "u_scheduler.running_slot\[[expr {$lane * $slot_bits + $bit}]\]"]
  }
}

foreach port {request acknowledge axi_up request_write read_held} {
  eco_bind $port [eco_register_q "u_regs.$port"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  eco_bind "request_index\[$bit\]" [eco_register_q "u_regs.request_index\[$bit\]"]
}
eco_bind request_strobe [eco_register_q "u_regs.request_strobe\[0\]"]
eco_bind request_bit [eco_register_q "u_regs.request_data\[0\]"]
for {set bit 0} {$bit < 12} {incr bit} {
  eco_bind "read_addr\[$bit\]" [eco_register_q "u_regs.read_addr\[$bit\]"]
  eco_bind "write_addr\[$bit\]" [eco_register_q "u_regs.write_addr\[$bit\]"]
}

# Read data and error of the core side
for {set bit 0} {$bit < 5} {incr bit} {
  set flop [eco_register "u_regs.core_rdata\[$bit\]"]
  eco_bind "core_rdata_base\[$bit\]" [eco_net_of $flop D] -exact
  eco_redrive_pin "core_rdata_next\[$bit\]" $flop D
}
set flop [eco_register u_regs.core_error]
eco_bind core_error_base [eco_net_of $flop D] -exact
eco_redrive_pin core_error_next $flop D

# Slave decode
set roots {}
foreach entry $::eco_found(access_core) {
  lassign $entry net polarity kind
  if {$kind eq "root"} {
    lappend roots [list $net $polarity]
  }
}
if {[llength $roots] != 1 || [lindex $roots 0 1] ne "same"} {
  error "eco: expected one net that computes the slave's decode, found $roots"
}
eco_redrive_driver access_core access_core_base [[ord::get_db_block] findNet [lindex $roots 0 0]]

# The core's synchronous reset
eco_bind rst_n [eco_net_of u_core_reset.u_select X]
