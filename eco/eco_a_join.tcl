# ECO A joins the crossbar of the routed base
#
# Each lane's request register feeds the added mask, and every load that
# computes with the request moves to the masked request, in the bank
# arbiters and the grant round trip alike. The lane's send clock gate is
# enabled by its granted request, which the refusal count reads. The head
# word's bank number sits above its 32 data and 10 row bits.
set lanes 3
set bank_low 42
for {set lane 0} {$lane < $lanes} {incr lane} {
  set valid [eco_net_of "g_lane\[$lane\].u_lane.req_valid\$_DFF_PN0_" Q]
  eco_bind "req_valid\[$lane\]" $valid -exact
  eco_redrive_loads "lane_valid\[$lane\]" $valid
  eco_bind "pop_grant\[$lane\]" [eco_net_of "g_lane\[$lane\].u_lane.u_send_gate.u_cell" GATE]
  for {set bit 0} {$bit < 4} {incr bit} {
    set head "g_lane\[$lane\].u_lane.head\[[expr {$bank_low + $bit}]\]\$_DFF_P_"
    eco_bind "req_bank\[[expr {$lane * 4 + $bit}]\]" [eco_net_of $head Q]
  }
}

# The counts clear with the crossbar's other registers
eco_bind rst_n [eco_net_of "u_xbar.lane_grant_held\[0\]\$_DFF_PN0_" RESET_B]
