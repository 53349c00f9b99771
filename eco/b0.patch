diff -ru a/rtl/moire_lookup.sv b/rtl/moire_lookup.sv
--- a/rtl/moire_lookup.sv
+++ b/rtl/moire_lookup.sv
@@ -1081,11 +1081,17 @@
   // B0 gates this net with the three-quarters-full compare of hook_occupancy.
   (* keep *) logic hook_replay_wins;
   logic            replay_wins;
+  logic            replay_wins_gated;
+  logic            queue_high;
 
-  assign hook_replay_wins = woken_any;
+  localparam int REPLAY_HIGH = (3 * REPLAY_DEPTH) / 4;
+
+  assign hook_replay_wins  = woken_any;
+  assign queue_high        = occupancy >= 6'(REPLAY_HIGH);
+  assign replay_wins_gated = hook_replay_wins & queue_high;
 
   moire_lookup_buffer u_replay_wins (
-    .in  (hook_replay_wins),
+    .in  (replay_wins_gated),
     .out (replay_wins)
   );
 
@@ -1205,7 +1211,7 @@
   assign hook_replay_waiting = replay_waiting;
 
   moire_lookup_buffer u_replay_held (
-    .in  (hook_replay_left),
+    .in  (hook_replay_waiting),
     .out (replay_held)
   );
 
@@ -1281,7 +1287,9 @@
     .access_read_data      (access_read_data)
   );
 
-  moire_lookup_status u_status (
+  moire_lookup_status #(
+    .DEPTH                 (REPLAY_DEPTH)
+  ) u_status (
     .clk                   (clk),
     .rst_n                 (rst_n),
     .access                (access),
diff -ru a/rtl/moire_lookup_replay.sv b/rtl/moire_lookup_replay.sv
--- a/rtl/moire_lookup_replay.sv
+++ b/rtl/moire_lookup_replay.sv
@@ -387,8 +387,12 @@
 
   assign hook_candidate_held = candidate_valid_q;
 
+  logic candidate_issued;
+
+  assign candidate_issued = hook_candidate_held & hook_replay_issue;
+
   moire_lookup_buffer u_candidate_held (
-    .in  (hook_candidate_held),
+    .in  (candidate_issued),
     .out (candidate_excluded)
   );
 
diff -ru a/rtl/moire_lookup_status.sv b/rtl/moire_lookup_status.sv
--- a/rtl/moire_lookup_status.sv
+++ b/rtl/moire_lookup_status.sv
@@ -2,7 +2,9 @@
 // moire_lookup_status.sv : lookup status register and B0 hooks
 // =============================================================================
 
-module moire_lookup_status (
+module moire_lookup_status #(
+  parameter int DEPTH = 24
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        access,
@@ -40,6 +42,19 @@
     .out (hook_status_write_buffered)
   );
 
+  // sticky replay-queue-full flag, set ahead of a clear in the same cycle
+  logic full_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      full_seen <= 1'b0;
+    end else if (occupancy == 6'(DEPTH)) begin
+      full_seen <= 1'b1;
+    end else if (hook_status_write_buffered) begin
+      full_seen <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       hook_status_write_q  <= 1'b0;
@@ -47,7 +62,7 @@
     end else begin
       hook_status_write_q <= hook_status_write_buffered;
       if (access) begin
-        hook_status_reserved <= hook_status_tie;
+        hook_status_reserved <= full_seen;
       end
     end
   end
