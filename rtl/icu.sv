// Uplink interference cancellation unit, one sector
module icu
  import icu_pkg::*;
#(
  parameter int LANES = 3
) (
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   aclk,
  input  logic                   aresetn,

  // West samples
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [31:0]            in_data,
  input  logic                   in_antenna,
  input  logic                   in_slot_start,

  // East samples
  output logic                   out_valid,
  output logic [31:0]            out_data,
  output logic                   out_antenna,
  output logic                   out_slot_start,

  // Job stream
  input  logic                   job_valid,
  output logic                   job_ready,
  input  logic [63:0]            job_data,
  input  logic                   job_last,

  // AXI4-Lite
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Resets, port registers first
  logic core_port_rst_n;
  logic core_rst_n;
  logic axi_port_rst_n;
  logic axi_rst_n;

  icu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_rst_n (core_port_rst_n),
    .rst_n_out  (core_rst_n)
  );

  icu_reset_sync u_axi_reset (
    .clk        (aclk),
    .rst_n      (aresetn),
    .test_mode  (test_mode),
    .port_rst_n (axi_port_rst_n),
    .rst_n_out  (axi_rst_n)
  );

  // Settings and status
  logic                  enable;
  logic [SLOT_BITS-1:0]  slot_length;
  logic                  counter_clear;
  logic                  aligned;
  logic                  filled;
  logic [LANES-1:0]      lane_busy;
  logic [15:0]           input_errors;
  logic [15:0]           slot_errors;
  logic [15:0]           job_errors;
  logic [15:0]           userslots_clean;
  logic [15:0]           userslots_dropped;
  logic [15:0]           userslots_discarded;
  logic [31:0]           dropped_words;
  logic [15:0]           slot_count;

  icu_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk),
    .scan_en             (scan_en),
    .core_rst_n          (core_rst_n),
    .aclk                (aclk),
    .axi_port_rst_n      (axi_port_rst_n),
    .axi_rst_n           (axi_rst_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .enable              (enable),
    .slot_length         (slot_length),
    .counter_clear       (counter_clear),
    .aligned             (aligned),
    .filled              (filled),
    .lane_busy           (lane_busy),
    .input_errors        (input_errors),
    .slot_errors         (slot_errors),
    .job_errors          (job_errors),
    .userslots_clean     (userslots_clean),
    .userslots_dropped   (userslots_dropped),
    .userslots_discarded (userslots_discarded),
    .dropped_words       (dropped_words),
    .slot_count          (slot_count)
  );

  // Chip timer, west port and buffer accesses of input and readout
  logic                  io_valid;
  logic                  io_antenna;
  logic                  io_write;
  logic [2:0]            io_write_bank;
  logic [ROW_BITS-1:0]   io_write_row;
  logic [WORD_BITS-1:0]  io_write_data;
  logic                  io_read;
  logic [2:0]            io_read_bank;
  logic [ROW_BITS-1:0]   io_read_row;
  logic                  io_read_slot_start;
  logic [CHIP_BITS-1:0]  drop_limit;
  logic [CHIP_BITS-1:0]  hold_limit;
  logic                  slot_tick;
  logic [CHIP_BITS-1:0]  slot_base_chip;
  logic [2:0]            slot_base_bank;
  logic [ROW_BITS-1:0]   slot_base_row;

  icu_input u_input (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (core_rst_n),
    .port_rst_n         (core_port_rst_n),
    .enable             (enable),
    .slot_length        (slot_length),
    .counter_clear      (counter_clear),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_antenna         (in_antenna),
    .in_slot_start      (in_slot_start),
    .io_valid           (io_valid),
    .io_antenna         (io_antenna),
    .io_write           (io_write),
    .io_write_bank      (io_write_bank),
    .io_write_row       (io_write_row),
    .io_write_data      (io_write_data),
    .io_read            (io_read),
    .io_read_bank       (io_read_bank),
    .io_read_row        (io_read_row),
    .io_read_slot_start (io_read_slot_start),
    .aligned            (aligned),
    .filled             (filled),
    .drop_limit         (drop_limit),
    .hold_limit         (hold_limit),
    .slot_tick          (slot_tick),
    .slot_count         (slot_count),
    .slot_base_chip     (slot_base_chip),
    .slot_base_bank     (slot_base_bank),
    .slot_base_row      (slot_base_row),
    .input_errors       (input_errors),
    .slot_errors        (slot_errors)
  );

  // Job stream into the tap and decision memories
  logic                          job_done;
  logic [3:0]                    job_user;
  logic                          job_parity;
  logic [2*USERS-1:0]            busy_mask;
  logic [LANES-1:0]              jm_req;
  logic [LANES-1:0][1:0]         jm_mem;
  logic [LANES-1:0][JOB_ADDR_BITS-1:0] jm_addr;
  logic [LANES-1:0]              jm_grant;
  logic [LANES-1:0]              jm_rvalid;
  logic [JOB_DATA_BITS-1:0]      jm_rdata;

  icu_job_rx #(
    .LANES (LANES)
  ) u_job_rx (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .counter_clear (counter_clear),
    .aligned       (aligned),
    .slot_count    (slot_count),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .job_last      (job_last),
    .job_done      (job_done),
    .job_user      (job_user),
    .job_parity    (job_parity),
    .busy_mask     (busy_mask),
    .jm_req        (jm_req),
    .jm_mem        (jm_mem),
    .jm_addr       (jm_addr),
    .jm_grant      (jm_grant),
    .jm_rvalid     (jm_rvalid),
    .jm_rdata      (jm_rdata),
    .job_errors    (job_errors)
  );

  // User-slot assignment
  logic [LANES-1:0]      lane_start;
  logic [3:0]            lane_user;
  logic                  lane_parity;
  logic [CHIP_BITS-1:0]  lane_base_chip;
  logic [2:0]            lane_base_bank;
  logic [ROW_BITS-1:0]   lane_base_row;
  logic [LANES-1:0]      lane_done;
  logic [LANES-1:0]      lane_dropped;

  icu_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_n               (core_rst_n),
    .enable              (enable),
    .counter_clear       (counter_clear),
    .aligned             (aligned),
    .slot_tick           (slot_tick),
    .slot_count          (slot_count),
    .slot_base_chip      (slot_base_chip),
    .slot_base_bank      (slot_base_bank),
    .slot_base_row       (slot_base_row),
    .job_done            (job_done),
    .job_user            (job_user),
    .job_parity          (job_parity),
    .busy_mask           (busy_mask),
    .lane_start          (lane_start),
    .lane_user           (lane_user),
    .lane_parity         (lane_parity),
    .lane_base_chip      (lane_base_chip),
    .lane_base_bank      (lane_base_bank),
    .lane_base_row       (lane_base_row),
    .lane_busy           (lane_busy),
    .lane_done           (lane_done),
    .lane_dropped        (lane_dropped),
    .userslots_clean     (userslots_clean),
    .userslots_dropped   (userslots_dropped),
    .userslots_discarded (userslots_discarded),
    .dropped_words       (dropped_words)
  );

  // Regeneration lanes
  logic [LANES-1:0]                 lane_req_valid;
  logic [LANES-1:0][3:0]            lane_req_bank;
  logic [LANES-1:0][ROW_BITS-1:0]   lane_req_row;
  logic [LANES-1:0]                 lane_req_grant;
  logic [LANES-1:0][WORD_BITS-1:0]  lane_req_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    icu_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .enable      (enable),
      .scan_en     (scan_en),
      .slot_length (slot_length),
      .start       (lane_start[lane]),
      .user        (lane_user),
      .parity      (lane_parity),
      .base_chip   (lane_base_chip),
      .base_bank   (lane_base_bank),
      .base_row    (lane_base_row),
      .busy        (lane_busy[lane]),
      .done        (lane_done[lane]),
      .dropped     (lane_dropped[lane]),
      .drop_limit  (drop_limit),
      .hold_limit  (hold_limit),
      .jm_req      (jm_req[lane]),
      .jm_mem      (jm_mem[lane]),
      .jm_addr     (jm_addr[lane]),
      .jm_grant    (jm_grant[lane]),
      .jm_rvalid   (jm_rvalid[lane]),
      .jm_rdata    (jm_rdata),
      .req_valid   (lane_req_valid[lane]),
      .req_bank    (lane_req_bank[lane]),
      .req_row     (lane_req_row[lane]),
      .req_grant   (lane_req_grant[lane]),
      .req_data    (lane_req_data[lane])
    );
  end

  // Bank arbitration and select
  logic [BANKS-1:0]                 bank_read;
  logic [BANKS-1:0][ROW_BITS-1:0]   bank_read_row;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0]                 bank_update;
  logic [BANKS-1:0][ROW_BITS-1:0]   bank_write_row;
  logic [BANKS-1:0][WORD_BITS-1:0]  bank_data;
  logic [BANKS-1:0][WORD_BITS-1:0]  bank_rdata;

  icu_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_req_valid (lane_req_valid),
    .lane_req_bank  (lane_req_bank),
    .lane_req_row   (lane_req_row),
    .lane_req_grant (lane_req_grant),
    .lane_req_data  (lane_req_data),
    .io_valid       (io_valid),
    .io_antenna     (io_antenna),
    .io_write       (io_write),
    .io_write_bank  (io_write_bank),
    .io_write_row   (io_write_row),
    .io_write_data  (io_write_data),
    .io_read        (io_read),
    .io_read_bank   (io_read_bank),
    .io_read_row    (io_read_row),
    .bank_read      (bank_read),
    .bank_read_row  (bank_read_row),
    .bank_write     (bank_write),
    .bank_update    (bank_update),
    .bank_write_row (bank_write_row),
    .bank_data      (bank_data)
  );

  // Read-modify-write units at the SRAM banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    icu_bank u_bank (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .read      (bank_read[bank]),
      .read_row  (bank_read_row[bank]),
      .write     (bank_write[bank]),
      .update    (bank_update[bank]),
      .write_row (bank_write_row[bank]),
      .data      (bank_data[bank]),
      .rdata     (bank_rdata[bank])
    );
  end

  // East port
  icu_readout u_readout (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (core_rst_n),
    .port_rst_n         (core_port_rst_n),
    .enable             (enable),
    .io_valid           (io_valid),
    .io_antenna         (io_antenna),
    .io_read            (io_read),
    .io_read_bank       (io_read_bank),
    .io_read_slot_start (io_read_slot_start),
    .bank_rdata         (bank_rdata),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_antenna        (out_antenna),
    .out_slot_start     (out_slot_start)
  );

endmodule
