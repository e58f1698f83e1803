// Ring sink of the testbench

module modinv_tb_ring_sink (
  input  logic        core_clk,
  input  longint      cycle,
  input  logic        in_reset,
  input  longint      reset_start,
  input  longint      reset_end,
  input  logic        valid,
  input  logic [71:0] flit,
  output logic        credit
);

  string name = "sink";

  // credit policy
  int hold_percent = 0;
  bit blocked = 1'b0;
  int initial_delay = 0;

  // link state
  logic   credit_q = 1'b0;
  int     outstanding = 0;
  int     buffered = 0;
  int     initial_left = 0;
  int     received = 0;
  int     errors = 0;
  bit     armed = 1'b0;
  longint last_slot = -1;
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  // received flits, taken by the checker
  logic [71:0] log_flit[$];
  longint      log_slot[$];

  assign credit = credit_q;

  function automatic void report(string message);
    $display("ERROR cycle %0d %s: %s", cycle, name, message);
    errors = errors + 1;
  endfunction

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic void seed(longint unsigned value);
    random_state = value * 64'hd1b5_4a32_d192_ed03 + 64'd7;
  endfunction

  function automatic bit pop(output logic [71:0] value, output longint slot);
    if (log_flit.size() == 0) begin
      value = '0;
      slot = -1;
      return 1'b0;
    end
    value = log_flit.pop_front();
    slot = log_slot.pop_front();
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    credit_q = 1'b0;

    // the sink shares the core reset; outputs settle from the fifth cycle
    if (in_reset) begin
      if (cycle >= reset_start + 5 && valid !== 1'b0) begin
        report("valid during the core reset");
      end
      outstanding = 0;
      buffered = 0;
      initial_left = 4;
      armed = 1'b1;
    end else if (armed) begin

      // grant the initial credits, then one for each flit that leaves the buffer
      if (initial_left > 0) begin
        if (cycle >= reset_end + 8 + initial_delay) begin
          credit_q = 1'b1;
          initial_left = initial_left - 1;
        end
      end else if (buffered > 0 && !blocked && (random64() % 100) >= hold_percent) begin
        credit_q = 1'b1;
        buffered = buffered - 1;
      end

      // accept a flit only against a credit granted in an earlier cycle
      if (valid === 1'b1) begin
        if (outstanding == 0) begin
          report($sformatf("valid without a credit, flit %h", flit));
        end else begin
          outstanding = outstanding - 1;
        end
        buffered = buffered + 1;
        received = received + 1;
        last_slot = cycle;
        log_flit.push_back(flit);
        log_slot.push_back(cycle);
      end else if (valid !== 1'b0) begin
        report("valid is unknown");
      end

      if (credit_q) begin
        outstanding = outstanding + 1;
      end
    end
  end

endmodule
