module tbf_bin_broadcast #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   bin_valid,
  input  logic                   bin_first,
  input  logic [15:0]            bin_i,
  input  logic [15:0]            bin_q,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0][15:0] lane_i,
  output logic [LANES-1:0][15:0] lane_q
);

  localparam int PAIRS = (LANES + 1) / 2;

  // source register
  logic source_valid;
  logic source_first;
  logic [15:0] source_i;
  logic [15:0] source_q;

  always_ff @(posedge clk) begin
    source_valid <= bin_valid;
    source_first <= bin_first;
    source_i <= bin_i;
    source_q <= bin_q;
  end

  // one copy per pair of lanes
  // synthesis is told to keep the copy_* registers, which hold equal values and would otherwise be
  // merged into one register driving every lane across the block
  logic [PAIRS-1:0] copy_valid;
  logic [PAIRS-1:0] copy_first;
  logic [PAIRS-1:0][15:0] copy_i;
  logic [PAIRS-1:0][15:0] copy_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      copy_valid[k] <= source_valid;
      copy_first[k] <= source_first;
      copy_i[k] <= source_i;
      copy_q[k] <= source_q;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = copy_valid[l/2];
      lane_first[l] = copy_first[l/2];
      lane_i[l] = copy_i[l/2];
      lane_q[l] = copy_q[l/2];
    end
  end

endmodule
