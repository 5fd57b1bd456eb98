Revision D: each memory clock pin runs only in the cycles whose edge the memory acts on. The bank
wrapper gates wclk by wen (the C6 write register's enable) and rclk by ren (the store's read enable
for the bank), the rate memory wrapper gates clk by ce, each through the project's clock gate with
its test enable on scan_en. The memory samples the same enables at the same edge, so its state and
read data do not change. Assertions in the wrappers hold each pin to its enable in functional
cycles. The bank's write-conflict assertion is judged only once the synchronized reset is known to
have passed. Applied after revision C's patch.

--- a/rtl/cpr_bank.sv
+++ b/rtl/cpr_bank.sv
@@ -77,6 +77,7 @@
   cpr_sram_tile u_sram (
     .rclk  (clk),
     .wclk  (clk),
+    .scan_en (scan_en),
     .ren   (rd_en),
     .wen   (wen_q),
     .raddr (rd_addr),
@@ -98,7 +99,8 @@
     rd_data <= sram_rdata;
   end
 
-  // the store writes only while the pipeline is idle
-  assert property (@(posedge clk) disable iff (!rst_n) !(in_wen & clr_wen));
+  // the store writes only while the pipeline is idle; judged once the synchronized reset has
+  // passed, so a reset still unknown at the first edges of a four-state run is not taken for one
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_wen & clr_wen));
 
 endmodule
--- a/rtl/cpr_sram_rate.sv
+++ b/rtl/cpr_sram_rate.sv
@@ -1,5 +1,6 @@
 module cpr_sram_rate (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -7,8 +8,20 @@
   output logic [31:0] rdata
 );
 
-  fakeram7_256x32 u_macro (
+  logic clk_gated;
+
+  // The clock pin runs only in the cycles whose edge the memory acts on, when ce is high. The
+  // memory samples the same enable at the same edge, so its state and read data are those of
+  // the free-running clock. Scan shift opens the gate, as the other gates do.
+  cpr_icg u_clk_icg (
     .clk     (clk),
+    .en      (ce),
+    .test_en (scan_en),
+    .gclk    (clk_gated)
+  );
+
+  fakeram7_256x32 u_macro (
+    .clk     (clk_gated),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -16,4 +29,10 @@
     .rd_out  (rdata)
   );
 
+  // gated clock, judged as in the bank memory's wrapper
+  assert property (@(clk) clk && $past(!scan_en && ce) |-> $rose(clk_gated))
+    else $error("clk did not rise at an edge with ce high");
+  assert property (@(clk) clk && $past(!scan_en && !ce) |-> !clk_gated)
+    else $error("clk rose at an edge with ce low");
+
 endmodule
--- a/rtl/cpr_sram_tile.sv
+++ b/rtl/cpr_sram_tile.sv
@@ -1,6 +1,7 @@
 module cpr_sram_tile (
   input  logic        rclk,
   input  logic        wclk,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic        wen,
   input  logic [6:0]  raddr,
@@ -10,9 +11,30 @@
   output logic [63:0] rdata
 );
 
+  logic wclk_gated;
+  logic rclk_gated;
+
+  // Each clock pin runs only in the cycles whose edge the memory acts on: the write clock when
+  // wen is high, the read clock when ren is high. The memory samples the same enables at the
+  // same edge, so its state and read data are those of the free-running clocks. Scan shift
+  // opens both gates, as the other gates do.
+  cpr_icg u_wclk_icg (
+    .clk     (wclk),
+    .en      (wen),
+    .test_en (scan_en),
+    .gclk    (wclk_gated)
+  );
+
+  cpr_icg u_rclk_icg (
+    .clk     (rclk),
+    .en      (ren),
+    .test_en (scan_en),
+    .gclk    (rclk_gated)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (rclk),
-    .wclk      (wclk),
+    .rclk      (rclk_gated),
+    .wclk      (wclk_gated),
     .ren_in    (ren),
     .wen_in    (wen),
     .raddr_in  (raddr),
@@ -22,4 +44,17 @@
     .rdata_out (rdata)
   );
 
+  // gated clocks
+  // Each property is judged at the falling edge of the free-running clock, from the enable
+  // sampled at the rising edge before it and the gated pin's level in the high phase. An
+  // unknown enable, before the reset has passed, makes the antecedent false.
+  assert property (@(wclk) wclk && $past(!scan_en && wen) |-> $rose(wclk_gated))
+    else $error("wclk did not rise at an edge with wen high");
+  assert property (@(wclk) wclk && $past(!scan_en && !wen) |-> !wclk_gated)
+    else $error("wclk rose at an edge with wen low");
+  assert property (@(rclk) rclk && $past(!scan_en && ren) |-> $rose(rclk_gated))
+    else $error("rclk did not rise at an edge with ren high");
+  assert property (@(rclk) rclk && $past(!scan_en && !ren) |-> !rclk_gated)
+    else $error("rclk rose at an edge with ren low");
+
 endmodule
--- a/rtl/idrija_cpr.sv
+++ b/rtl/idrija_cpr.sv
@@ -252,6 +252,7 @@
   for (genvar m = 0; m < 2; m++) begin : g_rate_mem
     cpr_sram_rate u_mem (
       .clk   (gpu_clk),
+      .scan_en (scan_en),
       .ce    (rate_mem_ce[m]),
       .we    (rate_mem_we[m]),
       .addr  (rate_mem_addr[8*m +: 8]),
