// Scan shift through every chain of a stitched netlist
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int RANDOM_BITS = 512;
  localparam int SHOWN = 8;

  // Longest chain, and the stream laid out around it
  function automatic int longest();
    int most = 0;
    for (int chain = 0; chain < CHAINS; chain++) if (CHAIN_LENGTH[chain] > most) most = CHAIN_LENGTH[chain];
    return most;
  endfunction

  localparam int FLUSH = longest() + 8;
  localparam int ONES_AT = FLUSH;
  localparam int MARKER_AT = 2 * FLUSH;
  localparam int TAIL_AT = MARKER_AT + 4 + RANDOM_BITS;
  localparam int EDGES = TAIL_AT + 4 + FLUSH;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        in_antenna = 1'b0;
  logic        in_slot_start = 1'b0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_antenna;
  logic        out_slot_start;
  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [63:0] job_data = '0;
  logic        job_last = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  icu dut (.*);

  // Both clocks are pulsed together in shift
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    aclk = ~aclk;
  end

  // Stream of each chain: zeros, ones, 0011, random bits, 0011, zeros
  bit stream [CHAINS][EDGES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int at = 0; at < EDGES; at++) stream[chain][at] = at >= ONES_AT && at < MARKER_AT;
      for (int at = 0; at < 4; at++) begin
        stream[chain][MARKER_AT + at] = at >= 2;
        stream[chain][TAIL_AT + at] = at >= 2;
      end
      for (int at = 0; at < RANDOM_BITS; at++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        stream[chain][MARKER_AT + 4 + at] = state[0];
      end
    end
  end

  // Bit n is driven before rising edge n + 1, and leaves a chain of length L
  // after edge n + L, so the sample after edge k holds bit k - L.
  logic seen [CHAINS][EDGES + 1];
  int edges = 0;

  always @(negedge clk) begin
    if (edges > 0 && edges <= EDGES) for (int chain = 0; chain < CHAINS; chain++) seen[chain][edges] = scan_out[chain];
    if (edges < EDGES) for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] <= stream[chain][edges];
  end

  always @(posedge clk) edges <= edges + 1;

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= SHOWN) $display("mismatch: %s", text);
  endfunction

  // Where the ones turn into the first marker at the output, which gives the
  // chain's length as measured
  function automatic int measured_length(int chain);
    for (int k = 2; k + 3 <= EDGES; k++) begin
      logic [4:0] window;
      for (int at = 0; at < 5; at++) window[4 - at] = seen[chain][k - 1 + at] ^ CHAIN_INVERTED[chain];
      if (window === 5'b10011) return k - MARKER_AT;
    end
    return -1;
  endfunction

  initial begin
    int compared;
    int wrong;
    int length;
    int unknown;
    wait (edges == EDGES + 1);
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = 0;
      wrong = 0;
      for (int k = CHAIN_LENGTH[chain]; k <= EDGES; k++) begin
        automatic logic expected = stream[chain][k - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
        compared++;
        if (seen[chain][k] !== expected) begin
          wrong++;
          fail($sformatf("chain %0d after edge %0d: expected %b, seen %b", chain, k, expected, seen[chain][k]));
        end
      end
      unknown = 0;
      while (unknown < EDGES && $isunknown(seen[chain][unknown + 1])) unknown++;
      length = measured_length(chain);
      if (length != CHAIN_LENGTH[chain])
        fail($sformatf("chain %0d: marker out after %0d edges, traced length %0d", chain, length,
                       CHAIN_LENGTH[chain]));
      $display("chain %2d: traced %0d flops, unknown for %0d edges, marker out after %0d edges, %0d bits compared, %0d wrong",
               chain, CHAIN_LENGTH[chain], unknown, length, compared, wrong);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
