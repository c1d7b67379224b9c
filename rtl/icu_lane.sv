// Regeneration lane. It takes one user-slot at a time, reads the job's header,
// codes, decisions and taps from the job memories, and then issues the user's
// regenerated signal as S + 4 words for each antenna, one word a cycle, to the
// bank crossbar. Words leave through a two-entry output buffer whose head waits
// while its chip is not yet stored and is dropped once the chip's readout has
// passed; the datapath stalls on the buffer's registered full flag alone.
module icu_lane
  import icu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,
  input  logic                     scan_en,
  input  logic [SLOT_BITS-1:0]     slot_length,

  // User-slot from the scheduler
  input  logic                     start,
  input  logic [3:0]               user,
  input  logic                     parity,
  input  logic [CHIP_BITS-1:0]     base_chip,
  input  logic [2:0]               base_bank,
  input  logic [ROW_BITS-1:0]      base_row,
  output logic                     busy,
  output logic                     done,
  output logic                     dropped,

  // Buffer limits
  input  logic [CHIP_BITS-1:0]     drop_limit,
  input  logic [CHIP_BITS-1:0]     hold_limit,

  // Job memory port
  output logic                     jm_req,
  output logic [1:0]               jm_mem,
  output logic [JOB_ADDR_BITS-1:0] jm_addr,
  input  logic                     jm_grant,
  input  logic                     jm_rvalid,
  input  logic [JOB_DATA_BITS-1:0] jm_rdata,

  // Bank requests
  output logic                     req_valid,
  output logic [3:0]               req_bank,
  output logic [ROW_BITS-1:0]      req_row,
  input  logic                     req_grant,
  output logic [WORD_BITS-1:0]     req_data
);

  // Phases
  logic       loading;
  logic       running;
  logic       accept;
  logic [2:0] load_index;
  logic [2:0] response_index;
  logic       response;
  logic       first;
  logic       drained;

  assign accept = start && enable && !busy;
  assign response = loading && jm_rvalid;
  assign first = response && response_index == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      loading <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (!enable) begin
      busy <= 1'b0;
      loading <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      loading <= 1'b1;
    end else if (first) begin
      loading <= 1'b0;
      running <= 1'b1;
    end else if (drained) begin
      running <= 1'b0;
      done <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
      done <= 1'b0;
    end
  end

  // User-slot
  logic       user_clk;
  logic [3:0] job_user;
  logic       job_parity;

  icu_clock_gate u_user_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (user_clk)
  );

  always_ff @(posedge user_clk) begin
    job_user <= user;
    job_parity <= parity;
  end

  // Job memory reads: words 0 to 3 and 15 to 18 in turn, then the next DPDCH
  // word whenever the prefetch register is free
  logic [1:0] decisions;
  logic [2:0] load_next_index;
  logic       load_grant;
  logic       fetch_grant;
  logic       fetch_raise;
  logic       fetch_busy;
  logic [3:0] fetch_word;
  logic       next_valid;
  logic       word_end;
  logic       step;
  logic       switch_word;

  assign decisions = job_parity ? MEM_DECISIONS_ODD : MEM_DECISIONS_EVEN;
  assign load_next_index = load_index + 3'd1;
  assign load_grant = loading && jm_req && jm_grant;
  assign fetch_grant = running && jm_req && jm_grant;
  assign fetch_raise = running && !jm_req && !next_valid && !fetch_busy && fetch_word != 4'd15;
  assign switch_word = first || (step && word_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jm_req <= 1'b0;
      jm_mem <= '0;
      jm_addr <= '0;
      load_index <= '0;
      response_index <= '0;
      fetch_busy <= 1'b0;
      fetch_word <= '0;
      next_valid <= 1'b0;
    end else if (!enable) begin
      jm_req <= 1'b0;
      fetch_busy <= 1'b0;
      next_valid <= 1'b0;
    end else if (accept) begin
      jm_req <= 1'b1;
      jm_mem <= parity ? MEM_DECISIONS_ODD : MEM_DECISIONS_EVEN;
      jm_addr <= {user, 4'd0};
      load_index <= '0;
      response_index <= '0;
      fetch_word <= 4'd4;
    end else begin
      if (load_grant) begin
        load_index <= load_next_index;
        jm_req <= load_index != 3'd7;
        if (load_next_index[2]) begin
          jm_mem <= MEM_TAPS;
          jm_addr <= {job_parity, job_user, 1'b0, load_next_index[1:0]};
        end else begin
          jm_addr <= {job_user, 2'b00, load_next_index[1:0]};
        end
      end
      if (response) begin
        response_index <= response_index + 3'd1;
      end
      if (fetch_raise) begin
        jm_req <= 1'b1;
        jm_mem <= decisions;
        jm_addr <= {job_user, fetch_word};
        fetch_busy <= 1'b1;
      end
      if (fetch_grant) begin
        jm_req <= 1'b0;
        fetch_word <= fetch_word + 4'd1;
      end
      if (running && jm_rvalid) begin
        fetch_busy <= 1'b0;
      end
      if (running && jm_rvalid) begin
        next_valid <= 1'b1;
      end else if (switch_word) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Routing of the read words
  logic       load_header;
  logic       load_codes;
  logic       load_dpcch;
  logic       load_next;
  logic [3:0] load_taps;

  assign load_header = response && response_index == 3'd0;
  assign load_codes = response && response_index == 3'd1;
  assign load_dpcch = response && response_index == 3'd2;
  assign load_next = (response && response_index == 3'd3) || (running && jm_rvalid);

  for (genvar index = 0; index < 4; index++) begin : g_load_taps
    assign load_taps[index] = response && response_index == 3'(4 + index);
  end

  // Header
  logic       header_clk;
  logic [2:0] spreading;
  logic [3:0] beta_c;
  logic [3:0] beta_d;
  logic [5:0] delay;
  logic       offset_due;

  icu_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (load_header),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_due <= 1'b0;
    end else begin
      offset_due <= load_header;
    end
  end

  always_ff @(posedge header_clk) begin
    spreading <= jm_rdata[7:5];
    beta_c <= jm_rdata[11:8];
    beta_d <= jm_rdata[15:12];
    delay <= jm_rdata[21:16];
  end

  // Word sequence: antenna 0 then 1 of each word w, with chip w entering the
  // window before antenna 0, until word S + 3
  logic                 advance;
  logic                 full;
  logic                 sequencing;
  logic                 stage0_valid;
  logic                 stage0_antenna;
  logic                 stage1_valid;
  logic                 stage2_valid;
  logic                 need_chip;
  logic                 chip_last;
  logic [SLOT_BITS-1:0] chip;

  assign advance = running && !full;
  assign need_chip = !stage0_valid || stage0_antenna;
  assign chip_last = chip == slot_length + SLOT_BITS'(4);
  assign step = advance && sequencing && need_chip && !chip_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      stage0_valid <= 1'b0;
      stage0_antenna <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (!enable) begin
      sequencing <= 1'b0;
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (first) begin
      sequencing <= 1'b1;
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      if (sequencing && need_chip) begin
        sequencing <= !chip_last;
        stage0_valid <= !chip_last;
        stage0_antenna <= 1'b0;
      end else if (sequencing) begin
        stage0_antenna <= 1'b1;
      end
    end
  end

  // Chip window, newest chip first
  logic                 chip_clk;
  logic [3:0]           chip_signs;
  logic [4:0][3:0]      window_signs;
  logic [4:0]           window_valid;

  icu_clock_gate u_chip_gate (
    .clk     (clk),
    .enable  (first || step),
    .scan_en (scan_en),
    .gclk    (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    if (first) begin
      chip <= '0;
      window_signs <= '0;
      window_valid <= '0;
    end else begin
      chip <= chip + SLOT_BITS'(1);
      window_signs <= {window_signs[3:0], chip_signs};
      window_valid <= {window_valid[3:0], chip < slot_length};
    end
  end

  icu_lane_codes u_codes (
    .clk         (clk),
    .scan_en     (scan_en),
    .code_state  ({jm_rdata[56:32], jm_rdata[24:0]}),
    .load_codes  (load_codes),
    .dpcch_word  (jm_rdata[11:0]),
    .load_dpcch  (load_dpcch),
    .dpdch_word  (jm_rdata),
    .load_next   (load_next),
    .spreading   (spreading),
    .step        (step),
    .switch_word (switch_word),
    .chip        (chip),
    .signs       (chip_signs),
    .word_end    (word_end)
  );

  // Filter, two stages
  logic [WORD_BITS-1:0] word;
  logic                 stage2_antenna;

  icu_lane_filter u_filter (
    .clk          (clk),
    .scan_en      (scan_en),
    .jm_rdata     (jm_rdata),
    .load_taps    (load_taps),
    .advance      (advance),
    .antenna      (stage0_antenna),
    .odd_delay    (delay[0]),
    .chip_signs   (window_signs),
    .chip_valid   (window_valid),
    .beta_d       (beta_d),
    .beta_c       (beta_c),
    .word         (word),
    .word_antenna (stage2_antenna)
  );

  // Chip, bank and row of the next word to enter the buffer, advanced by
  // W0 = 6q + r in the cycle after the header and by one chip after each
  // antenna-1 word
  logic                 push;
  logic                 place_clk;
  logic [CHIP_BITS-1:0] place_chip;
  logic [2:0]           place_bank;
  logic [ROW_BITS-1:0]  place_row;
  logic [4:0]           offset;
  logic [2:0]           offset_rows;
  logic [2:0]           offset_banks;
  logic [4:0]           add_chips;
  logic [2:0]           add_rows;
  logic [2:0]           add_banks;
  logic [3:0]           bank_sum;
  logic                 bank_wrap;

  assign push = advance && stage2_valid;
  assign offset = delay[5:1];
  assign offset_rows = 3'(offset / 5'd6);
  assign offset_banks = 3'(offset % 5'd6);
  assign add_chips = offset_due ? offset : 5'd1;
  assign add_rows = offset_due ? offset_rows : 3'd0;
  assign add_banks = offset_due ? offset_banks : 3'd1;
  assign bank_sum = {1'b0, place_bank} + {1'b0, add_banks};
  assign bank_wrap = bank_sum >= 4'd6;

  icu_clock_gate u_place_gate (
    .clk     (clk),
    .enable  (accept || offset_due || (push && stage2_antenna)),
    .scan_en (scan_en),
    .gclk    (place_clk)
  );

  always_ff @(posedge place_clk) begin
    if (accept) begin
      place_chip <= base_chip;
      place_bank <= base_bank;
      place_row <= base_row;
    end else begin
      place_chip <= place_chip + CHIP_BITS'(add_chips);
      place_bank <= bank_wrap ? 3'(bank_sum - 4'd6) : bank_sum[2:0];
      place_row <= place_row + ROW_BITS'(add_rows) + ROW_BITS'(bank_wrap);
    end
  end

  // Output buffer: head and second entry, and the send register
  typedef struct packed {
    logic [CHIP_BITS-1:0] chip;
    logic [3:0]           bank;
    logic [ROW_BITS-1:0]  row;
    logic [WORD_BITS-1:0] data;
  } entry_t;

  entry_t     incoming;
  entry_t     head;
  entry_t     second;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       head_drop;
  logic       pop_grant;
  logic       pop;
  logic       head_clk;
  logic       second_clk;
  logic       send_clk;

  assign incoming.chip = place_chip;
  assign incoming.bank = stage2_antenna ? {1'b0, place_bank} + 4'd6 : {1'b0, place_bank};
  assign incoming.row = place_row;
  assign incoming.data = word;

  assign pop_grant = req_valid && req_grant;
  assign pop = pop_grant || head_drop;
  assign count_next = count + 2'(push) - 2'(pop);

  icu_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= incoming;
  end

  icu_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (pop || (count == 2'd0 && push)),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      head <= second;
    end else begin
      head <= incoming;
    end
  end

  icu_clock_gate u_send_gate (
    .clk     (clk),
    .enable  (pop_grant),
    .scan_en (scan_en),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk) begin
    req_data <= head.data;
  end

  assign req_bank = head.bank;
  assign req_row = head.row;

  // Limits of the next head, compared for the entry that stays and for the
  // one that moves up, so that the grant only selects between the results
  logic [CHIP_BITS-1:0] move_chip;
  logic [CHIP_BITS-1:0] stay_hold_diff;
  logic [CHIP_BITS-1:0] stay_drop_diff;
  logic [CHIP_BITS-1:0] move_hold_diff;
  logic [CHIP_BITS-1:0] move_drop_diff;
  logic                 move_up;
  logic                 next_hold;
  logic                 next_drop;
  logic                 next_present;

  assign move_chip = (count == 2'd2) ? second.chip : incoming.chip;
  assign stay_hold_diff = head.chip - hold_limit;
  assign stay_drop_diff = head.chip - drop_limit;
  assign move_hold_diff = move_chip - hold_limit;
  assign move_drop_diff = move_chip - drop_limit;
  assign move_up = pop || count == 2'd0;
  assign next_hold = move_up ? !move_hold_diff[CHIP_BITS-1] : !stay_hold_diff[CHIP_BITS-1];
  assign next_drop = move_up ? move_drop_diff[CHIP_BITS-1] : stay_drop_diff[CHIP_BITS-1];
  assign next_present = count_next != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      full <= 1'b0;
      req_valid <= 1'b0;
      head_drop <= 1'b0;
      dropped <= 1'b0;
    end else if (!enable) begin
      count <= '0;
      full <= 1'b0;
      req_valid <= 1'b0;
      head_drop <= 1'b0;
      dropped <= 1'b0;
    end else begin
      count <= count_next;
      full <= count_next == 2'd2;
      req_valid <= next_present && !next_drop && !next_hold;
      head_drop <= next_present && next_drop;
      dropped <= head_drop;
    end
  end

  // A granted word is at most one chip past the drop limit, in the cycle after
  // the limit moves, because the check is registered. Its readout is then
  // still at least one chip period away.
  always_ff @(posedge clk) begin
    if (rst_n && enable && pop_grant) begin
      assert ($signed(head.chip - drop_limit) >= -1);
    end
  end

  // Finished when the last word has left the buffer and no job memory read
  // is outstanding: the fetch raised at the last change of DPDCH word can
  // wait behind job writes, and its response must arrive while running, so
  // that nothing of this user-slot reaches the next one. While running, a
  // raised fetch is busy from its request to its response.
  assign drained = running && !sequencing && !stage1_valid && !stage2_valid && count == 2'd0 && !fetch_busy;

endmodule
