// AXI4-Lite master of the testbench

module modinv_tb_axi_master (
  input  logic        core_clk,
  input  longint      cycle,
  input  logic        fabric_in_reset,
  input  longint      fabric_reset_start,
  input  longint      fabric_reset_end,
  input  logic        core_in_reset,
  input  longint      core_reset_start,
  input  longint      core_reset_end,

  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int ABORTED = -1;

  // requests
  logic [11:0] write_queue_addr[$];
  logic [31:0] write_queue_data[$];
  logic [3:0]  write_queue_strb[$];
  int          write_queue_aw_delay[$];
  int          write_queue_w_delay[$];
  int          write_queue_id[$];
  logic [11:0] read_queue_addr[$];
  int          read_queue_delay[$];
  int          read_queue_id[$];
  int          next_id = 1;

  // outcomes
  bit          done_of[int];
  int          resp_of[int];
  logic [31:0] data_of[int];
  longint      accepted_at[int];

  // response ready policy
  int response_delay = 0;
  bit response_random = 1'b0;

  // write channel
  bit          write_active = 1'b0;
  bit          write_accepted = 1'b0;
  int          write_id = 0;
  int          aw_wait = 0;
  int          w_wait = 0;
  int          b_wait = 0;
  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strb = '0;

  // read channel
  bit          read_active = 1'b0;
  bit          read_accepted = 1'b0;
  int          read_id = 0;
  int          ar_wait = 0;
  int          r_wait = 0;
  logic [11:0] read_addr = '0;

  // handshakes due at the next fabric edge
  bit          aw_due = 1'b0;
  bit          ar_due = 1'b0;
  bit          b_due = 1'b0;
  bit          r_due = 1'b0;
  logic [1:0]  b_resp_seen = '0;
  logic [1:0]  r_resp_seen = '0;
  logic [31:0] r_data_seen = '0;

  // the transfer left waiting when the other direction was accepted
  bit          write_owed = 1'b0;
  bit          read_owed = 1'b0;

  // previous cycle, for the stability rules
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp = '0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [1:0]  last_rresp = '0;
  logic [31:0] last_rdata = '0;

  // driven values
  logic [11:0] awaddr_q = '0;
  logic        awvalid_q = 1'b0;
  logic [31:0] wdata_q = '0;
  logic [3:0]  wstrb_q = '0;
  logic        wvalid_q = 1'b0;
  logic        bready_q = 1'b0;
  logic [11:0] araddr_q = '0;
  logic        arvalid_q = 1'b0;
  logic        rready_q = 1'b0;

  string  name = "axi";
  int     errors = 0;
  int     accesses = 0;
  bit     armed = 1'b0;
  bit     reset_seen = 1'b0;
  longint unsigned random_state = 64'h6a09_e667_f3bc_c908;

  assign awaddr = awaddr_q;
  assign awprot = 3'b000;
  assign awvalid = awvalid_q;
  assign wdata = wdata_q;
  assign wstrb = wstrb_q;
  assign wvalid = wvalid_q;
  assign bready = bready_q;
  assign araddr = araddr_q;
  assign arprot = 3'b000;
  assign arvalid = arvalid_q;
  assign rready = rready_q;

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
    random_state = value * 64'hbf58_476d_1ce4_e5b9 + 64'd3;
  endfunction

  // queue accesses; the caller waits on is_done
  function automatic int queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay);
    write_queue_addr.push_back(addr);
    write_queue_data.push_back(data);
    write_queue_strb.push_back(strb);
    write_queue_aw_delay.push_back(aw_delay);
    write_queue_w_delay.push_back(w_delay);
    write_queue_id.push_back(next_id);
    next_id = next_id + 1;
    return next_id - 1;
  endfunction

  function automatic int queue_read(logic [11:0] addr, int delay);
    read_queue_addr.push_back(addr);
    read_queue_delay.push_back(delay);
    read_queue_id.push_back(next_id);
    next_id = next_id + 1;
    return next_id - 1;
  endfunction

  function automatic bit is_done(int id);
    return done_of.exists(id);
  endfunction

  function automatic int response(int id);
    return resp_of.exists(id) ? resp_of[id] : ABORTED;
  endfunction

  function automatic logic [31:0] read_data(int id);
    return data_of.exists(id) ? data_of[id] : 32'h0;
  endfunction

  function automatic longint accept_edge(int id);
    return accepted_at.exists(id) ? accepted_at[id] : -1;
  endfunction

  function automatic bit busy();
    return write_active || read_active || write_queue_id.size() > 0 || read_queue_id.size() > 0;
  endfunction

  function automatic int response_wait();
    if (response_random) begin
      return int'(random64() % 4);
    end
    return response_delay;
  endfunction

  function automatic void finish(int id, int resp, logic [31:0] data);
    done_of[id] = 1'b1;
    resp_of[id] = resp;
    data_of[id] = data;
  endfunction

  // the master is reset with the fabric reset and drops what it holds
  function automatic void abort_all();
    if (write_active) begin
      finish(write_id, ABORTED, 32'h0);
    end
    if (read_active) begin
      finish(read_id, ABORTED, 32'h0);
    end
    while (write_queue_id.size() > 0) begin
      finish(write_queue_id.pop_front(), ABORTED, 32'h0);
      void'(write_queue_addr.pop_front());
      void'(write_queue_data.pop_front());
      void'(write_queue_strb.pop_front());
      void'(write_queue_aw_delay.pop_front());
      void'(write_queue_w_delay.pop_front());
    end
    while (read_queue_id.size() > 0) begin
      finish(read_queue_id.pop_front(), ABORTED, 32'h0);
      void'(read_queue_addr.pop_front());
      void'(read_queue_delay.pop_front());
    end
    write_active = 1'b0;
    write_accepted = 1'b0;
    read_active = 1'b0;
    read_accepted = 1'b0;
    write_owed = 1'b0;
    read_owed = 1'b0;
  endfunction

  function automatic void drive_idle();
    awvalid_q = 1'b0;
    wvalid_q = 1'b0;
    arvalid_q = 1'b0;
    bready_q = 1'b0;
    rready_q = 1'b0;
    aw_due = 1'b0;
    ar_due = 1'b0;
    b_due = 1'b0;
    r_due = 1'b0;
    last_bvalid = 1'b0;
    last_rvalid = 1'b0;
  endfunction

  function automatic void step();
    bit ready_window;

    // reset with the fabric reset
    if (fabric_in_reset) begin
      if (!reset_seen) begin
        abort_all();
      end
      reset_seen = 1'b1;
      drive_idle();
      armed = 1'b1;
      if (cycle >= fabric_reset_start + 4) begin
        if ({awready, wready, arready, bvalid, rvalid} !== 5'b00000) begin
          report($sformatf("slave outputs %05b during the fabric reset", {awready, wready, arready, bvalid, rvalid}));
        end
      end
      return;
    end
    reset_seen = 1'b0;
    if (!armed) begin
      return;
    end

    // complete the handshakes made at this edge
    if (aw_due) begin
      write_accepted = 1'b1;
      accepted_at[write_id] = cycle;
      b_wait = response_wait();
    end
    if (ar_due) begin
      read_accepted = 1'b1;
      accepted_at[read_id] = cycle;
      r_wait = response_wait();
    end
    if (b_due) begin
      finish(write_id, int'(b_resp_seen), 32'h0);
      write_active = 1'b0;
      write_accepted = 1'b0;
    end
    if (r_due) begin
      finish(read_id, int'(r_resp_seen), r_data_seen);
      read_active = 1'b0;
      read_accepted = 1'b0;
    end

    // slave outputs against the accepted transfers
    if (awready !== wready) begin
      report($sformatf("awready %0b and wready %0b differ", awready, wready));
    end
    if (bvalid === 1'b1 && !write_accepted) begin
      report("bvalid without an accepted write");
    end
    if (rvalid === 1'b1 && !read_accepted) begin
      report("rvalid without an accepted read");
    end
    if (bvalid === 1'b1 && bresp != 2'b00 && bresp != 2'b10) begin
      report($sformatf("bresp %02b is neither OKAY nor SLVERR", bresp));
    end
    if (rvalid === 1'b1 && rresp != 2'b00 && rresp != 2'b10) begin
      report($sformatf("rresp %02b is neither OKAY nor SLVERR", rresp));
    end
    if (last_bvalid && !last_bready && (bvalid !== 1'b1 || bresp !== last_bresp)) begin
      report("B response changed before bready");
    end
    if (last_rvalid && !last_rready && (rvalid !== 1'b1 || rresp !== last_rresp || rdata !== last_rdata)) begin
      report("R response changed before rready");
    end

    // no access is accepted while the register file is in reset
    ready_window = core_reset_start > 0 && cycle >= core_reset_start + 2 && (core_in_reset || cycle <= core_reset_end + 3);
    if (ready_window && {awready, wready, arready} !== 3'b000) begin
      report($sformatf("ready %03b in cycle %0d of a core reset", {awready, wready, arready}, cycle - core_reset_start));
    end

    // start a write
    if (!write_active && write_queue_id.size() > 0) begin
      write_active = 1'b1;
      write_accepted = 1'b0;
      write_id = write_queue_id.pop_front();
      write_addr = write_queue_addr.pop_front();
      write_data = write_queue_data.pop_front();
      write_strb = write_queue_strb.pop_front();
      aw_wait = write_queue_aw_delay.pop_front();
      w_wait = write_queue_w_delay.pop_front();
      accesses = accesses + 1;
    end

    // address and data channels, each after its own delay
    if (write_active && !write_accepted) begin
      if (!awvalid_q && aw_wait > 0) begin
        aw_wait = aw_wait - 1;
      end else begin
        awvalid_q = 1'b1;
        awaddr_q = write_addr;
      end
      if (!wvalid_q && w_wait > 0) begin
        w_wait = w_wait - 1;
      end else begin
        wvalid_q = 1'b1;
        wdata_q = write_data;
        wstrb_q = write_strb;
      end
    end else begin
      awvalid_q = 1'b0;
      wvalid_q = 1'b0;
    end
    if (!awvalid_q) begin
      awaddr_q = random64();
    end
    if (!wvalid_q) begin
      wdata_q = random64();
      wstrb_q = random64();
    end

    // write response
    bready_q = 1'b0;
    if (write_accepted) begin
      if (b_wait > 0) begin
        b_wait = b_wait - 1;
      end else begin
        bready_q = 1'b1;
      end
    end

    // start a read
    if (!read_active && read_queue_id.size() > 0) begin
      read_active = 1'b1;
      read_accepted = 1'b0;
      read_id = read_queue_id.pop_front();
      read_addr = read_queue_addr.pop_front();
      ar_wait = read_queue_delay.pop_front();
      accesses = accesses + 1;
    end
    if (read_active && !read_accepted) begin
      if (!arvalid_q && ar_wait > 0) begin
        ar_wait = ar_wait - 1;
      end else begin
        arvalid_q = 1'b1;
        araddr_q = read_addr;
      end
    end else begin
      arvalid_q = 1'b0;
    end
    if (!arvalid_q) begin
      araddr_q = random64();
    end

    // read response
    rready_q = 1'b0;
    if (read_accepted) begin
      if (r_wait > 0) begin
        r_wait = r_wait - 1;
      end else begin
        rready_q = 1'b1;
      end
    end

    // readies only together with the valids of this cycle
    if (awready === 1'b1 && !(awvalid_q && wvalid_q)) begin
      report($sformatf("awready and wready high with awvalid %0b and wvalid %0b", awvalid_q, wvalid_q));
    end
    if (arready === 1'b1 && !arvalid_q) begin
      report("arready high without arvalid");
    end

    // handshakes at the next edge
    aw_due = awvalid_q && wvalid_q && awready === 1'b1;
    ar_due = arvalid_q && arready === 1'b1;
    b_due = bready_q && bvalid === 1'b1;
    r_due = rready_q && rvalid === 1'b1;
    b_resp_seen = bresp;
    r_resp_seen = rresp;
    r_data_seen = rdata;
    last_bvalid = bvalid === 1'b1;
    last_bready = bready_q;
    last_bresp = bresp;
    last_rvalid = rvalid === 1'b1;
    last_rready = rready_q;
    last_rresp = rresp;
    last_rdata = rdata;

    // check that a read and a write waiting together go one after the other
    if (aw_due && read_owed) begin
      report("a second write was accepted while a read waited beside the first");
    end
    if (ar_due && write_owed) begin
      report("a second read was accepted while a write waited beside the first");
    end
    if (aw_due) begin
      write_owed = 1'b0;
      read_owed = arvalid_q && !ar_due;
    end
    if (ar_due) begin
      read_owed = 1'b0;
      write_owed = awvalid_q && wvalid_q && !aw_due;
    end
  endfunction

  // fabric_clk rises with core_clk at odd edges
  always @(negedge core_clk) begin
    if (cycle[0] == 1'b1) begin
      step();
    end
  end

endmodule
