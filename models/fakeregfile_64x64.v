module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input              rclk;
  input              wclk;
  input              ren_in;
  input  [5:0]      raddr_in;
  output [63:0]     rdata_out;
  input              wen_in;
  input  [5:0]      waddr_in;
  input  [63:0]     wdata_in;
  input  [63:0]     wmask_in;

  reg    [63:0]     rdata_out;
  reg    [63:0]     mem [0:63];
  integer            word;

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1) begin
        mem[word] <= {64{1'bx}};
      end
    end
  end

  // read port, unknown when the write port takes the same word in this edge
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in === 1'b0 || (^waddr_in !== 1'bx && waddr_in != raddr_in)) begin
        rdata_out <= mem[raddr_in];
      end else begin
        rdata_out <= {64{1'bx}};
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
