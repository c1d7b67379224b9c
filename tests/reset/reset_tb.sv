// Four-state run from an unknown start through both resets
module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 9.3;
  localparam int S = 256;
  localparam int CYCLES_PER_CHIP = 28;
  localparam int CHIPS = 2 * S + 24;
  localparam int TIMEOUT = 64;
  localparam int SHOWN = 8;
  localparam logic [31:0] ID_VALUE = 32'h4943_5501;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  icu dut (.*);

  // aclk rises with every second rising edge of clk
  initial begin
    #(PERIOD_NS / 2.0);
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  int cycle = 0;
  int aclk_edges = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge aclk) aclk_edges <= aclk_edges + 1;

  int failures = 0;
  int released_failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= SHOWN) $display("mismatch: %s", text);
  endfunction

  // Outputs are judged from the third edge of their clock under the first
  // reset on, and in every cycle after that. Inputs change at falling edges.
  bit core_judged = 1'b0;
  bit axi_judged = 1'b0;
  int core_cycles = 0;
  int axi_cycles = 0;
  int east_words = 0;
  int read_responses = 0;
  int write_responses = 0;

  always @(posedge clk) if (cycle >= 2) core_judged <= 1'b1;
  always @(posedge aclk) if (aclk_edges >= 2) axi_judged <= 1'b1;

  always @(negedge clk) begin
    if (core_judged) begin
      core_cycles++;
      if ($isunknown({in_ready, job_ready, out_valid, out_antenna, out_slot_start})) begin
        if (rst_n) released_failures++;
        fail($sformatf("cycle %0d, rst_n %b: in_ready %b job_ready %b out_valid %b out_antenna %b out_slot_start %b",
                       cycle, rst_n, in_ready, job_ready, out_valid, out_antenna, out_slot_start));
      end
      if (out_valid === 1'b1) begin
        east_words++;
        if ($isunknown(out_data)) fail($sformatf("cycle %0d: out_data %h under out_valid", cycle, out_data));
      end
    end
    if (axi_judged) begin
      axi_cycles++;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        if (aresetn) released_failures++;
        fail($sformatf("cycle %0d, aresetn %b: awready %b wready %b bvalid %b arready %b rvalid %b", cycle, aresetn,
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
        fail($sformatf("cycle %0d: rdata %h rresp %b under rvalid", cycle, s_axi_rdata, s_axi_rresp));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail($sformatf("cycle %0d: bresp %b under bvalid", cycle, s_axi_bresp));
    end
  end

  // The falling clk edge before a rising aclk edge
  task automatic before_aclk();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [1:0] resp, output logic [31:0] data);
    int waited = 0;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1 && waited < TIMEOUT) begin
      before_aclk();
      waited++;
    end
    before_aclk();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT) begin
      before_aclk();
      waited++;
    end
    resp = s_axi_rresp;
    data = s_axi_rdata;
    if (waited >= TIMEOUT) begin
      fail($sformatf("cycle %0d: read of 0x%03h not answered", cycle, addr));
      resp = 'x;
    end else begin
      read_responses++;
    end
    before_aclk();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int waited = 0;
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken) && waited < TIMEOUT) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      before_aclk();
      waited++;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT) begin
      before_aclk();
      waited++;
    end
    resp = s_axi_bresp;
    if (waited >= TIMEOUT) begin
      fail($sformatf("cycle %0d: write of 0x%03h not answered", cycle, addr));
      resp = 'x;
    end else begin
      write_responses++;
    end
    before_aclk();
    s_axi_bready = 1'b0;
  endtask

  task automatic expect_id();
    logic [1:0] resp;
    logic [31:0] data;
    axi_read(12'h000, resp, data);
    if (resp !== 2'b00 || data !== ID_VALUE) fail($sformatf("cycle %0d: ID read %h response %b", cycle, data, resp));
  endtask

  // West words on the chip grid, antenna 0 then 1, each chip of a slot
  // marked in its antenna-0 word
  bit west_on = 1'b0;
  int west_start = 0;
  logic [31:0] noise = 32'hACE1_2468;

  always @(negedge clk) begin
    int offset;
    in_valid <= 1'b0;
    if (west_on && cycle >= west_start) begin
      offset = (cycle - west_start) % CYCLES_PER_CHIP;
      if (offset < 2 && (cycle - west_start) / CYCLES_PER_CHIP < CHIPS) begin
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        in_valid <= 1'b1;
        in_antenna <= offset[0];
        in_slot_start <= offset == 0 && ((cycle - west_start) / CYCLES_PER_CHIP) % S == 0;
        in_data <= noise;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    logic [1:0] resp;
    logic [31:0] data;
    int core_release;
    int axi_release;

    // The start must be unknown, or the run proves nothing
    #1;
    if (!$isunknown(in_ready) || !$isunknown(s_axi_arready))
      fail($sformatf("in_ready %b and arready %b known before the first edge: the start is not unknown", in_ready,
                     s_axi_arready));

    // Power-up: both resets from time 0
    wait_cycles(8);
    rst_n = 1'b1;
    aresetn = 1'b1;
    core_release = cycle;
    wait_cycles(6);
    before_aclk();
    expect_id();
    axi_write(12'h008, S, resp);
    if (resp !== 2'b00) fail($sformatf("cycle %0d: SLOT_LENGTH write response %b", cycle, resp));
    axi_write(12'h004, 32'd1, resp);
    if (resp !== 2'b00) fail($sformatf("cycle %0d: CTRL write response %b", cycle, resp));

    // Fill the buffer and let east words flow
    @(negedge clk);
    west_start = cycle + 4;
    west_on = 1'b1;
    wait (east_words >= 16);
    before_aclk();
    axi_read(12'h00C, resp, data);
    $display("cycle %0d: STATUS %h, %0d east words", cycle, data, east_words);

    // Core reset alone, in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    core_release = cycle;
    wait_cycles(8);

    // AXI reset alone, with a read waiting
    before_aclk();
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    @(negedge clk);
    aresetn = 1'b0;
    wait_cycles(6);
    s_axi_arvalid = 1'b0;
    aresetn = 1'b1;
    axi_release = cycle;
    wait_cycles(8);
    before_aclk();
    expect_id();
    axi_read(12'h004, resp, data);

    // Both again
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_cycles(7);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_cycles(8);
    before_aclk();
    expect_id();
    wait_cycles(20);

    if (east_words == 0 || read_responses == 0 || write_responses == 0)
      fail($sformatf("%0d east words, %0d read and %0d write responses: valid outputs went unjudged", east_words,
                     read_responses, write_responses));
    $display("judged %0d core and %0d AXI cycles, %0d east words, %0d read and %0d write responses", core_cycles,
             axi_cycles, east_words, read_responses, write_responses);
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d mismatches, %0d of them with the reset released", failures, released_failures);
      $error("unknown outputs after reset");
    end
    $finish;
  end

  initial begin
    #((CHIPS + 2000) * CYCLES_PER_CHIP * PERIOD_NS);
    $display("RESET FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
