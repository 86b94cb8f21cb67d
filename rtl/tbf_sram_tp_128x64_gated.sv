module tbf_sram_tp_128x64_gated (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // each port's clock, gated by its own access enable
  logic read_clk;
  logic write_clk;

  tbf_macro_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ren),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  tbf_macro_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wen),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
