--- a/rtl/stcd_ring_link.sv
+++ b/rtl/stcd_ring_link.sv
@@ -36,6 +36,12 @@
   // Synchronisers
   // ------------------------------------------------------------------
 
+  // The ring station may change its request toggle at the ring_clk edge
+  // that lowers its clearing flag. The constraints bound each of the two
+  // nets to one core period and not their skew, and each first stage may
+  // resolve either way, so the two may leave their synchronisers up to two
+  // core cycles apart. The request detector's guard tolerates those two
+  // cycles, that is an arrival skew of up to one core period.
   logic request_sync;
   logic ring_clearing_sync;
   logic ring_cleared_sync;
@@ -94,19 +100,21 @@
   // Request detector
   // ------------------------------------------------------------------
 
-  logic hold;
-  logic hold_q;
-  logic armed_q;
+  logic       hold;
+  logic [1:0] hold_q;
+  logic       armed_q;
   logic request_seen_q;
   logic request_event;
   logic busy_q;
 
   assign hold = rst | waiting_q | ring_clearing_sync;
 
-  // disarmed for two cycles after a hold, as on the ring side
+  // Armed again three cycles after a hold, so that a toggle that leaves
+  // its synchroniser up to two cycles after the flag that ends the hold is
+  // loaded into request_seen_q and never taken for a request.
   always_ff @(posedge clk) begin
-    hold_q         <= hold;
-    armed_q        <= ~hold & ~hold_q;
+    hold_q         <= {hold_q[0], hold};
+    armed_q        <= ~hold & ~|hold_q;
     request_seen_q <= request_sync;
   end
 
--- a/rtl/stcd_ring_station.sv
+++ b/rtl/stcd_ring_station.sv
@@ -41,6 +41,12 @@
   // Synchronisers
   // ------------------------------------------------------------------
 
+  // The core may change its acknowledge toggle at the clk edge that lowers
+  // its clearing flag. The constraints bound each of the two nets to one
+  // core period, far inside a ring period, so the two leave their
+  // synchronisers at most one ring cycle apart. The acknowledge detector's
+  // guard tolerates that one cycle, which holds for any arrival skew
+  // clearly shorter than a ring period.
   logic acknowledge_sync;
   logic core_clearing_sync;
   logic core_cleared_sync;
@@ -107,9 +113,9 @@
 
   assign hold = ring_rst | waiting_q | core_cleared_sync | core_clearing_sync;
 
-  // The detector stays disarmed for two cycles after a hold, because the
-  // toggle and the flag that ends the hold can leave their synchronisers
-  // one cycle apart.
+  // Armed again two cycles after a hold, so that a toggle that leaves its
+  // synchroniser one cycle after the flag that ends the hold is loaded
+  // into acknowledge_seen_q and never taken for an answer.
   always_ff @(posedge ring_clk) begin
     hold_q             <= hold;
     armed_q            <= ~hold & ~hold_q;
