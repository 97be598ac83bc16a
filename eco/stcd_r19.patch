--- a/rtl/stcd_ring_station.sv
+++ b/rtl/stcd_ring_station.sv
@@ -276,10 +276,12 @@
   // Overrun flag
   // ------------------------------------------------------------------
 
-  // A read of STATUS takes the flag with it. An answer of status 1 made no
-  // access, so the flag is put back.
+  // A read of STATUS takes the flag with it. An answer of status 1 or 2
+  // carries no data, so the flag that the read took is put back, and an
+  // overrun that came meanwhile stays set. Both answers are loaded with
+  // the core's clearing flag, in SLOT_ISSUE or SLOT_WAIT.
   assign status_read     = ~older_write_q & (previous_byte_q == STATUS_ADDRESS);
-  assign overrun_restore = (slot_q == SLOT_ISSUE) & core_clearing_sync & request_overrun &
+  assign overrun_restore = answer_load & core_clearing_sync & request_overrun &
                            ~request_write & (request_address == STATUS_ADDRESS);
 
   always_ff @(posedge ring_clk) begin
