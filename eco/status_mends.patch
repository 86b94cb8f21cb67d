diff --git a/rtl/tbf.sv b/rtl/tbf.sv
index b676691..2f3914c 100644
--- a/rtl/tbf.sv
+++ b/rtl/tbf.sv
@@ -37,6 +37,8 @@ module tbf #(
 
   logic                        core_rst_n;
   logic                        apb_rst_n;
+  logic                        apb_rst_next_n;
+  logic                        unused_core_rst_next_n;
 
   logic                        smp_valid;
   logic                        smp_first;
@@ -130,14 +132,16 @@ module tbf #(
     .clk         (clk_core),
     .rst_async_n (rst_core_n),
     .scan_mode   (scan_mode),
-    .rst_n       (core_rst_n)
+    .rst_n       (core_rst_n),
+    .rst_next_n  (unused_core_rst_next_n)
   );
 
   tbf_reset_sync u_reset_apb (
     .clk         (clk_apb),
     .rst_async_n (rst_apb_n),
     .scan_mode   (scan_mode),
-    .rst_n       (apb_rst_n)
+    .rst_n       (apb_rst_n),
+    .rst_next_n  (apb_rst_next_n)
   );
 
   // sample path
@@ -275,6 +279,7 @@ module tbf #(
   tbf_apb u_apb (
     .clk              (clk_apb),
     .rst_n            (apb_rst_n),
+    .rst_next_n       (apb_rst_next_n),
     .psel             (apb_psel),
     .pwrite           (apb_pwrite),
     .paddr            (apb_paddr[11:2]),
@@ -382,13 +387,15 @@ module tbf #(
     .receive_answer ({access_error, access_rdata})
   );
 
+  // a status copy waits out the in-reset flag, which holds the request low
+  // long enough for the APB side to see it fall before new data go out
   tbf_cdc_handshake #(
     .REQUEST_WIDTH (58),
     .FLUSH_STALE   (1'b1)
   ) u_status_cdc (
     .clk_send       (clk_core),
     .rst_send_n     (core_rst_n),
-    .send_start     (1'b1),
+    .send_start     (!core_in_reset),
     .send_abort     (1'b0),
     .send_data      (core_status),
     .send_ready     (unused_status_ready),
diff --git a/rtl/tbf_apb.sv b/rtl/tbf_apb.sv
index 66cf8c3..2bf8837 100644
--- a/rtl/tbf_apb.sv
+++ b/rtl/tbf_apb.sv
@@ -1,6 +1,7 @@
 module tbf_apb (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_next_n,
   input  logic        psel,
   input  logic        pwrite,
   input  logic [11:2] paddr,
@@ -30,8 +31,10 @@ module tbf_apb (
   logic slope_wait;
   logic slope_sent;
 
+  // nothing is taken at the edge at which the reset asserts
+  assign start = psel && !pready && !slope_wait && rst_next_n;
+
   // address decode
-  assign start = psel && !pready && !slope_wait;
   assign slope_hit = paddr[11];
   assign local_hit = !paddr[11] && paddr[10:5] == 6'd0;
   assign strobe_error = pwrite && pstrb != 4'hF;
@@ -42,7 +45,7 @@ module tbf_apb (
 
   // slope request: write, bank, group, lane, entry
   assign slope_request = {pwrite, paddr[10:2], pwdata};
-  assign slope_start = slope_wait && !slope_sent && slope_ready && !snapshot_pending && !core_in_reset;
+  assign slope_start = slope_wait && !slope_sent && slope_ready && !snapshot_pending && !core_in_reset && rst_next_n;
 
   // a transfer is taken on psel alone: in its setup phase, or in its access
   // phase when the setup phase fell inside reset. pready then rises in the
diff --git a/rtl/tbf_cdc_handshake.sv b/rtl/tbf_cdc_handshake.sv
index 554d1eb..c015e3e 100644
--- a/rtl/tbf_cdc_handshake.sv
+++ b/rtl/tbf_cdc_handshake.sv
@@ -131,6 +131,9 @@ module tbf_cdc_handshake #(
     end
   end
 
+  // the sender may change its data only while the receiver sees the request low
+  request_data_held : assert property (@(posedge clk_receive) disable iff (!rst_receive_n) request_sync |-> $stable(request_data));
+
   // answer held by the receiver while acknowledge is high
   if (ANSWERED) begin : answer
     logic [ANSWER_WIDTH-1:0] answer_data;
diff --git a/rtl/tbf_reset_sync.sv b/rtl/tbf_reset_sync.sv
index 4b5ad34..b8432c4 100644
--- a/rtl/tbf_reset_sync.sv
+++ b/rtl/tbf_reset_sync.sv
@@ -2,7 +2,8 @@ module tbf_reset_sync (
   input  logic clk,
   input  logic rst_async_n,
   input  logic scan_mode,
-  output logic rst_n
+  output logic rst_n,
+  output logic rst_next_n
 );
 
   logic [1:0] clear_stage;
@@ -24,4 +25,8 @@ module tbf_reset_sync (
 
   assign rst_n = hold_stage[1] | scan_mode;
 
+  // low in the cycle before rst_n asserts, so that a port can refuse a
+  // transfer that the reset would undo at the next edge
+  assign rst_next_n = hold_stage[0] | scan_mode;
+
 endmodule
diff --git a/rtl/tbf_slope_table.sv b/rtl/tbf_slope_table.sv
index 92ea8d6..5c315c2 100644
--- a/rtl/tbf_slope_table.sv
+++ b/rtl/tbf_slope_table.sv
@@ -27,7 +27,12 @@ module tbf_slope_table #(
   localparam int USED = 24 * LANES;
 
   // committed bank
+  // swap_pending compares against the bank committed at the same edge, so that
+  // the pair never shows a state that the core did not hold
   logic snapshot_seen;
+  logic bank_next;
+
+  assign bank_next = group_read && group_first ? bank_request : active_bank;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -35,10 +40,8 @@ module tbf_slope_table #(
       swap_pending <= 1'b0;
       snapshot_seen <= 1'b0;
     end else begin
-      if (group_read && group_first) begin
-        active_bank <= bank_request;
-      end
-      swap_pending <= bank_request != active_bank;
+      active_bank <= bank_next;
+      swap_pending <= bank_request != bank_next;
       snapshot_seen <= snapshot_seen | snapshot_valid;
     end
   end
