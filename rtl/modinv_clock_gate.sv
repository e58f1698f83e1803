// Clock gate wrapper

module modinv_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // open during reset so that gated registers see it
  always_latch begin
    if (!clk) begin
      enable_latched = enable | reset | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
