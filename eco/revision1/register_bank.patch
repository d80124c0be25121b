--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -56,8 +56,10 @@
   localparam logic [6:0] BIST_FAIL_ADDRESS = 7'h09;
   localparam logic [6:0] DEPTH_ADDRESS = 7'h0A;
   localparam logic [6:0] OVERFLOW_BAND_ADDRESS = 7'h0B;
+  localparam logic [6:0] REVISION_ADDRESS = 7'h0C;
 
   localparam logic [15:0] ID_VALUE = 16'h5254;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam logic [5:0] IRQ_ENABLE_RESET = 6'h03;
 
   logic        request_synchronized;
@@ -305,6 +307,7 @@
       BIST_FAIL_ADDRESS: read_data = {4'b0, bist_fail_snapshot};
       DEPTH_ADDRESS: read_data = 16'(ACTIVE_DEPTH);
       OVERFLOW_BAND_ADDRESS: read_data = {8'b0, overflow_band_snapshot};
+      REVISION_ADDRESS: read_data = {12'b0, REVISION};
       default: read_data = '0;
     endcase
   end
