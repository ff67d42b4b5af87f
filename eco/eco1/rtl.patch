diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
     "rtl/synchronizer.sv",
     "rtl/reset_synchronizer.sv",
     "rtl/sram_512x32.sv",
+    "rtl/revision_tie.sv",
     "rtl/register_ring.sv",
     "rtl/video_input.sv",
     "rtl/census.sv",
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -3,6 +3,7 @@
 rtl/synchronizer.sv
 rtl/reset_synchronizer.sv
 rtl/sram_512x32.sv
+rtl/revision_tie.sv
 rtl/register_ring.sv
 rtl/video_input.sv
 rtl/census.sv
diff -ruN a/rtl/kidwelly_sde.sv b/rtl/kidwelly_sde.sv
--- a/rtl/kidwelly_sde.sv
+++ b/rtl/kidwelly_sde.sv
@@ -66,7 +66,8 @@
   logic [5:0] status_events;
 
   register_ring #(
-    .RING_NODE(kidwelly_sde_pkg::RING_NODE)
+    .RING_NODE(kidwelly_sde_pkg::RING_NODE),
+    .REVISION(kidwelly_sde_pkg::REVISION)
   ) u_register_ring (
     .ring_clk(ring_clk),
     .ring_reset_n(ring_reset_n),
diff -ruN a/rtl/kidwelly_sde_pkg.sv b/rtl/kidwelly_sde_pkg.sv
--- a/rtl/kidwelly_sde_pkg.sv
+++ b/rtl/kidwelly_sde_pkg.sv
@@ -6,5 +6,6 @@
   localparam int FLUSH_CYCLES = 48;
   localparam int OUTSIDE_COST = 8;
   localparam logic [5:0] RING_NODE = 6'h15;
+  localparam logic [7:0] REVISION = 8'h12;
 
 endpackage
diff -ruN a/rtl/register_ring.sv b/rtl/register_ring.sv
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -1,5 +1,6 @@
 module register_ring #(
-  parameter logic [5:0] RING_NODE = 6'h15
+  parameter logic [5:0] RING_NODE = 6'h15,
+  parameter logic [7:0] REVISION = 8'h00
 ) (
   input  logic       ring_clk,
   input  logic       ring_reset_n,
@@ -30,6 +31,7 @@
   localparam logic [7:0] ADDRESS_DISPARITY_OFFSET = 8'h02;
   localparam logic [7:0] ADDRESS_LINE_LENGTH = 8'h03;
   localparam logic [7:0] ADDRESS_STATUS = 8'h04;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h05;
 
   // byte pipeline
   logic       first_valid;
@@ -50,6 +52,7 @@
   logic       length_allowed;
   logic       push_write;
   logic [15:0] response;
+  logic [7:0] revision;
 
   // ring registers
   logic       register_enable;
@@ -148,6 +151,13 @@
     end
   end
 
+  // revision, one tie cell a bit so that metal alone can change it
+  revision_tie #(
+    .VALUE(REVISION)
+  ) u_revision_tie (
+    .value(revision)
+  );
+
   // answer with the value after the request
   always_comb begin
     case (address)
@@ -156,6 +166,7 @@
       ADDRESS_DISPARITY_OFFSET: response = {10'd0, disparity_offset_next};
       ADDRESS_LINE_LENGTH: response = {6'd0, line_length_next};
       ADDRESS_STATUS: response = {8'd0, length_refused_next, 1'b0, status_ring};
+      ADDRESS_REVISION: response = {8'd0, revision};
       default: response = 16'd0;
     endcase
   end
diff -ruN a/rtl/revision_tie.sv b/rtl/revision_tie.sv
--- a/rtl/revision_tie.sv
+++ b/rtl/revision_tie.sv
@@ -0,0 +1,19 @@
+module revision_tie #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] value
+);
+
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    logic high;
+    logic low;
+
+    sky130_fd_sc_hd__conb_1 u_cell (
+      .HI(high),
+      .LO(low)
+    );
+
+    assign value[index] = VALUE[index] ? high : low;
+  end
+
+endmodule
