// West port, chip timer and the buffer accesses of input and readout.
// After enable the timer locks to the first antenna-0 word with in_slot_start
// and from then on expects one word an antenna every 28 cycles. In each chip
// period it presents one buffer access an antenna, which writes the current
// chip and, once 2S chips are timed, reads chip c - 2S for the east port.
// It also marks the slots and sets the chip limits of the lanes.
module icu_input
  import icu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic [SLOT_BITS-1:0] slot_length,
  input  logic                 counter_clear,

  // West port
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WORD_BITS-1:0] in_data,
  input  logic                 in_antenna,
  input  logic                 in_slot_start,

  // Buffer access
  output logic                 io_valid,
  output logic                 io_antenna,
  output logic                 io_write,
  output logic [2:0]           io_write_bank,
  output logic [ROW_BITS-1:0]  io_write_row,
  output logic [WORD_BITS-1:0] io_write_data,
  output logic                 io_read,
  output logic [2:0]           io_read_bank,
  output logic [ROW_BITS-1:0]  io_read_row,
  output logic                 io_read_slot_start,

  // Timer state
  output logic                 aligned,
  output logic                 filled,
  output logic [CHIP_BITS-1:0] drop_limit,
  output logic [CHIP_BITS-1:0] hold_limit,
  output logic                 slot_tick,
  output logic [15:0]          slot_count,
  output logic [CHIP_BITS-1:0] slot_base_chip,
  output logic [2:0]           slot_base_bank,
  output logic [ROW_BITS-1:0]  slot_base_row,

  // Error counts
  output logic [15:0]          input_errors,
  output logic [15:0]          slot_errors
);

  localparam logic [4:0] LAST_PHASE = 5'(CYCLES_PER_CHIP - 1);
  localparam logic [2:0] LAST_BANK = 3'(BANKS_PER_ANTENNA - 1);

  // West port registers
  logic                 in_valid_q;
  logic [WORD_BITS-1:0] in_data_q;
  logic                 in_antenna_q;
  logic                 in_slot_start_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_antenna_q <= in_antenna;
    in_slot_start_q <= in_slot_start;
  end

  // Timer
  logic [4:0]           phase;
  logic [CHIP_BITS-1:0] chip;
  logic [SLOT_BITS-1:0] slot_chip;
  logic [2:0]           write_bank;
  logic [ROW_BITS-1:0]  write_row;
  logic [2:0]           read_bank;
  logic [ROW_BITS-1:0]  read_row;

  // Phase 0 is the cycle in which the antenna-0 word of the chip is presented,
  // so the port register holds the expected words in phases 1 and 2.
  logic                 running;
  logic                 align_now;
  logic                 expect_first;
  logic                 expect_second;
  logic                 chip_end;
  logic                 slot_end;
  logic [CHIP_BITS-1:0] chip_next;
  logic [2:0]           next_bank;
  logic [ROW_BITS-1:0]  next_row;
  logic [2:0]           next_read_bank;
  logic [ROW_BITS-1:0]  next_read_row;
  logic [CHIP_BITS-1:0] fill_chip;

  assign running = enable && aligned;
  assign align_now = enable && !aligned && in_valid_q && !in_antenna_q && in_slot_start_q;
  assign expect_first = running && phase == 5'd1;
  assign expect_second = running && phase == 5'd2;
  assign chip_end = running && phase == LAST_PHASE;
  assign slot_end = slot_chip + 1'b1 == slot_length;
  assign chip_next = chip + 1'b1;
  assign next_bank = write_bank == LAST_BANK ? '0 : write_bank + 1'b1;
  assign next_row = write_row + ROW_BITS'(write_bank == LAST_BANK);
  assign next_read_bank = read_bank == LAST_BANK ? '0 : read_bank + 1'b1;
  assign next_read_row = read_row + ROW_BITS'(read_bank == LAST_BANK);
  assign fill_chip = {3'b000, slot_length, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      aligned <= 1'b0;
      phase <= '0;
    end else if (align_now) begin
      aligned <= 1'b1;
      phase <= 5'd2;
    end else if (chip_end) begin
      phase <= '0;
    end else if (running) begin
      phase <= phase + 1'b1;
    end
  end

  // Chip count and buffer positions, which change only at the end of a chip
  logic timer_clk;

  icu_clock_gate u_timer_gate (
    .clk     (clk),
    .enable  (!rst_n || !enable || chip_end),
    .scan_en (scan_en),
    .gclk    (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n || !enable) begin
      filled <= 1'b0;
      chip <= '0;
      slot_chip <= '0;
      write_bank <= '0;
      write_row <= '0;
      read_bank <= '0;
      read_row <= '0;
    end else if (chip_end) begin
      chip <= chip_next;
      slot_chip <= slot_end ? '0 : slot_chip + 1'b1;
      write_bank <= next_bank;
      write_row <= next_row;
      if (filled) begin
        read_bank <= next_read_bank;
        read_row <= next_read_row;
      end
      if (chip_next == fill_chip) begin
        filled <= 1'b1;
      end
    end
  end

  // Slot marks and lane limits
  logic slot_begin;

  assign slot_begin = chip_end && slot_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tick <= 1'b0;
    end else begin
      slot_tick <= align_now || slot_begin;
    end
  end

  logic slot_clk;

  icu_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (!rst_n || !enable || align_now || chip_end),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_base_chip <= '0;
      slot_base_bank <= '0;
      slot_base_row <= '0;
      hold_limit <= '0;
      drop_limit <= '0;
    end else if (!enable) begin
      slot_count <= '0;
    end else if (align_now) begin
      slot_count <= 16'd1;
      slot_base_chip <= '0;
      slot_base_bank <= '0;
      slot_base_row <= '0;
      hold_limit <= '1;
      drop_limit <= 16'd2 - fill_chip;
    end else if (chip_end) begin
      hold_limit <= chip;
      drop_limit <= drop_limit + 1'b1;
      if (slot_end) begin
        // Past 0xFFFE the count goes on at 3: the parity still alternates
        // and the count never again looks like the first two slots.
        slot_count <= slot_count == 16'hFFFE ? 16'd3 : slot_count + 1'b1;
        slot_base_chip <= chip_next;
        slot_base_bank <= next_bank;
        slot_base_row <= next_row;
      end
    end
  end

  // Word checks
  logic store;
  logic timing_error;
  logic slot_error;

  assign store = align_now || (expect_first && in_valid_q && !in_antenna_q) || (expect_second && in_valid_q && in_antenna_q);
  assign timing_error = (expect_first || expect_second) ? !store : running && in_valid_q;
  assign slot_error = expect_first && store && in_slot_start_q != (slot_chip == '0);

  // Buffer access, request at E0 and write data one cycle later
  logic                 access;
  logic [WORD_BITS-1:0] store_data;

  assign access = align_now || expect_first || expect_second;

  // Every access writes its chip
  assign io_write = io_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_valid <= 1'b0;
      io_read <= 1'b0;
    end else begin
      io_valid <= access;
      io_read <= access && filled;
    end
  end

  // Request fields and write data load only for an access, and the crossbar
  // reads them only with io_valid
  logic request_clk;
  logic write_data_clk;

  icu_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  icu_clock_gate u_write_data_gate (
    .clk     (clk),
    .enable  (io_valid),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge request_clk) begin
    io_antenna <= expect_second;
    io_write_bank <= write_bank;
    io_write_row <= write_row;
    io_read_bank <= read_bank;
    io_read_row <= read_row;
    io_read_slot_start <= !expect_second && slot_chip == '0;
    store_data <= store ? in_data_q : '0;
  end

  always_ff @(posedge write_data_clk) begin
    io_write_data <= store_data;
  end

  // Error counters
  logic errors_clk;

  icu_clock_gate u_errors_gate (
    .clk     (clk),
    .enable  (!rst_n || counter_clear || timing_error || slot_error),
    .scan_en (scan_en),
    .gclk    (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    if (!rst_n || counter_clear) begin
      input_errors <= '0;
      slot_errors <= '0;
    end else begin
      if (timing_error && input_errors != '1) begin
        input_errors <= input_errors + 1'b1;
      end
      if (slot_error && slot_errors != '1) begin
        slot_errors <= slot_errors + 1'b1;
      end
    end
  end

endmodule
