// Reset synchronizer. Both edges of the reset port are sampled, so every
// clear in the domain is an ordinary timed path and nothing changes between
// edges. The port registers go into reset one cycle before the logic behind
// them, and both leave it at the same edge.
module icu_reset_sync
  import icu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic rst_n_out
);

  logic first;
  logic second;
  logic third;

  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
    third <= second;
  end

  // Port reset passes straight through for scan
  assign port_rst_n = test_mode ? rst_n : second;
  assign rst_n_out = test_mode ? rst_n : second || third;

endmodule
