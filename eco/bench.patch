--- a/tb/tas_tb_pkg.sv
+++ b/tb/tas_tb_pkg.sv
@@ -13,7 +13,7 @@
   localparam int SEGMENTS = 64;
 
   // The bench runs from the project's root.
-  localparam string CASES = "tests/cases";
+  localparam string CASES = "build/release_1_4/src/tests/cases";
 
   // Runs with a seed read CASES/NAME_SEED.*, others CASES/NAME.*.
   function automatic string case_prefix();
