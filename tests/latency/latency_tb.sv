// Latencies of the east stream, bank updates and readout, on a testbench run
module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 12;
  localparam int BANKS_PER_ANTENNA = 6;
  localparam int MAX_LANES = 8;
  localparam int CYCLES_PER_CHIP = 28;
  localparam int SHOWN = 8;

  // The testbench drives and checks the run as usual, and is watched from here
  icu_tb bench ();

  // Bounds, in cycles
  int east_offset = 7;
  int update_max = 4;
  int readout_max = 5;
  bit need_back_to_back = 1'b0;

  initial begin
    void'($value$plusargs("east_offset=%d", east_offset));
    void'($value$plusargs("update_max=%d", update_max));
    void'($value$plusargs("readout_max=%d", readout_max));
    need_back_to_back = $test$plusargs("need_back_to_back");
  end

  // SRAM ports of every bank
  logic        port_a_read [BANKS];
  logic [9:0]  port_a_row [BANKS];
  logic [31:0] port_a_data [BANKS];
  logic        port_b_write [BANKS];
  logic [9:0]  port_b_row [BANKS];
  logic [31:0] port_b_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign port_a_read[b] = bench.dut.g_bank[b].u_bank.u_sram.a_read;
    assign port_a_row[b] = bench.dut.g_bank[b].u_bank.u_sram.a_row;
    assign port_a_data[b] = bench.dut.g_bank[b].u_bank.u_sram.a_rdata;
    assign port_b_write[b] = bench.dut.g_bank[b].u_bank.u_sram.b_write;
    assign port_b_row[b] = bench.dut.g_bank[b].u_bank.u_sram.b_row;
    assign port_b_data[b] = bench.dut.g_bank[b].u_bank.u_sram.b_wdata;
  end

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= SHOWN) $display("latency mismatch: %s", text);
  endfunction

  function automatic logic [31:0] subtract(logic [31:0] word, logic [31:0] contribution);
    logic [31:0] result;
    for (int field = 0; field < 4; field++) begin
      int value = $signed(word[8*field +: 8]) - $signed(contribution[8*field +: 8]);
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      result[8*field +: 8] = value[7:0];
    end
    return result;
  endfunction

  // Cycle count, and everything sampled at the falling edge, where the
  // values of the cycle have settled
  int now = 0;
  always @(posedge bench.clk) now <= now + 1;

  // East stream, from the ports. West words are keyed by their place on the
  // chip grid, and the n-th east word is word n of that grid.
  int west_at [int];
  int grid_start = -1;
  int east_index = 0;
  int east_words = 0;
  int east_unpaired = 0;
  int east_min = 0;
  int east_max = 0;
  int east_expected = 0;

  // Bank writes at port B, request at E0 and write at E4
  typedef struct {
    int          at;
    int          lane;
    logic [9:0]  row;
    logic [31:0] data;
  } access_t;

  access_t     bank_queue [BANKS][$];
  logic [31:0] shadow [BANKS][int];
  int          last_update [BANKS][int];
  int          last_write [BANKS][int];
  int          close [4] = '{0, 0, 0, 0};
  int          updates = 0;
  int          input_writes = 0;
  int          updates_checked = 0;
  int          back_to_back = 0;
  int          update_latency_max = 0;
  int          update_latency_min = 1 << 30;

  // Readout reads at port A, to the east port register
  typedef struct {
    int          at;
    int          bank;
    logic [31:0] data;
  } read_t;

  read_t readout_queue [$];
  int    readouts = 0;
  int    readout_latency_max = 0;
  int    readout_latency_min = 1 << 30;

  // Requests of the previous cycle wait here for their data
  access_t data_due [BANKS][$];
  read_t   read_due [$];

  always @(negedge bench.clk) begin
    int slot_length;
    int lanes;
    int bank;
    int latency;
    access_t entry;
    read_t read;
    int word;

    slot_length = bench.dut.u_regs.slot_length;
    lanes = $bits(bench.dut.lane_req_valid);

    // Data of last cycle's requests
    for (int b = 0; b < BANKS; b++) begin
      while (data_due[b].size() > 0) begin
        entry = data_due[b].pop_front();
        entry.data = entry.lane >= 0 ? bench.dut.lane_req_data[entry.lane] : bench.dut.u_xbar.bank_data[b];
        bank_queue[b].push_back(entry);
      end
    end
    while (read_due.size() > 0) begin
      read = read_due.pop_front();
      read.data = port_a_data[read.bank];
      readout_queue.push_back(read);
    end

    // Port B writes, in request order
    for (int b = 0; b < BANKS; b++) begin
      if (port_b_write[b] === 1'b1) begin
        if (bank_queue[b].size() == 0) begin
          fail($sformatf("cycle %0d: bank %0d writes row %0d with no request", now, b, port_b_row[b]));
        end else begin
          entry = bank_queue[b].pop_front();
          latency = now + 1 - entry.at;
          if (latency > update_latency_max) update_latency_max = latency;
          if (latency < update_latency_min) update_latency_min = latency;
          if (latency > update_max)
            fail($sformatf("cycle %0d: bank %0d row %0d written %0d cycles after its request", now, b, entry.row,
                           latency));
          if (port_b_row[b] !== entry.row)
            fail($sformatf("cycle %0d: bank %0d writes row %0d, request of cycle %0d named row %0d", now, b,
                           port_b_row[b], entry.at, entry.row));
          if (entry.lane >= 0) begin
            if (shadow[b].exists(entry.row)) begin
              updates_checked++;
              if (port_b_data[b] !== subtract(shadow[b][entry.row], entry.data))
                fail($sformatf("cycle %0d: bank %0d row %0d: %h less %h written as %h", now, b, entry.row,
                               shadow[b][entry.row], entry.data, port_b_data[b]));
            end
          end else if (port_b_data[b] !== entry.data) begin
            fail($sformatf("cycle %0d: bank %0d row %0d: input word %h written as %h", now, b, entry.row,
                           entry.data, port_b_data[b]));
          end
          shadow[b][entry.row] = port_b_data[b];
        end
      end
      if (bank_queue[b].size() > 0 && now + 1 - bank_queue[b][0].at > update_max)
        fail($sformatf("cycle %0d: bank %0d: request of cycle %0d for row %0d not written within %0d cycles", now,
                       b, bank_queue[b][0].at, bank_queue[b][0].row, update_max));
      while (bank_queue[b].size() > 0 && now + 1 - bank_queue[b][0].at > update_max) void'(bank_queue[b].pop_front());
    end

    // Lane updates granted in this cycle (E0)
    for (int lane = 0; lane < lanes && lane < MAX_LANES; lane++) begin
      if (bench.dut.lane_req_valid[lane] === 1'b1 && bench.dut.lane_req_grant[lane] === 1'b1) begin
        bank = bench.dut.lane_req_bank[lane];
        entry.at = now;
        entry.lane = lane;
        entry.row = bench.dut.lane_req_row[lane];
        updates++;
        if (bench.dut.u_xbar.bank_update[bank] !== 1'b1 || bench.dut.u_xbar.bank_write_row[bank] !== entry.row)
          fail($sformatf("cycle %0d: lane %0d granted bank %0d row %0d, which the bank does not take", now, lane,
                         bank, entry.row));
        if (last_update[bank].exists(entry.row) && last_update[bank][entry.row] == now - 1) back_to_back++;
        if (last_write[bank].exists(entry.row) && now - last_write[bank][entry.row] <= 3)
          close[now - last_write[bank][entry.row]]++;
        last_update[bank][entry.row] = now;
        last_write[bank][entry.row] = now;
        data_due[bank].push_back(entry);
      end
    end

    // Input writes in this cycle (E0)
    for (int b = 0; b < BANKS; b++) begin
      if (bench.dut.u_xbar.bank_write[b] === 1'b1) begin
        entry.at = now;
        entry.lane = -1;
        entry.row = bench.dut.u_xbar.bank_write_row[b];
        input_writes++;
        last_write[b][entry.row] = now;
        data_due[b].push_back(entry);
      end
    end

    // Readout reads in this cycle: port A samples at the edge that ends it
    if (bench.dut.io_valid === 1'b1 && bench.dut.io_read === 1'b1) begin
      bank = BANKS_PER_ANTENNA * bench.dut.io_antenna + bench.dut.io_read_bank;
      if (port_a_read[bank] !== 1'b1 || port_a_row[bank] !== bench.dut.io_read_row)
        fail($sformatf("cycle %0d: readout of bank %0d row %0d, port A shows read %b row %0d", now, bank,
                       bench.dut.io_read_row, port_a_read[bank], port_a_row[bank]));
      read.at = now;
      read.bank = bank;
      read_due.push_back(read);
      readouts++;
    end

    // East port register, loaded at the edge before this cycle
    if (bench.out_valid === 1'b1) begin
      if (readout_queue.size() == 0) begin
        fail($sformatf("cycle %0d: east word with no readout read", now));
      end else begin
        read = readout_queue.pop_front();
        latency = now - 1 - read.at;
        if (latency > readout_latency_max) readout_latency_max = latency;
        if (latency < readout_latency_min) readout_latency_min = latency;
        if (latency > readout_max)
          fail($sformatf("cycle %0d: read of cycle %0d reached the east port after %0d cycles", now, read.at, latency));
        if (bench.out_data !== read.data)
          fail($sformatf("cycle %0d: east word %h, bank %0d read %h in cycle %0d", now, bench.out_data, read.bank,
                         read.data, read.at));
      end
    end
    if (readout_queue.size() > 0 && now - 1 - readout_queue[0].at > readout_max) begin
      fail($sformatf("cycle %0d: read of cycle %0d never reached the east port", now, readout_queue[0].at));
      void'(readout_queue.pop_front());
    end

    // West to east, port to port. The grid starts with the aligning word and
    // ends with a disable.
    if (bench.dut.u_regs.enable !== 1'b1) begin
      grid_start = -1;
      east_index = 0;
      west_at.delete();
    end else if (bench.in_valid === 1'b1 && bench.in_ready === 1'b1) begin
      if (grid_start < 0 && bench.in_antenna === 1'b0 && bench.in_slot_start === 1'b1) grid_start = now;
      if (grid_start >= 0 && (now - grid_start) % CYCLES_PER_CHIP == bench.in_antenna)
        west_at[2 * ((now - grid_start) / CYCLES_PER_CHIP) + bench.in_antenna] = now;
    end
    if (bench.out_valid === 1'b1) begin
      east_expected = 2 * slot_length * CYCLES_PER_CHIP + east_offset;
      word = east_index;
      east_index++;
      if (bench.out_antenna !== word[0] || bench.out_slot_start !== (word[0] == 0 && (word / 2) % slot_length == 0))
        fail($sformatf("cycle %0d: east word %0d with antenna %b and slot start %b", now, word, bench.out_antenna,
                       bench.out_slot_start));
      if (!west_at.exists(word)) begin
        east_unpaired++;
      end else begin
        latency = now - west_at[word];
        if (east_words == 0 || latency < east_min) east_min = latency;
        if (east_words == 0 || latency > east_max) east_max = latency;
        east_words++;
        if (latency != east_expected)
          fail($sformatf("cycle %0d: east word %0d after %0d cycles, expected %0d", now, word, latency,
                         east_expected));
        west_at.delete(word);
      end
    end
  end

  final begin
    if (east_words == 0 || updates_checked == 0 || readouts == 0)
      fail($sformatf("%0d east words, %0d updates checked, %0d readouts: nothing to measure", east_words,
                     updates_checked, readouts));
    if (need_back_to_back && back_to_back == 0) fail("no back-to-back updates of one word in this run");
    $display("LATENCY east: %0d words, %0d to %0d cycles, expected %0d (2 x S x 28 + %0d), %0d more without a west word",
             east_words, east_min, east_max, east_expected, east_offset, east_unpaired);
    $display("LATENCY update: %0d lane updates (%0d back to back on one word, %0d checked against the word before), %0d input writes, %0d to %0d cycles to the port-B write edge, bound %0d",
             updates, back_to_back, updates_checked, input_writes, update_latency_min, update_latency_max,
             update_max);
    $display("LATENCY update: %0d, %0d and %0d lane updates 1, 2 and 3 cycles after a write to the same word",
             close[1], close[2], close[3]);
    $display("LATENCY readout: %0d reads, %0d to %0d cycles from the port-A read edge to the east port register, bound %0d",
             readouts, readout_latency_min, readout_latency_max, readout_max);
    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d mismatches", failures);
      $error("latency out of bounds");
    end
  end

endmodule
