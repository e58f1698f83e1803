// Ring source of the testbench

module modinv_tb_ring_source (
  input  logic        core_clk,
  input  longint      cycle,
  input  logic        in_reset,
  input  longint      reset_start,
  input  longint      reset_end,
  output logic        valid,
  output logic [71:0] flit,
  input  logic        credit
);

  string name = "source";

  // queued flits
  logic [71:0] queue_flit[$];
  int          queue_gap[$];
  int          queue_seq[$];
  longint      sent_at[int];
  int          next_seq = 0;

  // link state
  logic        valid_q = 1'b0;
  logic [71:0] flit_q = '0;
  logic [63:0] idle_word = '0;
  bit          scramble_idle = 1'b1;
  int          credits = 0;
  int          held = 0;
  int          stalled = 0;
  int          sent = 0;
  int          errors = 0;
  bit          armed = 1'b0;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  assign valid = valid_q;
  assign flit = flit_q;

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
    random_state = value * 64'h9e37_79b9_7f4a_7c15 + 64'd1;
  endfunction

  // queue one flit, sent after at least gap idle cycles
  function automatic int push(logic [71:0] value, int gap);
    queue_flit.push_back(value);
    queue_gap.push_back(gap);
    queue_seq.push_back(next_seq);
    next_seq = next_seq + 1;
    return next_seq - 1;
  endfunction

  function automatic longint slot_of(int seq);
    if (sent_at.exists(seq)) begin
      return sent_at[seq];
    end
    return -1;
  endfunction

  function automatic int pending();
    return queue_flit.size();
  endfunction

  function automatic void flush();
    queue_flit.delete();
    queue_gap.delete();
    queue_seq.delete();
    held = 0;
  endfunction

  always @(negedge core_clk) begin
    // drive noise between flits unless a quiet link is wanted
    valid_q = 1'b0;
    if (scramble_idle) begin
      idle_word = random64();
      flit_q = {idle_word[7:0], random64()};
    end

    // the source shares the core reset and loses what it holds
    if (in_reset) begin
      if (cycle >= reset_start + 5 && credit !== 1'b0) begin
        report("credit returned during the core reset");
      end
      flush();
      credits = 0;
      stalled = 0;
      armed = 1'b1;
    end else if (armed) begin

      // initial credits arrive exactly in the cycles after edges R + 8 to R + 11
      if (cycle <= reset_end + 11) begin
        if (credit !== (cycle >= reset_end + 8)) begin
          report($sformatf("credit %0b in cycle R + %0d", credit, cycle - reset_end));
        end
      end

      // send with a credit from an earlier cycle
      if (queue_flit.size() > 0) begin
        if (held < queue_gap[0]) begin
          held = held + 1;
          stalled = 0;
        end else if (credits > 0) begin
          valid_q = 1'b1;
          flit_q = queue_flit.pop_front();
          void'(queue_gap.pop_front());
          sent_at[queue_seq.pop_front()] = cycle;
          credits = credits - 1;
          held = 0;
          stalled = 0;
          sent = sent + 1;
        end else begin
          stalled = stalled + 1;
        end
      end else begin
        stalled = 0;
      end

      // count the credit for the next cycle
      if (credit === 1'b1) begin
        credits = credits + 1;
      end else if (credit !== 1'b0) begin
        report("credit is unknown");
      end
      if (credits > 4) begin
        report($sformatf("holds %0d credits, more than the four buffer places", credits));
        credits = 4;
      end
    end
  end

endmodule
