diff -ruN a/rtl/icu.sv b/rtl/icu.sv
--- a/rtl/icu.sv
+++ b/rtl/icu.sv
@@ -1,8 +1,14 @@
 // Uplink interference cancellation unit, one sector
+
+// Lane count of a build; a bench may set it to run the design at 4 or 5 lanes
+`ifndef ICU_LANES
+`define ICU_LANES 3
+`endif
+
 module icu
   import icu_pkg::*;
 #(
-  parameter int LANES = 3
+  parameter int LANES = `ICU_LANES
 ) (
   // Clocks and resets
   input  logic                   clk,
diff -ruN a/rtl/icu_xbar.sv b/rtl/icu_xbar.sv
--- a/rtl/icu_xbar.sv
+++ b/rtl/icu_xbar.sv
@@ -42,6 +42,44 @@
   logic [BANKS-1:0][LANES-1:0] lane_grant_held;
   logic [BANKS-1:0]            io_write_held;
   logic [15:0]                 io_taken;
+  logic [LANES-1:0][2:0]       refused_count;
+  logic [LANES-1:0]            aged;
+  logic [LANES-1:0]            lane_valid;
+
+  // Aging. A lane refused in four cycles in a row is aged, and only aged
+  // lanes reach the arbiters of a bank that an aged lane requests. A lane
+  // requests one bank at a time and its count clears when the request ends,
+  // so one count per lane serves every bank. The count stops at 4.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_aged
+    assign aged[lane] = refused_count[lane][2];
+  end
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic blocked;
+      blocked = 1'b0;
+      for (int other = 0; other < LANES; other++) begin
+        if (other != lane) begin
+          blocked = blocked || (aged[other] && lane_req_valid[other] && lane_req_bank[other] == lane_req_bank[lane]);
+        end
+      end
+      lane_valid[lane] = lane_req_valid[lane] && (aged[lane] || !blocked);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      refused_count <= '0;
+    end else begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (lane_req_valid[lane] && !lane_req_grant[lane]) begin
+          refused_count[lane] <= aged[lane] ? 3'd4 : refused_count[lane] + 3'd1;
+        end else begin
+          refused_count[lane] <= '0;
+        end
+      end
+    end
+  end
 
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
     localparam logic       ANTENNA = 1'(bank / BANKS_PER_ANTENNA);
@@ -61,7 +99,7 @@
     assign io_taken[bank] = io_write_hit || io_read_hit;
 
     for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
-      assign lane_request[lane] = lane_req_valid[lane] && lane_req_bank[lane] == 4'(bank);
+      assign lane_request[lane] = lane_valid[lane] && lane_req_bank[lane] == 4'(bank);
     end
 
     icu_bank_arbiter #(
@@ -122,9 +160,32 @@
       logic refused;
       refused = io_taken[lane_req_bank[lane]];
       for (int other = 0; other < lane; other++) begin
-        refused = refused || (lane_req_valid[other] && lane_req_bank[other] == lane_req_bank[lane]);
+        refused = refused || (lane_valid[other] && lane_req_bank[other] == lane_req_bank[lane]);
+      end
+      lane_req_grant[lane] = lane_valid[lane] && !refused;
+    end
+  end
+
+  // The grant back to a lane is the bank's decision, and an aged lane loses
+  // only to input, readout or a lower aged lane on its bank
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        logic granted_by_bank;
+        logic aged_lower;
+        granted_by_bank = 1'b0;
+        aged_lower = 1'b0;
+        for (int bank = 0; bank < BANKS; bank++) begin
+          granted_by_bank = granted_by_bank || lane_grant[bank][lane];
+        end
+        for (int other = 0; other < lane; other++) begin
+          aged_lower = aged_lower || (aged[other] && lane_req_valid[other] && lane_req_bank[other] == lane_req_bank[lane]);
+        end
+        assert (lane_req_grant[lane] == granted_by_bank);
+        if (aged[lane] && lane_req_valid[lane] && !io_taken[lane_req_bank[lane]]) begin
+          assert (lane_req_grant[lane] || aged_lower);
+        end
       end
-      lane_req_grant[lane] = lane_req_valid[lane] && !refused;
     end
   end
 
