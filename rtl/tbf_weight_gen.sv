module tbf_weight_gen #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ahead_valid,
  input  logic                  ahead_first,
  input  logic [7:0]            ahead_index,
  input  logic                  bank_request,
  input  logic                  snapshot_valid,
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic                  access_bank,
  input  logic [3:0]            access_group,
  input  logic [3:0]            access_lane,
  input  logic [23:0]           access_wdata,
  output logic                  access_done,
  output logic [23:0]           access_rdata,
  output logic                  access_error,
  output logic [LANES-1:0][7:0] weight_cos,
  output logic [LANES-1:0][7:0] weight_sin,
  output logic                  active_bank,
  output logic                  swap_pending
);

  // index stream
  // the group read is issued three cycles after the index arrives, so that the weight of each bin is
  // ready ten cycles after its index, when the same bin leaves the broadcast
  logic ahead_valid_q;
  logic ahead_first_q;
  logic [7:0] ahead_index_q;
  logic [1:0] start_delay;
  logic [1:0] first_delay;
  logic [1:0][3:0] group_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid_q <= 1'b0;
      ahead_first_q <= 1'b0;
      start_delay <= '0;
      first_delay <= '0;
    end else begin
      ahead_valid_q <= ahead_valid;
      ahead_first_q <= ahead_valid && ahead_first;
      start_delay <= {start_delay[0], ahead_valid_q && ahead_index_q[3:0] == 4'd0};
      first_delay <= {first_delay[0], ahead_first_q};
    end
  end

  always_ff @(posedge clk) begin
    ahead_index_q <= ahead_index;
    group_delay <= {group_delay[0], ahead_index_q[7:4]};
  end

  // slope table
  logic [LANES-1:0][23:0] entries;
  logic entries_load;

  tbf_slope_table #(
    .LANES(LANES)
  ) u_slope_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .group_read(start_delay[1]),
    .group_first(first_delay[1]),
    .group(group_delay[1]),
    .bank_request(bank_request),
    .snapshot_valid(snapshot_valid),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_bank(access_bank),
    .access_group(access_group),
    .access_lane(access_lane),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .entries(entries),
    .entries_load(entries_load),
    .active_bank(active_bank),
    .swap_pending(swap_pending)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tbf_weight_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(entries_load),
      .slope(entries[l][23:10]),
      .offset(entries[l][9:0]),
      .cos(weight_cos[l]),
      .sin(weight_sin[l])
    );
  end

endmodule
