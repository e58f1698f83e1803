// Tifton-MODINV pair testbench

module modinv_pair_tb;

  import modinv_tb_pkg::*;

  localparam int WEST = 0;
  localparam int EAST = 1;

  // two idle stops of two cycles each
  localparam int CROSSING_CYCLES = 4;

  // run settings
  real     period_ns = 1.25;
  string   test_name = "";
  longint  seed_value = 1;
  longint  watchdog_limit = 200000;

  // clocks and resets
  logic    core_clk = 1'b0;
  logic    fabric_clk = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    fabric_rst_n = 1'b0;
  longint  cycle = 0;

  // edges at which the resets were sampled
  logic    core_in_reset = 1'b0;
  longint  core_reset_start = 0;
  longint  core_reset_end = 0;
  logic    fabric_in_reset = 1'b0;
  longint  fabric_reset_start = 0;
  longint  fabric_reset_end = 0;

  // ring ports
  logic        job_in_valid;
  logic [71:0] job_in_flit;
  logic        job_in_credit;
  logic        job_out_valid;
  logic [71:0] job_out_flit;
  logic        job_out_credit;
  logic        res_in_valid;
  logic [71:0] res_in_flit;
  logic        res_in_credit;
  logic        res_out_valid;
  logic [71:0] res_out_flit;
  logic        res_out_credit;

  // AXI4-Lite of u_west
  logic [11:0] west_axi_awaddr;
  logic [2:0]  west_axi_awprot;
  logic        west_axi_awvalid;
  logic        west_axi_awready;
  logic [31:0] west_axi_wdata;
  logic [3:0]  west_axi_wstrb;
  logic        west_axi_wvalid;
  logic        west_axi_wready;
  logic [1:0]  west_axi_bresp;
  logic        west_axi_bvalid;
  logic        west_axi_bready;
  logic [11:0] west_axi_araddr;
  logic [2:0]  west_axi_arprot;
  logic        west_axi_arvalid;
  logic        west_axi_arready;
  logic [31:0] west_axi_rdata;
  logic [1:0]  west_axi_rresp;
  logic        west_axi_rvalid;
  logic        west_axi_rready;

  // AXI4-Lite of u_east
  logic [11:0] east_axi_awaddr;
  logic [2:0]  east_axi_awprot;
  logic        east_axi_awvalid;
  logic        east_axi_awready;
  logic [31:0] east_axi_wdata;
  logic [3:0]  east_axi_wstrb;
  logic        east_axi_wvalid;
  logic        east_axi_wready;
  logic [1:0]  east_axi_bresp;
  logic        east_axi_bvalid;
  logic        east_axi_bready;
  logic [11:0] east_axi_araddr;
  logic [2:0]  east_axi_arprot;
  logic        east_axi_arvalid;
  logic        east_axi_arready;
  logic [31:0] east_axi_rdata;
  logic [1:0]  east_axi_rresp;
  logic        east_axi_rvalid;
  logic        east_axi_rready;

  // scan, held off in functional runs
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  modinv_pair dut (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .job_in_valid     (job_in_valid),
    .job_in_flit      (job_in_flit),
    .job_in_credit    (job_in_credit),
    .job_out_valid    (job_out_valid),
    .job_out_flit     (job_out_flit),
    .job_out_credit   (job_out_credit),
    .res_in_valid     (res_in_valid),
    .res_in_flit      (res_in_flit),
    .res_in_credit    (res_in_credit),
    .res_out_valid    (res_out_valid),
    .res_out_flit     (res_out_flit),
    .res_out_credit   (res_out_credit),
    .west_axi_awaddr  (west_axi_awaddr),
    .west_axi_awprot  (west_axi_awprot),
    .west_axi_awvalid (west_axi_awvalid),
    .west_axi_awready (west_axi_awready),
    .west_axi_wdata   (west_axi_wdata),
    .west_axi_wstrb   (west_axi_wstrb),
    .west_axi_wvalid  (west_axi_wvalid),
    .west_axi_wready  (west_axi_wready),
    .west_axi_bresp   (west_axi_bresp),
    .west_axi_bvalid  (west_axi_bvalid),
    .west_axi_bready  (west_axi_bready),
    .west_axi_araddr  (west_axi_araddr),
    .west_axi_arprot  (west_axi_arprot),
    .west_axi_arvalid (west_axi_arvalid),
    .west_axi_arready (west_axi_arready),
    .west_axi_rdata   (west_axi_rdata),
    .west_axi_rresp   (west_axi_rresp),
    .west_axi_rvalid  (west_axi_rvalid),
    .west_axi_rready  (west_axi_rready),
    .east_axi_awaddr  (east_axi_awaddr),
    .east_axi_awprot  (east_axi_awprot),
    .east_axi_awvalid (east_axi_awvalid),
    .east_axi_awready (east_axi_awready),
    .east_axi_wdata   (east_axi_wdata),
    .east_axi_wstrb   (east_axi_wstrb),
    .east_axi_wvalid  (east_axi_wvalid),
    .east_axi_wready  (east_axi_wready),
    .east_axi_bresp   (east_axi_bresp),
    .east_axi_bvalid  (east_axi_bvalid),
    .east_axi_bready  (east_axi_bready),
    .east_axi_araddr  (east_axi_araddr),
    .east_axi_arprot  (east_axi_arprot),
    .east_axi_arvalid (east_axi_arvalid),
    .east_axi_arready (east_axi_arready),
    .east_axi_rdata   (east_axi_rdata),
    .east_axi_rresp   (east_axi_rresp),
    .east_axi_rvalid  (east_axi_rvalid),
    .east_axi_rready  (east_axi_rready),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  modinv_tb_ring_source u_job_source (
    .core_clk    (core_clk),
    .cycle       (cycle),
    .in_reset    (core_in_reset),
    .reset_start (core_reset_start),
    .reset_end   (core_reset_end),
    .valid       (job_in_valid),
    .flit        (job_in_flit),
    .credit      (job_in_credit)
  );

  modinv_tb_ring_sink u_job_sink (
    .core_clk    (core_clk),
    .cycle       (cycle),
    .in_reset    (core_in_reset),
    .reset_start (core_reset_start),
    .reset_end   (core_reset_end),
    .valid       (job_out_valid),
    .flit        (job_out_flit),
    .credit      (job_out_credit)
  );

  modinv_tb_ring_source u_result_source (
    .core_clk    (core_clk),
    .cycle       (cycle),
    .in_reset    (core_in_reset),
    .reset_start (core_reset_start),
    .reset_end   (core_reset_end),
    .valid       (res_in_valid),
    .flit        (res_in_flit),
    .credit      (res_in_credit)
  );

  modinv_tb_ring_sink u_result_sink (
    .core_clk    (core_clk),
    .cycle       (cycle),
    .in_reset    (core_in_reset),
    .reset_start (core_reset_start),
    .reset_end   (core_reset_end),
    .valid       (res_out_valid),
    .flit        (res_out_flit),
    .credit      (res_out_credit)
  );

  modinv_tb_axi_master u_west_axi (
    .core_clk           (core_clk),
    .cycle              (cycle),
    .fabric_in_reset    (fabric_in_reset),
    .fabric_reset_start (fabric_reset_start),
    .fabric_reset_end   (fabric_reset_end),
    .core_in_reset      (core_in_reset),
    .core_reset_start   (core_reset_start),
    .core_reset_end     (core_reset_end),
    .awaddr             (west_axi_awaddr),
    .awprot             (west_axi_awprot),
    .awvalid            (west_axi_awvalid),
    .awready            (west_axi_awready),
    .wdata              (west_axi_wdata),
    .wstrb              (west_axi_wstrb),
    .wvalid             (west_axi_wvalid),
    .wready             (west_axi_wready),
    .bresp              (west_axi_bresp),
    .bvalid             (west_axi_bvalid),
    .bready             (west_axi_bready),
    .araddr             (west_axi_araddr),
    .arprot             (west_axi_arprot),
    .arvalid            (west_axi_arvalid),
    .arready            (west_axi_arready),
    .rdata              (west_axi_rdata),
    .rresp              (west_axi_rresp),
    .rvalid             (west_axi_rvalid),
    .rready             (west_axi_rready)
  );

  modinv_tb_axi_master u_east_axi (
    .core_clk           (core_clk),
    .cycle              (cycle),
    .fabric_in_reset    (fabric_in_reset),
    .fabric_reset_start (fabric_reset_start),
    .fabric_reset_end   (fabric_reset_end),
    .core_in_reset      (core_in_reset),
    .core_reset_start   (core_reset_start),
    .core_reset_end     (core_reset_end),
    .awaddr             (east_axi_awaddr),
    .awprot             (east_axi_awprot),
    .awvalid            (east_axi_awvalid),
    .awready            (east_axi_awready),
    .wdata              (east_axi_wdata),
    .wstrb              (east_axi_wstrb),
    .wvalid             (east_axi_wvalid),
    .wready             (east_axi_wready),
    .bresp              (east_axi_bresp),
    .bvalid             (east_axi_bvalid),
    .bready             (east_axi_bready),
    .araddr             (east_axi_araddr),
    .arprot             (east_axi_arprot),
    .arvalid            (east_axi_arvalid),
    .arready            (east_axi_arready),
    .rdata              (east_axi_rdata),
    .rresp              (east_axi_rresp),
    .rvalid             (east_axi_rvalid),
    .rready             (east_axi_rready)
  );

  modinv_pair_tb_response_check u_west_response (
    .core_clk           (core_clk),
    .cycle              (cycle),
    .fabric_in_reset    (fabric_in_reset),
    .fabric_reset_start (fabric_reset_start),
    .bresp              (west_axi_bresp),
    .bvalid             (west_axi_bvalid),
    .rresp              (west_axi_rresp),
    .rvalid             (west_axi_rvalid)
  );

  modinv_pair_tb_response_check u_east_response (
    .core_clk           (core_clk),
    .cycle              (cycle),
    .fabric_in_reset    (fabric_in_reset),
    .fabric_reset_start (fabric_reset_start),
    .bresp              (east_axi_bresp),
    .bvalid             (east_axi_bvalid),
    .rresp              (east_axi_rresp),
    .rvalid             (east_axi_rvalid)
  );

  // ---------------------------------------------------------------------------
  // Clocks and reset tracking

  // fabric_clk rises with core_clk at odd edges. Inputs are driven and outputs
  // sampled only at the falling edge of core_clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 * 1ns);
      cycle = cycle + 1;
      if (core_rst_n == 1'b0) begin
        if (!core_in_reset) begin
          core_reset_start = cycle;
        end
        core_in_reset = 1'b1;
      end else if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_reset_end = cycle;
      end
      if (cycle[0] == 1'b1) begin
        if (fabric_rst_n == 1'b0) begin
          if (!fabric_in_reset) begin
            fabric_reset_start = cycle;
          end
          fabric_in_reset = 1'b1;
        end else if (fabric_in_reset) begin
          fabric_in_reset = 1'b0;
          fabric_reset_end = cycle;
        end
      end
      core_clk = 1'b1;
      fabric_clk = cycle[0];
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b0;
      if (cycle > watchdog_limit) begin
        fatal($sformatf("watchdog expired after %0d cycles", cycle));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reporting

  int errors = 0;

  function automatic int total_errors();
    return errors + u_job_source.errors + u_job_sink.errors + u_result_source.errors + u_result_sink.errors
      + u_west_axi.errors + u_east_axi.errors + u_west_response.errors + u_east_response.errors;
  endfunction

  // $finish lets the current time step run on, so nothing prints after a stop
  bit stopped = 1'b0;

  function automatic void fail(string message);
    if (!stopped) begin
      $display("ERROR cycle %0d %s: %s", cycle, test_name, message);
    end
    errors = errors + 1;
  endfunction

  function automatic void fatal(string message);
    if (!stopped) begin
      $display("ERROR cycle %0d %s: %s", cycle, test_name, message);
      $display("%0d errors", total_errors() + 1);
      $display("BENCH FAIL");
    end
    stopped = 1'b1;
    $finish;
  endfunction

  function automatic void progress(string message);
    if (!stopped) begin
      $display("[%0d] %s: %s", cycle, test_name, message);
    end
  endfunction

  // stop early once the errors pile up
  always @(negedge core_clk) begin
    if (total_errors() > 40) begin
      fatal("too many errors");
    end
  end

  // ---------------------------------------------------------------------------
  // Sides

  function automatic string side_name(int side);
    return side == WEST ? "west" : "east";
  endfunction

  // a different modulus on each instance
  function automatic logic [383:0] modulus_of(int side);
    return side == WEST ? P64 : P127;
  endfunction

  function automatic void axi_response_delay(int side, int delay);
    if (side == WEST) begin
      u_west_axi.response_delay = delay;
    end else begin
      u_east_axi.response_delay = delay;
    end
  endfunction

  function automatic void axi_response_random(bit value);
    u_west_axi.response_random = value;
    u_east_axi.response_random = value;
  endfunction

  // ---------------------------------------------------------------------------
  // Shared register model, traffic and vectors

  class TbHarness extends Harness;
    virtual function void error(string message);
      fail(message);
    endfunction
    virtual function void stop(string message);
      fatal(message);
    endfunction
    virtual function void note(string message);
      progress(message);
    endfunction
    virtual task wait_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask
  endclass

  class TbPort extends RegisterPort;
    int side;
    function new(Harness harness, int side);
      super.new(harness, side == WEST ? "west " : "east ");
      this.side = side;
    endfunction
    virtual function int queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay);
      if (side == WEST) begin
        return u_west_axi.queue_write(addr, data, strb, aw_delay, w_delay);
      end
      return u_east_axi.queue_write(addr, data, strb, aw_delay, w_delay);
    endfunction
    virtual function int queue_read(logic [11:0] addr, int delay);
      if (side == WEST) begin
        return u_west_axi.queue_read(addr, delay);
      end
      return u_east_axi.queue_read(addr, delay);
    endfunction
    virtual function bit is_done(int id);
      return side == WEST ? u_west_axi.is_done(id) : u_east_axi.is_done(id);
    endfunction
    virtual function int response(int id);
      return side == WEST ? u_west_axi.response(id) : u_east_axi.response(id);
    endfunction
    virtual function logic [31:0] read_data(int id);
      return side == WEST ? u_west_axi.read_data(id) : u_east_axi.read_data(id);
    endfunction
    virtual function longint accept_edge(int id);
      return side == WEST ? u_west_axi.accept_edge(id) : u_east_axi.accept_edge(id);
    endfunction
  endclass

  class TbTraffic extends RingTraffic;
    function new(Harness harness);
      super.new(harness, CROSSING_CYCLES);
    endfunction
    virtual function int push_flit(int ring, logic [71:0] flit, int gap);
      if (ring == JOB_RING) begin
        return u_job_source.push(flit, gap);
      end
      return u_result_source.push(flit, gap);
    endfunction
    virtual function longint slot_of(int ring, int seq);
      return ring == JOB_RING ? u_job_source.slot_of(seq) : u_result_source.slot_of(seq);
    endfunction
    virtual function int pending();
      return u_job_source.pending() + u_result_source.pending();
    endfunction
  endclass

  TbHarness  harness;
  TbPort     ports [2];
  TbTraffic  traffic;
  VectorFile vectors;
  bit        reset_cleared = 1'b0;

  // drain the sinks every cycle; a core reset loses everything in flight
  always @(negedge core_clk) begin
    logic [71:0] flit;
    longint slot;
    while (u_job_sink.pop(flit, slot)) begin
      traffic.check_job_flit(flit, slot);
    end
    while (u_result_sink.pop(flit, slot)) begin
      traffic.check_result_flit(flit, slot);
    end
    if (core_in_reset && !reset_cleared) begin
      traffic.clear();
      ports[WEST].model_reset();
      ports[EAST].model_reset();
      reset_cleared = 1'b1;
    end
    if (!core_in_reset) begin
      reset_cleared = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Test steps, kept as a class so that each step is compiled once

  class Bench;

    static task wait_slots(int count);
      repeat (count) @(negedge core_clk);
    endtask

    // requests made in an even cycle start at the next fabric edge
    static task wait_even_slot();
      @(negedge core_clk);
      if (cycle[0] == 1'b1) begin
        @(negedge core_clk);
      end
    endtask

    // each instance with its own modulus and INSTANCE_ID
    static task start_both(logic [3:0] west_id, logic [3:0] east_id);
      if (west_id == east_id) begin
        fatal("bench error: both instances given one INSTANCE_ID");
      end
      for (int side = 0; side < 2; side++) begin
        ports[side].start_engine(modulus_of(side), 6'(batch_count(modulus_of(side))), negated_inverse(modulus_of(side)),
          side == WEST ? west_id : east_id);
      end
    endtask

    // jobs for either instance between passing packets on both rings
    static function void send_mixed_traffic(int jobs);
      int side;
      for (int index = 0; index < jobs; index++) begin
        side = random_below(2);
        traffic.send_computed_job(side, modulus_of(side), random_below(5) == 0 ? 384'h0 : random_below_modulus(modulus_of(side)), random_below(4));
        traffic.send_random_passing(JOB_RING, random_below(3), random_below(2), 1'b0);
        traffic.send_random_passing(RESULT_RING, random_below(3), random_below(2), 1'b0);
      end
    endfunction

    // every credit is back, both instances are empty and their counters agree
    static task check_quiet();
      logic [31:0] value;
      wait_slots(40);
      if (u_job_source.credits != 4 || u_result_source.credits != 4) begin
        fail($sformatf("sources hold %0d and %0d credits when quiet, not 4", u_job_source.credits, u_result_source.credits));
      end
      for (int side = 0; side < 2; side++) begin
        ports[side].read_status(value);
        if (value[20:8] != 0 || value[3:1] != 0) begin
          fail($sformatf("%s STATUS 0x%08h when quiet", side_name(side), value));
        end
        ports[side].read_model(JOBS_DONE);
        ports[side].read_model(JOBS_FAILED);
      end
    endtask

    // block both outer sinks, hold some flits, then release them
    static task back_up(int packets, int hold);
      int received;
      int job_sent;
      int result_sent;
      u_job_sink.blocked = 1'b1;
      u_result_sink.blocked = 1'b1;
      received = u_job_sink.received + u_result_sink.received;
      job_sent = u_job_source.sent;
      result_sent = u_result_source.sent;
      for (int index = 0; index < packets; index++) begin
        traffic.send_random_passing(JOB_RING, random_below(2), 0, 1'b0);
        traffic.send_random_passing(RESULT_RING, random_below(2), 0, 1'b0);
      end
      wait_slots(hold);
      if (u_job_source.stalled < hold / 2 || u_result_source.stalled < hold / 2) begin
        fail($sformatf("the sources stalled %0d and %0d cycles with both rings blocked", u_job_source.stalled,
          u_result_source.stalled));
      end
      if (u_job_sink.received + u_result_sink.received - received != 8) begin
        fail($sformatf("%0d flits left the pair against four credits on each ring",
          u_job_sink.received + u_result_sink.received - received));
      end
      progress($sformatf("%0d job flits and %0d result flits entered while both rings were blocked",
        u_job_source.sent - job_sent, u_result_source.sent - result_sent));
      u_job_sink.blocked = 1'b0;
      u_result_sink.blocked = 1'b0;
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    static task core_reset(int length);
      core_rst_n = 1'b0;
      wait_slots(length);
      core_rst_n = 1'b1;
    endtask

    static task fabric_reset(int length);
      wait_even_slot();
      fabric_rst_n = 1'b0;
      wait_slots(2 * length);
      fabric_rst_n = 1'b1;
    endtask

    static task both_resets();
      wait_even_slot();
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      wait_slots(8);
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    endtask

    static task wait_core_reset_over();
      while (core_in_reset || cycle < core_reset_end + 12) begin
        @(negedge core_clk);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Vectors

    static function void send_vector(int side, int index, int gap);
      void'(traffic.send_job(side, vectors.modulus(index), vectors.operand(index), vectors.status(index), vectors.value(index),
        CHECK_EXACT, gap, 0));
    endfunction

    // configuration groups two at a time, one on each instance
    static task run_vectors(string file, bit busy_rings, int id_base, bit swapped);
      int group_first[$];
      int group_last[$];
      int first [2];
      int count [2];
      logic [3:0] id [2];
      int longest;
      int group;
      int failed;
      int done_before;
      int failed_before;
      logic [31:0] value;

      vectors.load(file);
      failed = 0;
      for (int index = 0; index < vectors.count; index++) begin
        if (index == 0 || !vectors.same_configuration(index - 1, index)) begin
          group_first.push_back(index);
          group_last.push_back(index);
        end else begin
          group_last[group_last.size() - 1] = index;
        end
        if (vectors.status(index) != STATUS_OK) begin
          failed = failed + 1;
        end
      end
      done_before = ports[WEST].jobs_done + ports[EAST].jobs_done;
      failed_before = ports[WEST].jobs_failed + ports[EAST].jobs_failed;
      axi_response_random(busy_rings);

      for (int round = 0; 2 * round < group_first.size(); round++) begin
        longest = 0;
        for (int side = 0; side < 2; side++) begin
          id[side] = 4'(id_base + 2 * round + side);
          group = 2 * round + (swapped ? 1 - side : side);
          if (group < group_first.size()) begin
            first[side] = group_first[group];
            count[side] = group_last[group] - first[side] + 1;
          end else begin
            first[side] = 0;
            count[side] = 0;
          end
          if (count[side] > longest) begin
            longest = count[side];
          end
        end
        for (int side = 0; side < 2; side++) begin
          if (count[side] > 0) begin
            progress($sformatf("round %0d: %s runs %0d jobs as instance %0d, %0d-bit modulus, BATCHES %0d", round,
              side_name(side), count[side], id[side], bit_length(vectors.modulus(first[side])), vectors.batches(first[side])));
          end
        end

        // new INSTANCE_IDs while idle, then the jobs of both groups interleaved
        for (int side = 0; side < 2; side++) begin
          ports[side].set_control(1'b0, id[side]);
        end
        for (int side = 0; side < 2; side++) begin
          ports[side].wait_idle();
        end
        for (int index = 0; index < longest; index++) begin
          for (int side = 0; side < 2; side++) begin
            if (index < count[side]) begin
              send_vector(side, first[side] + index, busy_rings ? random_below(3) : 0);
            end
          end
          if (busy_rings && random_below(3) == 0) begin
            traffic.send_random_passing(JOB_RING, random_below(4), random_below(2), 1'b0);
            traffic.send_random_passing(RESULT_RING, random_below(4), random_below(2), 1'b0);
          end
        end

        // configure both while their jobs queue up, then start them together
        for (int side = 0; side < 2; side++) begin
          if (count[side] > 0) begin
            ports[side].configure(vectors.modulus(first[side]), vectors.batches(first[side]), vectors.ninv(first[side]));
            ports[side].check_configuration();
          end
        end
        for (int side = 0; side < 2; side++) begin
          if (count[side] > 0) begin
            ports[side].set_control(1'b1, id[side]);
          end
        end

        // results, with the outer sinks holding credits back now and then
        while (!traffic.drained()) begin
          if (busy_rings) begin
            u_result_sink.blocked = random_below(4) == 0;
            u_result_sink.hold_percent = random_below(70);
            u_job_sink.hold_percent = random_below(50);
            ports[random_below(2)].read_status(value);
          end
          wait_slots(150);
          if (cycle > watchdog_limit - 1000) begin
            fatal("round did not finish");
          end
        end
        u_result_sink.blocked = 1'b0;
        u_result_sink.hold_percent = 0;
        u_job_sink.hold_percent = 0;
      end

      axi_response_random(1'b0);
      check_quiet();
      if (ports[WEST].jobs_done + ports[EAST].jobs_done - done_before != vectors.count
        || ports[WEST].jobs_failed + ports[EAST].jobs_failed - failed_before != failed) begin
        fail($sformatf("%0d results and %0d failures from %s, expected %0d and %0d",
          ports[WEST].jobs_done + ports[EAST].jobs_done - done_before,
          ports[WEST].jobs_failed + ports[EAST].jobs_failed - failed_before, file, vectors.count, failed));
      end
      progress($sformatf("%0d results so far from west and %0d from east", ports[WEST].jobs_done, ports[EAST].jobs_done));
    endtask

    // ---------------------------------------------------------------------------
    // Tests

    static task test_jobs();
      run_vectors("tests/cases/directed.hex", 1'b0, 3, 1'b0);
      run_vectors("tests/cases/random_moduli.hex", 1'b1, 9, 1'b0);
    endtask

    // each group on the other instance, so that every vector runs on both
    static task test_jobs_swapped();
      run_vectors("tests/cases/directed.hex", 1'b1, 5, 1'b1);
      run_vectors("tests/cases/random_moduli.hex", 1'b0, 11, 1'b1);
    endtask

    // every P-384 vector through each instance, in opposite orders and at random gaps
    static task test_p384();
      logic [31:0] value;
      int done_before;

      vectors.load("tests/cases/random_p384.hex");
      for (int index = 1; index < vectors.count; index++) begin
        if (!vectors.same_configuration(0, index)) begin
          fatal("the P-384 vectors do not share one configuration");
        end
      end
      for (int side = 0; side < 2; side++) begin
        ports[side].start_engine(vectors.modulus(0), vectors.batches(0), vectors.ninv(0), 4'(9 + side));
      end
      done_before = ports[WEST].jobs_done + ports[EAST].jobs_done;
      axi_response_random(1'b1);

      progress($sformatf("%0d P-384 vectors through each instance", vectors.count));
      for (int index = 0; index < vectors.count; index++) begin
        send_vector(WEST, index, random_below(3) == 0 ? random_below(60) : 0);
        send_vector(EAST, vectors.count - 1 - index, random_below(3) == 0 ? random_below(60) : 0);
        if (random_below(4) == 0) begin
          traffic.send_random_passing(JOB_RING, random_below(4), random_below(2), 1'b0);
          traffic.send_random_passing(RESULT_RING, random_below(4), random_below(2), 1'b0);
        end
      end

      // results, with the result sink holding credits back now and then
      while (!traffic.drained()) begin
        u_result_sink.hold_percent = random_below(60);
        ports[random_below(2)].read_status(value);
        wait_slots(200);
        if (cycle > watchdog_limit - 1000) begin
          fatal("P-384 vectors did not finish");
        end
      end
      u_result_sink.hold_percent = 0;
      axi_response_random(1'b0);
      check_quiet();
      if (ports[WEST].jobs_done + ports[EAST].jobs_done - done_before != 2 * vectors.count) begin
        fail($sformatf("%0d results, expected %0d", ports[WEST].jobs_done + ports[EAST].jobs_done - done_before,
          2 * vectors.count));
      end
      progress($sformatf("%0d results from west and %0d from east", ports[WEST].jobs_done, ports[EAST].jobs_done));
    endtask

    // every response rule of both ports, with a different pattern on each
    static task test_registers();
      logic [11:0] unmapped [8];
      logic [3:0]  strobes [9];
      logic [11:0] configuration [4];
      logic [11:0] address [2];
      logic [31:0] pattern [2];
      logic [31:0] value;
      int          write_id [2];
      int          read_id [2];
      int          enabled;

      progress("reset values on both ports");
      for (int side = 0; side < 2; side++) begin
        ports[side].check_reset_values();
      end

      progress("read and write of every configuration register on both ports");
      for (int round = 0; round < 4; round++) begin
        for (int index = 0; index < 14; index++) begin
          for (int side = 0; side < 2; side++) begin
            address[side] = BATCHES + 12'(4 * index);
            case (round)
              0: pattern[side] = {address[side], 4'(5 + side), address[side], 4'(10 - side)};
              1: pattern[side] = side == WEST ? 32'hffff_ffff : 32'h0000_0000;
              2: pattern[side] = index[0] ^ side[0] ? 32'haaaa_aaaa : 32'h5555_5555;
              default: pattern[side] = random64();
            endcase
            if (address[side] == BATCHES) begin
              pattern[side] = pattern[side] & 32'h3f;
            end
            ports[side].write_expect(address[side], pattern[side], OKAY);
          end
        end
        for (int side = 0; side < 2; side++) begin
          ports[side].check_configuration();
        end
      end
      for (int side = 0; side < 2; side++) begin
        ports[side].write_expect(CONTROL, 32'hffff_ffff, OKAY);
        ports[side].read_expect(CONTROL, 32'h0000_00f1, OKAY);
        ports[side].read_status(value);
      end

      // configuration writes refused on the enabled port and taken on the other
      progress("configuration writes with the enable set on one port");
      configuration = '{BATCHES, NINV, MODULUS0, MODULUS0 + 12'h02C};
      for (int turn = 0; turn < 2; turn++) begin
        enabled = turn == 0 ? EAST : WEST;
        ports[enabled].set_control(1'b1, 4'(3 + turn));
        ports[1 - enabled].set_control(1'b0, 4'(5 + turn));
        foreach (configuration[index]) begin
          value = configuration[index] == BATCHES ? 32'(6'(random64())) : 32'(random64());
          ports[enabled].write_expect(configuration[index], value, SLVERR);
          ports[1 - enabled].write_expect(configuration[index], value, OKAY);
        end
        for (int side = 0; side < 2; side++) begin
          ports[side].check_configuration();
        end
      end
      for (int side = 0; side < 2; side++) begin
        ports[side].set_control(1'b0, 4'(12 + side));
      end

      progress("unmapped addresses on both ports");
      unmapped = '{12'h048, 12'h04c, 12'h050, 12'h080, 12'h100, 12'h400, 12'h800, 12'hffc};
      foreach (unmapped[index]) begin
        for (int side = 0; side < 2; side++) begin
          ports[side].read_expect(unmapped[index], 32'h0, SLVERR);
          ports[side].write_expect(unmapped[index], 32'hffff_ffff, SLVERR);
        end
      end

      progress("read-only registers on both ports");
      for (int side = 0; side < 2; side++) begin
        ports[side].write_expect(STATUS, 32'hffff_ffff, SLVERR);
        ports[side].write_expect(JOBS_DONE, 32'h0000_0007, SLVERR);
        ports[side].write_expect(JOBS_FAILED, 32'h0000_0007, SLVERR);
        ports[side].read_expect(STATUS, 32'h1, OKAY);
        ports[side].read_model(JOBS_DONE);
        ports[side].read_model(JOBS_FAILED);
      end

      progress("write strobes other than 1111 on both ports");
      strobes = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0111, 4'b1011, 4'b1101, 4'b1110};
      foreach (strobes[index]) begin
        for (int side = 0; side < 2; side++) begin
          ports[side].write_strobe_expect(NINV, 32'h0bad_0000 + 32'(index), strobes[index], SLVERR);
          ports[side].write_strobe_expect(MODULUS0 + 12'h014, 32'h0bad_0100 + 32'(index), strobes[index], SLVERR);
          ports[side].write_strobe_expect(CONTROL, 32'h0000_00f1, strobes[index], SLVERR);
        end
      end
      for (int side = 0; side < 2; side++) begin
        ports[side].check_configuration();
      end

      // a read and a write waiting together on both ports at once
      progress("a read and a write waiting together on both ports");
      for (int round = 0; round < 8; round++) begin
        wait_even_slot();
        for (int side = 0; side < 2; side++) begin
          axi_response_delay(side, (round + side) % 4);
          address[side] = MODULUS0 + 12'(4 * random_below(12));
          pattern[side] = random64();
          write_id[side] = ports[side].queue_write(address[side], pattern[side], 4'hf, round % 3, (round + side) % 2);
          read_id[side] = ports[side].queue_read(NINV, round % 2);
        end
        for (int side = 0; side < 2; side++) begin
          ports[side].axi_wait(write_id[side]);
          ports[side].axi_wait(read_id[side]);
          if (ports[side].response(write_id[side]) != OKAY || ports[side].response(read_id[side]) != OKAY
            || ports[side].read_data(read_id[side]) !== ports[side].model_value(NINV)) begin
            fail($sformatf("%s read and write together: responses %0d and %0d, NINV 0x%08h", side_name(side),
              ports[side].response(write_id[side]), ports[side].response(read_id[side]), ports[side].read_data(read_id[side])));
          end
          ports[side].model_write(address[side], pattern[side]);
          axi_response_delay(side, 0);
        end
      end
      for (int side = 0; side < 2; side++) begin
        ports[side].check_configuration();
      end

      // configuration writes after the enable is cleared, while jobs finish
      progress("configuration writes while the last jobs finish");
      for (int phase = 0; phase < 4; phase++) begin
        start_both(4'd1, 4'd2);
        for (int side = 0; side < 2; side++) begin
          traffic.send_computed_job(side, modulus_of(side), random_below_modulus(modulus_of(side)), 0);
          traffic.send_computed_job(side, modulus_of(side), random_below_modulus(modulus_of(side)), 0);
        end
        while (u_job_source.pending() > 0) begin
          wait_slots(4);
        end
        wait_slots(phase * 150);
        for (int side = 0; side < 2; side++) begin
          ports[side].set_control(1'b0, 4'(1 + side));
        end
        for (int side = 0; side < 2; side++) begin
          refused_until_idle(side);
        end
        for (int side = 0; side < 2; side++) begin
          ports[side].set_control(1'b1, 4'(1 + side));
        end
        traffic.wait_drained(6000);
      end
      check_quiet();

      check_response_counts();
    endtask

    // repeat a write of NINV's own value until it is taken, and check each answer against STATUS.idle
    static task refused_until_idle(int side);
      logic [31:0] value;
      int resp;
      int tries;
      resp = SLVERR;
      tries = 0;
      while (resp != OKAY) begin
        ports[side].read_status(value);
        ports[side].axi_write(NINV, ports[side].ninv, 4'hf, 0, 0, resp);
        if (value[0] && resp != OKAY) begin
          fail($sformatf("%s NINV write refused with response %0d while STATUS 0x%08h", side_name(side), resp, value));
        end
        if (resp != OKAY && resp != SLVERR) begin
          fail($sformatf("%s NINV write response %0d", side_name(side), resp));
        end
        if (resp == OKAY) begin
          ports[side].read_status(value);
          if (!value[0]) begin
            fail($sformatf("%s NINV write taken while STATUS 0x%08h", side_name(side), value));
          end
        end
        tries = tries + 1;
        if (tries > 500) begin
          fatal($sformatf("%s never took a configuration write after the enable was cleared", side_name(side)));
        end
      end
      ports[side].check_configuration();
    endtask

    // both response values seen on both channels of both ports
    static function void check_response_counts();
      progress($sformatf("west B %0d OKAY %0d SLVERR, R %0d OKAY %0d SLVERR; east B %0d OKAY %0d SLVERR, R %0d OKAY %0d SLVERR",
        u_west_response.write_okay, u_west_response.write_error, u_west_response.read_okay, u_west_response.read_error,
        u_east_response.write_okay, u_east_response.write_error, u_east_response.read_okay, u_east_response.read_error));
      if (u_west_response.write_okay == 0 || u_west_response.write_error == 0 || u_west_response.read_okay == 0
        || u_west_response.read_error == 0) begin
        fail("west_axi did not give both OKAY and SLVERR on B and R");
      end
      if (u_east_response.write_okay == 0 || u_east_response.write_error == 0 || u_east_response.read_okay == 0
        || u_east_response.read_error == 0) begin
        fail("east_axi did not give both OKAY and SLVERR on B and R");
      end
    endfunction

    static task test_passthrough();
      int job_first;
      int result_first;
      longint span;

      start_both(4'd5, 4'd6);

      // one packet of each kind across both idle instances, on both rings
      progress("idle crossing of every kind on both rings");
      for (int kind = 0; kind < 4; kind++) begin
        traffic.send_passing(JOB_RING, 2'(kind), kind == 1 ? 4'd2 : 4'd5, 0, 0, 1'b1);
        traffic.wait_drained(200);
        traffic.send_passing(RESULT_RING, 2'(kind), 4'd6, 0, 0, 1'b1);
        traffic.wait_drained(200);
        traffic.send_passing(JOB_RING, 2'(kind), kind == 1 ? 4'd9 : 4'd6, 5, 3, 1'b1);
        traffic.send_passing(RESULT_RING, 2'(kind), 4'd5, 5, 3, 1'b1);
        traffic.wait_drained(200);
      end
      progress($sformatf("crossing took %0d to %0d cycles", traffic.crossing_min, traffic.crossing_max));

      // full rate on both rings at once, every flit in exactly four cycles
      progress("full-rate streams on both rings");
      job_first = u_job_source.next_seq;
      result_first = u_result_source.next_seq;
      for (int index = 0; index < 12; index++) begin
        traffic.send_random_passing(JOB_RING, 0, 0, 1'b1);
        traffic.send_random_passing(RESULT_RING, 0, 0, 1'b1);
      end
      traffic.wait_drained(400);
      span = u_job_source.slot_of(u_job_source.next_seq - 1) - u_job_source.slot_of(job_first) + 1;
      if (span != 84) begin
        fail($sformatf("84 job flits took %0d cycles to enter, not 84", span));
      end
      span = u_result_source.slot_of(u_result_source.next_seq - 1) - u_result_source.slot_of(result_first) + 1;
      if (span != 84) begin
        fail($sformatf("84 result flits took %0d cycles to enter, not 84", span));
      end

      // both rings backed up at the outer sinks, then released
      progress("both rings backed up and released");
      back_up(6, 200);
      traffic.wait_drained(800);
      check_quiet();

      // the same with both engines busy and their results held behind passing traffic
      progress("rings backed up while both instances compute");
      for (int index = 0; index < 6; index++) begin
        traffic.send_computed_job(index % 2, modulus_of(index % 2), random_below_modulus(modulus_of(index % 2)), 0);
      end
      wait_slots(300);
      back_up(4, 300);
      traffic.wait_drained(8000);
      check_quiet();
    endtask

    static task test_core_reset();
      int received;

      for (int round = 0; round < 3; round++) begin
        progress($sformatf("core reset in mid-traffic, round %0d", round));
        start_both(4'(7 + round), 4'(10 + round));
        send_mixed_traffic(6 + round);
        u_result_sink.hold_percent = 40;
        u_job_sink.hold_percent = round == 1 ? 50 : 0;
        wait_slots(200 + 173 * round);
        if (round == 1) begin
          u_job_sink.blocked = 1'b1;
          u_result_sink.blocked = 1'b1;
          send_mixed_traffic(3);
          wait_slots(60);
        end

        // the outer sinks may grant their credits later than R + 8
        u_job_sink.initial_delay = round == 2 ? 9 : 0;
        u_result_sink.initial_delay = round == 2 ? 13 : 0;
        core_reset(8);
        u_result_sink.hold_percent = 0;
        u_job_sink.hold_percent = 0;
        u_job_sink.blocked = 1'b0;
        u_result_sink.blocked = 1'b0;

        // the first flits after the reset enter at once and cross both instances
        while (core_in_reset) begin
          @(negedge core_clk);
        end
        traffic.send_passing(JOB_RING, 2'b01, 4'd3, 0, 0, round != 2);
        traffic.send_passing(RESULT_RING, 2'b10, 4'd1, 0, 0, round != 2);
        traffic.wait_drained(400);
        if (u_job_source.slot_of(u_job_source.next_seq - 7) != core_reset_end + 9) begin
          fail($sformatf("first job flit entered in cycle R + %0d, not R + 9", u_job_source.slot_of(u_job_source.next_seq - 7)
            - core_reset_end));
        end
        if (u_result_source.slot_of(u_result_source.next_seq - 7) != core_reset_end + 9) begin
          fail($sformatf("first result flit entered in cycle R + %0d, not R + 9",
            u_result_source.slot_of(u_result_source.next_seq - 7) - core_reset_end));
        end
        u_job_sink.initial_delay = 0;
        u_result_sink.initial_delay = 0;
        ports[WEST].check_reset_values();
        ports[EAST].check_reset_values();

        // fill the link between the instances against the credits granted after the reset
        back_up(3, 100);
        traffic.wait_drained(600);

        // jobs and passing traffic through the buffers and queues that were reset
        start_both(4'(7 + round), 4'(10 + round));
        send_mixed_traffic(4);
        traffic.wait_drained(10000);
        check_quiet();
      end

      // a core reset in each core cycle of a write and of a read on both ports
      access_reset_sweep();

      // full-rate traffic across the link right after a reset
      progress("full-rate streams right after a core reset");
      core_reset(8);
      while (core_in_reset) begin
        @(negedge core_clk);
      end
      received = u_job_sink.received;
      for (int index = 0; index < 4; index++) begin
        traffic.send_random_passing(JOB_RING, 0, 0, 1'b1);
        traffic.send_random_passing(RESULT_RING, 0, 0, 1'b1);
      end
      traffic.wait_drained(400);
      if (u_job_sink.received - received != 28) begin
        fail($sformatf("%0d job flits arrived after the reset, not 28", u_job_sink.received - received));
      end

      progress("normal operation after the resets");
      start_both(4'd2, 4'd1);
      send_mixed_traffic(6);
      traffic.wait_drained(20000);
      check_quiet();
    endtask

    // An access taken before a core reset may end either way, one taken after
    // it must complete normally, and an access of the other direction presented
    // in the first fabric cycle after the reset waits for the register file.
    static task access_reset_sweep();
      int access_id [2];
      int other_id [2];
      logic [31:0] pattern [2];
      longint start_slot;
      longint reset_first;
      longint release_edge;
      longint first_fabric;
      longint accepted;
      int span;

      // measure one write without a reset
      wait_core_reset_over();
      for (int side = 0; side < 2; side++) begin
        ports[side].set_control(1'b0, 4'd0);
        ports[side].wait_idle();
      end
      ports[WEST].write_expect(MODULUS0 + 12'h00c, 32'h3c3c_5a5a, OKAY);
      wait_even_slot();
      start_slot = cycle + 1;
      access_id[WEST] = ports[WEST].queue_write(NINV, 32'h0000_0001, 4'hf, 0, 0);
      ports[WEST].axi_wait(access_id[WEST]);
      span = int'(cycle - start_slot) + 4;
      progress($sformatf("a write takes about %0d core cycles; a core reset starts in each of them on both ports", span));

      for (int operation = 0; operation < 2; operation++) begin
        for (int offset = 0; offset < span; offset++) begin
          for (int side = 0; side < 2; side++) begin
            pattern[side] = {16'h5a00 + 16'(offset), 16'hc300 + 16'(operation) + 16'(side << 4)};
            ports[side].write_expect(MODULUS0 + 12'h00c, 32'h3c3c_5a5a ^ 32'(side), OKAY);
            ports[side].write_expect(NINV, 32'h0000_0000, OKAY);
          end
          wait_even_slot();
          for (int side = 0; side < 2; side++) begin
            if (operation == 0) begin
              access_id[side] = ports[side].queue_write(NINV, pattern[side], 4'hf, 0, 0);
            end else begin
              access_id[side] = ports[side].queue_read(MODULUS0 + 12'h00c, 0);
            end
          end
          wait_slots(offset);
          reset_first = cycle + 1;
          core_reset(8);
          release_edge = reset_first + 8;

          // the other direction in the first fabric cycle after the reset
          first_fabric = release_edge[0] ? release_edge : release_edge + 1;
          while (cycle < first_fabric - 1) begin
            @(negedge core_clk);
          end
          for (int side = 0; side < 2; side++) begin
            if (operation == 0) begin
              other_id[side] = ports[side].queue_read(CONTROL, 0);
            end else begin
              other_id[side] = ports[side].queue_write(NINV, pattern[side], 4'hf, 0, 0);
            end
          end

          for (int side = 0; side < 2; side++) begin
            ports[side].axi_wait(access_id[side]);
            ports[side].axi_wait(other_id[side]);
            accepted = ports[side].accept_edge(access_id[side]);
            if (operation == 0) begin
              if (accepted >= release_edge) begin
                if (ports[side].response(access_id[side]) != OKAY) begin
                  fail($sformatf("%s write accepted after the reset, offset %0d: response %0d", side_name(side), offset,
                    ports[side].response(access_id[side])));
                end
                ports[side].model_write(NINV, pattern[side]);
              end else if (accepted > reset_first + 3) begin
                fail($sformatf("%s write accepted in cycle %0d of the core reset", side_name(side), accepted - reset_first));
              end
              if (ports[side].response(other_id[side]) != OKAY || ports[side].read_data(other_id[side]) != 0) begin
                fail($sformatf("%s read in the first fabric cycle after the reset, offset %0d: 0x%08h response %0d",
                  side_name(side), offset, ports[side].read_data(other_id[side]), ports[side].response(other_id[side])));
              end
            end else begin
              if (accepted >= release_edge) begin
                if (ports[side].response(access_id[side]) != OKAY || ports[side].read_data(access_id[side]) != 0) begin
                  fail($sformatf("%s read accepted after the reset, offset %0d: 0x%08h response %0d", side_name(side),
                    offset, ports[side].read_data(access_id[side]), ports[side].response(access_id[side])));
                end
              end else if (accepted > reset_first + 3) begin
                fail($sformatf("%s read accepted in cycle %0d of the core reset", side_name(side), accepted - reset_first));
              end else if (ports[side].response(access_id[side]) == OKAY
                && ports[side].read_data(access_id[side]) != (32'h3c3c_5a5a ^ 32'(side))) begin
                fail($sformatf("%s read across the reset, offset %0d: OKAY with 0x%08h", side_name(side), offset,
                  ports[side].read_data(access_id[side])));
              end
              if (ports[side].response(other_id[side]) != OKAY) begin
                fail($sformatf("%s write in the first fabric cycle after the reset, offset %0d: response %0d",
                  side_name(side), offset, ports[side].response(other_id[side])));
              end
              ports[side].model_write(NINV, pattern[side]);
            end
            ports[side].read_model(NINV);
            ports[side].read_model(MODULUS0 + 12'h00c);
            ports[side].read_model(CONTROL);
          end
        end
      end
      wait_core_reset_over();
      check_response_counts();
    endtask

    static task test_fabric_reset();
      int access_id [2];
      int other_id [2];
      logic [31:0] expected_control;

      // both engines keep running through a fabric reset, with reads cut off on both ports
      progress("fabric reset with jobs in flight");
      start_both(4'd3, 4'd4);
      send_mixed_traffic(8);
      wait_slots(300);
      access_id[WEST] = ports[WEST].queue_read(STATUS, 0);
      access_id[EAST] = ports[EAST].queue_read(JOBS_DONE, 0);
      wait_slots(3);
      fabric_reset(4);
      for (int side = 0; side < 2; side++) begin
        other_id[side] = ports[side].queue_read(CONTROL, 0);
      end
      for (int side = 0; side < 2; side++) begin
        ports[side].axi_wait(access_id[side]);
        ports[side].axi_wait(other_id[side]);
        expected_control = side == WEST ? 32'h0000_0031 : 32'h0000_0041;
        if (ports[side].response(other_id[side]) != OKAY || ports[side].read_data(other_id[side]) != expected_control) begin
          fail($sformatf("%s CONTROL after a fabric reset: 0x%08h response %0d", side_name(side),
            ports[side].read_data(other_id[side]), ports[side].response(other_id[side])));
        end
        ports[side].check_configuration();
      end
      traffic.wait_drained(20000);
      check_quiet();

      // writes to CONTROL of both ports cut at several points
      progress("fabric resets with writes in flight on both ports");
      for (int offset = 0; offset < 6; offset++) begin
        send_mixed_traffic(3);
        wait_slots(100 + 37 * offset);
        wait_even_slot();
        for (int side = 0; side < 2; side++) begin
          access_id[side] = ports[side].queue_write(CONTROL, ports[side].control, 4'hf, offset % 3, offset / 3);
        end
        wait_slots(offset);
        fabric_reset(4);
        for (int side = 0; side < 2; side++) begin
          ports[side].axi_wait(access_id[side]);
          ports[side].read_model(CONTROL);
        end
      end
      traffic.wait_drained(20000);
      check_quiet();
    endtask

    static task test_both_resets();
      int access_id [2];
      int other_id [2];

      for (int round = 0; round < 2; round++) begin
        progress($sformatf("both resets from random traffic, round %0d", round));
        start_both(4'(11 + round), 4'(13 + round));
        send_mixed_traffic(6);
        u_result_sink.hold_percent = 30;
        u_job_sink.hold_percent = 30;
        wait_slots(250 + 301 * round);
        if (round == 1) begin
          u_job_sink.blocked = 1'b1;
          u_result_sink.blocked = 1'b1;
          send_mixed_traffic(2);
          wait_slots(50);
        end
        for (int side = 0; side < 2; side++) begin
          access_id[side] = ports[side].queue_read(STATUS, 0);
        end
        wait_slots(round * 3);
        both_resets();

        // an access in the first fabric cycle after both resets
        for (int side = 0; side < 2; side++) begin
          other_id[side] = ports[side].queue_read(CONTROL, 0);
        end
        u_job_sink.blocked = 1'b0;
        u_result_sink.blocked = 1'b0;
        u_result_sink.hold_percent = 0;
        u_job_sink.hold_percent = 0;
        for (int side = 0; side < 2; side++) begin
          ports[side].axi_wait(access_id[side]);
          ports[side].axi_wait(other_id[side]);
          if (ports[side].response(other_id[side]) != OKAY || ports[side].read_data(other_id[side]) != 0) begin
            fail($sformatf("%s CONTROL after both resets: 0x%08h response %0d", side_name(side),
              ports[side].read_data(other_id[side]), ports[side].response(other_id[side])));
          end
          ports[side].check_reset_values();
        end
      end

      progress("normal operation after both resets");
      start_both(4'd13, 4'd14);
      send_mixed_traffic(8);
      back_up(3, 100);
      traffic.wait_drained(20000);
      check_quiet();
    endtask

    // sustained P-384 streams on both instances, two inversions in flight on each
    static task test_workload();
      int jobs;
      int first;
      int last;
      int intervals;
      int interval;
      int worst;
      longint span;
      longint slots[$];

      vectors.load("tests/cases/random_p384.hex");
      jobs = vectors.count / 2 < 22 ? vectors.count / 2 : 22;
      if (jobs < 10) begin
        fatal("too few P-384 vectors for the workload");
      end
      u_job_source.scramble_idle = 1'b0;
      u_result_source.scramble_idle = 1'b0;
      for (int side = 0; side < 2; side++) begin
        ports[side].start_engine(vectors.modulus(0), vectors.batches(0), vectors.ninv(0), 4'(1 + side));
      end
      progress($sformatf("%0d P-384 jobs back to back on each instance", jobs));
      traffic.header_slots.delete();
      traffic.header_sides.delete();
      for (int index = 0; index < jobs; index++) begin
        send_vector(WEST, index, 0);
        send_vector(EAST, jobs + index, 0);
      end
      traffic.wait_drained(jobs * 4000);

      // steady state of each instance over an even number of intervals
      worst = 0;
      for (int side = 0; side < 2; side++) begin
        slots.delete();
        foreach (traffic.header_slots[index]) begin
          if (traffic.header_sides[index] == side) begin
            slots.push_back(traffic.header_slots[index]);
          end
        end
        if (slots.size() != jobs) begin
          fatal($sformatf("%0d result headers from %s, expected %0d", slots.size(), side_name(side), jobs));
        end
        first = 4;
        last = jobs - 1;
        if ((last - first) % 2 == 1) begin
          first = first + 1;
        end
        intervals = last - first;
        span = slots[last] - slots[first];
        interval = int'((span + longint'(intervals) - 1) / longint'(intervals));
        progress($sformatf("%s result headers %0d to %0d took %0d cycles, %0d a job", side_name(side), first, last, span,
          interval));
        if (interval > worst) begin
          worst = interval;
        end
      end
      $display("FIGURE cycles_per_inversion %0d", worst);
      if (worst > 2000) begin
        fail($sformatf("%0d cycles per inversion, more than 2000", worst));
      end
      check_quiet();
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    harness = new();
    for (int side = 0; side < 2; side++) begin
      ports[side] = new(harness, side);
    end
    traffic = new(harness);
    traffic.ports.push_back(ports[WEST]);
    traffic.ports.push_back(ports[EAST]);
    vectors = new(harness);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    random_seed(seed_value);
    u_job_source.name = "job_in";
    u_job_source.seed(seed_value + 1);
    u_result_source.name = "res_in";
    u_result_source.seed(seed_value + 2);
    u_job_sink.name = "job_out";
    u_job_sink.seed(seed_value + 3);
    u_result_sink.name = "res_out";
    u_result_sink.seed(seed_value + 4);
    u_west_axi.name = "west_axi";
    u_west_axi.seed(seed_value + 5);
    u_east_axi.name = "east_axi";
    u_east_axi.seed(seed_value + 6);
    u_west_response.name = "west_axi";
    u_east_response.name = "east_axi";
    progress($sformatf("seed %0d, core_clk period %0.3f ns", seed_value, period_ns));

    // both resets at their minimum lengths from power-up
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    Bench::wait_slots(8);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    Bench::wait_core_reset_over();

    case (test_name)
      "jobs": Bench::test_jobs();
      "jobs_swapped": Bench::test_jobs_swapped();
      "p384": Bench::test_p384();
      "registers": Bench::test_registers();
      "passthrough": Bench::test_passthrough();
      "core_reset": Bench::test_core_reset();
      "fabric_reset": Bench::test_fabric_reset();
      "both_resets": Bench::test_both_resets();
      "workload": Bench::test_workload();
      default: fatal($sformatf("unknown test '%s'", test_name));
    endcase

    if (!traffic.drained()) begin
      fail("traffic left over at the end");
    end
    if (!stopped) begin
      $display("%0d cycles, %0d results, %0d passing flits, %0d AXI accesses, %0d errors", cycle, traffic.results_seen, traffic.passing_seen,
        u_west_axi.accesses + u_east_axi.accesses, total_errors());
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
    end
    stopped = 1'b1;
    $finish;
  end

endmodule
