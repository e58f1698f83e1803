// Tifton-MODINV testbench

module modinv_tb;

  import modinv_tb_pkg::*;

  // run settings
  real     period_ns = 1.25;
  string   test_name = "";
  longint  seed_value = 1;
  longint  watchdog_limit = 400000;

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

  // ports of the design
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
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  modinv dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .job_in_valid   (job_in_valid),
    .job_in_flit    (job_in_flit),
    .job_in_credit  (job_in_credit),
    .job_out_valid  (job_out_valid),
    .job_out_flit   (job_out_flit),
    .job_out_credit (job_out_credit),
    .res_in_valid   (res_in_valid),
    .res_in_flit    (res_in_flit),
    .res_in_credit  (res_in_credit),
    .res_out_valid  (res_out_valid),
    .res_out_flit   (res_out_flit),
    .res_out_credit (res_out_credit),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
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

  modinv_tb_axi_master u_axi (
    .core_clk           (core_clk),
    .cycle              (cycle),
    .fabric_in_reset    (fabric_in_reset),
    .fabric_reset_start (fabric_reset_start),
    .fabric_reset_end   (fabric_reset_end),
    .core_in_reset      (core_in_reset),
    .core_reset_start   (core_reset_start),
    .core_reset_end     (core_reset_end),
    .awaddr             (axi_awaddr),
    .awprot             (axi_awprot),
    .awvalid            (axi_awvalid),
    .awready            (axi_awready),
    .wdata              (axi_wdata),
    .wstrb              (axi_wstrb),
    .wvalid             (axi_wvalid),
    .wready             (axi_wready),
    .bresp              (axi_bresp),
    .bvalid             (axi_bvalid),
    .bready             (axi_bready),
    .araddr             (axi_araddr),
    .arprot             (axi_arprot),
    .arvalid            (axi_arvalid),
    .arready            (axi_arready),
    .rdata              (axi_rdata),
    .rresp              (axi_rresp),
    .rvalid             (axi_rvalid),
    .rready             (axi_rready)
  );

  // ---------------------------------------------------------------------------
  // Clocks and reset tracking

  // fabric_clk rises with core_clk at odd edges. The bench drives inputs and
  // samples outputs only at the falling edge of core_clk.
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
    return errors + u_job_source.errors + u_job_sink.errors + u_result_source.errors + u_result_sink.errors + u_axi.errors;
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
  // Test pins

  // A write made in a class method does not reach the design's latches
  // through its gates in a Verilator build, so the steps set a request and
  // a process of the module drives the pin.
  logic       test_mode_request = 1'b0;
  longint     test_mode_edges = 0;

  always @(negedge core_clk) begin
    test_mode <= test_mode_request;
  end

  always @(posedge core_clk) begin
    if (test_mode) begin
      test_mode_edges = test_mode_edges + 1;
    end
  end

  // The flow gives paths from scan_en and test_mode eight core cycles, so
  // each level is held at least that long.
  logic [1:0] test_pins = 2'b00;
  longint     test_pins_changed = 0;

  always @(negedge core_clk) begin
    if ({scan_en, test_mode} != test_pins) begin
      if (cycle < test_pins_changed + 8) begin
        fail($sformatf("scan_en and test_mode changed to %02b %0d cycles after the last change", {scan_en, test_mode},
          cycle - test_pins_changed));
      end
      test_pins = {scan_en, test_mode};
      test_pins_changed = cycle;
    end
    if (!test_mode && scan_out !== 8'h00) begin
      fail($sformatf("scan_out 0x%02h while test_mode is low", scan_out));
    end
  end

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
    function new(Harness harness);
      super.new(harness, "");
    endfunction
    virtual function int queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay);
      return u_axi.queue_write(addr, data, strb, aw_delay, w_delay);
    endfunction
    virtual function int queue_read(logic [11:0] addr, int delay);
      return u_axi.queue_read(addr, delay);
    endfunction
    virtual function bit is_done(int id);
      return u_axi.is_done(id);
    endfunction
    virtual function int response(int id);
      return u_axi.response(id);
    endfunction
    virtual function logic [31:0] read_data(int id);
      return u_axi.read_data(id);
    endfunction
    virtual function longint accept_edge(int id);
      return u_axi.accept_edge(id);
    endfunction
  endclass

  // one instance, which an idle stop crosses in two cycles
  class TbTraffic extends RingTraffic;
    function new(Harness harness);
      super.new(harness, 2);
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
  TbPort     port;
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
      port.model_reset();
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

    // every credit is back, the queues are empty and the counters agree
    static task check_quiet();
      logic [31:0] value;
      wait_slots(40);
      if (u_job_source.credits != 4 || u_result_source.credits != 4) begin
        fail($sformatf("sources hold %0d and %0d credits when quiet, not 4", u_job_source.credits, u_result_source.credits));
      end
      port.read_status(value);
      if (value[20:8] != 0 || value[3:1] != 0) begin
        fail($sformatf("STATUS 0x%08h when quiet", value));
      end
      port.read_model(JOBS_DONE);
      port.read_model(JOBS_FAILED);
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

    static function void send_vector(int index, int gap);
      void'(traffic.send_job(0, vectors.modulus(index), vectors.operand(index), vectors.status(index), vectors.value(index),
        CHECK_EXACT, gap, 0));
    endfunction

    // every record, one configuration group at a time
    static task run_vectors(string file, bit busy_rings);
      int first;
      int last;
      int group;
      int failed;
      logic [31:0] value;
      vectors.load(file);
      u_axi.response_random = busy_rings;
      first = 0;
      group = 0;
      failed = 0;
      while (first < vectors.count) begin
        last = first;
        while (last + 1 < vectors.count && vectors.same_configuration(first, last + 1)) begin
          last = last + 1;
        end
        progress($sformatf("group %0d: %0d jobs, %0d-bit modulus, BATCHES %0d", group, last - first + 1,
          bit_length(vectors.modulus(first)), vectors.batches(first)));

        // reconfigure while idle, with the jobs already queued
        port.set_control(1'b0, 4'(group + 3));
        port.wait_idle();
        for (int index = first; index <= last; index++) begin
          send_vector(index, busy_rings ? random_below(3) : 0);
          if (vectors.status(index) != STATUS_OK) begin
            failed = failed + 1;
          end
          if (busy_rings && random_below(3) == 0) begin
            traffic.send_random_passing(JOB_RING, random_below(4), random_below(2), 1'b0);
            traffic.send_random_passing(RESULT_RING, random_below(4), random_below(2), 1'b0);
          end
        end
        port.configure(vectors.modulus(first), vectors.batches(first), vectors.ninv(first));
        port.check_configuration();
        port.set_control(1'b1, 4'(group + 3));

        // results, with the result ring sink holding credits back now and then
        while (!traffic.drained()) begin
          if (busy_rings) begin
            u_result_sink.blocked = random_below(4) == 0;
            u_result_sink.hold_percent = random_below(70);
            u_job_sink.hold_percent = random_below(50);
            port.read_status(value);
          end
          wait_slots(150);
          if (cycle > watchdog_limit - 1000) begin
            fatal("group did not finish");
          end
        end
        u_result_sink.blocked = 1'b0;
        u_result_sink.hold_percent = 0;
        u_job_sink.hold_percent = 0;
        first = last + 1;
        group = group + 1;
      end
      u_axi.response_random = 1'b0;
      check_quiet();
      if (port.jobs_done != vectors.count || port.jobs_failed != failed) begin
        fail($sformatf("%0d results and %0d failures, expected %0d and %0d", port.jobs_done, port.jobs_failed, vectors.count, failed));
      end
      progress($sformatf("%0d results, %0d of them failed", port.jobs_done, port.jobs_failed));
    endtask

    // ---------------------------------------------------------------------------
    // Tests

    static task test_directed();
      run_vectors("tests/cases/directed.hex", 1'b0);
    endtask

    static task test_random_p384();
      run_vectors("tests/cases/random_p384.hex", 1'b1);
    endtask

    static task test_random_moduli();
      run_vectors("tests/cases/random_moduli.hex", 1'b1);
    endtask

    static task test_ring();
      logic [31:0] value;
      int received;
      int order_start;
      int local_left;
      int passing_left;
      int seq_first;
      longint first_sent;
      longint last_sent;

      port.start_engine_for(P64, 4'd5);

      // one packet of each kind across an idle instance, on both rings
      progress("idle crossing of every kind on both rings");
      for (int kind = 0; kind < 4; kind++) begin
        traffic.send_passing(JOB_RING, 2'(kind), kind == 1 ? 4'd2 : 4'd5, 0, 0, 1'b1);
        traffic.wait_drained(200);
        traffic.send_passing(RESULT_RING, 2'(kind), 4'd5, 0, 0, 1'b1);
        traffic.wait_drained(200);
        traffic.send_passing(JOB_RING, 2'(kind), kind == 1 ? 4'd4 : 4'd6, 5, 3, 1'b1);
        traffic.send_passing(RESULT_RING, 2'(kind), 4'd6, 5, 3, 1'b1);
        traffic.wait_drained(200);
      end
      progress($sformatf("crossing took %0d to %0d cycles", traffic.crossing_min, traffic.crossing_max));

      // full rate on both rings at once
      progress("full-rate streams on both rings");
      seq_first = u_job_source.next_seq;
      for (int index = 0; index < 12; index++) begin
        traffic.send_random_passing(JOB_RING, 0, 0, 1'b1);
        traffic.send_random_passing(RESULT_RING, 0, 0, 1'b1);
      end
      traffic.wait_drained(400);
      first_sent = u_job_source.slot_of(seq_first);
      last_sent = u_job_source.slot_of(u_job_source.next_seq - 1);
      if (last_sent - first_sent != 83) begin
        fail($sformatf("84 job flits took %0d cycles to enter, not 84", last_sent - first_sent + 1));
      end

      // both rings backed up through their credits, then released
      progress("both rings backed up and released");
      u_job_sink.blocked = 1'b1;
      u_result_sink.blocked = 1'b1;
      received = u_job_sink.received + u_result_sink.received;
      for (int index = 0; index < 6; index++) begin
        traffic.send_random_passing(JOB_RING, random_below(2), 0, 1'b0);
        traffic.send_random_passing(RESULT_RING, random_below(2), 0, 1'b0);
      end
      wait_slots(150);
      if (u_job_source.stalled < 100 || u_result_source.stalled < 100) begin
        fail("the sources were not held back by their credits");
      end
      if (u_job_sink.received + u_result_sink.received - received != 8) begin
        fail($sformatf("%0d flits left the instance with four credits on each ring", u_job_sink.received + u_result_sink.received - received));
      end
      u_job_sink.blocked = 1'b0;
      u_result_sink.blocked = 1'b0;
      traffic.wait_drained(600);

      // a job for this instance while the job queue is full
      progress("job for this instance with the job queue full");
      port.set_control(1'b0, 4'd5);
      for (int index = 0; index < QUEUE_JOBS; index++) begin
        traffic.send_computed_job(0, P64, random_below_modulus(P64), random_below(3));
      end
      while (u_job_source.pending() > 0) begin
        wait_slots(10);
      end
      wait_slots(60);
      port.read_status(value);
      if (value != 32'h0000_1201) begin
        fail($sformatf("STATUS 0x%08h with %0d jobs queued and the enable clear", value, QUEUE_JOBS));
      end
      traffic.send_computed_job(0, P64, 384'h0, 0);
      traffic.send_passing(JOB_RING, 2'b01, 4'd9, 0, 0, 1'b0);
      traffic.send_passing(JOB_RING, 2'b00, 4'd5, 0, 0, 1'b0);
      received = u_job_sink.received;
      wait_slots(200);
      if (u_job_sink.received != received || u_job_source.stalled < 100) begin
        fail("traffic behind a job waiting for the job queue was not held");
      end
      port.read_status(value);
      if (value != 32'h0000_1201) begin
        fail($sformatf("STATUS 0x%08h with a job waiting at the ring stop", value));
      end
      port.set_control(1'b1, 4'd5);
      traffic.wait_drained(40000);
      check_quiet();

      // round robin between passing packets and local results
      progress("round robin on the result ring");
      u_result_sink.blocked = 1'b1;
      traffic.send_random_passing(RESULT_RING, 0, 0, 1'b0);
      wait_slots(40);
      for (int index = 0; index < 6; index++) begin
        traffic.send_computed_job(0, P64, random_below_modulus(P64), 0);
      end
      value = 0;
      while (value[20:16] != 6 || value[3:1] != 0) begin
        wait_slots(100);
        port.read_status(value);
        if (cycle > watchdog_limit - 1000) begin
          fatal("results did not collect in the result queue");
        end
      end
      if (value != 32'h0006_0000) begin
        fail($sformatf("STATUS 0x%08h with six results queued", value));
      end
      for (int index = 0; index < 6; index++) begin
        traffic.send_random_passing(RESULT_RING, 0, 0, 1'b0);
      end
      wait_slots(60);
      order_start = traffic.packet_order.size() - 1;
      u_result_sink.blocked = 1'b0;
      traffic.wait_drained(2000);
      local_left = 6;
      passing_left = 7;
      for (int index = order_start; index < traffic.packet_order.size(); index++) begin
        if (index > order_start && local_left > 0 && passing_left > 0 && traffic.packet_order[index] == traffic.packet_order[index - 1]) begin
          fail($sformatf("packet %0d after the release is the same kind as the one before it while both kinds waited", index - order_start));
        end
        if (traffic.packet_order[index] == "L") begin
          local_left = local_left - 1;
        end else begin
          passing_left = passing_left - 1;
        end
      end
      if (local_left != 0 || passing_left != 0) begin
        fail("the release did not bring out six results and seven passing packets");
      end
      check_quiet();
    endtask

    static task test_registers();
      int resp;
      logic [31:0] value;
      logic [31:0] pattern;
      logic [11:0] address;
      logic [11:0] unmapped [8];
      logic [3:0] strobes [9];
      int write_id;
      int read_id;

      progress("reset values");
      port.check_reset_values();

      // distinct values everywhere, then every pattern of a few words
      progress("read and write of every configuration register");
      for (int round = 0; round < 4; round++) begin
        for (int index = 0; index < 14; index++) begin
          address = 12'h008 + 12'(4 * index);
          case (round)
            0: pattern = {address, 4'h5, address, 4'ha};
            1: pattern = 32'hffff_ffff;
            2: pattern = index[0] ? 32'haaaa_aaaa : 32'h5555_5555;
            default: pattern = random64();
          endcase
          if (address == BATCHES) begin
            pattern = pattern & 32'h3f;
          end
          port.write_expect(address, pattern, OKAY);
        end
        port.check_configuration();
      end
      port.write_expect(CONTROL, 32'hffff_ffff, OKAY);
      port.read_expect(CONTROL, 32'h0000_00f1, OKAY);
      port.read_status(value);
      port.write_expect(CONTROL, 32'h0000_00a0, OKAY);
      port.read_expect(CONTROL, 32'h0000_00a0, OKAY);
      port.write_expect(CONTROL, 32'h0000_0051, OKAY);
      port.read_expect(CONTROL, 32'h0000_0051, OKAY);

      // configuration writes while not idle
      progress("configuration writes with the enable set");
      port.write_expect(BATCHES, 32'h0000_0011, SLVERR);
      port.write_expect(NINV, 32'h1234_5678, SLVERR);
      port.write_expect(MODULUS0, 32'h1234_5678, SLVERR);
      port.write_expect(MODULUS0 + 12'h02C, 32'h1234_5678, SLVERR);
      port.write_expect(CONTROL, 32'h0000_0000, OKAY);
      port.check_configuration();

      // unmapped addresses
      progress("unmapped addresses");
      unmapped = '{12'h048, 12'h04c, 12'h050, 12'h080, 12'h100, 12'h400, 12'h800, 12'hffc};
      foreach (unmapped[index]) begin
        port.read_expect(unmapped[index], 32'h0, SLVERR);
        port.write_expect(unmapped[index], 32'hffff_ffff, SLVERR);
      end
      port.check_configuration();

      // read-only registers
      progress("read-only registers");
      port.write_expect(STATUS, 32'hffff_ffff, SLVERR);
      port.write_expect(JOBS_DONE, 32'h0000_0007, SLVERR);
      port.write_expect(JOBS_FAILED, 32'h0000_0007, SLVERR);
      port.read_expect(STATUS, 32'h1, OKAY);
      port.read_expect(JOBS_DONE, 32'h0, OKAY);
      port.read_expect(JOBS_FAILED, 32'h0, OKAY);

      // partial strobes change nothing
      progress("write strobes other than 1111");
      strobes = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0111, 4'b1011, 4'b1101, 4'b1110};
      foreach (strobes[index]) begin
        port.axi_write(NINV, 32'h0bad_0000 + index, strobes[index], 0, 0, resp);
        if (resp != SLVERR) begin
          fail($sformatf("NINV write with wstrb %04b: response %0d", strobes[index], resp));
        end
        port.axi_write(MODULUS0 + 12'h014, 32'h0bad_0100 + index, strobes[index], 0, 0, resp);
        if (resp != SLVERR) begin
          fail($sformatf("MODULUS5 write with wstrb %04b: response %0d", strobes[index], resp));
        end
        port.axi_write(CONTROL, 32'h0000_00f1, strobes[index], 0, 0, resp);
        if (resp != SLVERR) begin
          fail($sformatf("CONTROL write with wstrb %04b: response %0d", strobes[index], resp));
        end
      end
      port.check_configuration();

      // write address and data apart by several cycles
      progress("write address and data apart");
      for (int delay = 1; delay <= 6; delay++) begin
        pattern = random64();
        port.axi_write(NINV, pattern, 4'hf, 0, delay, resp);
        if (resp != OKAY) begin
          fail($sformatf("write with W %0d cycles after AW: response %0d", delay, resp));
        end
        port.model_write(NINV, pattern);
        port.read_model(NINV);
        pattern = random64();
        port.axi_write(MODULUS0 + 12'h008, pattern, 4'hf, delay, 0, resp);
        if (resp != OKAY) begin
          fail($sformatf("write with AW %0d cycles after W: response %0d", delay, resp));
        end
        port.model_write(MODULUS0 + 12'h008, pattern);
        port.read_model(MODULUS0 + 12'h008);
      end

      // a read and a write waiting together, and slow response readies
      progress("read and write together");
      for (int round = 0; round < 8; round++) begin
        u_axi.response_delay = round % 4;
        pattern = random64();
        address = MODULUS0 + 12'(4 * random_below(12));
        wait_even_slot();
        write_id = u_axi.queue_write(address, pattern, 4'hf, round % 3, round % 2);
        read_id = u_axi.queue_read(MODULUS0 + 12'(4 * ((random_below(11) + 1 + (address - MODULUS0) / 4) % 12)), round % 2);
        port.axi_wait(write_id);
        port.axi_wait(read_id);
        if (u_axi.response(write_id) != OKAY || u_axi.response(read_id) != OKAY) begin
          fail("a read and a write waiting together did not both complete with OKAY");
        end
        port.model_write(address, pattern);
      end
      u_axi.response_delay = 0;
      port.check_configuration();

      // hold one direction beside a stream of the other
      // A lone access of the opposite direction goes first, so that a slave
      // that alternates takes one access of the stream ahead of the waiting one.
      progress("write waiting beside back-to-back reads");
      port.write_expect(NINV, 32'h0000_0000, OKAY);
      read_stream(4);
      progress("read waiting beside back-to-back writes");
      port.read_model(NINV);
      write_stream(4);
      port.check_configuration();

      // configuration writes in every phase of a job after the enable is cleared
      progress("configuration writes after the enable is cleared, in each phase of two jobs");
      port.start_engine_for(P64, 4'd6);
      for (int phase = 0; phase < 10; phase++) begin
        bit idle_seen;
        bit okay_seen;
        int tries;
        traffic.send_computed_job(0, P64, random_below_modulus(P64), 0);
        traffic.send_computed_job(0, P64, phase % 3 == 0 ? 384'h0 : (phase % 3 == 1 ? P64 + 1 : random_below_modulus(P64)), 0);
        while (u_job_source.pending() > 0) begin
          wait_slots(4);
        end
        wait_slots(phase * 70);
        port.set_control(1'b0, 4'd6);
        idle_seen = 1'b0;
        okay_seen = 1'b0;
        tries = 0;
        while (!idle_seen) begin
          case (tries % 3)
            0: address = BATCHES;
            1: address = NINV;
            default: address = MODULUS0 + 12'(4 * random_below(12));
          endcase
          pattern = address == BATCHES ? 32'h0000_003e : random64();
          port.axi_write(address, pattern, 4'hf, 0, 0, resp);
          if (resp == OKAY) begin
            port.model_write(address, pattern);
            okay_seen = 1'b1;
          end else if (resp != SLVERR) begin
            fail($sformatf("configuration write response %0d", resp));
          end else if (okay_seen) begin
            fail("SLVERR for a configuration write after one was accepted with the enable clear");
          end
          port.read_status(value);
          if (okay_seen && !value[0]) begin
            fail($sformatf("configuration write accepted while STATUS 0x%08h", value));
          end
          idle_seen = value[0];
          tries = tries + 1;
        end
        port.check_configuration();
        port.configure(P64, 6'(batch_count(P64)), negated_inverse(P64));
        port.set_control(1'b1, 4'd6);
        traffic.wait_drained(6000);
      end

      // a job run with BATCHES 0 has no defined result, but its packet must be whole
      progress("job with BATCHES 0");
      port.set_control(1'b0, 4'd6);
      port.wait_idle();
      port.write_expect(BATCHES, 32'h0, OKAY);
      void'(traffic.send_job(0, P64, random_below_modulus(P64), 2'b00, '0, CHECK_FORMAT, 0, 0));
      port.set_control(1'b1, 4'd6);
      traffic.wait_drained(4000);
      check_quiet();
      check_test_mode();
    endtask

    // With test_mode high every clock gate is open, so JOBS_DONE and
    // JOBS_FAILED count core cycles while the ungated registers keep working.
    static task check_test_mode();
      logic [31:0] first;
      logic [31:0] second;
      int resp;
      int done;
      int failed;
      longint opened;
      longint edges;
      longint held;

      progress("test mode with the instance idle");
      port.set_control(1'b0, 4'd6);
      port.wait_idle();
      done = port.jobs_done;
      failed = port.jobs_failed;
      edges = test_mode_edges;
      test_mode_request = 1'b1;
      opened = cycle;
      wait_slots(10);

      // the registers outside the gates and the handshakes still work
      port.read_model(CONTROL);
      port.read_expect(STATUS, 32'h1, OKAY);
      port.set_control(1'b0, 4'd9);
      port.read_model(CONTROL);
      port.write_expect(BATCHES, 32'h0000_0023, OKAY);
      port.read_model(BATCHES);
      port.write_expect(JOBS_DONE, 32'h0, SLVERR);
      port.read_expect(12'h048, 32'h0, SLVERR);
      port.axi_read(JOBS_DONE, first, resp);
      wait_slots(20);
      port.axi_read(JOBS_DONE, second, resp);
      if (resp != OKAY || second - first < 20) begin
        fail($sformatf("JOBS_DONE read 0x%08h, then 0x%08h 20 cycles later in test mode", first, second));
      end
      while (cycle < opened + 400) begin
        @(negedge core_clk);
      end
      test_mode_request = 1'b0;
      wait_slots(10);

      // the counters took one step in each core cycle of test mode
      held = test_mode_edges - edges;
      port.read_expect(JOBS_DONE, 32'(done + held), OKAY);
      port.read_expect(JOBS_FAILED, 32'(failed + held), OKAY);
      progress($sformatf("JOBS_DONE and JOBS_FAILED advanced by the %0d core cycles of test mode", held));

      // both resets bring back the reset values and normal operation
      progress("both resets after test mode");
      both_resets();
      wait_core_reset_over();
      port.check_reset_values();
      port.start_engine_for(P64, 4'd6);
      send_mixed_traffic(4);
      traffic.wait_drained(20000);
      check_quiet();
    endtask

    // queue one write with a stream of reads, which must let it through after the first read
    static task read_stream(int count);
      int write_id;
      int read_ids [$];
      int ahead;
      logic [31:0] pattern;
      logic [11:0] address;
      pattern = random64();
      wait_even_slot();
      write_id = u_axi.queue_write(NINV, pattern, 4'hf, 0, 0);
      for (int index = 0; index < count; index++) begin
        read_ids.push_back(u_axi.queue_read(MODULUS0 + 12'(4 * index), 0));
      end
      port.axi_wait(write_id);
      if (u_axi.response(write_id) != OKAY) begin
        fail($sformatf("write beside a stream of reads: response %0d", u_axi.response(write_id)));
      end
      port.model_write(NINV, pattern);
      foreach (read_ids[index]) begin
        port.axi_wait(read_ids[index]);
        address = MODULUS0 + 12'(4 * index);
        if (u_axi.response(read_ids[index]) != OKAY || u_axi.read_data(read_ids[index]) !== port.model_value(address)) begin
          fail($sformatf("read of %s beside a write: 0x%08h response %0d", register_name(address),
            u_axi.read_data(read_ids[index]), u_axi.response(read_ids[index])));
        end
      end
      ahead = 0;
      foreach (read_ids[index]) begin
        ahead = ahead + int'(u_axi.accept_edge(read_ids[index]) < u_axi.accept_edge(write_id));
      end
      progress($sformatf("the write went after %0d of %0d reads", ahead, count));
      if (ahead > 1) begin
        fail("a write waiting beside a stream of reads was held past the second read");
      end
    endtask

    // queue one read with a stream of writes, which must let it through after the first write
    static task write_stream(int count);
      int read_id;
      int write_ids [$];
      int ahead;
      logic [31:0] patterns [$];
      logic [31:0] expected;
      expected = port.model_value(NINV);
      wait_even_slot();
      read_id = u_axi.queue_read(NINV, 0);
      for (int index = 0; index < count; index++) begin
        patterns.push_back(random64());
        write_ids.push_back(u_axi.queue_write(NINV, patterns[index], 4'hf, 0, 0));
      end
      foreach (write_ids[index]) begin
        port.axi_wait(write_ids[index]);
        if (u_axi.response(write_ids[index]) != OKAY) begin
          fail($sformatf("write beside a read: response %0d", u_axi.response(write_ids[index])));
        end
        port.model_write(NINV, patterns[index]);
      end
      port.axi_wait(read_id);
      ahead = 0;
      foreach (write_ids[index]) begin
        ahead = ahead + int'(u_axi.accept_edge(write_ids[index]) < u_axi.accept_edge(read_id));
      end
      progress($sformatf("the read went after %0d of %0d writes", ahead, count));
      if (ahead > 1) begin
        fail("a read waiting beside a stream of writes was held past the second write");
      end
      if (u_axi.accept_edge(read_id) > u_axi.accept_edge(write_ids[0])) begin
        expected = patterns[0];
      end
      if (u_axi.response(read_id) != OKAY || u_axi.read_data(read_id) !== expected) begin
        fail($sformatf("read of NINV beside a stream of writes: 0x%08h response %0d, expected 0x%08h", u_axi.read_data(read_id),
          u_axi.response(read_id), expected));
      end
    endtask

    // a job in flight, at minimum length, in mid-traffic
    static task send_mixed_traffic(int jobs);
      for (int index = 0; index < jobs; index++) begin
        traffic.send_computed_job(0, P64, random_below(5) == 0 ? 384'h0 : random_below_modulus(P64), random_below(4));
        traffic.send_random_passing(JOB_RING, random_below(3), random_below(2), 1'b0);
        traffic.send_random_passing(RESULT_RING, random_below(3), random_below(2), 1'b0);
      end
    endtask

    static task test_core_reset();
      logic [31:0] value;
      int access_id;
      int other_id;
      longint start_slot;
      longint reset_first;
      longint release_edge;
      longint first_fabric;
      longint accepted;
      int span;
      logic [31:0] pattern;

      // resets in mid-traffic, with the ring buffers and the job queue partly full
      for (int round = 0; round < 4; round++) begin
        progress($sformatf("core reset in mid-traffic, round %0d", round));
        port.start_engine_for(P64, 4'(7 + round));
        send_mixed_traffic(6 + round);
        u_result_sink.hold_percent = 40;
        u_job_sink.hold_percent = round == 1 ? 50 : 0;
        wait_slots(200 + 173 * round);
        if (round == 2) begin
          u_job_sink.blocked = 1'b1;
          u_result_sink.blocked = 1'b1;
          send_mixed_traffic(3);
          wait_slots(60);
        end
        if (round == 3) begin
          port.set_control(1'b0, 4'(7 + round));
          send_mixed_traffic(5);
          wait_slots(200);
        end
        u_job_sink.initial_delay = round == 1 ? 9 : 0;
        u_result_sink.initial_delay = round == 2 ? 13 : 0;
        core_reset(8);
        u_result_sink.hold_percent = 0;
        u_job_sink.hold_percent = 0;
        u_job_sink.blocked = 1'b0;
        u_result_sink.blocked = 1'b0;

        // the first flits after the reset leave at once and must not be lost
        while (core_in_reset) begin
          @(negedge core_clk);
        end
        traffic.send_passing(JOB_RING, 2'b01, 4'd3, 0, 0, round == 0);
        traffic.send_passing(RESULT_RING, 2'b10, 4'd1, 0, 0, round == 0);
        traffic.wait_drained(400);
        if (u_job_source.slot_of(u_job_source.next_seq - 7) != core_reset_end + 9) begin
          fail($sformatf("first job flit entered in cycle R + %0d, not R + 9", u_job_source.slot_of(u_job_source.next_seq - 7) - core_reset_end));
        end
        port.check_reset_values();
        u_job_sink.initial_delay = 0;
        u_result_sink.initial_delay = 0;

        // jobs and passing traffic through the buffers and queues that were reset
        port.start_engine_for(P64, 4'(7 + round));
        send_mixed_traffic(3);
        traffic.wait_drained(6000);
        check_quiet();
      end

      // measure one access without a reset
      port.set_control(1'b0, 4'd0);
      port.wait_idle();
      port.write_expect(MODULUS0 + 12'h00c, 32'h3c3c_5a5a, OKAY);
      wait_even_slot();
      start_slot = cycle + 1;
      access_id = u_axi.queue_write(NINV, 32'h0000_0001, 4'hf, 0, 0);
      port.axi_wait(access_id);
      span = int'(cycle - start_slot) + 4;
      progress($sformatf("a write takes about %0d core cycles; a core reset starts in each of them", span));

      // a core reset starting in each core cycle of a write and of a read
      for (int operation = 0; operation < 2; operation++) begin
        for (int offset = 0; offset < span; offset++) begin
          pattern = {16'h5a00 + 16'(offset), 16'hc300 + 16'(operation)};
          port.write_expect(MODULUS0 + 12'h00c, 32'h3c3c_5a5a, OKAY);
          port.write_expect(NINV, 32'h0000_0000, OKAY);
          wait_even_slot();
          if (operation == 0) begin
            access_id = u_axi.queue_write(NINV, pattern, 4'hf, 0, 0);
          end else begin
            access_id = u_axi.queue_read(MODULUS0 + 12'h00c, 0);
          end
          wait_slots(offset);
          reset_first = cycle + 1;
          core_reset(8);
          release_edge = reset_first + 8;

          // the other channel in the first fabric cycle after the reset
          first_fabric = release_edge[0] ? release_edge : release_edge + 1;
          while (cycle < first_fabric - 1) begin
            @(negedge core_clk);
          end
          if (operation == 0) begin
            other_id = u_axi.queue_read(CONTROL, 0);
          end else begin
            other_id = u_axi.queue_write(NINV, pattern, 4'hf, 0, 0);
          end
          port.axi_wait(access_id);
          port.axi_wait(other_id);
          accepted = u_axi.accept_edge(access_id);

          // an access taken before the reset may fail; one taken after completes normally
          if (operation == 0) begin
            if (accepted >= release_edge) begin
              if (u_axi.response(access_id) != OKAY) begin
                fail($sformatf("write accepted after the reset, offset %0d: response %0d", offset, u_axi.response(access_id)));
              end
              port.model_write(NINV, pattern);
            end else if (accepted > reset_first + 3) begin
              fail($sformatf("write accepted in cycle %0d of the core reset", accepted - reset_first));
            end
            if (u_axi.response(other_id) != OKAY || u_axi.read_data(other_id) != 0) begin
              fail($sformatf("read in the first fabric cycle after the reset, offset %0d: 0x%08h response %0d", offset,
                u_axi.read_data(other_id), u_axi.response(other_id)));
            end
          end else begin
            if (accepted >= release_edge) begin
              if (u_axi.response(access_id) != OKAY || u_axi.read_data(access_id) != 0) begin
                fail($sformatf("read accepted after the reset, offset %0d: 0x%08h response %0d", offset,
                  u_axi.read_data(access_id), u_axi.response(access_id)));
              end
            end else if (accepted > reset_first + 3) begin
              fail($sformatf("read accepted in cycle %0d of the core reset", accepted - reset_first));
            end else if (u_axi.response(access_id) == OKAY && u_axi.read_data(access_id) != 32'h3c3c_5a5a) begin
              fail($sformatf("read across the reset, offset %0d: OKAY with 0x%08h", offset, u_axi.read_data(access_id)));
            end
            if (u_axi.response(other_id) != OKAY) begin
              fail($sformatf("write in the first fabric cycle after the reset, offset %0d: response %0d", offset, u_axi.response(other_id)));
            end
            port.model_write(NINV, pattern);
          end
          port.read_model(NINV);
          port.read_model(MODULUS0 + 12'h00c);
          port.read_model(CONTROL);
        end
      end

      // normal operation afterwards
      progress("normal operation after the resets");
      wait_core_reset_over();
      port.start_engine_for(P64, 4'd2);
      send_mixed_traffic(6);
      traffic.wait_drained(20000);
      check_quiet();
    endtask

    static task test_fabric_reset();
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int access_id;
      int other_id;
      int resp;

      // jobs keep running through a fabric reset, with a status poll cut off
      progress("fabric reset with jobs in flight");
      port.start_engine_for(P64, 4'd3);
      send_mixed_traffic(8);
      wait_slots(300);
      access_id = u_axi.queue_read(STATUS, 0);
      wait_slots(3);
      fabric_reset(4);
      other_id = u_axi.queue_read(CONTROL, 0);
      port.axi_wait(access_id);
      port.axi_wait(other_id);
      if (u_axi.response(other_id) != OKAY || u_axi.read_data(other_id) != 32'h0000_0031) begin
        fail($sformatf("CONTROL after a fabric reset: 0x%08h response %0d", u_axi.read_data(other_id), u_axi.response(other_id)));
      end
      port.check_configuration();
      traffic.wait_drained(20000);
      check_quiet();

      // a fabric reset in each phase of a write and of a read
      progress("fabric reset in each phase of an access");
      port.set_control(1'b0, 4'd3);
      port.wait_idle();
      for (int operation = 0; operation < 2; operation++) begin
        for (int offset = 0; offset < 24; offset++) begin
          old_value = port.ninv;
          new_value = {8'h77, 8'(offset), 8'(operation), 8'h11};
          u_axi.response_delay = 2;
          wait_even_slot();
          if (operation == 0) begin
            access_id = u_axi.queue_write(NINV, new_value, 4'hf, offset % 3, 0);
          end else begin
            access_id = u_axi.queue_read(NINV, offset % 3);
          end
          wait_slots(offset);
          fabric_reset(4);
          u_axi.response_delay = 0;

          // in the first fabric cycle after the reset
          other_id = u_axi.queue_read(NINV, 0);
          port.axi_wait(access_id);
          port.axi_wait(other_id);
          value = u_axi.read_data(other_id);
          if (u_axi.response(other_id) != OKAY) begin
            fail($sformatf("read in the first fabric cycle after the reset, offset %0d: response %0d", offset, u_axi.response(other_id)));
          end
          if (operation == 0) begin
            if (u_axi.response(access_id) == OKAY && value != new_value) begin
              fail($sformatf("write completed before the fabric reset, offset %0d, but NINV is 0x%08h", offset, value));
            end else if (value != old_value && value != new_value) begin
              fail($sformatf("NINV 0x%08h after a write cut by a fabric reset, offset %0d", value, offset));
            end
            port.model_write(NINV, value);
          end else begin
            if (value != old_value) begin
              fail($sformatf("NINV 0x%08h after a read cut by a fabric reset", value));
            end
            if (u_axi.response(access_id) == OKAY && u_axi.read_data(access_id) != old_value) begin
              fail($sformatf("read completed before the fabric reset returned 0x%08h", u_axi.read_data(access_id)));
            end
          end
          port.write_expect(NINV, random64(), OKAY);
        end
      end
      port.check_configuration();

      // a write in the first fabric cycle after a reset
      fabric_reset(4);
      access_id = u_axi.queue_write(MODULUS0, 32'h600d_f00d, 4'hf, 0, 0);
      port.axi_wait(access_id);
      if (u_axi.response(access_id) != OKAY) begin
        fail("write in the first fabric cycle after a fabric reset failed");
      end
      port.model_write(MODULUS0, 32'h600d_f00d);
      port.check_configuration();

      // the engine still runs with its configuration
      port.start_engine_for(P64, 4'd3);
      send_mixed_traffic(4);
      wait_slots(150);
      fabric_reset(4);
      traffic.wait_drained(20000);
      check_quiet();
    endtask

    static task test_both_resets();
      int access_id;
      int other_id;

      for (int round = 0; round < 2; round++) begin
        progress($sformatf("both resets from random traffic, round %0d", round));
        port.start_engine_for(P64, 4'(11 + round));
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
        access_id = u_axi.queue_read(STATUS, 0);
        wait_slots(round * 3);
        both_resets();

        // an access in the first fabric cycle after both resets
        other_id = u_axi.queue_read(CONTROL, 0);
        u_job_sink.blocked = 1'b0;
        u_result_sink.blocked = 1'b0;
        u_result_sink.hold_percent = 0;
        u_job_sink.hold_percent = 0;
        port.axi_wait(access_id);
        port.axi_wait(other_id);
        if (u_axi.response(other_id) != OKAY || u_axi.read_data(other_id) != 0) begin
          fail($sformatf("CONTROL after both resets: 0x%08h response %0d", u_axi.read_data(other_id), u_axi.response(other_id)));
        end
        port.check_reset_values();
      end

      // normal operation afterwards
      progress("normal operation after both resets");
      port.start_engine_for(P64, 4'd13);
      send_mixed_traffic(8);
      traffic.wait_drained(20000);
      check_quiet();
    endtask

    static task test_enable();
      logic [31:0] value;
      int results;
      int polls;

      port.start_engine_for(P64, 4'd9);
      progress("enable cleared with both slots busy");
      for (int index = 0; index < 5; index++) begin
        traffic.send_computed_job(0, P64, random_below_modulus(P64), 0);
      end
      value = 0;
      polls = 0;
      while (!(value[1] && value[2])) begin
        port.read_status(value);
        polls = polls + 1;
        if (polls > 200) begin
          fatal("both slots never busy together");
        end
      end
      results = traffic.results_seen;
      port.set_control(1'b0, 4'd9);

      // the slots finish before STATUS.idle rises
      polls = 0;
      port.read_status(value);
      if (value[0]) begin
        fail("STATUS.idle set right after the enable was cleared with both slots busy");
      end
      while (!value[0]) begin
        wait_slots(8);
        port.read_status(value);
        polls = polls + 1;
        if (polls > 2000) begin
          fatal("STATUS.idle never rose");
        end
      end
      wait_slots(100);
      if (traffic.results_seen - results != 2) begin
        fail($sformatf("%0d results after the enable was cleared with two slots busy", traffic.results_seen - results));
      end

      // queued jobs wait for the enable
      progress("queued jobs wait for the enable");
      wait_slots(3000);
      port.read_status(value);
      if (value != 32'h0000_0301 || traffic.results_seen - results != 2) begin
        fail($sformatf("STATUS 0x%08h and %0d results with three jobs queued and the enable clear", value, traffic.results_seen - results));
      end
      port.set_control(1'b1, 4'd9);
      traffic.wait_drained(10000);
      check_quiet();

      // a lone job, then the enable cleared and set around it
      progress("enable toggled around a lone job");
      traffic.send_computed_job(0, P64, random_below_modulus(P64), 0);
      wait_slots(20);
      port.set_control(1'b0, 4'd9);
      port.wait_idle();
      traffic.wait_drained(4000);
      port.set_control(1'b1, 4'd9);
      check_quiet();
    endtask

    // lone jobs of very different data take the same time
    static task test_latency();
      logic [383:0] operands [$];
      logic [383:0] modulus;
      longint expected_latency;
      int jobs;

      expected_latency = -1;
      jobs = 0;
      for (int config_index = 0; config_index < 2; config_index++) begin
        modulus = config_index == 0 ? P384 : COMPOSITE384;
        operands.delete();
        operands.push_back(384'h0);
        operands.push_back(modulus);
        operands.push_back({384{1'b1}});
        operands.push_back(384'h1);
        operands.push_back(config_index == 0 ? 384'd11 : 384'd3);
        operands.push_back(random_below_modulus(modulus));
        operands.push_back(modulus - 1);
        progress($sformatf("lone jobs with a %0d-bit modulus, BATCHES %0d", bit_length(modulus), batch_count(modulus)));
        port.start_engine_for(modulus, 4'(config_index + 1));
        foreach (operands[index]) begin
          traffic.job_latencies.delete();
          traffic.send_computed_job(0, modulus, operands[index], 0);
          traffic.wait_drained(20000);
          wait_slots(20);
          if (expected_latency < 0) begin
            expected_latency = traffic.job_latencies[0];
          end else if (traffic.job_latencies[0] != expected_latency) begin
            fail($sformatf("job with x %h took %0d cycles, others %0d", operands[index], traffic.job_latencies[0], expected_latency));
          end
          jobs = jobs + 1;
        end
      end
      check_quiet();
      progress($sformatf("%0d lone jobs at BATCHES 35, each %0d cycles from tail in to result header out", jobs, expected_latency));
      $display("FIGURE job_latency_cycles %0d", expected_latency);
    endtask

    // sustained P-384 stream with two inversions in flight
    static task test_workload();
      int jobs;
      int first;
      longint span;
      int interval;

      vectors.load("tests/cases/random_p384.hex");
      jobs = vectors.count < 22 ? vectors.count : 22;
      if (jobs < 10) begin
        fatal("too few P-384 vectors for the workload");
      end
      u_job_source.scramble_idle = 1'b0;
      u_result_source.scramble_idle = 1'b0;
      port.start_engine(vectors.modulus(0), vectors.batches(0), vectors.ninv(0), 4'd1);
      progress($sformatf("%0d P-384 jobs back to back", jobs));
      traffic.header_slots.delete();
      for (int index = 0; index < jobs; index++) begin
        send_vector(index, 0);
      end
      traffic.wait_drained(jobs * 4000);

      // steady state over an even number of intervals
      first = 4;
      if ((jobs - 1 - first) % 2 == 1) begin
        first = first + 1;
      end
      span = traffic.header_slots[jobs - 1] - traffic.header_slots[first];
      interval = int'((span + (jobs - 1 - first) - 1) / (jobs - 1 - first));
      progress($sformatf("result headers %0d to %0d took %0d cycles", first, jobs - 1, span));
      $display("FIGURE cycles_per_inversion %0d", interval);
      if (interval > 2000) begin
        fail($sformatf("%0d cycles per inversion, more than 2000", interval));
      end
      check_quiet();
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    harness = new();
    port = new(harness);
    traffic = new(harness);
    traffic.ports.push_back(port);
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
    u_axi.seed(seed_value + 5);
    progress($sformatf("seed %0d, core_clk period %0.3f ns", seed_value, period_ns));

    // both resets at their minimum lengths from power-up
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    Bench::wait_slots(8);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    Bench::wait_core_reset_over();

    case (test_name)
      "directed": Bench::test_directed();
      "random_p384": Bench::test_random_p384();
      "random_moduli": Bench::test_random_moduli();
      "ring": Bench::test_ring();
      "registers": Bench::test_registers();
      "core_reset": Bench::test_core_reset();
      "fabric_reset": Bench::test_fabric_reset();
      "both_resets": Bench::test_both_resets();
      "enable": Bench::test_enable();
      "latency": Bench::test_latency();
      "workload": Bench::test_workload();
      default: fatal($sformatf("unknown test '%s'", test_name));
    endcase

    if (!traffic.drained()) begin
      fail("traffic left over at the end");
    end
    if (!stopped) begin
      $display("%0d cycles, %0d results, %0d passing flits, %0d AXI accesses, %0d errors", cycle, traffic.results_seen, traffic.passing_seen,
        u_axi.accesses, total_errors());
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
