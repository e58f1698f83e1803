// Reset entry register wrapper

module modinv_reset_entry (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // the chip delivers the reset synchronous to this clock
  always_ff @(posedge clk) begin
    reset <= !reset_n;
  end

endmodule
