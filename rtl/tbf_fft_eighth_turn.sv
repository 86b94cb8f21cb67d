module tbf_fft_eighth_turn #(
  parameter int WIDTH = 16,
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
  localparam int DIGITS = 6;

  // 5793 = 4096 + 2048 - 512 + 128 + 32 + 1
  localparam int DIGIT_SHIFT [DIGITS] = '{12, 11, 9, 7, 5, 0};
  localparam bit DIGIT_MINUS [DIGITS] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};

  localparam logic [WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(WIDTH-1){1'b0}}};
  localparam logic [WIDTH-1:0] MOST_POSITIVE = {1'b0, {(WIDTH-1){1'b1}}};

  // correction bits of the digits that end up negative, for a plain and a negated operand
  function automatic logic [SUM-1:0] correction(input bit negate);
    longint total;
    total = 0;
    for (int digit = 0; digit < DIGITS; digit++)
      if (DIGIT_MINUS[digit] ^ negate)
        total += longint'(1) << DIGIT_SHIFT[digit];
    return SUM'(total);
  endfunction

  // rounding half up at bit 13, less the sign offsets of both operands' rows
  function automatic logic [SUM-1:0] base_constant();
    longint total;
    total = longint'(1) << 12;
    for (int digit = 0; digit < DIGITS; digit++)
      total -= longint'(2) << (WIDTH - 1 + DIGIT_SHIFT[digit]);
    return SUM'(total);
  endfunction

  localparam logic [SUM-1:0] BASE = base_constant();
  localparam logic [SUM-1:0] PLAIN = correction(1'b0);
  localparam logic [SUM-1:0] NEGATED = correction(1'b1);

  // one signed row with its sign bit inverted, the offset is in the constant row
  function automatic logic [SUM-1:0] digit_row(input logic [WIDTH-1:0] operand, input bit invert, input int shift);
    logic [WIDTH-1:0] value;
    value = invert ? ~operand : operand;
    return SUM'({~value[WIDTH-1], value[WIDTH-2:0]}) << shift;
  endfunction

  function automatic logic [WIDTH-1:0] saturate(input logic [SUM-14:0] rounded);
    if (!rounded[SUM-14] && rounded[SUM-15:WIDTH-1] != '0)
      return MOST_POSITIVE;
    else if (rounded[SUM-14] && rounded[SUM-15:WIDTH-1] != '1)
      return MOST_NEGATIVE;
    else
      return rounded[WIDTH-1:0];
  endfunction

  logic [7:0]       count;
  logic [7:0]       position;
  logic             eighth;
  logic             minus_j;
  logic             flip;
  logic [WIDTH-1:0] negated;

  // position in frame
  assign position = in_first ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 8'd0;
    else
      count <= position + 8'd1;
  end

  // rotation W8^e with e = position[SHIFT+2] + 2 position[SHIFT+1], applied when position[SHIFT] is set
  assign eighth = position[SHIFT] & position[SHIFT + 2];
  assign minus_j = position[SHIFT] & ~position[SHIFT + 2] & position[SHIFT + 1];
  assign flip = position[SHIFT + 1];
  assign negated = (in_re == MOST_NEGATIVE) ? ~in_re : -in_re;

  // rows for re' = (re + im) K or (im - re) K, and im' = (im - re) K or -(re + im) K
  logic [2*DIGITS:0][SUM-1:0] re_rows;
  logic [2*DIGITS:0][SUM-1:0] im_rows;
  logic [1:0][SUM-1:0]        re_tree;
  logic [1:0][SUM-1:0]        im_tree;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    assign re_rows[2 * digit] = digit_row(in_re, DIGIT_MINUS[digit] ^ flip, DIGIT_SHIFT[digit]);
    assign re_rows[2 * digit + 1] = digit_row(in_im, DIGIT_MINUS[digit], DIGIT_SHIFT[digit]);
    assign im_rows[2 * digit] = digit_row(in_re, !DIGIT_MINUS[digit], DIGIT_SHIFT[digit]);
    assign im_rows[2 * digit + 1] = digit_row(in_im, DIGIT_MINUS[digit] ^ flip, DIGIT_SHIFT[digit]);
  end

  assign re_rows[2 * DIGITS] = BASE + (flip ? NEGATED : PLAIN) + PLAIN;
  assign im_rows[2 * DIGITS] = BASE + NEGATED + (flip ? NEGATED : PLAIN);

  tbf_fft_csa_tree #(
    .ROWS (2 * DIGITS + 1),
    .WIDTH(SUM)
  ) u_re_tree (
    .in_rows (re_rows),
    .out_rows(re_tree)
  );

  tbf_fft_csa_tree #(
    .ROWS (2 * DIGITS + 1),
    .WIDTH(SUM)
  ) u_im_tree (
    .in_rows (im_rows),
    .out_rows(im_tree)
  );

  // carry-save register
  logic [1:0][SUM-1:0] re_saved;
  logic [1:0][SUM-1:0] im_saved;
  logic                eighth_saved;
  logic [WIDTH-1:0]    pass_re;
  logic [WIDTH-1:0]    pass_im;
  logic                valid_saved;
  logic                first_saved;

  always_ff @(posedge clk) begin
    re_saved <= re_tree;
    im_saved <= im_tree;
    eighth_saved <= eighth;
    pass_re <= minus_j ? in_im : in_re;
    pass_im <= minus_j ? negated : in_im;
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
    out_re <= eighth_saved ? saturate(re_rounded) : pass_re;
    out_im <= eighth_saved ? saturate(im_rounded) : pass_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_saved <= 1'b0;
      first_saved <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      valid_saved <= in_valid;
      first_saved <= in_first;
      out_valid <= valid_saved;
      out_first <= first_saved;
    end
  end

endmodule
