// Ring link sink for unit benches

module tb_modinv_ring_sink (
  input  logic        clk,
  input  logic        core_rst_n,
  input  int          edge_count,
  input  logic        block,
  input  logic        valid,
  input  logic [71:0] flit,
  output logic        credit
);

  logic [71:0] received [$];
  int          received_edge [$];
  int          held;
  int          since_release;
  int          violations;

  initial begin
    credit = 1'b0;
    held = 0;
    since_release = -1;
    violations = 0;
  end

  // drain like an idle ring stop and grant the initial credits after R + 8 to R + 11
  always @(posedge clk) begin
    automatic logic drained = 1'b0;
    if (!core_rst_n) begin
      since_release = -1;
      held = 0;
    end else begin
      since_release = since_release + 1;
      if (!block && held > 0) begin
        held = held - 1;
        drained = 1'b1;
      end
      if (valid) begin
        held = held + 1;
        received.push_back(flit);
        received_edge.push_back(edge_count);
        if (held > 4) begin
          violations = violations + 1;
          $display("ERROR: %m buffer overrun at edge %0d", edge_count);
        end
      end
    end
    credit <= drained || (since_release >= 8 && since_release <= 11);
  end

endmodule
