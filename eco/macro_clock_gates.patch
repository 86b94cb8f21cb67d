diff --git a/rtl/tbf.sv b/rtl/tbf.sv
index 56f1414..b676691 100644
--- a/rtl/tbf.sv
+++ b/rtl/tbf.sv
@@ -144,6 +144,7 @@ module tbf #(
   tbf_input_buffer u_input_buffer (
     .clk           (clk_core),
     .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
     .carrier_valid (carrier_valid),
     .carrier_frame (carrier_frame),
     .carrier_i     (carrier_i),
@@ -175,6 +176,7 @@ module tbf #(
   tbf_reorder u_reorder (
     .clk         (clk_core),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .in_valid    (fft_valid),
     .in_first    (fft_first),
     .in_i        (fft_i),
diff --git a/rtl/tbf_input_buffer.sv b/rtl/tbf_input_buffer.sv
index 18798fa..32b6345 100644
--- a/rtl/tbf_input_buffer.sv
+++ b/rtl/tbf_input_buffer.sv
@@ -1,6 +1,7 @@
 module tbf_input_buffer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        carrier_valid,
   input  logic        carrier_frame,
   input  logic [11:0] carrier_i,
@@ -254,12 +255,13 @@ module tbf_input_buffer (
   /* verilator lint_on UNUSEDSIGNAL */
 
   tbf_sram_sp_256x64 u_ram (
-    .clk   (clk),
-    .ce    (ram_ce),
-    .we    (ram_we),
-    .addr  (ram_address),
-    .wdata ({8'd0, ram_wdata[47:24], 8'd0, ram_wdata[23:0]}),
-    .rdata (ram_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (ram_ce),
+    .we      (ram_we),
+    .addr    (ram_address),
+    .wdata   ({8'd0, ram_wdata[47:24], 8'd0, ram_wdata[23:0]}),
+    .rdata   (ram_rdata)
   );
 
   // read data registers
diff --git a/rtl/tbf_macro_clock_gate.sv b/rtl/tbf_macro_clock_gate.sv
new file mode 100644
index 0000000..836577b
--- /dev/null
+++ b/rtl/tbf_macro_clock_gate.sv
@@ -0,0 +1,16 @@
+module tbf_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gclk
+);
+
+  // ICGx1 drives a 25 fF macro clock pin far beyond the clock slew limit
+  ICGx8DC_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .GCLK (gclk)
+  );
+
+endmodule
diff --git a/rtl/tbf_reorder.sv b/rtl/tbf_reorder.sv
index 1570e32..7db6ce1 100644
--- a/rtl/tbf_reorder.sv
+++ b/rtl/tbf_reorder.sv
@@ -1,6 +1,7 @@
 module tbf_reorder (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        in_valid,
   input  logic        in_first,
   input  logic [15:0] in_i,
@@ -193,26 +194,28 @@ module tbf_reorder (
   logic [63:0] ram_rdata [2];
   logic [63:0] word_data [2];
 
-  tbf_sram_tp_128x64 u_ram0 (
-    .clk   (clk),
-    .ren   (ram_ren[0]),
-    .raddr (ram_raddr[0]),
-    .rdata (ram_rdata[0]),
-    .wen   (ram_wen[0]),
-    .waddr (ram_waddr[0]),
-    .wdata ({ram_wdata[0], ram_wdata[0]}),
-    .wmask ({{32{ram_whigh[0]}}, {32{~ram_whigh[0]}}})
+  tbf_sram_tp_128x64_gated u_ram0 (
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ren     (ram_ren[0]),
+    .raddr   (ram_raddr[0]),
+    .rdata   (ram_rdata[0]),
+    .wen     (ram_wen[0]),
+    .waddr   (ram_waddr[0]),
+    .wdata   ({ram_wdata[0], ram_wdata[0]}),
+    .wmask   ({{32{ram_whigh[0]}}, {32{~ram_whigh[0]}}})
   );
 
-  tbf_sram_tp_128x64 u_ram1 (
-    .clk   (clk),
-    .ren   (ram_ren[1]),
-    .raddr (ram_raddr[1]),
-    .rdata (ram_rdata[1]),
-    .wen   (ram_wen[1]),
-    .waddr (ram_waddr[1]),
-    .wdata ({ram_wdata[1], ram_wdata[1]}),
-    .wmask ({{32{ram_whigh[1]}}, {32{~ram_whigh[1]}}})
+  tbf_sram_tp_128x64_gated u_ram1 (
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ren     (ram_ren[1]),
+    .raddr   (ram_raddr[1]),
+    .rdata   (ram_rdata[1]),
+    .wen     (ram_wen[1]),
+    .waddr   (ram_waddr[1]),
+    .wdata   ({ram_wdata[1], ram_wdata[1]}),
+    .wmask   ({{32{ram_whigh[1]}}, {32{~ram_whigh[1]}}})
   );
 
   // read data registers
diff --git a/rtl/tbf_slope_table.sv b/rtl/tbf_slope_table.sv
index 639f5d1..92ea8d6 100644
--- a/rtl/tbf_slope_table.sv
+++ b/rtl/tbf_slope_table.sv
@@ -175,6 +175,7 @@ module tbf_slope_table #(
 
   tbf_sram_sp_64x256 u_ram (
     .clk(clk),
+    .scan_en(scan_en),
     .ce(ram_ce),
     .we(ram_we),
     .addr(ram_addr),
diff --git a/rtl/tbf_sram_sp_256x64.sv b/rtl/tbf_sram_sp_256x64.sv
index b37ab49..ce2239b 100644
--- a/rtl/tbf_sram_sp_256x64.sv
+++ b/rtl/tbf_sram_sp_256x64.sv
@@ -1,5 +1,6 @@
 module tbf_sram_sp_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -7,8 +8,18 @@ module tbf_sram_sp_256x64 (
   output logic [63:0] rdata
 );
 
-  fakeram_256x64 u_macro (
+  // macro clock, gated by the access enable
+  logic macro_clk;
+
+  tbf_macro_clock_gate u_clock_gate (
     .clk     (clk),
+    .enable  (ce),
+    .scan_en (scan_en),
+    .gclk    (macro_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff --git a/rtl/tbf_sram_sp_64x256.sv b/rtl/tbf_sram_sp_64x256.sv
index 1d456f3..e8a2736 100644
--- a/rtl/tbf_sram_sp_64x256.sv
+++ b/rtl/tbf_sram_sp_64x256.sv
@@ -1,5 +1,6 @@
 module tbf_sram_sp_64x256 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -7,8 +8,18 @@ module tbf_sram_sp_64x256 (
   output logic [255:0] rdata
 );
 
-  fakeram7_64x256 u_macro (
+  // macro clock, gated by the access enable
+  logic macro_clk;
+
+  tbf_macro_clock_gate u_clock_gate (
     .clk     (clk),
+    .enable  (ce),
+    .scan_en (scan_en),
+    .gclk    (macro_clk)
+  );
+
+  fakeram7_64x256 u_macro (
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff --git a/rtl/tbf_sram_tp_128x64_gated.sv b/rtl/tbf_sram_tp_128x64_gated.sv
new file mode 100644
index 0000000..3bb7da0
--- /dev/null
+++ b/rtl/tbf_sram_tp_128x64_gated.sv
@@ -0,0 +1,43 @@
+module tbf_sram_tp_128x64_gated (
+  input  logic        clk,
+  input  logic        scan_en,
+  input  logic        ren,
+  input  logic [6:0]  raddr,
+  output logic [63:0] rdata,
+  input  logic        wen,
+  input  logic [6:0]  waddr,
+  input  logic [63:0] wdata,
+  input  logic [63:0] wmask
+);
+
+  // each port's clock, gated by its own access enable
+  logic read_clk;
+  logic write_clk;
+
+  tbf_macro_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (ren),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  tbf_macro_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (wen),
+    .scan_en (scan_en),
+    .gclk    (write_clk)
+  );
+
+  fakeregfile_128x64 u_macro (
+    .rclk      (read_clk),
+    .wclk      (write_clk),
+    .ren_in    (ren),
+    .raddr_in  (raddr),
+    .rdata_out (rdata),
+    .wen_in    (wen),
+    .waddr_in  (waddr),
+    .wdata_in  (wdata),
+    .wmask_in  (wmask)
+  );
+
+endmodule
