diff -ruN a/rtl/egid.sv b/rtl/egid.sv
--- a/rtl/egid.sv
+++ b/rtl/egid.sv
@@ -640,11 +640,28 @@
     .last_cluster(best_last_cluster),
     .energy(best_energy),
     .event_info(best_event),
+    .load_valid(load_valid[3]),
+    .load_addr(load_addr[3]),
+    .load_data(load_data[3]),
     .cand_valid(cand_valid),
     .cand_data(cand_data),
     .cand_last(cand_last)
   );
 
+  // Release 1.1: the score floor changes only at load address 99. A load
+  // starts after every earlier event's last pair has left the tiles, and
+  // address 99 is the 100th word of its copy, so when the floor changes no
+  // earlier event may still have a cluster open: no event waits or issues,
+  // no pair is in the broadcast or the tiles, and none has left the tiles
+  // within the four cycles that the argmax and the close of a cluster take.
+  // The bench reaches nothing inside the design, so the check stands here.
+  floor_waits_for_open_clusters: assert property (
+    @(posedge clk) disable iff (!column_rst_n[3])
+    load_valid[3] && load_addr[3] == 7'd99
+      |-> events_idle && !broadcast_busy && !delay_busy && !$past(delay_busy, 1)
+          && !$past(delay_busy, 2) && !$past(delay_busy, 3) && !$past(delay_busy, 4)
+  );
+
   // Scan chains are stitched in the netlist.
   assign scan_out = '0;
 
diff -ruN a/rtl/egid_candidate.sv b/rtl/egid_candidate.sv
--- a/rtl/egid_candidate.sv
+++ b/rtl/egid_candidate.sv
@@ -19,6 +19,11 @@
   input  logic [13:0] energy,
   input  logic [EVENT_INFO_WIDTH-1:0] event_info,
 
+  // load bus of the nearest column, for the score floor
+  input  logic load_valid,
+  input  logic [6:0] load_addr,
+  input  logic [31:0] load_data,
+
   // candidate port
   output logic cand_valid,
   output logic [63:0] cand_data,
@@ -42,6 +47,7 @@
 
   logic replace;
   logic not_loaded;
+  logic below_floor;
   logic match;
   logic [63:0] word;
 
@@ -77,9 +83,21 @@
     end
   end
 
+  // The best pair of a cluster is a match only at or above the loaded
+  // floor (release 1.1). Filtering the maximum gives the same word as
+  // filtering every pair before it, ties included.
+  egid_score_floor u_score_floor (
+    .clk(clk),
+    .load_valid(load_valid),
+    .load_addr(load_addr),
+    .load_data(load_data),
+    .score(held_score_q),
+    .below_floor(below_floor)
+  );
+
   // build the candidate word
   assign not_loaded = emit_event_q[2];
-  assign match = held_valid_q & ~not_loaded;
+  assign match = held_valid_q & ~not_loaded & ~below_floor;
   assign word = {
     emit_event_q[23:12],
     emit_cluster_q,
diff -ruN a/rtl/egid_score_floor.sv b/rtl/egid_score_floor.sv
--- a/rtl/egid_score_floor.sv
+++ b/rtl/egid_score_floor.sv
@@ -0,0 +1,38 @@
+// candidate score floor (release 1.1)
+
+module egid_score_floor
+  import egid_pkg::*;
+(
+  input  logic clk,
+
+  // load bus of one column
+  input  logic load_valid,
+  input  logic [6:0] load_addr,
+  input  logic [31:0] load_data,
+
+  // running best score of the cluster being closed
+  input  logic [SCORE_WIDTH-1:0] score,
+  output logic below_floor
+);
+
+  // Load address 99, the high half of image word 49, carries the floor:
+  // bits 11:0 a signed floor, enabled only when bit 12 is set and bits
+  // 31:13 are clear, so that an image padded with zeros or ones keeps the
+  // 1.0 candidates.
+  localparam logic [6:0] FLOOR_ADDR = 7'd99;
+
+  // Like the tiles' node and setting registers, the floor has no reset: it
+  // keeps its value through a reset and is undefined until the first load.
+  logic floor_enable_q;
+  logic [SCORE_WIDTH-1:0] floor_q;
+
+  always_ff @(posedge clk) begin
+    if (load_valid && load_addr == FLOOR_ADDR) begin
+      floor_enable_q <= load_data[12] & ~|load_data[31:13];
+      floor_q <= load_data[SCORE_WIDTH-1:0];
+    end
+  end
+
+  assign below_floor = floor_enable_q & ($signed(score) < $signed(floor_q));
+
+endmodule
