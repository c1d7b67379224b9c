// Cells added by ECO B to the routed eco_a layout: the late-cancel register
// of the scheduler, its clear and read in the core registers, and the wider
// core range of the AXI slave's decode, written with the patched RTL's own
// expressions. Synthesized alone, then joined by the layout ECO.
module eco_b_logic #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Drops and the lanes' user-slots
  input  logic [LANES-1:0]      lane_dropped,
  input  logic [LANES-1:0][3:0] running_user,

  // Core side of the register access
  input  logic                  request,
  input  logic                  acknowledge,
  input  logic                  axi_up,
  input  logic                  request_write,
  input  logic [3:0]            request_index,
  input  logic                  request_strobe,
  input  logic                  request_bit,
  input  logic [4:0]            core_rdata_base,
  input  logic                  core_error_base,
  output logic [4:0]            core_rdata_next,
  output logic                  core_error_next,

  // Slave side decode
  input  logic                  read_held,
  input  logic [11:0]           read_addr,
  input  logic [11:0]           write_addr,
  input  logic                  access_core_base,
  output logic                  access_core
);

  localparam logic [3:0] INDEX_LATE_CANCEL = 4'd10;

  logic       late_flag;
  logic [3:0] late_user;
  logic       late_drop;
  logic [3:0] late_drop_user;
  logic       strobe;
  logic       late_clear;
  logic       late_index;
  logic [11:0] access_addr;

  // Register access
  assign strobe = request != acknowledge && axi_up;
  assign late_index = request_index == INDEX_LATE_CANCEL;
  assign late_clear = strobe && request_write && late_index && request_strobe && request_bit;

  // Lowest lane's drop
  always_comb begin
    late_drop = 1'b0;
    late_drop_user = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_dropped[lane]) begin
        late_drop = 1'b1;
        late_drop_user = running_user[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_flag <= 1'b0;
      late_user <= '0;
    end else if (late_drop && (!late_flag || late_clear)) begin
      late_flag <= 1'b1;
      late_user <= late_drop_user;
    end else if (late_clear) begin
      late_flag <= 1'b0;
      late_user <= '0;
    end
  end

  // Read and write answers of the new index; the base gave SLVERR and 0
  assign core_rdata_next = core_rdata_base | ({5{rst_n && strobe && !request_write && late_index}} & {late_user, late_flag});
  assign core_error_next = core_error_base && !(rst_n && strobe && late_index);

  // Slave decode: 0x028 joins the core range
  assign access_addr = read_held ? read_addr : write_addr;
  assign access_core = access_core_base || access_addr == 12'h028;

endmodule
