module tbf_fft_stage #(
  parameter int L = 128,
  parameter int WIDTH = 16,
  parameter bit HALVE = 1'b0,
  parameter int OUT_WIDTH = HALVE ? WIDTH - 1 : WIDTH + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [WIDTH-1:0]     in_re,
  input  logic [WIDTH-1:0]     in_im,
  output logic                 out_valid,
  output logic                 out_first,
  output logic [OUT_WIDTH-1:0] out_re,
  output logic [OUT_WIDTH-1:0] out_im
);

  localparam int FULL = WIDTH + 1;
  localparam int FRAME = 256;

  function automatic int address_bits();
    int bits;
    bits = 1;
    while ((1 << bits) < L)
      bits++;
    return bits;
  endfunction

  localparam int ADDRESS = address_bits();
  localparam int SELECT = (L == 1) ? 0 : ADDRESS;

  logic [7:0] count;
  logic [7:0] position;
  logic       fill;

  // position in frame, the first L of every 2L positions fill the delay
  assign position = (in_valid & in_first) ? 8'd0 : count;
  assign fill = !position[SELECT];

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 8'd0;
    else
      count <= position + 8'd1;
  end

  // butterfly
  logic [FULL-1:0] input_re;
  logic [FULL-1:0] input_im;
  logic [FULL-1:0] stored_re;
  logic [FULL-1:0] stored_im;
  logic [FULL-1:0] push_re;
  logic [FULL-1:0] push_im;
  logic [FULL-1:0] turn_re;
  logic [FULL-1:0] turn_im;

  assign input_re = {in_re[WIDTH-1], in_re};
  assign input_im = {in_im[WIDTH-1], in_im};
  assign push_re = fill ? input_re : stored_re - input_re;
  assign push_im = fill ? input_im : stored_im - input_im;
  assign turn_re = fill ? stored_re : stored_re + input_re;
  assign turn_im = fill ? stored_im : stored_im + input_im;

  // feedback delay of exactly L cycles
  if (L >= 32) begin : g_macro
    localparam int BITS = (L == 32) ? 46 : 64;

    logic [ADDRESS-1:0] write_address;
    logic [ADDRESS-1:0] read_address;
    logic               write_enable;
    logic               read_enable;
    logic [2*FULL-1:0]  write_data;
    logic [2*FULL-1:0]  read_data;
    logic [BITS-1:0]    macro_read_data;

    // the read address leads by 3: the write register, the macro read and the read register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_address <= '0;
        read_address <= ADDRESS'(3);
        write_enable <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
        write_enable <= 1'b1;
        read_enable <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      write_data <= {push_re, push_im};
      read_data <= macro_read_data[2*FULL-1:0];
    end

    assign {stored_re, stored_im} = read_data;

    logic unused_read_bits;

    assign unused_read_bits = ^macro_read_data[BITS-1:2*FULL];

    if (L == 128) begin : g_128
      tbf_sram_tp_128x64 u_delay (
        .clk  (clk),
        .ren  (read_enable),
        .raddr(read_address),
        .rdata(macro_read_data),
        .wen  (write_enable),
        .waddr(write_address),
        .wdata(BITS'(write_data)),
        .wmask({BITS{1'b1}})
      );
    end else if (L == 64) begin : g_64
      tbf_sram_tp_64x64 u_delay (
        .clk  (clk),
        .ren  (read_enable),
        .raddr(read_address),
        .rdata(macro_read_data),
        .wen  (write_enable),
        .waddr(write_address),
        .wdata(BITS'(write_data)),
        .wmask({BITS{1'b1}})
      );
    end else begin : g_32
      tbf_sram_tp_32x46 u_delay (
        .clk  (clk),
        .ren  (read_enable),
        .raddr(read_address),
        .rdata(macro_read_data),
        .wen  (write_enable),
        .waddr(write_address),
        .wdata(BITS'(write_data)),
        .wmask({BITS{1'b1}})
      );
    end
  end else begin : g_flops
    logic [2*FULL-1:0] line [L];

    always_ff @(posedge clk) begin
      line[0] <= {push_re, push_im};
      for (int index = 1; index < L; index++)
        line[index] <= line[index - 1];
    end

    assign {stored_re, stored_im} = line[L - 1];
  end

  // tags: the frame mark is delayed by L in a counter, and valid is rebuilt as the 256 cycles from it,
  // so the delay lines carry no tags and the macros never need clean contents after reset
  logic       mark_pending;
  logic [7:0] mark_countdown;
  logic [7:0] remaining;
  logic       mark;
  logic       valid;

  assign mark = mark_pending && mark_countdown == 8'd0;
  assign valid = mark || remaining != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
      mark_countdown <= 8'd0;
      remaining <= 8'd0;
    end else begin
      if (in_valid & in_first) begin
        mark_pending <= 1'b1;
        mark_countdown <= 8'(L - 1);
      end else begin
        if (mark)
          mark_pending <= 1'b0;
        mark_countdown <= mark_countdown - 8'd1;
      end

      if (mark)
        remaining <= 8'(FRAME - 1);
      else if (remaining != 8'd0)
        remaining <= remaining - 8'd1;
    end
  end

  // output, halved with convergent rounding and saturated on even stages
  if (HALVE) begin : g_halve
    localparam logic [OUT_WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(OUT_WIDTH-1){1'b0}}};
    localparam logic [OUT_WIDTH-1:0] MOST_POSITIVE = {1'b0, {(OUT_WIDTH-1){1'b1}}};

    logic [FULL-1:0] raw_re;
    logic [FULL-1:0] raw_im;
    logic            raw_valid;
    logic            raw_first;

    function automatic logic [OUT_WIDTH-1:0] halve(input logic [FULL-1:0] value);
      logic [FULL-1:0] rounded;
      rounded = {value[FULL-1], value[FULL-1:1]} + FULL'(value[1] & value[0]);
      if (!rounded[FULL-1] && rounded[FULL-2:OUT_WIDTH-1] != '0)
        return MOST_POSITIVE;
      else if (rounded[FULL-1] && rounded[FULL-2:OUT_WIDTH-1] != '1)
        return MOST_NEGATIVE;
      else
        return rounded[OUT_WIDTH-1:0];
    endfunction

    always_ff @(posedge clk) begin
      raw_re <= turn_re;
      raw_im <= turn_im;
      out_re <= halve(raw_re);
      out_im <= halve(raw_im);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        raw_valid <= 1'b0;
        raw_first <= 1'b0;
        out_valid <= 1'b0;
        out_first <= 1'b0;
      end else begin
        raw_valid <= valid;
        raw_first <= mark;
        out_valid <= raw_valid;
        out_first <= raw_first;
      end
    end
  end else begin : g_grow
    always_ff @(posedge clk) begin
      out_re <= turn_re;
      out_im <= turn_im;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_first <= 1'b0;
      end else begin
        out_valid <= valid;
        out_first <= mark;
      end
    end
  end

endmodule
