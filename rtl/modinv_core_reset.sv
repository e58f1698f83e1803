// Core reset pipeline

module modinv_core_reset (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic port_reset,
  output logic ready
);

  logic       entry_reset;
  logic [3:0] stage;

  modinv_reset_entry u_entry (
    .clk     (clk),
    .reset_n (reset_n),
    .reset   (entry_reset)
  );

  // fan out over four stages
  always_ff @(posedge clk) begin
    stage <= {stage[2:0], entry_reset};
  end

  assign reset = stage[3];

  // The ring port registers take the stage before the last one, so the ring
  // valids and credits are already low in the fifth cycle of a reset.
  assign port_reset = stage[2];

  // The ready level samples the pin itself so that it falls together with
  // the entry register, four cycles before the units enter reset.
  always_ff @(posedge clk) begin
    ready <= reset_n && !stage[3];
  end

endmodule
