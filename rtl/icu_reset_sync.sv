// Reset synchronizer, asynchronous assertion and synchronous release
module icu_reset_sync
  import icu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Port reset passes straight through for scan
  assign rst_n_out = test_mode ? rst_n : second;

endmodule
