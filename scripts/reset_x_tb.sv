`timescale 1ns / 1ps

module reset_x_tb;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic [15:0] scan_out;
  logic [7:0]  elem_valid;
  logic [7:0]  elem_frame;
  logic [95:0] elem_i;
  logic [95:0] elem_q;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  always #0.5 clk_core = ~clk_core;
  always #2.5 clk_apb = ~clk_apb;

  tbf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .carrier_valid (1'b0),
    .carrier_frame (1'b0),
    .carrier_i     (12'd0),
    .carrier_q     (12'd0),
    .elem_valid    (elem_valid),
    .elem_frame    (elem_frame),
    .elem_i        (elem_i),
    .elem_q        (elem_q),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pprot     (3'd0),
    .apb_pstrb     (4'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int samples;
  int unknown_valid;
  int unknown_frame;
  int unknown_pready;
  int unknown_pslverr;

  // both resets
  initial begin
    #40 rst_core_n = 1'b1;
    #10 rst_apb_n = 1'b1;
  end

  // Sampling starts once both synchronizers have released, ten cycles of each clock after the pins.
  initial begin
    #100;
    repeat (2000) begin
      @(negedge clk_core);
      samples++;
      unknown_valid += $isunknown(elem_valid);
      unknown_frame += $isunknown(elem_frame);
      unknown_pready += $isunknown(apb_pready);
      unknown_pslverr += $isunknown(apb_pslverr);
    end
    $display("CONTROL elem_valid %0d %0d", unknown_valid, samples);
    $display("CONTROL elem_frame %0d %0d", unknown_frame, samples);
    $display("CONTROL apb_pready %0d %0d", unknown_pready, samples);
    $display("CONTROL apb_pslverr %0d %0d", unknown_pslverr, samples);
    $display("CONTROL DONE");
    $finish;
  end

endmodule
