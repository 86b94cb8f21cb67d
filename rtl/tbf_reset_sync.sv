module tbf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic rst_next_n
);

  logic [1:0] clear_stage;
  logic [1:0] hold_stage;

  // asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      clear_stage <= 2'b00;
    end else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // two plain flops so that assertion is timed too
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], clear_stage[1]};
  end

  assign rst_n = hold_stage[1] | scan_mode;

  // low in the cycle before rst_n asserts, so that a port can refuse a
  // transfer that the reset would undo at the next edge
  assign rst_next_n = hold_stage[0] | scan_mode;

endmodule
