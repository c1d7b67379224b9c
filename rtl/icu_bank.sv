// Read-modify-write unit at one sample bank.
// A lane update reads its word on port A at E1 and subtracts the contribution
// from each of the four 8-bit fields with saturation at E3, and port B writes
// the result at E4. An input write passes its word through the same stages,
// and a readout read only uses port A and the capture register. The three
// results still on their way to port B are kept, and the youngest one with a
// matching row replaces the SRAM data for an update.
module icu_bank
  import icu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 read,
  input  logic [ROW_BITS-1:0]  read_row,
  input  logic                 write,
  input  logic                 update,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [WORD_BITS-1:0] data,
  output logic [WORD_BITS-1:0] rdata
);

  localparam int FIELDS = WORD_BITS / 8;

  logic [WORD_BITS-1:0] sram_rdata;

  logic                 e1_read;
  logic                 e1_write;
  logic                 e1_update;
  logic [ROW_BITS-1:0]  e1_row;

  logic                 e2_write;
  logic                 e2_update;
  logic [ROW_BITS-1:0]  e2_row;
  logic [WORD_BITS-1:0] e2_data;

  logic                 match_result;
  logic                 match_delayed;
  logic                 match_delayed_twice;
  logic                 e2_from_result;
  logic                 e2_from_delayed;
  logic                 e2_from_delayed_twice;
  logic                 e2_from_sram;

  logic [WORD_BITS-1:0] operand;
  logic [WORD_BITS-1:0] difference;

  logic                 result_write;
  logic [ROW_BITS-1:0]  result_row;
  logic [WORD_BITS-1:0] result_data;
  logic                 delayed_write;
  logic [ROW_BITS-1:0]  delayed_row;
  logic [WORD_BITS-1:0] delayed_data;
  logic [WORD_BITS-1:0] delayed_twice_data;

  logic                 capture_clk;
  logic                 e2_clk;
  logic                 result_clk;
  logic                 delayed_clk;
  logic                 delayed_twice_clk;

  // Port A reads in the request cycle, port B writes from the result
  icu_sram_2p u_sram (
    .clk     (clk),
    .a_read  (read),
    .a_row   (read_row),
    .a_rdata (sram_rdata),
    .b_write (result_write),
    .b_row   (result_row),
    .b_wdata (result_data)
  );

  // Access kind and row at E1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_read <= 1'b0;
      e1_write <= 1'b0;
      e1_update <= 1'b0;
    end else begin
      e1_read <= read;
      e1_write <= write;
      e1_update <= update;
    end
  end

  always_ff @(posedge clk) begin
    e1_row <= write_row;
  end

  // Forwarding is decided a cycle early. At E1 the three writes that the
  // update meets at E3 still sit one stage back (E2, result, first copy),
  // and comparing rows there keeps the compares out of the subtract loop.
  assign match_result = (e2_write || e2_update) && e2_row == e1_row;
  assign match_delayed = result_write && result_row == e1_row;
  assign match_delayed_twice = delayed_write && delayed_row == e1_row;

  // Kind and operand select at E2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_write <= 1'b0;
      e2_update <= 1'b0;
      e2_from_result <= 1'b0;
      e2_from_delayed <= 1'b0;
      e2_from_delayed_twice <= 1'b0;
      e2_from_sram <= 1'b0;
    end else begin
      e2_write <= e1_write;
      e2_update <= e1_update;
      e2_from_result <= match_result;
      e2_from_delayed <= !match_result && match_delayed;
      e2_from_delayed_twice <= !match_result && !match_delayed && match_delayed_twice;
      e2_from_sram <= !match_result && !match_delayed && !match_delayed_twice;
    end
  end

  // Data registers of each stage, clocked only when the stage holds an
  // access. Their enables are the bank's own flags, never the grant of the
  // cycle, and a stale copy is never selected, because each select and each
  // port B write needs the flag that loaded it.
  icu_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (e1_read),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  icu_clock_gate u_e2_gate (
    .clk     (clk),
    .enable  (e1_write || e1_update),
    .scan_en (scan_en),
    .gclk    (e2_clk)
  );

  icu_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (e2_write || e2_update),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  icu_clock_gate u_delayed_gate (
    .clk     (clk),
    .enable  (result_write),
    .scan_en (scan_en),
    .gclk    (delayed_clk)
  );

  icu_clock_gate u_delayed_twice_gate (
    .clk     (clk),
    .enable  (delayed_write),
    .scan_en (scan_en),
    .gclk    (delayed_twice_clk)
  );

  // Nothing but the capture flops sits on the SRAM output path, and the
  // macro holds its output between reads
  always_ff @(posedge capture_clk) begin
    rdata <= sram_rdata;
  end

  always_ff @(posedge e2_clk) begin
    e2_row <= e1_row;
    e2_data <= data;
  end

  // Operand, youngest write to the same row first
  assign operand = ({WORD_BITS{e2_from_result}} & result_data)
                 | ({WORD_BITS{e2_from_delayed}} & delayed_data)
                 | ({WORD_BITS{e2_from_delayed_twice}} & delayed_twice_data)
                 | ({WORD_BITS{e2_from_sram}} & rdata);

  // Subtract with saturation per field
  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      logic [8:0] wide;
      wide = {operand[8*field+7], operand[8*field +: 8]} - {e2_data[8*field+7], e2_data[8*field +: 8]};
      if (wide[8] != wide[7]) begin
        difference[8*field +: 8] = wide[8] ? 8'h80 : 8'h7f;
      end else begin
        difference[8*field +: 8] = wide[7:0];
      end
    end
  end

  // Result at E3 and its two delayed copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= 1'b0;
      delayed_write <= 1'b0;
    end else begin
      result_write <= e2_write || e2_update;
      delayed_write <= result_write;
    end
  end

  always_ff @(posedge result_clk) begin
    result_row <= e2_row;
    result_data <= e2_update ? difference : e2_data;
  end

  always_ff @(posedge delayed_clk) begin
    delayed_row <= result_row;
    delayed_data <= result_data;
  end

  always_ff @(posedge delayed_twice_clk) begin
    delayed_twice_data <= delayed_data;
  end

  // A readout read (port A without an update) must not meet a write of the
  // same row that is still in the pipeline, or the word would leave without
  // that write, or with undefined data when both ports meet on one edge.
  always_ff @(posedge clk) begin
    if (rst_n && read && !update) begin
      assert (!((e1_write || e1_update) && e1_row == read_row));
      assert (!((e2_write || e2_update) && e2_row == read_row));
      assert (!(result_write && result_row == read_row));
    end
  end

endmodule
