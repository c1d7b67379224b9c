// Bank crossbar between the lanes, input and readout, and the twelve banks.
// Every bank grants one access a cycle, and the grant and the row select are
// made in the request cycle, so the read address reaches the SRAM pins before
// the edge that ends it. The data of a granted access comes one cycle later
// and is selected with the grant registered at that edge.
module icu_xbar
  import icu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Lane requests
  input  logic [LANES-1:0]                     lane_req_valid,
  input  logic [LANES-1:0][3:0]                lane_req_bank,
  input  logic [LANES-1:0][ROW_BITS-1:0]       lane_req_row,
  output logic [LANES-1:0]                     lane_req_grant,
  input  logic [LANES-1:0][WORD_BITS-1:0]      lane_req_data,

  // Input write and readout read
  input  logic                                 io_valid,
  input  logic                                 io_antenna,
  input  logic                                 io_write,
  input  logic [2:0]                           io_write_bank,
  input  logic [ROW_BITS-1:0]                  io_write_row,
  input  logic [WORD_BITS-1:0]                 io_write_data,
  input  logic                                 io_read,
  input  logic [2:0]                           io_read_bank,
  input  logic [ROW_BITS-1:0]                  io_read_row,

  // Bank accesses
  output logic [BANKS-1:0]                     bank_read,
  output logic [BANKS-1:0][ROW_BITS-1:0]       bank_read_row,
  output logic [BANKS-1:0]                     bank_write,
  output logic [BANKS-1:0]                     bank_update,
  output logic [BANKS-1:0][ROW_BITS-1:0]       bank_write_row,
  output logic [BANKS-1:0][WORD_BITS-1:0]      bank_data
);

  logic [BANKS-1:0][LANES-1:0] lane_grant;
  logic [BANKS-1:0][LANES-1:0] lane_grant_held;
  logic [BANKS-1:0]            io_write_held;
  logic [15:0]                 io_taken;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam logic       ANTENNA = 1'(bank / BANKS_PER_ANTENNA);
    localparam logic [2:0] INDEX = 3'(bank % BANKS_PER_ANTENNA);

    logic                 io_write_hit;
    logic                 io_read_hit;
    logic                 io_grant;
    logic [LANES-1:0]     lane_request;
    logic [LANES-1:0]     lane_first;
    logic [ROW_BITS-1:0]  lane_row;
    logic [WORD_BITS-1:0] lane_data;

    // Requests naming this bank
    assign io_write_hit = io_valid && io_write && io_antenna == ANTENNA && io_write_bank == INDEX;
    assign io_read_hit = io_valid && io_read && io_antenna == ANTENNA && io_read_bank == INDEX;
    assign io_taken[bank] = io_write_hit || io_read_hit;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_request[lane] = lane_req_valid[lane] && lane_req_bank[lane] == 4'(bank);
    end

    icu_bank_arbiter #(
      .LANES (LANES)
    ) u_arbiter (
      .io_request   (io_taken[bank]),
      .lane_request (lane_request),
      .io_grant     (io_grant),
      .lane_first   (lane_first),
      .lane_grant   (lane_grant[bank])
    );

    // The lane row is steered before the input access is known, and that
    // access overrides it in the last select. Neither waits for the other.
    always_comb begin
      lane_row = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_row = lane_row | ({ROW_BITS{lane_first[lane]}} & lane_req_row[lane]);
      end
    end

    assign bank_read[bank] = io_read_hit || (!io_grant && |lane_request);
    assign bank_read_row[bank] = io_read_hit ? io_read_row : lane_row;
    assign bank_write[bank] = io_write_hit;
    assign bank_update[bank] = !io_grant && |lane_request;
    assign bank_write_row[bank] = io_write_hit ? io_write_row : lane_row;

    // Grant held for the data cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        io_write_held[bank] <= 1'b0;
        lane_grant_held[bank] <= '0;
      end else begin
        io_write_held[bank] <= io_write_hit;
        lane_grant_held[bank] <= lane_grant[bank];
      end
    end

    // Data select one cycle after the grant
    always_comb begin
      lane_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data = lane_data | ({WORD_BITS{lane_grant_held[bank][lane]}} & lane_req_data[lane]);
      end
    end

    assign bank_data[bank] = lane_data | ({WORD_BITS{io_write_held[bank]}} & io_write_data);
  end

  // Codes 12 to 15 name no bank
  assign io_taken[15:BANKS] = '1;

  // Grants back to the lanes. A lane's grant is worked out from its own bank
  // number instead of as the OR of the twelve bank grants, which takes several
  // levels off the path back to the lane. It is the same decision.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic refused;
      refused = io_taken[lane_req_bank[lane]];
      for (int other = 0; other < lane; other++) begin
        refused = refused || (lane_req_valid[other] && lane_req_bank[other] == lane_req_bank[lane]);
      end
      lane_req_grant[lane] = lane_req_valid[lane] && !refused;
    end
  end

endmodule
