release 1.4's one change of function against release 1.3: REVISION 0x14 in place of 0x13, applied after the patches of eco1 and eco2 to the reference of the main line's proof

--- a/rtl/kidwelly_sde_pkg.sv
+++ b/rtl/kidwelly_sde_pkg.sv
@@ -6,6 +6,6 @@
   localparam int FLUSH_CYCLES = 48;
   localparam int OUTSIDE_COST = 8;
   localparam logic [5:0] RING_NODE = 6'h15;
-  localparam logic [7:0] REVISION = 8'h13;
+  localparam logic [7:0] REVISION = 8'h14;
 
 endpackage
