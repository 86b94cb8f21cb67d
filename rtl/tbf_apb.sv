module tbf_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_next_n,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [3:0]  pstrb,
  input  logic [23:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        register_select,
  output logic [2:0]  register_index,
  input  logic        register_error,
  input  logic [31:0] register_data,
  input  logic        core_in_reset,
  input  logic        snapshot_pending,
  input  logic        slope_ready,
  output logic        slope_start,
  output logic [33:0] slope_request,
  input  logic        slope_done,
  input  logic [24:0] slope_answer
);

  logic start;
  logic slope_hit;
  logic local_hit;
  logic strobe_error;
  logic local_error;
  logic slope_wait;
  logic slope_sent;

  // nothing is taken or answered at the edge at which the reset asserts
  assign start = psel && !pready && !slope_wait && rst_next_n;

  // address decode
  assign slope_hit = paddr[11];
  assign local_hit = !paddr[11] && paddr[10:5] == 6'd0;
  assign strobe_error = pwrite && pstrb != 4'hF;

  assign register_select = start && local_hit && !strobe_error;
  assign register_index = paddr[4:2];
  assign local_error = strobe_error || !slope_hit && !local_hit || local_hit && register_error || slope_hit && core_in_reset;

  // slope request: write, bank, group, lane, entry
  assign slope_request = {pwrite, paddr[10:2], pwdata};
  assign slope_start = slope_wait && !slope_sent && slope_ready && !snapshot_pending && !core_in_reset && rst_next_n;

  // a transfer is taken on psel alone: in its setup phase, or in its access
  // phase when the setup phase fell inside reset. pready then rises in the
  // next cycle, and every output stays a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      slope_wait <= 1'b0;
      slope_sent <= 1'b0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (start) begin
      if (slope_hit && !strobe_error && !core_in_reset) begin
        slope_wait <= 1'b1;
      end else begin
        pready <= 1'b1;
        pslverr <= local_error;
        if (local_hit && !pwrite && !register_error) begin
          prdata <= register_data;
        end
      end
    end else if (slope_wait && rst_next_n) begin
      if (core_in_reset) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        slope_wait <= 1'b0;
        slope_sent <= 1'b0;
      end else if (slope_done) begin
        pready <= 1'b1;
        pslverr <= slope_answer[24];
        if (!pwrite && !slope_answer[24]) begin
          prdata <= {8'd0, slope_answer[23:0]};
        end
        slope_wait <= 1'b0;
        slope_sent <= 1'b0;
      end else if (slope_start) begin
        slope_sent <= 1'b1;
      end
    end
  end

endmodule
