// Fabric reset pipeline

module modinv_fabric_reset (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic entry_reset;

  modinv_reset_entry u_entry (
    .clk     (clk),
    .reset_n (reset_n),
    .reset   (entry_reset)
  );

  // fan out
  always_ff @(posedge clk) begin
    reset <= entry_reset;
  end

endmodule
