// Cells added by ECO A to the routed base crossbar: the refusal counts and
// the request mask, written with the patched crossbar's own expressions.
// Synthesized alone, then joined to the base netlist by the layout ECO.
module eco_a_logic #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       req_valid,
  input  logic [LANES-1:0][3:0]  req_bank,
  input  logic [LANES-1:0]       pop_grant,
  output logic [LANES-1:0]       lane_valid
);

  logic [LANES-1:0][2:0] refused_count;
  logic [LANES-1:0]      aged;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_aged
    assign aged[lane] = refused_count[lane][2];
  end

  // Request mask
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          blocked = blocked || (aged[other] && req_valid[other] && req_bank[other] == req_bank[lane]);
        end
      end
      lane_valid[lane] = req_valid[lane] && (aged[lane] || !blocked);
    end
  end

  // Refusal counts. The lane's pop_grant is its request granted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_valid[lane] && !pop_grant[lane]) begin
          refused_count[lane] <= aged[lane] ? 3'd4 : refused_count[lane] + 3'd1;
        end else begin
          refused_count[lane] <= '0;
        end
      end
    end
  end

endmodule
