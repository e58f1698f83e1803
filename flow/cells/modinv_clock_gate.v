// Clock gate cell for synthesis

module modinv_clock_gate (
  input  clk,
  input  enable,
  input  reset,
  input  test_enable,
  output gated_clk
);

  wire open_enable;

  // Open the gate during reset so that gated registers see it.
  assign open_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
