--- a/tb/scb_tb_pkg.sv
+++ b/tb/scb_tb_pkg.sv
@@ -12,7 +12,7 @@
   localparam int PORTS = 4;
   localparam int DECODERS = 2;
   localparam int METRIC_MAX = (1 << 24) - 1;
-  localparam logic [31:0] ID_VALUE = 32'h5CB0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5CB0_0101;
 
   // The reset synchronizers let a port run for a few edges after the reset input falls.
   localparam int RESET_GRACE = 8;
