// Ring link source for unit benches

module tb_modinv_ring_source (
  input  logic        clk,
  input  logic        core_rst_n,
  input  int          edge_count,
  input  logic        hold,
  output logic        valid,
  output logic [71:0] flit,
  input  logic        credit
);

  logic [71:0] pending [$];
  int          credits;
  int          low_edges;
  int          violations;
  int          sent_edge [logic [63:0]];

  function automatic void push(input logic [71:0] value);
    pending.push_back(value);
  endfunction

  function automatic void flush();
    pending.delete();
  endfunction

  initial begin
    valid = 1'b0;
    flit = '0;
    credits = 0;
    low_edges = 0;
    violations = 0;
  end

  // send while holding credits, and stop when a neighbour's port registers would clear
  always @(posedge clk) begin
    low_edges = core_rst_n ? 0 : low_edges + 1;
    if (low_edges >= 4) begin
      credits = 0;
      valid <= 1'b0;
    end else begin
      if (credit) begin
        credits = credits + 1;
      end
      if (credits > 4) begin
        violations = violations + 1;
        $display("ERROR: %m holds %0d credits at edge %0d", credits, edge_count);
      end
      if (!hold && credits > 0 && pending.size() > 0) begin
        valid <= 1'b1;
        flit <= pending[0];
        sent_edge[pending[0][63:0]] = edge_count + 1;
        void'(pending.pop_front());
        credits = credits - 1;
      end else begin
        valid <= 1'b0;
      end
    end
  end

endmodule
