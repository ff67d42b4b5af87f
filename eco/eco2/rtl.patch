diff -ruN a/rtl/kidwelly_sde_pkg.sv b/rtl/kidwelly_sde_pkg.sv
--- a/rtl/kidwelly_sde_pkg.sv
+++ b/rtl/kidwelly_sde_pkg.sv
@@ -6,6 +6,6 @@
   localparam int FLUSH_CYCLES = 48;
   localparam int OUTSIDE_COST = 8;
   localparam logic [5:0] RING_NODE = 6'h15;
-  localparam logic [7:0] REVISION = 8'h12;
+  localparam logic [7:0] REVISION = 8'h13;
 
 endpackage
diff -ruN a/rtl/register_ring.sv b/rtl/register_ring.sv
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -53,6 +53,7 @@
   logic       push_write;
   logic [15:0] response;
   logic [7:0] revision;
+  logic       unknown_request;
 
   // ring registers
   logic       register_enable;
@@ -67,6 +68,8 @@
   logic [5:0] disparity_offset_next;
   logic [9:0] line_length_next;
   logic       length_refused_next;
+  logic       unknown_address;
+  logic       unknown_address_next;
   logic [5:0] clear_mask;
   logic [5:0] clear_mask_next;
   logic [5:0] status_ring;
@@ -109,6 +112,7 @@
   assign address = second_data;
   assign write_value = {first_data[1:0], ring_in_data};
   assign length_allowed = write_value != 10'd0 && write_value <= MAX_LINE_LENGTH;
+  assign unknown_request = node_request && address > ADDRESS_REVISION;
 
   always_comb begin
     penalty_left_next = penalty_left;
@@ -116,6 +120,7 @@
     disparity_offset_next = disparity_offset;
     line_length_next = line_length;
     length_refused_next = length_refused;
+    unknown_address_next = unknown_address || unknown_request;
     clear_mask_next = clear_mask;
     push_write = 1'b0;
     if (write_request) begin
@@ -142,6 +147,7 @@
         end
         ADDRESS_STATUS: begin
           length_refused_next = length_refused && !ring_in_data[7];
+          unknown_address_next = unknown_address && !ring_in_data[6];
           clear_mask_next = clear_mask | ring_in_data[5:0];
           push_write = 1'b1;
         end
@@ -165,7 +171,7 @@
       ADDRESS_PENALTY_RIGHT: response = {10'd0, penalty_right_next};
       ADDRESS_DISPARITY_OFFSET: response = {10'd0, disparity_offset_next};
       ADDRESS_LINE_LENGTH: response = {6'd0, line_length_next};
-      ADDRESS_STATUS: response = {8'd0, length_refused_next, 1'b0, status_ring};
+      ADDRESS_STATUS: response = {8'd0, length_refused_next, unknown_address_next, status_ring};
       ADDRESS_REVISION: response = {8'd0, revision};
       default: response = 16'd0;
     endcase
@@ -226,6 +232,16 @@
     end
   end
 
+  // unknown-address status, on the ungated ring clock because a read sets it too and the register gate opens only on
+  // writes; it holds its value when nothing sets or clears it
+  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
+    if (!ring_reset_n) begin
+      unknown_address <= 1'b0;
+    end else begin
+      unknown_address <= unknown_address_next;
+    end
+  end
+
   // core status bits
   for (genvar index = 0; index < 6; index++) begin : g_status_sync
     synchronizer u_sync (
