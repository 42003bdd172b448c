diff -ruN a/rtl/egid.sv b/rtl/egid.sv
--- a/rtl/egid.sv
+++ b/rtl/egid.sv
@@ -289,6 +289,7 @@
     .release_cluster_slot(release_cluster_slot),
     .loaded(loaded),
     .load_pending(load_pending),
+    .cluster_held(~clu_ready),
     .events_idle(events_idle),
     .cluster_read_enable(cluster_read_enable),
     .cluster_read_addr(cluster_read_addr),
diff -ruN a/rtl/egid_scheduler.sv b/rtl/egid_scheduler.sv
--- a/rtl/egid_scheduler.sv
+++ b/rtl/egid_scheduler.sv
@@ -36,6 +36,7 @@
   // configuration
   input  logic loaded,
   input  logic load_pending,
+  input  logic cluster_held,
   output logic events_idle,
 
   // pair issue
@@ -143,8 +144,9 @@
   assign cluster_consume = pair_now | drop_cluster_now;
   assign cluster_drop = drop_cluster_now;
 
-  // drop a cluster event ahead of a load when its tracks never come
-  assign timeout_waiting = load_pending & cluster_head_valid & ~track_head_valid;
+  // Drop a cluster event whose tracks never come once it has held a load or the
+  // cluster stream for the timeout, so that neither can wait on it for good.
+  assign timeout_waiting = (load_pending | cluster_held) & cluster_head_valid & ~track_head_valid;
   assign timeout_now = timeout_waiting & (timeout_count_q == $bits(timeout_count_q)'(TIMEOUT_CYCLES - 1));
 
   always_ff @(posedge clk) begin
