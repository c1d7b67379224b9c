// Grant of one bank: input and readout first, then the lowest lane
module icu_bank_arbiter
  import icu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             io_request,
  input  logic [LANES-1:0] lane_request,
  output logic             io_grant,
  output logic [LANES-1:0] lane_first,
  output logic [LANES-1:0] lane_grant
);

  // Lane 0 first, among the lanes alone
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first[lane] = lane_request[lane];
      for (int lower = 0; lower < lane; lower++) begin
        lane_first[lane] = lane_first[lane] && !lane_request[lower];
      end
    end
  end

  assign io_grant = io_request;
  assign lane_grant = io_request ? '0 : lane_first;

endmodule
