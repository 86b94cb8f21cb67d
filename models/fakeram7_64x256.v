module fakeram7_64x256 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input              clk;
  input              ce_in;
  input              we_in;
  input  [5:0]      addr_in;
  input  [255:0]     wd_in;
  output [255:0]     rd_out;

  reg    [255:0]     rd_out;
  reg    [255:0]     mem [0:63];
  integer            word;

  // a write leaves the read port unknown, as does any unknown control
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else if (ce_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1) begin
        mem[word] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end
  end

endmodule
