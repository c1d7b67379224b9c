diff -ruN a/rtl/icu.sv ab/rtl/icu.sv
--- a/rtl/icu.sv	2026-12-20 11:39:22.892933441 +0000
+++ ab/rtl/icu.sv	2026-12-20 11:39:23.080658691 +0000
@@ -101,6 +101,9 @@
   logic [15:0]           userslots_discarded;
   logic [31:0]           dropped_words;
   logic [15:0]           slot_count;
+  logic                  late_clear;
+  logic                  late_flag;
+  logic [3:0]            late_user;
 
   icu_regs #(
     .LANES (LANES)
@@ -140,7 +143,10 @@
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
@@ -273,7 +279,10 @@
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
diff -ruN a/rtl/icu_regs.sv ab/rtl/icu_regs.sv
--- a/rtl/icu_regs.sv	2026-12-20 11:11:59.000000000 +0000
+++ ab/rtl/icu_regs.sv	2026-12-20 11:35:39.735313887 +0000
@@ -49,7 +49,10 @@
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
@@ -64,6 +67,7 @@
   localparam logic [3:0] INDEX_DROPPED_WORDS = 4'd7;
   localparam logic [3:0] INDEX_SLOT_COUNT = 4'd8;
   localparam logic [3:0] INDEX_COUNTER_CLEAR = 4'd9;
+  localparam logic [3:0] INDEX_LATE_CANCEL = 4'd10;
 
   // AXI side (aclk)
   typedef enum logic [1:0] {
@@ -123,7 +127,7 @@
   assign start_write = state == IDLE && !read_held && write_addr_held && write_data_held;
   assign access_addr = read_held ? read_addr : write_addr;
   assign access_id = access_addr == 12'h000;
-  assign access_core = access_addr[11:6] == '0 && access_addr[1:0] == '0 && access_addr[5:2] != '0 && access_addr[5:2] <= INDEX_COUNTER_CLEAR;
+  assign access_core = access_addr[11:6] == '0 && access_addr[1:0] == '0 && access_addr[5:2] != '0 && access_addr[5:2] <= INDEX_LATE_CANCEL;
   assign core_answered = state == CORE && acknowledge == request;
 
   assign read_held_next = (read_held && !read_taken) || read_fire;
@@ -306,6 +310,7 @@
       INDEX_USERSLOTS: read_value = {userslots_dropped, userslots_clean};
       INDEX_DROPPED_WORDS: read_value = dropped_words;
       INDEX_SLOT_COUNT: read_value = {16'd0, slot_count};
+      INDEX_LATE_CANCEL: read_value = {27'd0, late_user, late_flag};
       default: read_value = '0;
     endcase
   end
@@ -315,10 +320,14 @@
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
diff -ruN a/rtl/icu_scheduler.sv ab/rtl/icu_scheduler.sv
--- a/rtl/icu_scheduler.sv	2026-12-20 11:11:59.000000000 +0000
+++ ab/rtl/icu_scheduler.sv	2026-12-20 11:35:39.735062485 +0000
@@ -41,7 +41,12 @@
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
@@ -247,4 +252,34 @@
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
