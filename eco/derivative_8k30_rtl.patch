--- a/rtl/kimberley_hse.sv
+++ b/rtl/kimberley_hse.sv
@@ -1,5 +1,5 @@
 module kimberley_hse #(
-  parameter int ENGINES = 4
+  parameter int ENGINES = 2
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
