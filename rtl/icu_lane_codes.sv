// Chip generator of a regeneration lane. Two 25-bit shift registers run the
// long scrambling code on from the job's state, one step a chip, and the DPDCH
// and DPCCH decisions are picked by the chip index, so each step yields the
// signs of one chip of u and of v. The DPDCH word in use is replaced by the
// prefetched one at the last chip of each word.
module icu_lane_codes
  import icu_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  // Loads from the job memories
  input  logic [49:0]              code_state,
  input  logic                     load_codes,
  input  logic [11:0]              dpcch_word,
  input  logic                     load_dpcch,
  input  logic [JOB_DATA_BITS-1:0] dpdch_word,
  input  logic                     load_next,

  // Chip steps
  input  logic [2:0]               spreading,
  input  logic                     step,
  input  logic                     switch_word,
  input  logic [SLOT_BITS-1:0]     chip,
  output logic [3:0]               signs,
  output logic                     word_end
);

  // Twelve DPCCH symbols cover the longest slot
  logic [24:0]              x_state;
  logic [24:0]              y_state;
  logic                     c2_held;
  logic [11:0]              dpcch;
  logic [JOB_DATA_BITS-1:0] dpdch;
  logic [JOB_DATA_BITS-1:0] dpdch_next;

  // Clocks
  logic code_clk;
  logic dpcch_clk;
  logic next_clk;
  logic dpdch_clk;

  icu_clock_gate u_code_gate (
    .clk     (clk),
    .enable  (load_codes || step),
    .scan_en (scan_en),
    .gclk    (code_clk)
  );

  icu_clock_gate u_dpcch_gate (
    .clk     (clk),
    .enable  (load_dpcch),
    .scan_en (scan_en),
    .gclk    (dpcch_clk)
  );

  icu_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (load_next),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  icu_clock_gate u_dpdch_gate (
    .clk     (clk),
    .enable  (switch_word),
    .scan_en (scan_en),
    .gclk    (dpdch_clk)
  );

  // Scrambling code
  logic c1;
  logic c2_even;
  logic c2;
  logic sign_i;
  logic sign_q;

  assign c1 = x_state[0] ^ y_state[0];
  assign c2_even = x_state[4] ^ x_state[7] ^ x_state[18] ^ y_state[4] ^ y_state[6] ^ y_state[17];
  assign c2 = chip[0] ? c2_held : c2_even;
  assign sign_i = c1;
  assign sign_q = c1 ^ chip[0] ^ c2;

  always_ff @(posedge code_clk) begin
    if (load_codes) begin
      x_state <= code_state[24:0];
      y_state <= code_state[49:25];
    end else begin
      x_state <= {x_state[3] ^ x_state[0], x_state[24:1]};
      y_state <= {y_state[3] ^ y_state[2] ^ y_state[1] ^ y_state[0], y_state[24:1]};
      c2_held <= c2;
    end
  end

  // Decisions
  logic [2:0]  spread;
  logic [5:0]  symbol;
  logic [13:0] word_mask;
  logic        dpdch_bit;
  logic [15:0] dpcch_symbols;
  logic        dpcch_bit;

  assign spread = (spreading == 3'd7) ? 3'd6 : spreading;
  assign symbol = 6'(chip >> ({1'b0, spread} + 4'd2));
  assign word_mask = (14'd256 << spread) - 14'd1;
  assign word_end = ({2'b00, chip} & word_mask) == word_mask;
  assign dpdch_bit = dpdch[symbol] ^ chip[1];
  assign dpcch_symbols = {4'b0000, dpcch};
  assign dpcch_bit = dpcch_symbols[chip[11:8]];

  always_ff @(posedge dpcch_clk) begin
    dpcch <= dpcch_word;
  end

  always_ff @(posedge next_clk) begin
    dpdch_next <= dpdch_word;
  end

  always_ff @(posedge dpdch_clk) begin
    dpdch <= dpdch_next;
  end

  // Signs of u and v, 1 for minus
  assign signs[0] = dpdch_bit ^ sign_i;
  assign signs[1] = dpdch_bit ^ sign_q;
  assign signs[2] = dpcch_bit ^ sign_i;
  assign signs[3] = dpcch_bit ^ sign_q;

endmodule
