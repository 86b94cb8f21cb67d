module fakeregfile_32x46 (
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
  input  [4:0]      raddr_in;
  output [45:0]     rdata_out;
  input              wen_in;
  input  [4:0]      waddr_in;
  input  [45:0]     wdata_in;
  input  [45:0]     wmask_in;

  reg    [45:0]     rdata_out;
  reg    [45:0]     mem [0:31];
  integer            word;

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 32; word = word + 1) begin
        mem[word] <= {46{1'bx}};
      end
    end
  end

  // read port, unknown when the write port takes the same word in this edge
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in === 1'b0 || (^waddr_in !== 1'bx && waddr_in != raddr_in)) begin
        rdata_out <= mem[raddr_in];
      end else begin
        rdata_out <= {46{1'bx}};
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
