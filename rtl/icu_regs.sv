// AXI4-Lite slave on aclk and the core registers on clk. The slave takes one
// access at a time and answers ID and unmapped addresses itself. An access to
// a core register is handed to the clk side by toggling request, and the clk
// side performs it in the cycle after the toggle and answers with the response
// registers and acknowledge, a copy of request one clk cycle later.
module icu_regs
  import icu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 core_rst_n,
  input  logic                 aclk,
  input  logic                 axi_port_rst_n,
  input  logic                 axi_rst_n,

  // AXI4-Lite slave
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  // Settings
  output logic                 enable,
  output logic [SLOT_BITS-1:0] slot_length,
  output logic                 counter_clear,

  // Status
  input  logic                 aligned,
  input  logic                 filled,
  input  logic [LANES-1:0]     lane_busy,
  input  logic [15:0]          input_errors,
  input  logic [15:0]          slot_errors,
  input  logic [15:0]          job_errors,
  input  logic [15:0]          userslots_clean,
  input  logic [15:0]          userslots_dropped,
  input  logic [15:0]          userslots_discarded,
  input  logic [31:0]          dropped_words,
  input  logic [15:0]          slot_count
);

  localparam logic [31:0] ID_VALUE = 32'h4943_5501;

  // Word index of the core registers (byte address / 4)
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_SLOT_LENGTH = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_INPUT_ERRORS = 4'd4;
  localparam logic [3:0] INDEX_JOB_ERRORS = 4'd5;
  localparam logic [3:0] INDEX_USERSLOTS = 4'd6;
  localparam logic [3:0] INDEX_DROPPED_WORDS = 4'd7;
  localparam logic [3:0] INDEX_SLOT_COUNT = 4'd8;
  localparam logic [3:0] INDEX_COUNTER_CLEAR = 4'd9;

  // AXI side (aclk)
  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        operation_write;
  logic        read_error;
  logic        write_error;
  logic        read_held;
  logic [11:0] read_addr;
  logic        write_addr_held;
  logic [11:0] write_addr;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  // Handed to the clk side
  logic        axi_up;
  logic        request;
  logic        request_write;
  logic [3:0]  request_index;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;

  // Answered by the clk side
  logic        acknowledge;
  logic        core_error;
  logic [31:0] core_rdata;

  logic        read_fire;
  logic        write_addr_fire;
  logic        write_data_fire;
  logic        read_taken;
  logic        write_taken;
  logic        start_read;
  logic        start_write;
  logic [11:0] access_addr;
  logic        access_id;
  logic        access_core;
  logic        core_answered;
  logic        read_held_next;
  logic        write_addr_held_next;
  logic        write_data_held_next;

  assign read_fire = s_axi_arvalid && s_axi_arready;
  assign write_addr_fire = s_axi_awvalid && s_axi_awready;
  assign write_data_fire = s_axi_wvalid && s_axi_wready;
  assign read_taken = s_axi_rvalid && s_axi_rready;
  assign write_taken = s_axi_bvalid && s_axi_bready;

  // A waiting read goes ahead of a waiting write
  assign start_read = state == IDLE && read_held;
  assign start_write = state == IDLE && !read_held && write_addr_held && write_data_held;
  assign access_addr = read_held ? read_addr : write_addr;
  assign access_id = access_addr == 12'h000;
  assign access_core = access_addr[11:6] == '0 && access_addr[1:0] == '0 && access_addr[5:2] != '0 && access_addr[5:2] <= INDEX_COUNTER_CLEAR;
  assign core_answered = state == CORE && acknowledge == request;

  assign read_held_next = (read_held && !read_taken) || read_fire;
  assign write_addr_held_next = (write_addr_held && !write_taken) || write_addr_fire;
  assign write_data_held_next = (write_data_held && !write_taken) || write_data_fire;

  // While the slave's own state is still in reset, the readies are loaded as
  // for an idle slave, so that they rise exactly one cycle after the port
  // reset ends, also after a pulse that one edge samples.
  always_ff @(posedge aclk) begin
    if (!axi_port_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else if (!axi_rst_n) begin
      s_axi_arready <= 1'b1;
      s_axi_awready <= 1'b1;
      s_axi_wready <= 1'b1;
    end else begin
      s_axi_arready <= !read_held_next;
      s_axi_awready <= !write_addr_held_next;
      s_axi_wready <= !write_data_held_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      read_held <= 1'b0;
      write_addr_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      read_held <= read_held_next;
      write_addr_held <= write_addr_held_next;
      write_data_held <= write_data_held_next;
    end
  end

  logic read_addr_clk;
  logic write_addr_clk;
  logic write_data_clk;

  icu_clock_gate u_read_addr_gate (
    .clk     (aclk),
    .enable  (read_fire),
    .scan_en (scan_en),
    .gclk    (read_addr_clk)
  );

  icu_clock_gate u_write_addr_gate (
    .clk     (aclk),
    .enable  (write_addr_fire),
    .scan_en (scan_en),
    .gclk    (write_addr_clk)
  );

  icu_clock_gate u_write_data_gate (
    .clk     (aclk),
    .enable  (write_data_fire),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    if (read_fire) begin
      read_addr <= s_axi_araddr;
    end
  end

  always_ff @(posedge write_addr_clk) begin
    if (write_addr_fire) begin
      write_addr <= s_axi_awaddr;
    end
  end

  always_ff @(posedge write_data_clk) begin
    if (write_data_fire) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Responses are OKAY or SLVERR
  assign s_axi_rresp = {read_error, 1'b0};
  assign s_axi_bresp = {write_error, 1'b0};

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      operation_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_read || start_write) begin
            operation_write <= start_write;
            state <= access_core ? CORE : RESPOND;
          end
        end
        CORE: begin
          if (core_answered) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (read_taken || write_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Response registers, on the port reset. They also stay clear while the
  // slave's own state is in reset, so that after a pulse that one edge samples
  // they answer nothing that was under way before it. The slave answers an ID
  // or unmapped access at once and a core access once the clk side has.
  logic local_read;
  logic local_write;
  logic core_read;
  logic core_write;

  assign local_read = start_read && !access_core;
  assign local_write = start_write && !access_core;
  assign core_read = core_answered && !operation_write;
  assign core_write = core_answered && operation_write;

  always_ff @(posedge aclk) begin
    if (!axi_port_rst_n || !axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      read_error <= 1'b0;
    end else if (local_read) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= access_id ? ID_VALUE : '0;
      read_error <= !access_id;
    end else if (core_read) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= core_rdata;
      read_error <= core_error;
    end else if (read_taken) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_port_rst_n || !axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (local_write) begin
      s_axi_bvalid <= 1'b1;
      write_error <= 1'b1;
    end else if (core_write) begin
      s_axi_bvalid <= 1'b1;
      write_error <= core_error;
    end else if (write_taken) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Core request. The payload is held from the toggle until the answer, and
  // axi_up tells the clk side to ignore a toggle made by the AXI reset.
  logic handover;

  assign handover = (start_read || start_write) && access_core;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      axi_up <= 1'b0;
      request <= 1'b0;
    end else begin
      axi_up <= 1'b1;
      if (handover) begin
        request <= !request;
      end
    end
  end

  logic request_clk;

  icu_clock_gate u_request_gate (
    .clk     (aclk),
    .enable  (handover),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (handover) begin
      request_write <= start_write;
      request_index <= access_addr[5:2];
      request_data <= write_data;
      request_strobe <= write_strobe;
    end
  end

  // Core side (clk)
  logic                 strobe;
  logic [SLOT_BITS-1:0] length_value;
  logic                 length_upper;
  logic                 length_valid;
  logic [31:0]          read_value;
  logic                 write_refused;
  logic [4:0]           busy_field;

  assign strobe = request != acknowledge && axi_up;

  // Field with byte strobes, set bits above the field make the value illegal
  assign length_value[7:0] = request_strobe[0] ? request_data[7:0] : slot_length[7:0];
  assign length_value[11:8] = request_strobe[1] ? request_data[11:8] : slot_length[11:8];
  assign length_upper = (request_strobe[1] && |request_data[15:12]) || (request_strobe[2] && |request_data[23:16]) || (request_strobe[3] && |request_data[31:24]);
  assign length_valid = !length_upper && length_value >= SLOT_BITS'(SLOT_LENGTH_MIN) && length_value <= SLOT_BITS'(SLOT_LENGTH_MAX);
  assign busy_field = 5'(lane_busy);

  always_comb begin
    case (request_index)
      INDEX_CTRL: read_value = {31'd0, enable};
      INDEX_SLOT_LENGTH: read_value = {20'd0, slot_length};
      INDEX_STATUS: read_value = {19'd0, busy_field, 5'd0, filled, aligned, enable};
      INDEX_INPUT_ERRORS: read_value = {slot_errors, input_errors};
      INDEX_JOB_ERRORS: read_value = {userslots_discarded, job_errors};
      INDEX_USERSLOTS: read_value = {userslots_dropped, userslots_clean};
      INDEX_DROPPED_WORDS: read_value = dropped_words;
      INDEX_SLOT_COUNT: read_value = {16'd0, slot_count};
      default: read_value = '0;
    endcase
  end

  always_comb begin
    case (request_index)
      INDEX_CTRL: write_refused = 1'b0;
      INDEX_SLOT_LENGTH: write_refused = enable || !length_valid;
      INDEX_COUNTER_CLEAR: write_refused = 1'b0;
      default: write_refused = 1'b1;
    endcase
  end

  // Follows request in both resets, so the toggles never disagree afterwards
  always_ff @(posedge clk) begin
    acknowledge <= request;
  end

  // In core reset every access that arrives is answered with SLVERR
  logic answer_clk;

  icu_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (!core_rst_n || strobe),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!core_rst_n) begin
      core_error <= 1'b1;
      core_rdata <= '0;
    end else if (strobe) begin
      core_error <= request_write && write_refused;
      core_rdata <= request_write ? '0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= strobe && request_write && request_index == INDEX_COUNTER_CLEAR;
      if (strobe && request_write && request_index == INDEX_CTRL && request_strobe[0]) begin
        enable <= request_data[0];
      end
    end
  end

  logic length_load;
  logic length_clk;

  assign length_load = strobe && request_write && request_index == INDEX_SLOT_LENGTH && !write_refused;

  icu_clock_gate u_length_gate (
    .clk     (clk),
    .enable  (!core_rst_n || length_load),
    .scan_en (scan_en),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (!core_rst_n) begin
      slot_length <= SLOT_BITS'(SLOT_LENGTH_RESET);
    end else if (length_load) begin
      slot_length <= length_value;
    end
  end

endmodule
