module tbf_fft_twiddle #(
  parameter int WIDTH = 17,
  parameter int SHIFT = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  output logic             out_valid,
  output logic             out_first,
  output logic [WIDTH-1:0] out_re,
  output logic [WIDTH-1:0] out_im
);

  localparam int SUM = 32;
  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 3;

  localparam logic [WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(WIDTH-1){1'b0}}};
  localparam logic [WIDTH-1:0] MOST_POSITIVE = {1'b0, {(WIDTH-1){1'b1}}};

  // round(8192 cos(2 pi index / 256)) for the first quadrant. The other quadrants swap and negate these.
  // Angle 0 multiplies by 8192, which after rounding returns the input unchanged, so it needs no bypass.
  function automatic logic [13:0] cosine(input logic [6:0] index);
    case (index)
      7'd0: return 14'd8192;
      7'd1: return 14'd8190;
      7'd2: return 14'd8182;
      7'd3: return 14'd8170;
      7'd4: return 14'd8153;
      7'd5: return 14'd8130;
      7'd6: return 14'd8103;
      7'd7: return 14'd8071;
      7'd8: return 14'd8035;
      7'd9: return 14'd7993;
      7'd10: return 14'd7946;
      7'd11: return 14'd7895;
      7'd12: return 14'd7839;
      7'd13: return 14'd7779;
      7'd14: return 14'd7713;
      7'd15: return 14'd7643;
      7'd16: return 14'd7568;
      7'd17: return 14'd7489;
      7'd18: return 14'd7405;
      7'd19: return 14'd7317;
      7'd20: return 14'd7225;
      7'd21: return 14'd7128;
      7'd22: return 14'd7027;
      7'd23: return 14'd6921;
      7'd24: return 14'd6811;
      7'd25: return 14'd6698;
      7'd26: return 14'd6580;
      7'd27: return 14'd6458;
      7'd28: return 14'd6333;
      7'd29: return 14'd6203;
      7'd30: return 14'd6070;
      7'd31: return 14'd5933;
      7'd32: return 14'd5793;
      7'd33: return 14'd5649;
      7'd34: return 14'd5501;
      7'd35: return 14'd5351;
      7'd36: return 14'd5197;
      7'd37: return 14'd5040;
      7'd38: return 14'd4880;
      7'd39: return 14'd4717;
      7'd40: return 14'd4551;
      7'd41: return 14'd4383;
      7'd42: return 14'd4212;
      7'd43: return 14'd4038;
      7'd44: return 14'd3862;
      7'd45: return 14'd3683;
      7'd46: return 14'd3503;
      7'd47: return 14'd3320;
      7'd48: return 14'd3135;
      7'd49: return 14'd2948;
      7'd50: return 14'd2760;
      7'd51: return 14'd2570;
      7'd52: return 14'd2378;
      7'd53: return 14'd2185;
      7'd54: return 14'd1990;
      7'd55: return 14'd1795;
      7'd56: return 14'd1598;
      7'd57: return 14'd1401;
      7'd58: return 14'd1202;
      7'd59: return 14'd1003;
      7'd60: return 14'd803;
      7'd61: return 14'd603;
      7'd62: return 14'd402;
      7'd63: return 14'd201;
      default: return 14'd0;
    endcase
  endfunction

  // radix-4 booth digits of a magnitude below 2^14, each as one, two and negative
  function automatic logic [3*DIGITS-1:0] booth(input logic [13:0] magnitude, input logic negate);
    logic [2*DIGITS:0] bits;
    logic [3*DIGITS-1:0] digits;
    bits = {2'b00, magnitude, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      digits[3 * digit] = bits[2 * digit + 1] ^ bits[2 * digit];
      digits[3 * digit + 1] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                            | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
      digits[3 * digit + 2] = bits[2 * digit + 2] ^ negate;
    end
    return digits;
  endfunction

  // one partial product with its sign bit inverted, the offset is in the constant row
  function automatic logic [SUM-1:0] product_row(input logic [WIDTH-1:0] operand, input logic [2:0] digit,
                                                 input bit negate, input int shift);
    logic [WIDTH:0] selected;
    logic [WIDTH:0] value;
    selected = digit[0] ? {operand[WIDTH-1], operand} : (digit[1] ? {operand, 1'b0} : '0);
    value = (digit[2] ^ negate) ? ~selected : selected;
    return SUM'({~value[WIDTH], value[WIDTH-1:0]}) << shift;
  endfunction

  function automatic logic [SUM-1:0] negative_bits(input logic [3*DIGITS-1:0] digits, input bit negate);
    logic [SUM-1:0] row;
    row = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      row[2 * digit] = digits[3 * digit + 2] ^ negate;
    return row;
  endfunction

  // rounding half up at bit 13, less the sign offsets of all partial products
  function automatic logic [SUM-1:0] base_constant();
    longint total;
    total = longint'(1) << 12;
    for (int digit = 0; digit < DIGITS; digit++)
      total -= longint'(2) << (WIDTH + 2 * digit);
    return SUM'(total);
  endfunction

  localparam logic [SUM-1:0] BASE = base_constant();

  function automatic logic [WIDTH-1:0] saturate(input logic [SUM-14:0] rounded);
    if (!rounded[SUM-14] && rounded[SUM-15:WIDTH-1] != '0)
      return MOST_POSITIVE;
    else if (rounded[SUM-14] && rounded[SUM-15:WIDTH-1] != '1)
      return MOST_NEGATIVE;
    else
      return rounded[WIDTH-1:0];
  endfunction

  logic [7:0] count;
  logic [7:0] position;
  logic [2:0] group;
  logic [7:0] angle;
  logic [5:0] offset;

  // position in frame
  assign position = in_first ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 8'd0;
    else
      count <= position + 8'd1;
  end

  // angle k = position[SHIFT-1:0] times the group index, read LSB first from position[SHIFT+2:SHIFT]
  assign group = {position[SHIFT], position[SHIFT + 1], position[SHIFT + 2]};
  assign angle = 8'(position[SHIFT-1:0] * group) << (5 - SHIFT);
  assign offset = angle[5:0];

  // table indexes and signs by quadrant
  logic [6:0]       cosine_index;
  logic [6:0]       sine_index;
  logic             cosine_negative;
  logic             sine_negative;
  logic [WIDTH-1:0] data_re [2];
  logic [WIDTH-1:0] data_im [2];

  always_ff @(posedge clk) begin
    cosine_index <= angle[6] ? 7'd64 - 7'(offset) : 7'(offset);
    sine_index <= angle[6] ? 7'(offset) : 7'd64 - 7'(offset);
    cosine_negative <= angle[7] ^ angle[6];
    sine_negative <= ~angle[7];
    data_re[0] <= in_re;
    data_im[0] <= in_im;
  end

  // registered twiddle as booth digits
  logic [3*DIGITS-1:0] cosine_digits;
  logic [3*DIGITS-1:0] sine_digits;

  always_ff @(posedge clk) begin
    cosine_digits <= booth(cosine(cosine_index), cosine_negative);
    sine_digits <= booth(cosine(sine_index), sine_negative);
    data_re[1] <= data_re[0];
    data_im[1] <= data_im[0];
  end

  // re' = re c - im s and im' = re s + im c, each in one tree
  logic [ROWS-1:0][SUM-1:0] re_rows;
  logic [ROWS-1:0][SUM-1:0] im_rows;
  logic [1:0][SUM-1:0]      re_tree;
  logic [1:0][SUM-1:0]      im_tree;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    assign re_rows[2 * digit] = product_row(data_re[1], cosine_digits[3*digit +: 3], 1'b0, 2 * digit);
    assign re_rows[2 * digit + 1] = product_row(data_im[1], sine_digits[3*digit +: 3], 1'b1, 2 * digit);
    assign im_rows[2 * digit] = product_row(data_re[1], sine_digits[3*digit +: 3], 1'b0, 2 * digit);
    assign im_rows[2 * digit + 1] = product_row(data_im[1], cosine_digits[3*digit +: 3], 1'b0, 2 * digit);
  end

  assign re_rows[2 * DIGITS] = negative_bits(cosine_digits, 1'b0);
  assign re_rows[2 * DIGITS + 1] = negative_bits(sine_digits, 1'b1);
  assign re_rows[2 * DIGITS + 2] = BASE;
  assign im_rows[2 * DIGITS] = negative_bits(sine_digits, 1'b0);
  assign im_rows[2 * DIGITS + 1] = negative_bits(cosine_digits, 1'b0);
  assign im_rows[2 * DIGITS + 2] = BASE;

  tbf_fft_csa_tree #(
    .ROWS (ROWS),
    .WIDTH(SUM)
  ) u_re_tree (
    .in_rows (re_rows),
    .out_rows(re_tree)
  );

  tbf_fft_csa_tree #(
    .ROWS (ROWS),
    .WIDTH(SUM)
  ) u_im_tree (
    .in_rows (im_rows),
    .out_rows(im_tree)
  );

  // carry-save register
  logic [1:0][SUM-1:0] re_saved;
  logic [1:0][SUM-1:0] im_saved;

  always_ff @(posedge clk) begin
    re_saved <= re_tree;
    im_saved <= im_tree;
  end

  // final add, rounding and saturation
  logic [SUM-14:0] re_rounded;
  logic [SUM-14:0] im_rounded;
  logic [12:0]     re_fraction;
  logic [12:0]     im_fraction;
  logic            unused_fraction;

  assign {re_rounded, re_fraction} = re_saved[0] + re_saved[1];
  assign {im_rounded, im_fraction} = im_saved[0] + im_saved[1];
  assign unused_fraction = ^{re_fraction, im_fraction};

  always_ff @(posedge clk) begin
    out_re <= saturate(re_rounded);
    out_im <= saturate(im_rounded);
  end

  // tags
  logic [2:0] valid_delay;
  logic [2:0] first_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[1:0], in_valid};
      first_delay <= {first_delay[1:0], in_first};
      out_valid <= valid_delay[2];
      out_first <= first_delay[2];
    end
  end

endmodule
