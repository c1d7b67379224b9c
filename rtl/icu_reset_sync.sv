// Reset synchronizer. Both edges of the reset port are sampled, so every
// clear in the domain is an ordinary timed path and nothing changes between
// edges. The logic's reset follows the port registers' by one cycle, going
// in and coming out, so every sampled pulse resets both.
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

  // Both resets pass straight through for scan. The selects are cells of
  // their own, so that synthesis cannot merge the raw port into the logic
  // that the resets feed.
  sg13g2_mux2_1 u_port_select (
    .A0 (second),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (port_rst_n)
  );

  sg13g2_mux2_1 u_select (
    .A0 (third),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
