diff -ruN a/rtl/tbf_core_status.sv b/rtl/tbf_core_status.sv
--- a/rtl/tbf_core_status.sv
+++ b/rtl/tbf_core_status.sv
@@ -23,7 +23,7 @@
   logic [7:0]  rate_errors;
   logic [4:0]  release_count;
 
-  // frame and error counters
+  // frame counters wrap, error counters stop at 255
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       frames_started <= '0;
@@ -38,13 +38,13 @@
       if (frame_dropped) begin
         frames_dropped <= frames_dropped + 16'd1;
       end
-      if (err_cadence) begin
+      if (err_cadence && cadence_errors != 8'hFF) begin
         cadence_errors <= cadence_errors + 8'd1;
       end
-      if (err_missing) begin
+      if (err_missing && missing_strobes != 8'hFF) begin
         missing_strobes <= missing_strobes + 8'd1;
       end
-      if (err_rate) begin
+      if (err_rate && rate_errors != 8'hFF) begin
         rate_errors <= rate_errors + 8'd1;
       end
     end
diff -ruN a/rtl/tbf_regs.sv b/rtl/tbf_regs.sv
--- a/rtl/tbf_regs.sv
+++ b/rtl/tbf_regs.sv
@@ -127,7 +127,7 @@
   // read data
   always_comb begin
     case (index)
-      ID: read_data = 32'h5442_4602;
+      ID: read_data = 32'h5442_4603;
       CONFIG: read_data = {24'd0, 4'(PORTS), 4'(LANES)};
       CONTROL: read_data = {22'd0, control};
       MAP: read_data = map;
