--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -8,8 +8,21 @@
   output logic [127:0] rdata
 );
 
+  // CLOCK GATE
+  // The macro's view charges every clock edge, read or not, so its clock runs
+  // only in the cycles of an access. The output holds in the others, as it
+  // does with ce low. The macro is not scanned, so shift leaves the gate to ce.
+  logic gated_clk;
+
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (1'b0),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/sram_256x256.sv
+++ b/rtl/sram_256x256.sv
@@ -8,8 +8,21 @@
   output logic [255:0] rdata
 );
 
+  // CLOCK GATE
+  // The macro's view charges every clock edge, read or not, so its clock runs
+  // only in the cycles of an access. The output holds in the others, as it
+  // does with ce low. The macro is not scanned, so shift leaves the gate to ce.
+  logic gated_clk;
+
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (1'b0),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram7_256x256 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -8,8 +8,21 @@
   output logic [63:0] rdata
 );
 
+  // CLOCK GATE
+  // The macro's view charges every clock edge, read or not, so its clock runs
+  // only in the cycles of an access. The output holds in the others, as it
+  // does with ce low. The macro is not scanned, so shift leaves the gate to ce.
+  logic gated_clk;
+
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (1'b0),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
