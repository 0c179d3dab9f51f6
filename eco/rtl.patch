--- a/rtl/tas_ahb_slave.sv
+++ b/rtl/tas_ahb_slave.sv
@@ -50,7 +50,7 @@
   localparam logic [7:0] SECTOR_WORD = 8'h60;     // 8 words a sector, 5 used
   localparam logic [7:0] TRACK_WORD = 8'h80;      // 5 words
 
-  localparam logic [31:0] ID_VALUE = 32'h7A50_0100;
+  localparam logic [31:0] ID_VALUE = 32'h7A50_0101;
   localparam logic [2:0] SIZE_WORD = 3'b010;
 
   typedef enum logic [1:0] {
--- a/rtl/tas_counter_bank.sv
+++ b/rtl/tas_counter_bank.sv
@@ -248,6 +248,19 @@
     end
   end
 
+  // TRACK-BUFFER FULL FLAG
+  // The level never exceeds the buffer's 1,024 tracks, so its bit 10 is set exactly while
+  // the buffer is full. A full buffer in the cycle of a clear sets the flag all the same.
+  logic full_seen;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      full_seen <= 1'b0;
+    end else begin
+      full_seen <= track_level[10] | (full_seen & ~clear_counters);
+    end
+  end
+
   // LINK COUNTER SELECT
   // The link counters sit in the strip by the hit ports, so their select is registered there
   // and only one word crosses the die. The snapshot waits a cycle for it.
@@ -290,7 +303,7 @@
       read_data = read_data | silent;
     end
     if (read_address == TRACK_LEVEL_WORD) begin
-      read_data = read_data | 32'(level);
+      read_data = read_data | {full_seen, 20'd0, level};
     end
   end
 
--- a/rtl/tas_pkg.sv
+++ b/rtl/tas_pkg.sv
@@ -32,7 +32,7 @@
 
   // REGISTER DEFAULTS
   localparam logic [31:0] LINK_ENABLE_RESET = '1;
-  localparam logic [15:0] LINK_TIMEOUT_RESET = 16'd1024;
+  localparam logic [15:0] LINK_TIMEOUT_RESET = 16'd4096;
 
   typedef logic [TIME_BITS-1:0] time_t;
 
