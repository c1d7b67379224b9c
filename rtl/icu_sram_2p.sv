// Sample bank SRAM, port A reads and port B writes
module icu_sram_2p
  import icu_pkg::*;
(
  input  logic                 clk,
  input  logic                 a_read,
  input  logic [ROW_BITS-1:0]  a_row,
  output logic [WORD_BITS-1:0] a_rdata,
  input  logic                 b_write,
  input  logic [ROW_BITS-1:0]  b_row,
  input  logic [WORD_BITS-1:0] b_wdata
);

  logic [WORD_BITS-1:0] unused_b_rdata;

  // Each port is switched by its memory enable alone, with the read enable of
  // port A and the write enable of port B tied high. This keeps the
  // arbitration path to one enable pin.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_read),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_row),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_write),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_row),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_b_rdata),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
