module tbf_rotator (
  input  logic        clk,
  input  logic        valid,
  input  logic        first,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic [7:0]  cos,
  input  logic [7:0]  sin,
  output logic        out_valid,
  output logic        out_first,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  localparam int WIDTH = 25;
  localparam int ROWS = 17;
  localparam int LEVELS = 6;

  typedef logic [WIDTH-1:0] row_t;

  // each partial product row is a signed 16-bit value at offset k with its sign bit flipped; the -2^(15+k)
  // this leaves, the +2^k of each negated row and the rounding half (64) go into one constant row, so the
  // tree adds unsigned rows only and wraps modulo 2^25
  localparam row_t SIGN_CONSTANT = row_t'(-255 * 65536);
  localparam row_t ROUND_HALF = row_t'(64);
  localparam row_t RE_CONSTANT = SIGN_CONSTANT + ROUND_HALF + row_t'(255);
  localparam row_t IM_CONSTANT = SIGN_CONSTANT + ROUND_HALF + row_t'(256);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic row_t place_row(input logic [15:0] value, input int shift, input logic negate);
    logic [15:0] row;
    row = negate ? ~value : value;
    return row_t'({~row[15], row[14:0]}) << shift;
  endfunction

  // partial products
  row_t products [2][ROWS];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      products[0][k] = place_row(bin_i & {16{cos[k]}}, k, k == 7);
      products[0][8 + k] = place_row(bin_q & {16{sin[k]}}, k, k != 7);
      products[1][k] = place_row(bin_i & {16{sin[k]}}, k, k == 7);
      products[1][8 + k] = place_row(bin_q & {16{cos[k]}}, k, k == 7);
    end
    products[0][16] = RE_CONSTANT;
    products[1][16] = IM_CONSTANT;
  end

  // carry-save tree, one per component
  row_t reduced [2][2];

  for (genvar c = 0; c < 2; c++) begin : g_component
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);
      row_t rows [COUNT];
      if (level == 0) begin : g_products
        assign rows = products[c];
      end else begin : g_reduce
        localparam int GROUPS = rows_at(level - 1) / 3;
        for (genvar r = 0; r < COUNT; r++) begin : g_row
          if (r < 2 * GROUPS && r % 2 == 0) begin : g_sum
            assign rows[r] = g_level[level-1].rows[3*(r/2)] ^ g_level[level-1].rows[3*(r/2)+1] ^ g_level[level-1].rows[3*(r/2)+2];
          end else if (r < 2 * GROUPS) begin : g_carry
            row_t a;
            row_t b;
            row_t d;
            assign a = g_level[level-1].rows[3*(r/2)];
            assign b = g_level[level-1].rows[3*(r/2)+1];
            assign d = g_level[level-1].rows[3*(r/2)+2];
            assign rows[r] = ((a & b) | (a & d) | (b & d)) << 1;
          end else begin : g_pass
            assign rows[r] = g_level[level-1].rows[r+GROUPS];
          end
        end
      end
    end
    assign reduced[c] = g_level[LEVELS].rows;
  end

  // stage 1: two rows per component
  row_t re_sum_q;
  row_t re_carry_q;
  row_t im_sum_q;
  row_t im_carry_q;
  logic valid_1;
  logic first_1;

  always_ff @(posedge clk) begin
    re_sum_q <= reduced[0][0];
    re_carry_q <= reduced[0][1];
    im_sum_q <= reduced[1][0];
    im_carry_q <= reduced[1][1];
    valid_1 <= valid;
    first_1 <= first;
  end

  // stage 2: final adders
  row_t re_total;
  row_t im_total;
  logic [17:0] re_scaled_q;
  logic [17:0] im_scaled_q;
  logic re_half_q;
  logic im_half_q;
  logic valid_2;
  logic first_2;

  assign re_total = re_sum_q + re_carry_q;
  assign im_total = im_sum_q + im_carry_q;

  always_ff @(posedge clk) begin
    re_scaled_q <= re_total[24:7];
    im_scaled_q <= im_total[24:7];
    re_half_q <= re_total[6:0] == 7'd0;
    im_half_q <= im_total[6:0] == 7'd0;
    valid_2 <= valid_1;
    first_2 <= first_1;
  end

  // stage 3: round half even, saturate
  // the half was added in the tree, so an exact half has already rounded up: clear its low bit to make it even
  function automatic logic [11:0] round_saturate(input logic [17:0] scaled, input logic half);
    logic [17:0] rounded;
    rounded = {scaled[17:1], scaled[0] & ~half};
    if (rounded[17:11] == {7{rounded[17]}}) begin
      return rounded[11:0];
    end
    return rounded[17] ? 12'h800 : 12'h7ff;
  endfunction

  always_ff @(posedge clk) begin
    out_i <= round_saturate(re_scaled_q, re_half_q);
    out_q <= round_saturate(im_scaled_q, im_half_q);
    out_valid <= valid_2;
    out_first <= first_2;
  end

endmodule
