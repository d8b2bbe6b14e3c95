// -----------------------------------------------------------------------------
// mxu_clock_gate.v  Clock gate mapped to the ASAP7 ICG cell
// -----------------------------------------------------------------------------
// Synthesis reads this in place of the behavioural latch and AND of the RTL.
module mxu_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
