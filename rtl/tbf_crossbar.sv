module tbf_crossbar #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_first,
  input  logic [LANES-1:0][11:0] lane_i,
  input  logic [LANES-1:0][11:0] lane_q,
  input  logic [7:0][3:0]        config_map,
  input  logic [7:0]             config_enable,
  input  logic                   config_link_test,
  input  logic                   snapshot_valid,
  output logic [7:0]             elem_valid,
  output logic [7:0]             elem_frame,
  output logic [95:0]            elem_i,
  output logic [95:0]            elem_q
);

  localparam int PORTS = 8;

  // map in force
  // every lane presents bin 0 in the same cycle, so lane 0 alone marks the frame boundary
  logic [3:0] snapshot_age;
  logic snapshot_seen;
  logic boundary;
  logic [PORTS-1:0][3:0] map_active;
  logic [PORTS-1:0] enable_active;
  logic [PORTS-1:0][3:0] map_now;
  logic [PORTS-1:0] enable_now;
  logic link_active;
  logic link_now;

  assign boundary = lane_valid[0] && lane_first[0];

  // A frame's bank is committed 10 cycles before its bin 0 gets here, so the ports open only at a boundary 15
  // cycles or more after the first snapshot, when that frame's bank was taken from the snapshot too.
  assign snapshot_seen = &snapshot_age;

  always_comb begin
    map_now = map_active;
    enable_now = enable_active;
    link_now = link_active;
    if (boundary) begin
      map_now = config_map;
      enable_now = snapshot_seen ? config_enable : '0;
      link_now = config_link_test;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_age <= '0;
      map_active <= '0;
      enable_active <= '0;
      link_active <= 1'b0;
    end else begin
      if ((snapshot_valid || snapshot_age != '0) && !snapshot_seen) begin
        snapshot_age <= snapshot_age + 4'd1;
      end
      map_active <= map_now;
      enable_active <= enable_now;
      link_active <= link_now;
    end
  end

  // bin index of the frame at the lanes
  logic [7:0] bin_count;
  logic [7:0] bin_now;

  assign bin_now = boundary ? 8'd0 : bin_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (lane_valid[0]) begin
      bin_count <= bin_now + 8'd1;
    end
  end

  // lane select
  logic [PORTS-1:0] select_valid;
  logic [PORTS-1:0] select_first;
  logic [PORTS-1:0][11:0] select_i;
  logic [PORTS-1:0][11:0] select_q;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      select_valid[p] = 1'b0;
      select_first[p] = 1'b0;
      select_i[p] = '0;
      select_q[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (map_now[p] == 4'(l) && lane_valid[l]) begin
          select_valid[p] = 1'b1;
          select_first[p] = lane_first[l];
          select_i[p] = lane_i[l];
          select_q[p] = lane_q[l];
        end
      end
    end
  end

  // port registers
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0] port_frame;
  logic [PORTS-1:0][11:0] port_i;
  logic [PORTS-1:0][11:0] port_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_frame <= '0;
      elem_valid <= '0;
      elem_frame <= '0;
    end else begin
      port_valid <= select_valid & enable_now;
      port_frame <= select_valid & select_first & enable_now;
      elem_valid <= port_valid;
      elem_frame <= port_frame;
    end
  end

  // port data, or the link test pattern in its place
  // The steered data and the open condition are kept as nets of their own, so that a layout built before the link
  // test keeps its lane select logic and takes the pattern through one choice in front of each data register.
  // Reset is in the open condition, so a port drives zeros from the first cycle of a core reset.
  (* keep *) logic [PORTS-1:0] port_open;
  (* keep *) logic [PORTS-1:0][11:0] steered_i;
  (* keep *) logic [PORTS-1:0][11:0] steered_q;
  logic [PORTS-1:0][11:0] pattern_i;
  logic [PORTS-1:0][11:0] pattern_q;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_open[p] = select_valid[p] && enable_now[p] && rst_n;
      steered_i[p] = port_open[p] ? select_i[p] : '0;
      steered_q[p] = port_open[p] ? select_q[p] : '0;
      pattern_i[p] = port_open[p] ? {4'd0, bin_now} : '0;
      pattern_q[p] = port_open[p] ? 12'(16 * p) + {8'd0, map_now[p]} : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      port_i[p] <= link_now ? pattern_i[p] : steered_i[p];
      port_q[p] <= link_now ? pattern_q[p] : steered_q[p];
    end
    elem_i <= rst_n ? port_i : '0;
    elem_q <= rst_n ? port_q : '0;
  end

endmodule
