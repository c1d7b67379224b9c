diff -ruN a/rtl/icu.sv b/rtl/icu.sv
--- a/rtl/icu.sv
+++ b/rtl/icu.sv
@@ -101,6 +101,9 @@
   logic [15:0]           userslots_discarded;
   logic [31:0]           dropped_words;
   logic [15:0]           slot_count;
+  logic                  late_clear;
+  logic                  late_flag;
+  logic [3:0]            late_user;
 
   icu_regs #(
     .LANES (LANES)
@@ -141,7 +144,10 @@
     .userslots_dropped   (userslots_dropped),
     .userslots_discarded (userslots_discarded),
     .dropped_words       (dropped_words),
-    .slot_count          (slot_count)
+    .slot_count          (slot_count),
+    .late_flag           (late_flag),
+    .late_user           (late_user),
+    .late_clear          (late_clear)
   );
 
   // Chip timer, west port and buffer accesses of input and readout
@@ -277,7 +283,10 @@
     .userslots_clean     (userslots_clean),
     .userslots_dropped   (userslots_dropped),
     .userslots_discarded (userslots_discarded),
-    .dropped_words       (dropped_words)
+    .dropped_words       (dropped_words),
+    .late_clear          (late_clear),
+    .late_flag           (late_flag),
+    .late_user           (late_user)
   );
 
   // Regeneration lanes
diff -ruN a/rtl/icu_regs.sv b/rtl/icu_regs.sv
--- a/rtl/icu_regs.sv
+++ b/rtl/icu_regs.sv
@@ -50,7 +50,10 @@
   input  logic [15:0]          userslots_dropped,
   input  logic [15:0]          userslots_discarded,
   input  logic [31:0]          dropped_words,
-  input  logic [15:0]          slot_count
+  input  logic [15:0]          slot_count,
+  input  logic                 late_flag,
+  input  logic [3:0]           late_user,
+  output logic                 late_clear
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4943_5501;
@@ -65,6 +68,7 @@
   localparam logic [3:0] INDEX_DROPPED_WORDS = 4'd7;
   localparam logic [3:0] INDEX_SLOT_COUNT = 4'd8;
   localparam logic [3:0] INDEX_COUNTER_CLEAR = 4'd9;
+  localparam logic [3:0] INDEX_LATE_CANCEL = 4'd10;
 
   // AXI side (aclk)
   typedef enum logic [1:0] {
@@ -124,7 +128,7 @@
   assign start_write = state == IDLE && !read_held && write_addr_held && write_data_held;
   assign access_addr = read_held ? read_addr : write_addr;
   assign access_id = access_addr == 12'h000;
-  assign access_core = access_addr[11:6] == '0 && access_addr[1:0] == '0 && access_addr[5:2] != '0 && access_addr[5:2] <= INDEX_COUNTER_CLEAR;
+  assign access_core = access_addr[11:6] == '0 && access_addr[1:0] == '0 && access_addr[5:2] != '0 && access_addr[5:2] <= INDEX_LATE_CANCEL;
   assign core_answered = state == CORE && acknowledge == request;
 
   assign read_held_next = (read_held && !read_taken) || read_fire;
@@ -347,6 +351,7 @@
       INDEX_USERSLOTS: read_value = {userslots_dropped, userslots_clean};
       INDEX_DROPPED_WORDS: read_value = dropped_words;
       INDEX_SLOT_COUNT: read_value = {16'd0, slot_count};
+      INDEX_LATE_CANCEL: read_value = {27'd0, late_user, late_flag};
       default: read_value = '0;
     endcase
   end
@@ -356,10 +361,14 @@
       INDEX_CTRL: write_refused = 1'b0;
       INDEX_SLOT_LENGTH: write_refused = enable || !length_valid;
       INDEX_COUNTER_CLEAR: write_refused = 1'b0;
+      INDEX_LATE_CANCEL: write_refused = 1'b0;
       default: write_refused = 1'b1;
     endcase
   end
 
+  // Write one to clear, performed at the edge of the write
+  assign late_clear = strobe && request_write && request_index == INDEX_LATE_CANCEL && request_strobe[0] && request_data[0];
+
   // Follows request in both resets, so the toggles never disagree afterwards
   always_ff @(posedge clk) begin
     acknowledge <= request;
diff -ruN a/rtl/icu_scheduler.sv b/rtl/icu_scheduler.sv
--- a/rtl/icu_scheduler.sv
+++ b/rtl/icu_scheduler.sv
@@ -42,7 +42,12 @@
   output logic [15:0]                userslots_clean,
   output logic [15:0]                userslots_dropped,
   output logic [15:0]                userslots_discarded,
-  output logic [31:0]                dropped_words
+  output logic [31:0]                dropped_words,
+
+  // Late-cancel status
+  input  logic                       late_clear,
+  output logic                       late_flag,
+  output logic [3:0]                 late_user
 );
 
   localparam int SLOTS = 2 * USERS;
@@ -278,4 +283,34 @@
     end
   end
 
+  // Late-cancel status: the user of the first dropped word since the flag
+  // was cleared, the lowest lane's where several drop at once. A drop at the
+  // edge of the clear sets the flag again.
+  logic       late_drop;
+  logic [3:0] late_drop_user;
+
+  always_comb begin
+    late_drop = 1'b0;
+    late_drop_user = '0;
+    for (int lane = LANES - 1; lane >= 0; lane--) begin
+      if (lane_dropped[lane]) begin
+        late_drop = 1'b1;
+        late_drop_user = running_slot[lane][3:0];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      late_flag <= 1'b0;
+      late_user <= '0;
+    end else if (late_drop && (!late_flag || late_clear)) begin
+      late_flag <= 1'b1;
+      late_user <= late_drop_user;
+    end else if (late_clear) begin
+      late_flag <= 1'b0;
+      late_user <= '0;
+    end
+  end
+
 endmodule
diff -ruN a/tb/icu_tb.sv b/tb/icu_tb.sv
--- a/tb/icu_tb.sv
+++ b/tb/icu_tb.sv
@@ -70,6 +70,7 @@
   localparam int OP_LOST_READ = 11;
   localparam int OP_LOST_WRITE = 12;
   localparam int OP_CUT_READ = 13;
+  localparam int OP_TIMED_WRITE = 14;
 
   // Registers
   localparam logic [11:0] A_JOB_ERRORS = 12'h014;
@@ -810,6 +811,25 @@
           s_axi_wvalid <= 1'b0;
           now = 1'b1;
         end
+        OP_TIMED_WRITE: begin
+          // Address and data together, taken by the idle slave at edge op[63:32], so that the core performs the
+          // write at a known edge. Any other edge voids the expectation of the vectors.
+          started = cycle;
+          s_axi_awaddr <= addr;
+          s_axi_wdata <= data;
+          s_axi_wstrb <= op[67:64];
+          s_axi_awvalid <= 1'b1;
+          s_axi_wvalid <= 1'b1;
+          aclk_edge();
+          if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || cycle != int'(op[63:32]))
+            fail($sformatf("cycle %0d: write of 0x%03h not taken at edge %0d", cycle, addr, op[63:32]));
+          s_axi_awvalid <= 1'b0;
+          s_axi_wvalid <= 1'b0;
+          axi_response(1'b0, 0, started, resp, value);
+          if (resp !== op[145:144])
+            fail($sformatf("cycle %0d: write of 0x%08h to 0x%03h at edge %0d: expected response %0d, seen %b", cycle,
+                           data, addr, op[63:32], op[145:144], resp));
+        end
         OP_CUT_READ: begin
           // Taken at edge data, just before a pulse of aresetn that loses it. Any response up to cycle op[95:64]
           // is taken and failed. The port check covers the aclk cycle in which the readies rise, and from the next
