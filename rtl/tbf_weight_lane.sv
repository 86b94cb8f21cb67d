module tbf_weight_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [13:0] slope,
  input  logic [9:0]  offset,
  output logic [7:0]  cos,
  output logic [7:0]  sin
);

  // quarter-wave table
  // entries are round(127 sin(2 pi (i + 1/2) / 1024)), worked out at elaboration by a Taylor series in
  // 60-bit fixed point; no entry lies within 0.0019 of a rounding boundary, far above the series error
  localparam logic [127:0] PI_Q60 = 128'd3622009729038561421;

  function automatic logic [255:0][6:0] quarter_wave();
    logic [255:0][6:0] entries;
    logic [127:0] angle;
    logic [127:0] square;
    logic [127:0] term;
    logic [127:0] sum;
    for (int i = 0; i < 256; i++) begin
      angle = (PI_Q60 * 128'(2 * i + 1)) >> 10;
      square = (angle * angle) >> 60;
      term = angle;
      sum = angle;
      for (int n = 1; n < 10; n++) begin
        term = ((term * square) >> 60) / 128'((2 * n) * (2 * n + 1));
        sum = (n % 2 == 1) ? sum - term : sum + term;
      end
      entries[i] = 7'((sum * 128'd127 + (128'd1 << 59)) >> 60);
    end
    return entries;
  endfunction

  localparam logic [255:0][6:0] QUARTER_WAVE = quarter_wave();

  // group entry
  logic load_q;
  logic start_q;
  logic entry_clk;
  logic [13:0] slope_q;
  logic [9:0] offset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      load_q <= load;
      start_q <= load_q;
    end
  end

  tbf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(load_q),
    .scan_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    slope_q <= slope;
    offset_q <= offset;
  end

  // phase accumulator
  logic [13:0] accumulator;

  always_ff @(posedge clk) begin
    if (start_q) begin
      accumulator <= {offset_q, 4'd0};
    end else begin
      accumulator <= accumulator + slope_q;
    end
  end

  // table lookup
  logic [7:0] step;
  logic [6:0] sine;
  logic [6:0] cosine;
  logic [1:0] quadrant;

  assign step = accumulator[11:4];

  always_ff @(posedge clk) begin
    sine <= QUARTER_WAVE[step];
    cosine <= QUARTER_WAVE[~step];
    quadrant <= accumulator[13:12];
  end

  // quadrant fold
  logic [7:0] cos_magnitude;
  logic [7:0] sin_magnitude;

  assign cos_magnitude = {1'b0, quadrant[0] ? sine : cosine};
  assign sin_magnitude = {1'b0, quadrant[0] ? cosine : sine};

  always_ff @(posedge clk) begin
    cos <= quadrant[1] ^ quadrant[0] ? -cos_magnitude : cos_magnitude;
    sin <= quadrant[1] ? -sin_magnitude : sin_magnitude;
  end

endmodule
