--- a/rtl/tas_ahb_slave.sv
+++ b/rtl/tas_ahb_slave.sv
@@ -50,7 +50,7 @@
   localparam logic [7:0] SECTOR_WORD = 8'h60;     // 8 words a sector, 5 used
   localparam logic [7:0] TRACK_WORD = 8'h80;      // 5 words
 
-  localparam logic [31:0] ID_VALUE = 32'h7A50_0102;
+  localparam logic [31:0] ID_VALUE = 32'h7A50_0104;
   localparam logic [2:0] SIZE_WORD = 3'b010;
 
   typedef enum logic [1:0] {
