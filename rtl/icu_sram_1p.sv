// Job memory SRAM, one port
module icu_sram_1p
  import icu_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [JOB_ADDR_BITS-1:0] addr,
  input  logic [JOB_DATA_BITS-1:0] wdata,
  output logic [JOB_DATA_BITS-1:0] rdata
);

  // Read enable tied high, so a write also shows its word on rdata
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
