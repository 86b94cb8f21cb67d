module tbf_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // input register
  logic        start_valid;
  logic        start_first;
  logic [15:0] start_re;
  logic [15:0] start_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_first <= 1'b0;
    end else begin
      start_valid <= in_valid;
      start_first <= in_valid & in_first;
    end
  end

  always_ff @(posedge clk) begin
    start_re <= in_i;
    start_im <= in_q;
  end

  // first radix-2^3 group
  logic        s1_valid;
  logic        s1_first;
  logic [16:0] s1_re;
  logic [16:0] s1_im;
  logic        r2_valid;
  logic        r2_first;
  logic [16:0] r2_re;
  logic [16:0] r2_im;
  logic        s2_valid;
  logic        s2_first;
  logic [15:0] s2_re;
  logic [15:0] s2_im;
  logic        r3_valid;
  logic        r3_first;
  logic [15:0] r3_re;
  logic [15:0] r3_im;
  logic        s3_valid;
  logic        s3_first;
  logic [16:0] s3_re;
  logic [16:0] s3_im;

  tbf_fft_stage #(.L(128), .WIDTH(16), .HALVE(1'b0)) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (start_valid),
    .in_first  (start_first),
    .in_re     (start_re),
    .in_im     (start_im),
    .out_valid (s1_valid),
    .out_first (s1_first),
    .out_re    (s1_re),
    .out_im    (s1_im)
  );

  tbf_fft_minus_j #(.WIDTH(17), .SHIFT(6)) u_rotate2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s1_valid),
    .in_first  (s1_first),
    .in_re     (s1_re),
    .in_im     (s1_im),
    .out_valid (r2_valid),
    .out_first (r2_first),
    .out_re    (r2_re),
    .out_im    (r2_im)
  );

  tbf_fft_stage #(.L(64), .WIDTH(17), .HALVE(1'b1)) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r2_valid),
    .in_first  (r2_first),
    .in_re     (r2_re),
    .in_im     (r2_im),
    .out_valid (s2_valid),
    .out_first (s2_first),
    .out_re    (s2_re),
    .out_im    (s2_im)
  );

  tbf_fft_eighth_turn #(.WIDTH(16), .SHIFT(5)) u_rotate3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s2_valid),
    .in_first  (s2_first),
    .in_re     (s2_re),
    .in_im     (s2_im),
    .out_valid (r3_valid),
    .out_first (r3_first),
    .out_re    (r3_re),
    .out_im    (r3_im)
  );

  tbf_fft_stage #(.L(32), .WIDTH(16), .HALVE(1'b0)) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r3_valid),
    .in_first  (r3_first),
    .in_re     (r3_re),
    .in_im     (r3_im),
    .out_valid (s3_valid),
    .out_first (s3_first),
    .out_re    (s3_re),
    .out_im    (s3_im)
  );

  // second group
  logic        r4_valid;
  logic        r4_first;
  logic [16:0] r4_re;
  logic [16:0] r4_im;
  logic        s4_valid;
  logic        s4_first;
  logic [15:0] s4_re;
  logic [15:0] s4_im;
  logic        r5_valid;
  logic        r5_first;
  logic [15:0] r5_re;
  logic [15:0] r5_im;
  logic        s5_valid;
  logic        s5_first;
  logic [16:0] s5_re;
  logic [16:0] s5_im;
  logic        r6_valid;
  logic        r6_first;
  logic [16:0] r6_re;
  logic [16:0] r6_im;
  logic        s6_valid;
  logic        s6_first;
  logic [15:0] s6_re;
  logic [15:0] s6_im;

  tbf_fft_twiddle #(.WIDTH(17), .SHIFT(5)) u_rotate4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s3_valid),
    .in_first  (s3_first),
    .in_re     (s3_re),
    .in_im     (s3_im),
    .out_valid (r4_valid),
    .out_first (r4_first),
    .out_re    (r4_re),
    .out_im    (r4_im)
  );

  tbf_fft_stage #(.L(16), .WIDTH(17), .HALVE(1'b1)) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r4_valid),
    .in_first  (r4_first),
    .in_re     (r4_re),
    .in_im     (r4_im),
    .out_valid (s4_valid),
    .out_first (s4_first),
    .out_re    (s4_re),
    .out_im    (s4_im)
  );

  tbf_fft_minus_j #(.WIDTH(16), .SHIFT(3)) u_rotate5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s4_valid),
    .in_first  (s4_first),
    .in_re     (s4_re),
    .in_im     (s4_im),
    .out_valid (r5_valid),
    .out_first (r5_first),
    .out_re    (r5_re),
    .out_im    (r5_im)
  );

  tbf_fft_stage #(.L(8), .WIDTH(16), .HALVE(1'b0)) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r5_valid),
    .in_first  (r5_first),
    .in_re     (r5_re),
    .in_im     (r5_im),
    .out_valid (s5_valid),
    .out_first (s5_first),
    .out_re    (s5_re),
    .out_im    (s5_im)
  );

  tbf_fft_eighth_turn #(.WIDTH(17), .SHIFT(2)) u_rotate6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s5_valid),
    .in_first  (s5_first),
    .in_re     (s5_re),
    .in_im     (s5_im),
    .out_valid (r6_valid),
    .out_first (r6_first),
    .out_re    (r6_re),
    .out_im    (r6_im)
  );

  tbf_fft_stage #(.L(4), .WIDTH(17), .HALVE(1'b1)) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r6_valid),
    .in_first  (r6_first),
    .in_re     (r6_re),
    .in_im     (r6_im),
    .out_valid (s6_valid),
    .out_first (s6_first),
    .out_re    (s6_re),
    .out_im    (s6_im)
  );

  // last group
  logic        r7_valid;
  logic        r7_first;
  logic [15:0] r7_re;
  logic [15:0] r7_im;
  logic        s7_valid;
  logic        s7_first;
  logic [16:0] s7_re;
  logic [16:0] s7_im;
  logic        r8_valid;
  logic        r8_first;
  logic [16:0] r8_re;
  logic [16:0] r8_im;

  tbf_fft_twiddle #(.WIDTH(16), .SHIFT(2)) u_rotate7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s6_valid),
    .in_first  (s6_first),
    .in_re     (s6_re),
    .in_im     (s6_im),
    .out_valid (r7_valid),
    .out_first (r7_first),
    .out_re    (r7_re),
    .out_im    (r7_im)
  );

  tbf_fft_stage #(.L(2), .WIDTH(16), .HALVE(1'b0)) u_stage7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r7_valid),
    .in_first  (r7_first),
    .in_re     (r7_re),
    .in_im     (r7_im),
    .out_valid (s7_valid),
    .out_first (s7_first),
    .out_re    (s7_re),
    .out_im    (s7_im)
  );

  tbf_fft_minus_j #(.WIDTH(17), .SHIFT(0)) u_rotate8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s7_valid),
    .in_first  (s7_first),
    .in_re     (s7_re),
    .in_im     (s7_im),
    .out_valid (r8_valid),
    .out_first (r8_first),
    .out_re    (r8_re),
    .out_im    (r8_im)
  );

  tbf_fft_stage #(.L(1), .WIDTH(17), .HALVE(1'b1)) u_stage8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r8_valid),
    .in_first  (r8_first),
    .in_re     (r8_re),
    .in_im     (r8_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_re    (out_i),
    .out_im    (out_q)
  );

endmodule
