--- a/design.json
+++ c/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/cwb_code_pkg.sv",
     "rtl/lib/cwb_clock_gate.sv",
+    "rtl/lib/cwb_clock_gate_inverted.sv",
     "rtl/lib/cwb_reset_sync.sv",
     "rtl/lib/cwb_sync.sv",
     "rtl/lib/sram_256x128.sv",
@@ -77,9 +78,11 @@
       "rtl/models/BUFx12f_ASAP7_75t_SL.v",
       "rtl/models/BUFx4_ASAP7_75t_SL.v",
       "rtl/models/BUFx8_ASAP7_75t_SL.v",
+      "rtl/models/DLLx1_ASAP7_75t_SL.v",
       "rtl/models/DFFHQNx2_ASAP7_75t_SL.v",
       "rtl/models/ICGx2_ASAP7_75t_SL.v",
-      "rtl/models/OR3x4_ASAP7_75t_SL.v",
+      "rtl/models/NAND2x2_ASAP7_75t_SL.v",
+      "rtl/models/NAND3x2_ASAP7_75t_SL.v",
       "rtl/models/fakeram7_256x32.v",
       "rtl/models/fakeram_256x128.v",
       "rtl/models/fakeram_256x64.v",
--- a/rtl/cwb_clock_leg.sv
+++ c/rtl/cwb_clock_leg.sv
@@ -7,7 +7,7 @@
   input  logic other_enable,
   input  logic clk_rst_n,
   input  logic test_mode,
-  output logic gclk,
+  output logic gclk_n,
   output logic enable,
   output logic stopping
 );
@@ -68,12 +68,11 @@
   end
 
   // The gate's latch takes a new enable while clk is low, so the leg starts
-  // and stops on whole pulses.
-  cwb_clock_gate u_gate (
-    .clk         (clk),
-    .enable      (enable),
-    .test_enable (1'b0),
-    .gclk        (gclk)
+  // and stops on whole pulses. The gate's output is inverted for the mux's NAND join.
+  cwb_clock_gate_inverted u_gate (
+    .clk    (clk),
+    .enable (enable),
+    .gclk_n (gclk_n)
   );
 
   // The stop notice is a flop of its own, high for the two cycles before the
--- a/rtl/cwb_glitch_free_mux.sv
+++ c/rtl/cwb_glitch_free_mux.sv
@@ -12,9 +12,9 @@
 );
 
   logic full_enable;
-  logic full_gclk;
-  logic red_gclk;
-  logic scan_gclk;
+  logic full_gclk_n;
+  logic red_gclk_n;
+  logic scan_gclk_n;
   logic joined;
 
   // functional legs
@@ -26,7 +26,7 @@
     .other_enable (red_enable),
     .clk_rst_n    (clk_rst_n),
     .test_mode    (test_mode),
-    .gclk         (full_gclk),
+    .gclk_n       (full_gclk_n),
     .enable       (full_enable),
     .stopping     (full_stopping)
   );
@@ -39,25 +39,26 @@
     .other_enable (full_enable),
     .clk_rst_n    (clk_rst_n),
     .test_mode    (test_mode),
-    .gclk         (red_gclk),
+    .gclk_n       (red_gclk_n),
     .enable       (red_enable),
     .stopping     (red_stopping)
   );
 
   // Shift is entered and left with clk_rst_n asserted and clk_scan low, so the
   // scan leg needs no handshake with the functional legs.
-  cwb_clock_gate u_scan_gate (
-    .clk         (clk_scan),
-    .enable      (test_mode),
-    .test_enable (1'b0),
-    .gclk        (scan_gclk)
+  cwb_clock_gate_inverted u_scan_gate (
+    .clk    (clk_scan),
+    .enable (test_mode),
+    .gclk_n (scan_gclk_n)
   );
 
-  // join and drive
-  OR3x4_ASAP7_75t_SL u_join (
-    .A (full_gclk),
-    .B (red_gclk),
-    .C (scan_gclk),
+  // Each leg comes inverted from its gate, so that the NAND join makes their OR. Every clock edge then
+  // passes one rising and one falling output on its way to the mux output. An OR cell has a series
+  // PMOS stack on the falling edge alone, which shortens the low phase of clk_full.
+  NAND3x2_ASAP7_75t_SL u_join (
+    .A (full_gclk_n),
+    .B (red_gclk_n),
+    .C (scan_gclk_n),
     .Y (joined)
   );
 
--- a/rtl/lib/cwb_clock_gate_inverted.sv
+++ c/rtl/lib/cwb_clock_gate_inverted.sv
@@ -0,0 +1,23 @@
+module cwb_clock_gate_inverted (
+  input  logic clk,
+  input  logic enable,
+  output logic gclk_n
+);
+
+  logic enable_latched;
+
+  // The latch is open while clk is low, so the NAND passes whole high phases, inverted. Its single
+  // PMOS pull-up carries the falling clock edge as the join's carries the rising one.
+  DLLx1_ASAP7_75t_SL u_latch (
+    .CLK (clk),
+    .D   (enable),
+    .Q   (enable_latched)
+  );
+
+  NAND2x2_ASAP7_75t_SL u_nand (
+    .A (clk),
+    .B (enable_latched),
+    .Y (gclk_n)
+  );
+
+endmodule
--- a/rtl/models/DLLx1_ASAP7_75t_SL.v
+++ c/rtl/models/DLLx1_ASAP7_75t_SL.v
@@ -0,0 +1,20 @@
+module DLLx1_ASAP7_75t_SL (
+  Q,
+  D,
+  CLK
+);
+
+  output Q;
+  input  D;
+  input  CLK;
+
+  reg Q;
+
+  // open while CLK is low
+  always @(*) begin
+    if (!CLK) begin
+      Q = D;
+    end
+  end
+
+endmodule
--- a/rtl/models/NAND2x2_ASAP7_75t_SL.v
+++ c/rtl/models/NAND2x2_ASAP7_75t_SL.v
@@ -0,0 +1,13 @@
+module NAND2x2_ASAP7_75t_SL (
+  Y,
+  A,
+  B
+);
+
+  output Y;
+  input  A;
+  input  B;
+
+  assign Y = ~(A & B);
+
+endmodule
--- a/rtl/models/NAND3x2_ASAP7_75t_SL.v
+++ c/rtl/models/NAND3x2_ASAP7_75t_SL.v
@@ -0,0 +1,15 @@
+module NAND3x2_ASAP7_75t_SL (
+  Y,
+  A,
+  B,
+  C
+);
+
+  output Y;
+  input  A;
+  input  B;
+  input  C;
+
+  assign Y = ~(A & B & C);
+
+endmodule
--- a/tests/mode_switch/files.f
+++ c/tests/mode_switch/files.f
@@ -2,12 +2,15 @@
 rtl/lib/cwb_sync.sv
 rtl/lib/cwb_reset_sync.sv
 rtl/lib/cwb_clock_gate.sv
+rtl/lib/cwb_clock_gate_inverted.sv
 rtl/cwb_clock_leg.sv
 rtl/cwb_glitch_free_mux.sv
 rtl/cwb_clock_divider.sv
 rtl/cwb_clock_reset.sv
 rtl/models/ICGx2_ASAP7_75t_SL.v
-rtl/models/OR3x4_ASAP7_75t_SL.v
+rtl/models/NAND2x2_ASAP7_75t_SL.v
+rtl/models/DLLx1_ASAP7_75t_SL.v
+rtl/models/NAND3x2_ASAP7_75t_SL.v
 rtl/models/AO21x2_ASAP7_75t_SL.v
 rtl/models/DFFHQNx2_ASAP7_75t_SL.v
 rtl/models/BUFx4_ASAP7_75t_SL.v
