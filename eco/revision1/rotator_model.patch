--- a/model/rotator_model.sv
+++ b/model/rotator_model.sv
@@ -17,9 +17,11 @@
   localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h09;
   localparam logic [6:0] ADDRESS_DEPTH = 7'h0A;
   localparam logic [6:0] ADDRESS_OVERFLOW_BAND = 7'h0B;
+  localparam logic [6:0] ADDRESS_REVISION = 7'h0C;
 
   // Register values and fields
   localparam logic [15:0] ID_VALUE = 16'h5254;
+  localparam logic [15:0] REVISION_VALUE = 16'h0001;
   localparam logic [15:0] ROWS_RESET = 16'd1024;
   localparam logic [15:0] WIDTH_RESET = 16'd16384;
   localparam logic [15:0] IRQ_ENABLE_RESET = 16'h0003;
