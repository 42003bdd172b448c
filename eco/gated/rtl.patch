diff -ruN a/rtl/egid.sv b/rtl/egid.sv
--- a/rtl/egid.sv
+++ b/rtl/egid.sv
@@ -236,6 +236,7 @@
   egid_tree_mem u_tree_mem (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(tree_write),
     .write_addr(tree_write_addr),
     .write_data(tree_write_data),
@@ -306,6 +307,7 @@
   egid_cluster_buf u_cluster_buf (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(cluster_write_valid),
     .write_addr({cluster_write_slot, cluster_write_index}),
     .write_data(cluster_word),
@@ -322,6 +324,7 @@
   egid_track_bank u_track_bank_0 (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(track_write_enable[0]),
     .write_addr({track_write_slot, track_write_index[6:3]}),
     .write_data(track_word),
@@ -333,6 +336,7 @@
   egid_track_bank u_track_bank_1 (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(track_write_enable[1]),
     .write_addr({track_write_slot, track_write_index[6:3]}),
     .write_data(track_word),
@@ -344,6 +348,7 @@
   egid_track_bank u_track_bank_2 (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(track_write_enable[2]),
     .write_addr({track_write_slot, track_write_index[6:3]}),
     .write_data(track_word),
@@ -355,6 +360,7 @@
   egid_track_bank u_track_bank_3 (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(track_write_enable[3]),
     .write_addr({track_write_slot, track_write_index[6:3]}),
     .write_data(track_word),
@@ -366,6 +372,7 @@
   egid_track_bank u_track_bank_4 (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(track_write_enable[4]),
     .write_addr({track_write_slot, track_write_index[6:3]}),
     .write_data(track_word),
@@ -377,6 +384,7 @@
   egid_track_bank u_track_bank_5 (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(track_write_enable[5]),
     .write_addr({track_write_slot, track_write_index[6:3]}),
     .write_data(track_word),
@@ -388,6 +396,7 @@
   egid_track_bank u_track_bank_6 (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(track_write_enable[6]),
     .write_addr({track_write_slot, track_write_index[6:3]}),
     .write_data(track_word),
@@ -399,6 +408,7 @@
   egid_track_bank u_track_bank_7 (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .write_enable(track_write_enable[7]),
     .write_addr({track_write_slot, track_write_index[6:3]}),
     .write_data(track_word),
diff -ruN a/rtl/egid_cluster_buf.sv b/rtl/egid_cluster_buf.sv
--- a/rtl/egid_cluster_buf.sv
+++ b/rtl/egid_cluster_buf.sv
@@ -3,6 +3,7 @@
 module egid_cluster_buf (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_mode,
   input  logic write_enable,
   input  logic [6:0] write_addr,
   input  logic [63:0] write_data,
@@ -11,12 +12,31 @@
   output logic [63:0] read_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Stop each port's clock while the port is idle. The macro holds its read
+  // word and its contents without a clock, as it does with the enable low.
+  egid_icg u_read_icg (
+    .clk       (clk),
+    .enable    (read_enable),
+    .test_mode (test_mode),
+    .gated_clk (read_clk)
+  );
+
+  egid_icg u_write_icg (
+    .clk       (clk),
+    .enable    (write_enable),
+    .test_mode (test_mode),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk(clk),
+    .rclk(read_clk),
     .ren_in(read_enable),
     .raddr_in(read_addr),
     .rdata_out(read_data),
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(write_enable),
     .waddr_in(write_addr),
     .wdata_in(write_data),
diff -ruN a/rtl/egid_track_bank.sv b/rtl/egid_track_bank.sv
--- a/rtl/egid_track_bank.sv
+++ b/rtl/egid_track_bank.sv
@@ -3,6 +3,7 @@
 module egid_track_bank (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_mode,
   input  logic write_enable,
   input  logic [5:0] write_addr,
   input  logic [63:0] write_data,
@@ -11,12 +12,31 @@
   output logic [63:0] read_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Stop each port's clock while the port is idle. The macro holds its read
+  // word and its contents without a clock, as it does with the enable low.
+  egid_icg u_read_icg (
+    .clk       (clk),
+    .enable    (read_enable),
+    .test_mode (test_mode),
+    .gated_clk (read_clk)
+  );
+
+  egid_icg u_write_icg (
+    .clk       (clk),
+    .enable    (write_enable),
+    .test_mode (test_mode),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk(clk),
+    .rclk(read_clk),
     .ren_in(read_enable),
     .raddr_in(read_addr),
     .rdata_out(read_data),
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(write_enable),
     .waddr_in(write_addr),
     .wdata_in(write_data),
diff -ruN a/rtl/egid_tree_mem.sv b/rtl/egid_tree_mem.sv
--- a/rtl/egid_tree_mem.sv
+++ b/rtl/egid_tree_mem.sv
@@ -3,6 +3,7 @@
 module egid_tree_mem (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_mode,
   input  logic write_enable,
   input  logic [6:0] write_addr,
   input  logic [63:0] write_data,
@@ -12,12 +13,24 @@
 );
 
   logic [6:0] addr;
+  logic chip_enable;
+  logic memory_clk;
 
   assign addr = write_enable ? write_addr : read_addr;
+  assign chip_enable = write_enable | read_enable;
+
+  // Stop the clock while the memory is idle. With the chip enable low the
+  // macro does nothing at an edge, so a stopped clock changes no port.
+  egid_icg u_icg (
+    .clk       (clk),
+    .enable    (chip_enable),
+    .test_mode (test_mode),
+    .gated_clk (memory_clk)
+  );
 
   fakeram7_128x64 u_macro (
-    .clk(clk),
-    .ce_in(write_enable | read_enable),
+    .clk(memory_clk),
+    .ce_in(chip_enable),
     .we_in(write_enable),
     .addr_in(addr),
     .wd_in(write_data),
