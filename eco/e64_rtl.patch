64-entry derivative: RTL patch, applied after eco/revb_rtl.patch and eco/b1_rtl.patch
The top's entry count defaults to 64, since neither the design description nor the bench may set a
parameter. The ID register then reports 64, and entry numbers and transaction IDs stay 6 bits wide.
Timing fixes at 64 entries follow here, each with the placed path that called for it.

diff -ru a/rtl/store_mshr.sv b/rtl/store_mshr.sv
--- a/rtl/store_mshr.sv
+++ b/rtl/store_mshr.sv
@@ -1,7 +1,7 @@
 // Store MSHR unit
 
 module store_mshr #(
-  parameter int ENTRIES = 48
+  parameter int ENTRIES = 64
 ) (
   input  logic         clk,
   input  logic         cfg_clk,
