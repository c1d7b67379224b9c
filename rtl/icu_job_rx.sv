// Job stream parser and the three job memories. Each word is written one
// cycle after the port register into the decision memory of the job's parity
// or into the tap memory, and a good job is queued with job_done once its last
// word is written. The lanes share one read port: a single round-robin grant a
// cycle, because all lanes take their data from the one jm_rdata bus.
module icu_job_rx
  import icu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,
  input  logic                                  scan_en,
  input  logic                                  counter_clear,
  input  logic                                  aligned,
  input  logic [15:0]                           slot_count,

  // Job stream
  input  logic                                  job_valid,
  output logic                                  job_ready,
  input  logic [JOB_DATA_BITS-1:0]              job_data,
  input  logic                                  job_last,

  // Queue
  output logic                                  job_done,
  output logic [3:0]                            job_user,
  output logic                                  job_parity,
  input  logic [2*USERS-1:0]                    busy_mask,

  // Lane reads
  input  logic [LANES-1:0]                      jm_req,
  input  logic [LANES-1:0][1:0]                 jm_mem,
  input  logic [LANES-1:0][JOB_ADDR_BITS-1:0]   jm_addr,
  output logic [LANES-1:0]                      jm_grant,
  output logic [LANES-1:0]                      jm_rvalid,
  output logic [JOB_DATA_BITS-1:0]              jm_rdata,

  output logic [15:0]                           job_errors
);

  localparam int MEMS = 3;
  localparam logic [4:0] LAST_WORD = 5'(JOB_WORDS - 1);
  localparam logic [4:0] FIRST_TAP_WORD = 5'(JOB_WORDS - 4);

  // Job port registers
  logic                     job_valid_q;
  logic [JOB_DATA_BITS-1:0] job_data_q;
  logic                     job_last_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= job_valid && job_ready;
    end
  end

  always_ff @(posedge clk) begin
    job_data_q <= job_data;
    job_last_q <= job_last;
  end

  // Parser
  logic [4:0] word;
  logic [3:0] header_user;
  logic       header_parity;
  logic       header_overrun;

  // Write stage
  logic [MEMS-1:0]          write_mem;
  logic [JOB_ADDR_BITS-1:0] write_addr;
  logic [JOB_DATA_BITS-1:0] write_data;
  logic                     write_done;
  logic [3:0]               write_user;
  logic                     write_parity;

  logic                     first;
  logic [3:0]               user;
  logic                     parity;
  logic [4:0]               slot_index;
  logic                     queued;
  logic                     overrun;
  logic                     early;
  logic                     good;
  logic [1:0]               tap_word;

  assign first = word == '0;
  assign user = first ? job_data_q[3:0] : header_user;
  assign parity = first ? job_data_q[4] : header_parity;
  assign slot_index = {parity, user};

  // A job whose done is still on its way to the scheduler counts as busy
  assign queued = busy_mask[slot_index] || (write_done && {write_parity, write_user} == slot_index) || (job_done && {job_parity, job_user} == slot_index);
  assign overrun = first ? queued : header_overrun;

  // Target slot before the alignment
  assign early = slot_count == 16'd1 || (slot_count == 16'd2 && parity);
  assign good = word == LAST_WORD && !overrun && aligned && !early;
  assign tap_word = 2'(word - FIRST_TAP_WORD);

  // Parser state and the write stage load only with a word
  logic parser_clk;
  logic write_clk;

  icu_clock_gate u_parser_gate (
    .clk     (clk),
    .enable  (!rst_n || job_valid_q),
    .scan_en (scan_en),
    .gclk    (parser_clk)
  );

  icu_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (job_valid_q),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge parser_clk) begin
    if (!rst_n) begin
      word <= '0;
      header_user <= '0;
      header_parity <= 1'b0;
      header_overrun <= 1'b0;
    end else if (job_valid_q) begin
      if (job_last_q) begin
        word <= '0;
      end else if (word != LAST_WORD + 1'b1) begin
        word <= word + 1'b1;
      end
      if (first) begin
        header_user <= user;
        header_parity <= parity;
        header_overrun <= overrun;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_mem <= '0;
      write_done <= 1'b0;
      job_done <= 1'b0;
    end else begin
      write_mem <= '0;
      if (job_valid_q && !overrun && word <= LAST_WORD) begin
        if (word < FIRST_TAP_WORD) begin
          write_mem[1 + parity] <= 1'b1;
        end else begin
          write_mem[0] <= 1'b1;
        end
      end
      write_done <= job_valid_q && job_last_q && good;
      job_done <= write_done;
    end
  end

  always_ff @(posedge write_clk) begin
    write_addr <= word < FIRST_TAP_WORD ? {user, word[3:0]} : {parity, user, 1'b0, tap_word};
    write_data <= job_data_q;
    write_user <= user;
    write_parity <= parity;
  end

  always_ff @(posedge clk) begin
    job_user <= write_user;
    job_parity <= write_parity;
  end

  // Job errors
  logic job_error;

  assign job_error = job_valid_q && job_last_q && !good;

  logic errors_clk;

  icu_clock_gate u_errors_gate (
    .clk     (clk),
    .enable  (!rst_n || counter_clear || job_error),
    .scan_en (scan_en),
    .gclk    (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    if (!rst_n || counter_clear) begin
      job_errors <= '0;
    end else if (job_error && job_errors != '1) begin
      job_errors <= job_errors + 1'b1;
    end
  end

  // Read arbitration, round robin from the lane after the last grant
  // (the last lane needs no mark, as the search then starts at lane 0)
  logic [LANES-1:0][MEMS-1:0] target;
  logic [LANES-1:0]           eligible;
  logic [LANES-1:0]           after_last;
  logic [LANES-2:0]           last_grant;
  logic [LANES-1:0]           preferred;
  logic [LANES-1:0]           candidates;
  logic [MEMS-1:0]            read_mem;
  logic [JOB_ADDR_BITS-1:0]   read_addr;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      target[lane] = '0;
      for (int mem = 0; mem < MEMS; mem++) begin
        target[lane][mem] = jm_mem[lane] == 2'(mem);
      end
      eligible[lane] = jm_req[lane] && |(target[lane] & ~write_mem);
    end
  end

  assign after_last[0] = 1'b0;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_after_last
    assign after_last[lane] = after_last[lane - 1] || last_grant[lane - 1];
  end

  assign preferred = eligible & after_last;
  assign candidates = |preferred ? preferred : eligible;
  assign jm_grant = candidates & ~(candidates - 1'b1);

  always_comb begin
    read_mem = '0;
    read_addr = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_mem = read_mem | ({MEMS{jm_grant[lane]}} & target[lane]);
      read_addr = read_addr | ({JOB_ADDR_BITS{jm_grant[lane]}} & jm_addr[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (|jm_grant) begin
      last_grant <= jm_grant[LANES-2:0];
    end
  end

  // Memories, a job write always wins its port
  logic [MEMS-1:0]                     sram_enable;
  logic [MEMS-1:0][JOB_ADDR_BITS-1:0]  sram_addr;
  logic [MEMS-1:0][JOB_DATA_BITS-1:0]  sram_rdata;

  for (genvar mem = 0; mem < MEMS; mem++) begin : g_mem
    assign sram_enable[mem] = write_mem[mem] || read_mem[mem];
    assign sram_addr[mem] = write_mem[mem] ? write_addr : read_addr;

    icu_sram_1p u_sram (
      .clk    (clk),
      .enable (sram_enable[mem]),
      .write  (write_mem[mem]),
      .addr   (sram_addr[mem]),
      .wdata  (write_data),
      .rdata  (sram_rdata[mem])
    );
  end

  // Read data captured beside each memory, then driven to the lanes
  logic [LANES-1:0]                    grant_d1;
  logic [MEMS-1:0]                     read_d1;
  logic [MEMS-1:0]                     read_d2;
  logic [MEMS-1:0][JOB_DATA_BITS-1:0]  capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_d1 <= '0;
      jm_rvalid <= '0;
      read_d1 <= '0;
      read_d2 <= '0;
    end else begin
      grant_d1 <= jm_grant;
      jm_rvalid <= grant_d1;
      read_d1 <= read_mem;
      read_d2 <= read_d1;
    end
  end

  for (genvar mem = 0; mem < MEMS; mem++) begin : g_capture
    logic                     capture_clk;
    logic [JOB_DATA_BITS-1:0] word;

    icu_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (read_d1[mem]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (read_d1[mem]) begin
        word <= sram_rdata[mem];
      end
    end

    assign capture[mem] = word;
  end

  always_comb begin
    jm_rdata = '0;
    for (int mem = 0; mem < MEMS; mem++) begin
      jm_rdata = jm_rdata | ({JOB_DATA_BITS{read_d2[mem]}} & capture[mem]);
    end
  end

endmodule
