// East port pipeline
module icu_readout
  import icu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             port_rst_n,
  input  logic                             enable,

  // Readout read at E0
  input  logic                             io_valid,
  input  logic                             io_antenna,
  input  logic                             io_read,
  input  logic [2:0]                       io_read_bank,
  input  logic                             io_read_slot_start,

  // Read data beside the macros, from E2
  input  logic [BANKS-1:0][WORD_BITS-1:0]  bank_rdata,

  // East port
  output logic                             out_valid,
  output logic [WORD_BITS-1:0]             out_data,
  output logic                             out_antenna,
  output logic                             out_slot_start
);

  // E1 and E2: wait for the read data
  logic       valid_e1;
  logic       antenna_e1;
  logic [2:0] bank_e1;
  logic       slot_start_e1;
  logic       valid_e2;
  logic       antenna_e2;
  logic [2:0] bank_e2;
  logic       slot_start_e2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
    end else begin
      valid_e1 <= enable && io_valid && io_read;
      valid_e2 <= enable && valid_e1;
    end
  end

  always_ff @(posedge clk) begin
    antenna_e1 <= io_antenna;
    bank_e1 <= io_read_bank;
    slot_start_e1 <= io_read_slot_start;
    antenna_e2 <= antenna_e1;
    bank_e2 <= bank_e1;
    slot_start_e2 <= slot_start_e1;
  end

  // E3: bank select, zero when idle
  logic [BANKS-1:0]     select;
  logic [WORD_BITS-1:0] selected;

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      select[bank] = valid_e2 && {antenna_e2, bank_e2} == {1'(bank / BANKS_PER_ANTENNA), 3'(bank % BANKS_PER_ANTENNA)};
      selected = selected | ({WORD_BITS{select[bank]}} & bank_rdata[bank]);
    end
  end

  logic                 valid_e3;
  logic [WORD_BITS-1:0] data_e3;
  logic                 antenna_e3;
  logic                 slot_start_e3;
  logic                 valid_e4;
  logic [WORD_BITS-1:0] data_e4;
  logic                 antenna_e4;
  logic                 slot_start_e4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
    end else begin
      valid_e3 <= enable && valid_e2;
      valid_e4 <= enable && valid_e3;
    end
  end

  // E3 and E4 load only with a word in the stage before. The east port
  // registers take them only with send, so a held word never leaves.
  logic e3_clk;
  logic e4_clk;

  icu_clock_gate u_e3_gate (
    .clk     (clk),
    .enable  (valid_e2),
    .scan_en (scan_en),
    .gclk    (e3_clk)
  );

  icu_clock_gate u_e4_gate (
    .clk     (clk),
    .enable  (valid_e3),
    .scan_en (scan_en),
    .gclk    (e4_clk)
  );

  always_ff @(posedge e3_clk) begin
    data_e3 <= selected;
    antenna_e3 <= antenna_e2;
    slot_start_e3 <= slot_start_e2;
  end

  always_ff @(posedge e4_clk) begin
    data_e4 <= data_e3;
    antenna_e4 <= antenna_e3;
    slot_start_e4 <= slot_start_e3;
  end

  // E5: east port registers, all zero between words. They leave reset a
  // cycle before the pipeline, and after a reset pulse that one edge samples
  // they must not send what the pipeline held before it, so rst_n gates too.
  logic send;

  assign send = rst_n && enable && valid_e4;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_antenna <= 1'b0;
      out_slot_start <= 1'b0;
    end else begin
      out_valid <= send;
      out_data <= send ? data_e4 : '0;
      out_antenna <= send && antenna_e4;
      out_slot_start <= send && slot_start_e4;
    end
  end

endmodule
