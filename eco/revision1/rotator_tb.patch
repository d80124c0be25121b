--- a/tb/rotator_tb.sv
+++ b/tb/rotator_tb.sv
@@ -2110,7 +2110,8 @@
       write_register(ADDRESS_BIST_FAIL, 16'hFFFF);
       write_register(ADDRESS_STATUS, 16'hFFFF);
       write_register(ADDRESS_OVERFLOW_BAND, 16'hFFFF);
-      write_register(7'h0C, 16'hFFFF);
+      write_register(ADDRESS_REVISION, 16'hFFFF);
+      write_register(7'h0D, 16'hFFFF);
       write_register(7'h7F, 16'hFFFF);
       expect_register(ADDRESS_ID, ID_VALUE, 16'hFFFF, "ID after a write");
       expect_register(ADDRESS_DEPTH, 16'(ACTIVE_DEPTH), 16'hFFFF, "DEPTH after a write");
@@ -2118,9 +2119,10 @@
       expect_register(ADDRESS_BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL after a write");
       expect_register(ADDRESS_STATUS, 16'h0000, 16'hFFFF, "STATUS after a write");
       expect_register(ADDRESS_OVERFLOW_BAND, 16'h0000, 16'hFFFF, "OVERFLOW_BAND after a write");
-      expect_register(7'h0C, 16'h0000, 16'hFFFF, "unused address");
-      expect_register(7'h40, 16'h0000, 16'hFFFF, "unused address");
-      expect_register(7'h7F, 16'h0000, 16'hFFFF, "unused address");
+      expect_register(ADDRESS_REVISION, REVISION_VALUE, 16'hFFFF, "REVISION after a write");
+      for (int address = 'h0D; address <= 'h7F; address++) begin
+        expect_register(7'(address), 16'h0000, 16'hFFFF, "unused address");
+      end
       expect_register(ADDRESS_FLAGS, 16'h0000, 16'hFFFF, "FLAGS after the writes");
 
       // Short and long frames
