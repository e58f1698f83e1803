// AXI4-Lite response checker

module modinv_pair_tb_response_check (
  input  logic       core_clk,
  input  longint     cycle,
  input  logic       fabric_in_reset,
  input  longint     fabric_reset_start,
  input  logic [1:0] bresp,
  input  logic       bvalid,
  input  logic [1:0] rresp,
  input  logic       rvalid
);

  string name = "axi";
  int    errors = 0;
  bit    armed = 1'b0;

  // response fields as last sampled
  logic [1:0] held_bresp = 2'b00;
  logic [1:0] held_rresp = 2'b00;
  logic       last_bvalid = 1'b0;
  logic       last_rvalid = 1'b0;

  // responses presented, by value
  int write_okay = 0;
  int write_error = 0;
  int read_okay = 0;
  int read_error = 0;

  function automatic void report(string message);
    $display("ERROR cycle %0d %s: %s", cycle, name, message);
    errors = errors + 1;
  endfunction

  function automatic void count(logic [1:0] resp, inout int okay, inout int error);
    if (resp == 2'b00) begin
      okay = okay + 1;
    end else if (resp == 2'b10) begin
      error = error + 1;
    end
  endfunction

  function automatic void step();
    // check that the fabric reset returns both fields to OKAY
    if (fabric_in_reset) begin
      if (cycle >= fabric_reset_start + 4 && {bresp, rresp} !== 4'b0000) begin
        report($sformatf("bresp %02b and rresp %02b during the fabric reset", bresp, rresp));
      end
      held_bresp = 2'b00;
      held_rresp = 2'b00;
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
      armed = 1'b1;
      return;
    end
    if (!armed) begin
      return;
    end

    // A response field is a register that loads only as its valid rises, so
    // it must hold the last response, valid or not.
    if (bvalid !== 1'b1 && bresp !== held_bresp) begin
      report($sformatf("bresp changed from %02b to %02b with bvalid low", held_bresp, bresp));
    end
    if (rvalid !== 1'b1 && rresp !== held_rresp) begin
      report($sformatf("rresp changed from %02b to %02b with rvalid low", held_rresp, rresp));
    end

    // count each response as its valid rises
    if (bvalid === 1'b1 && !last_bvalid) begin
      count(bresp, write_okay, write_error);
    end
    if (rvalid === 1'b1 && !last_rvalid) begin
      count(rresp, read_okay, read_error);
    end
    held_bresp = bresp;
    held_rresp = rresp;
    last_bvalid = bvalid === 1'b1;
    last_rvalid = rvalid === 1'b1;
  endfunction

  // fabric_clk rises with core_clk at odd edges
  always @(negedge core_clk) begin
    if (cycle[0] == 1'b1) begin
      step();
    end
  end

endmodule
