module tbf_core_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_started,
  input  logic        frame_dropped,
  input  logic        err_cadence,
  input  logic        err_missing,
  input  logic        err_rate,
  input  logic        active_bank,
  input  logic        swap_pending,
  input  logic        snapshot_arrived,
  output logic        snapshot_valid,
  output logic        in_reset,
  output logic [57:0] status
);

  localparam int RELEASE_CYCLES = 16;

  logic [15:0] frames_started;
  logic [15:0] frames_dropped;
  logic [7:0]  cadence_errors;
  logic [7:0]  missing_strobes;
  logic [7:0]  rate_errors;
  logic [4:0]  release_count;

  // frame counters wrap, error counters stop at 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_started <= '0;
      frames_dropped <= '0;
      cadence_errors <= '0;
      missing_strobes <= '0;
      rate_errors <= '0;
    end else begin
      if (frame_started) begin
        frames_started <= frames_started + 16'd1;
      end
      if (frame_dropped) begin
        frames_dropped <= frames_dropped + 16'd1;
      end
      if (err_cadence && cadence_errors != 8'hFF) begin
        cadence_errors <= cadence_errors + 8'd1;
      end
      if (err_missing && missing_strobes != 8'hFF) begin
        missing_strobes <= missing_strobes + 8'd1;
      end
      if (err_rate && rate_errors != 8'hFF) begin
        rate_errors <= rate_errors + 8'd1;
      end
    end
  end

  assign status = {rate_errors, missing_strobes, cadence_errors, frames_dropped, frames_started, swap_pending, active_bank};

  // configuration copy valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_arrived) begin
      snapshot_valid <= 1'b1;
    end
  end

  // the reset indication is held for RELEASE_CYCLES after release, so that a
  // reset of a few nanoseconds still spans three clk_apb periods and the APB
  // side is sure to see it and to drop its requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
      in_reset <= 1'b1;
    end else if (in_reset) begin
      release_count <= release_count + 5'd1;
      if (release_count == 5'(RELEASE_CYCLES - 1)) begin
        in_reset <= 1'b0;
      end
    end
  end

endmodule
