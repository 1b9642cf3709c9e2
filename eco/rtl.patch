diff -ruN a/rtl/fetch_slice.sv b/rtl/fetch_slice.sv
--- a/rtl/fetch_slice.sv	2026-12-21 01:55:10.031826298 +0000
+++ b/rtl/fetch_slice.sv	2026-12-21 01:55:10.043262270 +0000
@@ -387,6 +387,7 @@
     .install_way         (install_way),
     .retire_start        (retire_start),
     .retire_handle       (retire_handle),
+    .retire_free         (retire_free),
     .walk_request        (walk_request),
     .walk_complete       (walk_complete),
     .retiring_handle     (retiring_handle),
@@ -505,10 +506,9 @@
   assign scan_out = 2'b00;
 
   // Status registers take no write data, and tag rows are read from the
-  // bank 0 copy alone. The end-of-retirement pulse has no use before the
-  // stale-fill fix.
+  // bank 0 copy alone.
   logic unused;
 
-  assign unused = ^{scan_in, retire_free, reg_req_wdata, tag_rdata[1]};
+  assign unused = ^{scan_in, reg_req_wdata, tag_rdata[1]};
 
 endmodule
diff -ruN a/rtl/fs_tag_sequencer.sv b/rtl/fs_tag_sequencer.sv
--- a/rtl/fs_tag_sequencer.sv	2026-12-21 01:55:10.033132909 +0000
+++ b/rtl/fs_tag_sequencer.sv	2026-12-21 01:55:10.045519294 +0000
@@ -32,6 +32,7 @@
   // Retirement
   input  logic                                  retire_start,
   input  logic [HANDLE_W-1:0]                   retire_handle,
+  input  logic                                  retire_free,
   input  logic                                  walk_request,
   output logic                                  walk_complete,
   output logic [HANDLE_W-1:0]                   retiring_handle,
@@ -69,6 +70,8 @@
   logic                    start_walk;
   logic                    installing;
   logic                    tag_write;
+  logic                    install_armed;
+  logic                    install_blocked;
   logic [15:0]             install_tag;
   logic [63:0]             install_row;
   logic [63:0]             walk_row;
@@ -146,8 +149,6 @@
   // --------------------------------------------------------------------------
   // Walk
   // --------------------------------------------------------------------------
-  // Installs of the retiring handle are not blocked, so a fill that lands
-  // after the walk has passed its set stays valid (known erratum).
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       retiring_handle <= '0;
@@ -156,6 +157,19 @@
     end
   end
 
+  // Stale-fill block, from the first walk read to retire_free. It is not
+  // armed at retire_valid, because a running warp of the handle still needs
+  // its fills before its core acknowledges the drain.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      install_armed <= 1'b0;
+    end else if (retire_free) begin
+      install_armed <= 1'b0;
+    end else if (start_walk) begin
+      install_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       walk_set      <= '0;
@@ -176,7 +190,11 @@
   // --------------------------------------------------------------------------
   // The two copies are always written together, and the row is read from
   // the bank 0 copy alone.
-  assign install_tag = {1'b1, line_handle[install_index], line_line[install_index][11:7]};
+  // A blocked install writes its victim way invalid rather than holding the
+  // write enable, because the way's data rows are already overwritten. Its
+  // waiting fetches are still released and replay.
+  assign install_blocked = install_armed & (line_handle[install_index] == retiring_handle);
+  assign install_tag     = {~install_blocked, line_handle[install_index], line_line[install_index][11:7]};
 
   always_comb begin
     for (int w = 0; w < 4; w++) begin
