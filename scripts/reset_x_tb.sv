`timescale 1ns / 1ps

module reset_x_tb;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n;
  logic        rst_apb_n;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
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
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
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

  localparam int PHASES = 9;
  localparam int GROUPS = 6;
  string phase_names [PHASES] = '{"core_alone_from_x", "apb_alone_from_x", "both_resets", "after_both_resets",
                                  "running", "core_reset", "after_core_reset", "apb_reset", "after_apb_reset"};
  string group_names [GROUPS] = '{"elem_valid", "elem_frame", "elem_data", "apb_pready", "apb_pslverr",
                                  "apb_prdata"};
  int phase;
  int samples [PHASES][GROUPS];
  int unknown [PHASES][GROUPS];
  int wrong [PHASES][GROUPS];

  // A domain's synchronized reset acts at the third rising edge of its clock after the pin falls.
  int  core_edges;
  int  apb_edges;
  bit  core_cleared;
  bit  apb_cleared;

  always @(posedge clk_core) begin
    core_edges = rst_core_n === 1'b0 ? core_edges + 1 : 0;
    core_cleared |= core_edges >= 3;
  end

  always @(posedge clk_apb) begin
    apb_edges = rst_apb_n === 1'b0 ? apb_edges + 1 : 0;
    apb_cleared |= apb_edges >= 3;
  end

  function automatic void count(int group, logic unknown_value, logic wrong_value);
    samples[phase][group]++;
    unknown[phase][group] += unknown_value;
    wrong[phase][group] += !unknown_value && wrong_value;
  endfunction

  // No port is ever enabled and only CONTROL is read, so the element ports and the read data stay low throughout.
  always @(negedge clk_core) begin
    if (core_cleared) begin
      count(0, $isunknown(elem_valid), elem_valid != '0);
      count(1, $isunknown(elem_frame), elem_frame != '0);
      count(2, $isunknown({elem_i, elem_q}), {elem_i, elem_q} != '0);
    end
  end

  always @(negedge clk_apb) begin
    if (apb_cleared) begin
      count(3, $isunknown(apb_pready), apb_edges >= 3 && apb_pready);
      count(4, $isunknown(apb_pslverr), apb_pready === 1'b1 && apb_pslverr);
      count(5, $isunknown(apb_prdata), apb_prdata != '0);
    end
  end

  // a CONTROL read whose setup cycle is the first clk_apb cycle after a pin rises
  task automatic read_control();
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_paddr = 12'h008;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    for (int waited = 0; waited < 64 && apb_pready !== 1'b1; waited++) begin
      @(negedge clk_apb);
    end
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Pins change 0.2 ns after a falling edge of clk_core, away from every rising edge of both clocks.
  initial begin
    string first;
    if (!$value$plusargs("first=%s", first) || (first != "core" && first != "apb")) begin
      $display("CONTROL NO START");
      $finish;
    end

    // one reset alone from X, then both
    phase = first == "core" ? 0 : 1;
    rst_core_n = first != "core";
    rst_apb_n = first != "apb";
    #40.2;
    phase = 2;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #30;
    phase = 3;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    fork
      read_control();
    join_none
    #100;
    phase = 4;
    #1000;

    // core reset alone
    phase = 5;
    rst_core_n = 1'b0;
    #20;
    phase = 6;
    rst_core_n = 1'b1;
    fork
      read_control();
    join_none
    #100;

    // APB reset alone
    phase = 7;
    rst_apb_n = 1'b0;
    #50;
    phase = 8;
    rst_apb_n = 1'b1;
    fork
      read_control();
    join_none
    #200;

    for (int p = 0; p < PHASES; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        $display("CONTROL %s %s %0d %0d %0d", phase_names[p], group_names[g], unknown[p][g], wrong[p][g],
                 samples[p][g]);
      end
    end
    $display("CONTROL DONE");
    $finish;
  end

endmodule
