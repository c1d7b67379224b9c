// Channel filter of a regeneration lane. Each tap is kept as the sum and the
// difference of its I and Q parts, so its product with a chip of +-1 +-j is
// one of them with a sign. A word takes two stages: the four-tap sums of u and
// v for its two half-chip samples, then the weighting by beta_d and beta_c,
// the rounding and the packing into a sample word.
module icu_lane_filter
  import icu_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  // Tap words from the job memory
  input  logic [JOB_DATA_BITS-1:0] jm_rdata,
  input  logic [3:0]               load_taps,

  // Word in
  input  logic                     advance,
  input  logic                     antenna,
  input  logic                     odd_delay,
  input  logic [4:0][3:0]          chip_signs,
  input  logic [4:0]               chip_valid,
  input  logic [3:0]               beta_d,
  input  logic [3:0]               beta_c,

  // Word out
  output logic [WORD_BITS-1:0]     word,
  output logic                     word_antenna
);

  // Tap sums and differences of a loaded word
  logic signed [8:0] load_plus [4];
  logic signed [8:0] load_minus [4];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      load_plus[position] = 9'(signed'(jm_rdata[16*position +: 8])) + 9'(signed'(jm_rdata[16*position+8 +: 8]));
      load_minus[position] = 9'(signed'(jm_rdata[16*position +: 8])) - 9'(signed'(jm_rdata[16*position+8 +: 8]));
    end
  end

  // Tap registers, words 15 to 18 of the job
  logic signed [8:0] tap_plus [4][4];
  logic signed [8:0] tap_minus [4][4];

  for (genvar index = 0; index < 4; index++) begin : g_taps
    logic              tap_clk;
    logic signed [8:0] plus [4];
    logic signed [8:0] minus [4];

    icu_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_taps[index]),
      .scan_en (scan_en),
      .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      plus <= load_plus;
      minus <= load_minus;
    end

    assign tap_plus[index] = plus;
    assign tap_minus[index] = minus;
  end

  // Datapath clock
  logic data_clk;

  icu_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // Four-tap sums, group 0 on the even taps and group 1 on the odd ones.
  // Tap 2j + group lies in word 2a + j/2 at position 2(j mod 2) + group, and
  // the odd taps see the window one chip later when the delay is odd. A
  // negated term is inverted, and the count of inversions is added at the
  // end, so the sum needs no negation of its own.
  logic signed [11:0] re_u [2];
  logic signed [11:0] im_u [2];
  logic signed [11:0] re_v [2];
  logic signed [11:0] im_v [2];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      logic [2:0] re_u_count;
      logic [2:0] im_u_count;
      logic [2:0] re_v_count;
      logic [2:0] im_v_count;
      re_u[group] = '0;
      im_u[group] = '0;
      re_v[group] = '0;
      im_v[group] = '0;
      re_u_count = '0;
      im_u_count = '0;
      re_v_count = '0;
      im_v_count = '0;
      for (int j = 0; j < 4; j++) begin
        logic signed [8:0]  plus;
        logic signed [8:0]  minus;
        logic [3:0]         signs;
        logic               valid;
        logic               level;
        logic signed [8:0]  real_part;
        logic signed [8:0]  imag_part;
        signs = (group == 1 && odd_delay) ? chip_signs[j + 1] : chip_signs[j];
        valid = (group == 1 && odd_delay) ? chip_valid[j + 1] : chip_valid[j];
        plus = '0;
        minus = '0;
        if (valid && antenna) begin
          plus = tap_plus[2 + j/2][2*(j%2) + group];
          minus = tap_minus[2 + j/2][2*(j%2) + group];
        end
        if (valid && !antenna) begin
          plus = tap_plus[j/2][2*(j%2) + group];
          minus = tap_minus[j/2][2*(j%2) + group];
        end
        level = signs[0] ~^ signs[1];
        real_part = level ? minus : plus;
        imag_part = level ? plus : minus;
        re_u[group] = re_u[group] + 12'(signed'(real_part ^ {9{signs[0]}}));
        im_u[group] = im_u[group] + 12'(signed'(imag_part ^ {9{signs[1]}}));
        re_v[group] = re_v[group] + 12'(signed'(real_part ^ {9{signs[2]}}));
        im_v[group] = im_v[group] + 12'(signed'(imag_part ^ {9{signs[3]}}));
        re_u_count = re_u_count + 3'(signs[0]);
        im_u_count = im_u_count + 3'(signs[1]);
        re_v_count = re_v_count + 3'(signs[2]);
        im_v_count = im_v_count + 3'(signs[3]);
      end
      re_u[group] = re_u[group] + 12'(re_u_count);
      im_u[group] = im_u[group] + 12'(im_u_count);
      re_v[group] = re_v[group] + 12'(re_v_count);
      im_v[group] = im_v[group] + 12'(im_v_count);
    end
  end

  logic signed [11:0] sum_re_u [2];
  logic signed [11:0] sum_im_u [2];
  logic signed [11:0] sum_re_v [2];
  logic signed [11:0] sum_im_v [2];
  logic               stage1_antenna;

  always_ff @(posedge data_clk) begin
    stage1_antenna <= antenna;
    word_antenna <= stage1_antenna;
    sum_re_u <= re_u;
    sum_im_u <= im_u;
    sum_re_v <= re_v;
    sum_im_v <= im_v;
  end

  // Weighting and rounding. Bit i of beta_d and beta_c selects a row of zero,
  // the U part, the V part or their sum. The in-phase V part enters inverted,
  // and beta_c is added with the rounding constant 128 to make up for it.
  logic signed [16:0] in_phase [2];
  logic signed [16:0] quadrature [2];
  logic [15:0]        sample [2];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      logic signed [12:0] in_phase_pair;
      logic signed [12:0] quadrature_pair;
      in_phase_pair = 13'(sum_re_u[group]) + 13'(~sum_im_v[group]);
      quadrature_pair = 13'(sum_im_u[group]) + 13'(sum_re_v[group]);
      in_phase[group] = {9'd0, 1'b1, 3'd0, beta_c};
      quadrature[group] = 17'sd128;
      for (int i = 0; i < 4; i++) begin
        logic signed [12:0] in_phase_row;
        logic signed [12:0] quadrature_row;
        case ({beta_d[i], beta_c[i]})
          2'b10: in_phase_row = 13'(sum_re_u[group]);
          2'b01: in_phase_row = 13'(~sum_im_v[group]);
          2'b11: in_phase_row = in_phase_pair;
          default: in_phase_row = '0;
        endcase
        case ({beta_d[i], beta_c[i]})
          2'b10: quadrature_row = 13'(sum_im_u[group]);
          2'b01: quadrature_row = 13'(sum_re_v[group]);
          2'b11: quadrature_row = quadrature_pair;
          default: quadrature_row = '0;
        endcase
        in_phase[group] = in_phase[group] + (17'(in_phase_row) <<< i);
        quadrature[group] = quadrature[group] + (17'(quadrature_row) <<< i);
      end
      sample[group] = {quadrature[group][15:8], in_phase[group][15:8]};
    end
  end

  // The first half-chip takes the odd taps when the delay is odd
  always_ff @(posedge data_clk) begin
    if (odd_delay) begin
      word <= {sample[0], sample[1]};
    end else begin
      word <= {sample[1], sample[0]};
    end
  end

endmodule
