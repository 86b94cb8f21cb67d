module tbf_fft_minus_j #(
  parameter int WIDTH = 17,
  parameter int SHIFT = 6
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

  localparam logic [WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(WIDTH-1){1'b0}}};

  logic [7:0]       count;
  logic [7:0]       position;
  logic             turn;
  logic [WIDTH-1:0] negated;

  // position in frame
  assign position = in_first ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 8'd0;
    else
      count <= position + 8'd1;
  end

  // -j swaps the parts and negates the real part, which saturates at the most negative value
  assign turn = position[SHIFT + 1] & position[SHIFT];
  assign negated = (in_re == MOST_NEGATIVE) ? ~in_re : -in_re;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= turn ? in_im : in_re;
    out_im <= turn ? negated : in_im;
  end

endmodule
