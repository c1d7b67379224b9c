// East port outside its words
module icu_east_idle (
  input logic clk,
  input logic rst_n,
  input logic out_valid,
  input logic out_slot_start
);

  // Cycle count and rst_n as sampled at the last three edges
  int         cycle = 0;
  logic [2:0] reset_seen = '0;
  logic       armed = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= {reset_seen[1:0], rst_n !== 1'b1};
    if (reset_seen[1]) armed <= 1'b1;
  end

  // A simulator that goes on after $error would report a stuck output in
  // every cycle, so only the first eight misses are shown.
  int misses = 0;

  function automatic void miss(int at, string text);
    misses++;
    if (misses <= 8) $error("cycle %0d: %s", at, text);
  endfunction

  // Each edge judges the cycle that it ends. The outputs are known from the
  // second edge after the first one that samples rst_n low, and out_valid is
  // low from the second edge after every edge that samples it low.
  assert property (@(posedge clk) armed |-> !$isunknown({out_valid, out_slot_start}))
    else miss($sampled(cycle) - 1, $sformatf("east port unknown, out_valid %b out_slot_start %b", $sampled(out_valid),
                                             $sampled(out_slot_start)));

  assert property (@(posedge clk) armed && reset_seen[2] |-> out_valid == 1'b0)
    else miss($sampled(cycle) - 1, "out_valid set in core reset");

  assert property (@(posedge clk) armed && out_valid == 1'b0 |-> out_slot_start == 1'b0)
    else miss($sampled(cycle) - 1, "out_slot_start set without an east word");

  final if (misses > 8) $display("east port: %0d misses in all", misses);

endmodule
