--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "rtl/models/BUFx8_ASAP7_75t_SL.v",
       "rtl/models/DFFHQNx2_ASAP7_75t_SL.v",
       "rtl/models/ICGx2_ASAP7_75t_SL.v",
-      "rtl/models/OR3x4_ASAP7_75t_SL.v",
+      "rtl/models/INVx2_ASAP7_75t_SL.v",
+      "rtl/models/NAND3x2_ASAP7_75t_SL.v",
       "rtl/models/fakeram7_256x32.v",
       "rtl/models/fakeram_256x128.v",
       "rtl/models/fakeram_256x64.v",
--- a/rtl/cwb_glitch_free_mux.sv
+++ b/rtl/cwb_glitch_free_mux.sv
@@ -15,6 +15,9 @@
   logic full_gclk;
   logic red_gclk;
   logic scan_gclk;
+  logic full_gclk_n;
+  logic red_gclk_n;
+  logic scan_gclk_n;
   logic joined;
 
   // functional legs
@@ -53,11 +56,29 @@
     .gclk        (scan_gclk)
   );
 
-  // join and drive
-  OR3x4_ASAP7_75t_SL u_join (
+  // Each leg is inverted and the legs are joined by a NAND, so that every clock edge passes one rising
+  // and one falling output on its way to the mux output. An OR cell has a series PMOS stack on the
+  // falling edge alone, which shortens the low phase of clk_full.
+  INVx2_ASAP7_75t_SL u_full_inverter (
     .A (full_gclk),
-    .B (red_gclk),
-    .C (scan_gclk),
+    .Y (full_gclk_n)
+  );
+
+  INVx2_ASAP7_75t_SL u_red_inverter (
+    .A (red_gclk),
+    .Y (red_gclk_n)
+  );
+
+  INVx2_ASAP7_75t_SL u_scan_inverter (
+    .A (scan_gclk),
+    .Y (scan_gclk_n)
+  );
+
+  // join and drive
+  NAND3x2_ASAP7_75t_SL u_join (
+    .A (full_gclk_n),
+    .B (red_gclk_n),
+    .C (scan_gclk_n),
     .Y (joined)
   );
 
--- a/rtl/models/INVx2_ASAP7_75t_SL.v
+++ b/rtl/models/INVx2_ASAP7_75t_SL.v
@@ -0,0 +1,11 @@
+module INVx2_ASAP7_75t_SL (
+  Y,
+  A
+);
+
+  output Y;
+  input  A;
+
+  assign Y = ~A;
+
+endmodule
--- a/rtl/models/NAND3x2_ASAP7_75t_SL.v
+++ b/rtl/models/NAND3x2_ASAP7_75t_SL.v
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
+++ b/tests/mode_switch/files.f
@@ -7,7 +7,8 @@
 rtl/cwb_clock_divider.sv
 rtl/cwb_clock_reset.sv
 rtl/models/ICGx2_ASAP7_75t_SL.v
-rtl/models/OR3x4_ASAP7_75t_SL.v
+rtl/models/INVx2_ASAP7_75t_SL.v
+rtl/models/NAND3x2_ASAP7_75t_SL.v
 rtl/models/AO21x2_ASAP7_75t_SL.v
 rtl/models/DFFHQNx2_ASAP7_75t_SL.v
 rtl/models/BUFx4_ASAP7_75t_SL.v
