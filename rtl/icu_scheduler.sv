// User-slot queue and lane assignment. Each accepted job sets one pending bit
// (16 x parity + user), and the lowest pending bit goes to the lowest idle
// lane, at most one a cycle, with the first chip of its target slot. At each
// slot boundary the pending bits whose target would move are discarded.
module icu_scheduler
  import icu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic                       counter_clear,
  input  logic                       aligned,

  // Slot marks
  input  logic                       slot_tick,
  input  logic [15:0]                slot_count,
  input  logic [CHIP_BITS-1:0]       slot_base_chip,
  input  logic [2:0]                 slot_base_bank,
  input  logic [ROW_BITS-1:0]        slot_base_row,

  // Accepted jobs
  input  logic                       job_done,
  input  logic [3:0]                 job_user,
  input  logic                       job_parity,
  output logic [2*USERS-1:0]         busy_mask,

  // Lanes
  output logic [LANES-1:0]           lane_start,
  output logic [3:0]                 lane_user,
  output logic                       lane_parity,
  output logic [CHIP_BITS-1:0]       lane_base_chip,
  output logic [2:0]                 lane_base_bank,
  output logic [ROW_BITS-1:0]        lane_base_row,
  input  logic [LANES-1:0]           lane_busy,
  input  logic [LANES-1:0]           lane_done,
  input  logic [LANES-1:0]           lane_dropped,

  // Counts
  output logic [15:0]                userslots_clean,
  output logic [15:0]                userslots_dropped,
  output logic [15:0]                userslots_discarded,
  output logic [31:0]                dropped_words
);

  localparam int SLOTS = 2 * USERS;

  function automatic logic [15:0] add_saturated16(logic [15:0] value, logic [5:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(increment);
    return sum[16] ? '1 : sum[15:0];
  endfunction

  // Slot starts
  logic [CHIP_BITS-1:0] current_chip;
  logic [2:0]           current_bank;
  logic [ROW_BITS-1:0]  current_row;
  logic [CHIP_BITS-1:0] previous_chip;
  logic [2:0]           previous_bank;
  logic [ROW_BITS-1:0]  previous_row;
  logic [CHIP_BITS-1:0] older_chip;
  logic [2:0]           older_bank;
  logic [ROW_BITS-1:0]  older_row;

  logic record_clk;

  icu_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (slot_tick),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (slot_tick) begin
      older_chip <= previous_chip;
      older_bank <= previous_bank;
      older_row <= previous_row;
      previous_chip <= current_chip;
      previous_bank <= current_bank;
      previous_row <= current_row;
      current_chip <= slot_base_chip;
      current_bank <= slot_base_bank;
      current_row <= slot_base_row;
    end
  end

  // Discards. At a boundary the parity equal to bit 0 of the new slot count
  // moves to a newer slot. A job checked against the old count whose done
  // arrives in the boundary cycle or the one after is discarded the same way.
  logic [SLOTS-1:0]     pending;
  logic                 tick_d1;
  logic                 discard_parity;
  logic [SLOTS-1:0]     parity_mask;
  logic [SLOTS-1:0]     tick_mask;
  logic [SLOTS-1:0]     done_bit;
  logic                 late_done;
  logic [SLOTS-1:0]     discarded;
  logic [5:0]           discard_count;

  // Only the parity of the slot count matters here
  logic unused_slot_count;

  assign unused_slot_count = ^slot_count[15:1];
  assign discard_parity = slot_count[0];
  assign parity_mask = discard_parity ? {{USERS{1'b1}}, {USERS{1'b0}}} : {{USERS{1'b0}}, {USERS{1'b1}}};
  assign tick_mask = slot_tick ? parity_mask : '0;
  assign done_bit = job_done ? SLOTS'(1) << {job_parity, job_user} : '0;
  assign late_done = job_done && (slot_tick || tick_d1) && job_parity == discard_parity;
  assign discarded = pending & tick_mask;

  always_comb begin
    discard_count = 6'(late_done);
    for (int slot = 0; slot < SLOTS; slot++) begin
      discard_count = discard_count + 6'(discarded[slot]);
    end
  end

  // Assignment, none in a boundary cycle while the records shift
  logic [LANES-1:0]     running;
  logic [LANES-1:0][4:0] running_slot;
  logic [LANES-1:0]     idle;
  logic [LANES-1:0]     pick_lane;
  logic [SLOTS-1:0]     pick_bit;
  logic [4:0]           pick_slot;
  logic                 assign_now;
  logic                 use_previous;

  assign idle = ~lane_busy & ~running;
  assign pick_lane = idle & ~(idle - 1'b1);
  assign pick_bit = pending & ~(pending - 1'b1);
  assign assign_now = enable && aligned && !slot_tick && |pending && |idle;
  assign use_previous = pick_slot[4] == slot_count[0];

  always_comb begin
    pick_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pick_bit[slot]) begin
        pick_slot = 5'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_d1 <= 1'b0;
    end else begin
      tick_d1 <= slot_tick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~tick_mask & ~(assign_now ? pick_bit : '0)) | (late_done ? '0 : done_bit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start <= '0;
    end else begin
      lane_start <= assign_now ? pick_lane : '0;
    end
  end

  // The assignment's records, for the lane and for its running user-slot
  logic assign_clk;

  icu_clock_gate u_assign_gate (
    .clk     (clk),
    .enable  (assign_now),
    .scan_en (scan_en),
    .gclk    (assign_clk)
  );

  always_ff @(posedge assign_clk) begin
    if (assign_now) begin
      lane_user <= pick_slot[3:0];
      lane_parity <= pick_slot[4];
      lane_base_chip <= use_previous ? previous_chip : older_chip;
      lane_base_bank <= use_previous ? previous_bank : older_bank;
      lane_base_row <= use_previous ? previous_row : older_row;
    end
  end

  // Running user-slots and their drops
  logic [LANES-1:0] slot_dropped;
  logic [LANES-1:0] finished;
  logic [LANES-1:0] finished_dropped;

  assign finished = lane_done & running;
  assign finished_dropped = slot_dropped | lane_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      running <= '0;
      slot_dropped <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (assign_now && pick_lane[lane]) begin
          running[lane] <= 1'b1;
          slot_dropped[lane] <= 1'b0;
        end else begin
          if (lane_done[lane]) begin
            running[lane] <= 1'b0;
          end
          if (lane_dropped[lane]) begin
            slot_dropped[lane] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge assign_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (assign_now && pick_lane[lane]) begin
        running_slot[lane] <= pick_slot;
      end
    end
  end

  always_comb begin
    busy_mask = pending;
    for (int lane = 0; lane < LANES; lane++) begin
      busy_mask = busy_mask | (running[lane] ? SLOTS'(1) << running_slot[lane] : '0);
    end
  end

  // Counters
  logic [5:0] clean_count;
  logic [5:0] dropped_count;
  logic [5:0] word_count;

  always_comb begin
    clean_count = '0;
    dropped_count = '0;
    word_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      clean_count = clean_count + 6'(finished[lane] && !finished_dropped[lane]);
      dropped_count = dropped_count + 6'(finished[lane] && finished_dropped[lane]);
      word_count = word_count + 6'(lane_dropped[lane]);
    end
  end

  logic [32:0] word_sum;

  assign word_sum = {1'b0, dropped_words} + 33'(word_count);

  // The sums add zero in a cycle without a finished, dropped or discarded
  // user-slot, so the counts are clocked only in the others
  logic counts_clk;

  icu_clock_gate u_counts_gate (
    .clk     (clk),
    .enable  (!rst_n || counter_clear || |finished || |lane_dropped || |discarded || late_done),
    .scan_en (scan_en),
    .gclk    (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    if (!rst_n || counter_clear) begin
      userslots_clean <= '0;
      userslots_dropped <= '0;
      userslots_discarded <= '0;
      dropped_words <= '0;
    end else begin
      userslots_clean <= add_saturated16(userslots_clean, clean_count);
      userslots_dropped <= add_saturated16(userslots_dropped, dropped_count);
      if (enable) begin
        userslots_discarded <= add_saturated16(userslots_discarded, discard_count);
      end
      dropped_words <= word_sum[32] ? '1 : word_sum[31:0];
    end
  end

endmodule
