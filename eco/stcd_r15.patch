diff -ru a/rtl/stcd_acs.sv b/rtl/stcd_acs.sv
--- a/rtl/stcd_acs.sv
+++ b/rtl/stcd_acs.sv
@@ -22,7 +22,8 @@
   output logic        [STATES-1:0][9:0]      path_metric,
   output gains_t      [STATES-1:0]           gains,
   output residual_t   [STATES-1:0]           stored,
-  output logic        [STATES-1:0][1:0]      decision
+  output logic        [STATES-1:0][1:0]      decision,
+  output logic        [STATES-1:0]           gains_load
 );
 
   // ------------------------------------------------------------------
@@ -37,6 +38,17 @@
   logic   [STATES-1:0][9:0] source_metric;
   gains_t [STATES-1:0]      source_gains;
 
+  // The first-step flag is set for one step a frame, so its copies load
+  // only around it.
+  logic                     first_clk;
+
+  stcd_clock_gate u_first_gate (
+    .clk       (clk),
+    .enable    (b3_first | a_first | rst),
+    .scan_en   (scan_en),
+    .gated_clk (first_clk)
+  );
+
   // ------------------------------------------------------------------
   // Per-state loop
   // ------------------------------------------------------------------
@@ -49,6 +61,7 @@
     residual_t   stored_q;
     logic [1:0]  decision_q;
     logic        state_clk;
+    logic        gains_clk;
 
     logic [9:0]  source [4];
     logic [9:0]  metric [4];
@@ -63,7 +76,7 @@
     logic        less_32;
     logic [1:0]  winner;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge first_clk) begin
       first_q <= b3_first;
     end
 
@@ -105,12 +118,28 @@
 
     always_ff @(posedge state_clk) begin
       path_metric_q <= candidate[winner];
-      gains_q       <= candidate_gains[winner];
       pending_q     <= candidate_update[winner];
       stored_q      <= residual[s][winner];
       decision_q    <= winner;
     end
 
+    // A survivor's gains keep their value on about half the steps, so they
+    // take a gate of their own that opens only on a step that changes
+    // them.  The first step of a frame always loads, so that registers
+    // with no reset leave an unknown value behind in a four-state run.
+    assign gains_load[s] = rst | (a_valid & (a_first | (candidate_gains[winner] != gains_q)));
+
+    stcd_clock_gate u_gains_gate (
+      .clk       (clk),
+      .enable    (gains_load[s]),
+      .scan_en   (scan_en),
+      .gated_clk (gains_clk)
+    );
+
+    always_ff @(posedge gains_clk) begin
+      gains_q <= candidate_gains[winner];
+    end
+
     assign path_metric[s] = path_metric_q;
     assign gains[s]       = gains_q;
     assign stored[s]      = stored_q;
diff -ru a/rtl/stcd_branch_metrics.sv b/rtl/stcd_branch_metrics.sv
--- a/rtl/stcd_branch_metrics.sv
+++ b/rtl/stcd_branch_metrics.sv
@@ -21,6 +21,9 @@
   input  gains_t                          seed_gains,
   input  logic                            use_seed,
   input  logic signed [2:0]               tau,
+  input  logic                            fresh,
+  input  logic                            tau_moves,
+  input  logic        [STATES-1:0]        gains_load,
 
   output logic        [STATES-1:0][3:0][6:0] branch_metric,
   output residual_t   [STATES-1:0][3:0]   residual
@@ -59,15 +62,23 @@
 
   for (genvar p = 0; p < STATES; p++) begin : g_pred
     gains_t             gains;
+    logic               reload_q;
     logic               pred_clk;
     logic signed [9:0]  ga_i_q;
     logic signed [9:0]  ga_q_q;
 
     assign gains = use_seed ? seed_gains : state_gains[p];
 
+    // The copies and products follow the survivor's gains, the seed and the
+    // delay. Past the first steps of a frame they load only on the next
+    // step after the survivor's gains or the delay moved.
+    always_ff @(posedge clk) begin
+      reload_q <= rst | gains_load[p] | tau_moves | (b1_valid & fresh) | (reload_q & ~b1_valid);
+    end
+
     stcd_clock_gate u_gate (
       .clk       (clk),
-      .enable    (b1_enable),
+      .enable    (rst | (b1_valid & (fresh | reload_q))),
       .scan_en   (scan_en),
       .gated_clk (pred_clk)
     );
diff -ru a/rtl/stcd_state_array.sv b/rtl/stcd_state_array.sv
--- a/rtl/stcd_state_array.sv
+++ b/rtl/stcd_state_array.sv
@@ -177,9 +177,28 @@
   // Delay of each step, carried to the LMS update and the tracker
   // ------------------------------------------------------------------
 
+  // The delay seldom moves, so the pipeline and the levels below load only
+  // while a stage differs from the one before it, and at the first steps
+  // of a frame, which flush the unknown delay of a register with no reset
+  // in a four-state run. The levels always hold those of tau_delay_q[3].
   logic signed [2:0] tau_delay_q [6];
+  logic              tau_clk;
+  logic              tau_differs;
 
-  always_ff @(posedge clk) begin
+  always_comb begin
+    tau_differs = b1_tau != tau_delay_q[0];
+    for (int i = 1; i < 6; i++)
+      tau_differs |= tau_delay_q[i] != tau_delay_q[i-1];
+  end
+
+  stcd_clock_gate u_tau_gate (
+    .clk       (clk),
+    .enable    (tau_differs | (step_valid & (step_first | ~count_q[3])) | rst),
+    .scan_en   (scan_en),
+    .gated_clk (tau_clk)
+  );
+
+  always_ff @(posedge tau_clk) begin
     tau_delay_q[0] <= b1_tau;
     for (int i = 1; i < 6; i++)
       tau_delay_q[i] <= tau_delay_q[i-1];
@@ -191,7 +210,7 @@
   // pulse sums off the update's path.
   logic [7:0][5:0] update_level_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge tau_clk) begin
     for (int k = 0; k < 8; k++)
       update_level_q[k] <= 6'(lms_level(b_value(3'(k), tau_delay_q[2], STATES)));
   end
@@ -227,6 +246,7 @@
   logic        [STATES-1:0][3:0][6:0] branch_metric;
   residual_t   [STATES-1:0][3:0]      residual;
   gains_t      [STATES-1:0]           state_gains;
+  logic        [STATES-1:0]           gains_load;
 
   stcd_branch_metrics #(
     .STATES (STATES)
@@ -243,6 +263,9 @@
     .seed_gains    (b1_seed_gains),
     .use_seed      (b1_use_seed),
     .tau           (b1_tau),
+    .fresh         (step_first | ~count_q[3]),
+    .tau_moves     (tracker_tau != tau_history_q),
+    .gains_load    (gains_load),
     .branch_metric (branch_metric),
     .residual      (residual)
   );
@@ -283,7 +306,8 @@
     .path_metric   (path_metric),
     .gains         (state_gains),
     .stored        (stored),
-    .decision      (decision)
+    .decision      (decision),
+    .gains_load    (gains_load)
   );
 
   assign dec_vector = decision;
