`timescale 1ns / 1ps

module scan_shift_tb;

  logic        clock = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  logic [7:0]  elem_valid;
  logic [7:0]  elem_frame;
  logic [95:0] elem_i;
  logic [95:0] elem_q;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [15:0] pattern [0:4095];
  string       pattern_file;
  int          cycles;
  int          first_read;

  // both clocks at 100 MHz, in phase
  always #5 clock = ~clock;

  tbf dut (
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .clk_apb       (clock),
    .rst_apb_n     (1'b1),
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
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // every scan flop's QN, in chain order
  scan_shift_probe probe ();

  // Outputs are sampled and inputs changed at the falling edge, half a period away from the shift.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) || cycles > 4096
        || !$value$plusargs("first_read=%d", first_read)) begin
      $display("SHIFT NO PATTERN");
      $finish;
    end
    $readmemh(pattern_file, pattern);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $display("SHIFT %0d %b", cycle, scan_out);
      if (cycle >= first_read) begin
        probe.show(cycle);
      end
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
