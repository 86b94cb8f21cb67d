// Clock gate of a macro clock pin. The gated net has the macro's clock pin as its only sink, so no tree is built
// below the gate, and the gate itself drives the pin: the kit's strongest ICG keeps the pin's slew within the clock
// limit at every corner, where the single-drive ICG of tbf_clock_gate would not.
module tbf_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
