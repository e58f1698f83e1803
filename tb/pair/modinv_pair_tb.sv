// Tifton-MODINV pair testbench

module modinv_pair_tb;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BATCHES = 12'h008;
  localparam logic [11:0] NINV = 12'h00C;
  localparam logic [11:0] MODULUS0 = 12'h010;
  localparam logic [11:0] JOBS_DONE = 12'h040;
  localparam logic [11:0] JOBS_FAILED = 12'h044;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  localparam int WEST = 0;
  localparam int EAST = 1;

  localparam int JOB_RING = 0;
  localparam int RESULT_RING = 1;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_INVERSE = 2'd1;
  localparam logic [1:0] STATUS_OUT_OF_RANGE = 2'd2;

  localparam int QUEUE_JOBS = 18;
  localparam int VECTOR_LINES = 1024;

  // two idle stops of two cycles each
  localparam int CROSSING_CYCLES = 4;

  // how a result is judged
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_RULES = 1;

  // moduli of the generated jobs, a different one on each instance
  localparam logic [383:0] P64 = 384'hffffffffffffffc5;
  localparam logic [383:0] P127 = 384'h7fffffffffffffffffffffffffffffff;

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

  function automatic string side_name(int side);
    return side == WEST ? "west" : "east";
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers

  longint unsigned random_state = 64'h853c_49e6_748f_ea9b;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return int'(random64() % longint'(bound));
  endfunction

  function automatic logic [383:0] random384();
    logic [383:0] value;
    for (int index = 0; index < 6; index++) begin
      value[64 * index +: 64] = random64();
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Arithmetic for generated jobs

  function automatic int bit_length(logic [383:0] value);
    for (int index = 383; index >= 0; index--) begin
      if (value[index]) begin
        return index + 1;
      end
    end
    return 0;
  endfunction

  function automatic int batch_count(logic [383:0] modulus);
    int steps;
    steps = (49 * bit_length(modulus) + 57 + 16) / 17;
    return (steps + 31) / 32;
  endfunction

  function automatic logic [31:0] negated_inverse(logic [383:0] modulus);
    logic [31:0] low;
    logic [31:0] inverse;
    low = modulus[31:0];
    inverse = low;
    repeat (5) begin
      inverse = inverse * (32'd2 - low * inverse);
    end
    return -inverse;
  endfunction

  function automatic logic [383:0] gcd(logic [383:0] first, logic [383:0] second);
    logic [383:0] remainder;
    while (second != 0) begin
      remainder = first % second;
      first = second;
      second = remainder;
    end
    return first;
  endfunction

  // status and value rules of a result, from x and p alone
  function automatic bit result_holds(logic [383:0] modulus, logic [383:0] operand, logic [1:0] status, logic [383:0] value);
    logic [767:0] product;
    if (operand >= modulus) begin
      return status == STATUS_OUT_OF_RANGE && value == 0;
    end
    if (gcd(modulus, operand) != 1) begin
      return status == STATUS_NO_INVERSE && value == 0;
    end
    if (status != STATUS_OK || value >= modulus) begin
      return 1'b0;
    end
    product = {384'h0, operand} * {384'h0, value};
    return product % {384'h0, modulus} == 768'h1;
  endfunction

  function automatic logic [383:0] random_below_modulus(logic [383:0] modulus);
    logic [383:0] value;
    value = random384();
    if (bit_length(modulus) < 384) begin
      value = value & ((384'h1 << bit_length(modulus)) - 1);
    end
    return value % modulus;
  endfunction

  function automatic logic [383:0] modulus_of(int side);
    return side == WEST ? P64 : P127;
  endfunction

  // ---------------------------------------------------------------------------
  // Register model of each instance

  logic [31:0] model_control [2];
  logic [31:0] model_batches [2];
  logic [31:0] model_ninv [2];
  logic [31:0] model_modulus [2][12];
  int          model_jobs_done [2];
  int          model_jobs_failed [2];

  function automatic void model_reset();
    for (int side = 0; side < 2; side++) begin
      model_control[side] = '0;
      model_batches[side] = '0;
      model_ninv[side] = '0;
      for (int index = 0; index < 12; index++) begin
        model_modulus[side][index] = '0;
      end
      model_jobs_done[side] = 0;
      model_jobs_failed[side] = 0;
    end
  endfunction

  function automatic logic [31:0] model_value(int side, logic [11:0] addr);
    if (addr == CONTROL) begin
      return model_control[side];
    end
    if (addr == BATCHES) begin
      return model_batches[side];
    end
    if (addr == NINV) begin
      return model_ninv[side];
    end
    if (addr >= MODULUS0 && addr <= 12'h03C) begin
      return model_modulus[side][(addr - MODULUS0) >> 2];
    end
    if (addr == JOBS_DONE) begin
      return model_jobs_done[side];
    end
    if (addr == JOBS_FAILED) begin
      return model_jobs_failed[side];
    end
    return 32'h0;
  endfunction

  function automatic void model_write(int side, logic [11:0] addr, logic [31:0] data);
    if (addr == CONTROL) begin
      model_control[side] = data & 32'h0000_00f1;
    end else if (addr == BATCHES) begin
      model_batches[side] = data;
    end else if (addr == NINV) begin
      model_ninv[side] = data;
    end else if (addr >= MODULUS0 && addr <= 12'h03C) begin
      model_modulus[side][(addr - MODULUS0) >> 2] = data;
    end
  endfunction

  function automatic string register_name(logic [11:0] addr);
    if (addr == CONTROL) return "CONTROL";
    if (addr == STATUS) return "STATUS";
    if (addr == BATCHES) return "BATCHES";
    if (addr == NINV) return "NINV";
    if (addr >= MODULUS0 && addr <= 12'h03C) return $sformatf("MODULUS%0d", (addr - MODULUS0) >> 2);
    if (addr == JOBS_DONE) return "JOBS_DONE";
    if (addr == JOBS_FAILED) return "JOBS_FAILED";
    return $sformatf("address 0x%03h", addr);
  endfunction

  function automatic logic [3:0] instance_id(int side);
    return model_control[side][7:4];
  endfunction

  // STATUS fields against each other and against CONTROL.enable
  function automatic void check_status(int side, logic [31:0] value);
    bit busy;
    busy = value[1] || value[2] || value[3];
    if (value[0] !== (!model_control[side][0] && !busy)) begin
      fail($sformatf("%s STATUS 0x%08h: idle %0b with enable %0b and busy bits %03b", side_name(side), value, value[0],
        model_control[side][0], value[3:1]));
    end
    if (value[7:4] != 0 || value[15:13] != 0 || value[31:21] != 0) begin
      fail($sformatf("%s STATUS 0x%08h has bits set outside its fields", side_name(side), value));
    end
    if (value[12:8] > QUEUE_JOBS || value[20:16] > QUEUE_JOBS) begin
      fail($sformatf("%s STATUS 0x%08h counts more than %0d entries in a queue", side_name(side), value, QUEUE_JOBS));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite masters by side

  function automatic int axi_queue_write(int side, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay);
    if (side == WEST) begin
      return u_west_axi.queue_write(addr, data, strb, aw_delay, w_delay);
    end
    return u_east_axi.queue_write(addr, data, strb, aw_delay, w_delay);
  endfunction

  function automatic int axi_queue_read(int side, logic [11:0] addr, int delay);
    if (side == WEST) begin
      return u_west_axi.queue_read(addr, delay);
    end
    return u_east_axi.queue_read(addr, delay);
  endfunction

  function automatic bit axi_is_done(int side, int id);
    return side == WEST ? u_west_axi.is_done(id) : u_east_axi.is_done(id);
  endfunction

  function automatic int axi_response(int side, int id);
    return side == WEST ? u_west_axi.response(id) : u_east_axi.response(id);
  endfunction

  function automatic logic [31:0] axi_read_data(int side, int id);
    return side == WEST ? u_west_axi.read_data(id) : u_east_axi.read_data(id);
  endfunction

  function automatic longint axi_accept_edge(int side, int id);
    return side == WEST ? u_west_axi.accept_edge(id) : u_east_axi.accept_edge(id);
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
  // Ring traffic and its checker

  typedef struct {
    logic [71:0] flit;
    int          seq;
    bit          check_latency;
  } passing_t;

  typedef struct {
    int           side;
    logic [15:0]  job_id;
    logic [383:0] modulus;
    logic [383:0] operand;
    logic [1:0]   status;
    logic [383:0] value;
    int           check;
  } expected_t;

  passing_t    job_passing[$];
  passing_t    result_passing[$];
  expected_t   results_expected[$];
  logic [15:0] next_job_id = 16'h0100;

  // results and crossings seen
  int          results_seen = 0;
  int          passing_seen = 0;
  longint      header_slots[$];
  int          header_sides[$];
  int          crossing_min = 1000;
  int          crossing_max = 0;

  // result packet being assembled
  int           result_mode = 0;
  int           result_index = 0;
  expected_t    result_current;
  logic [383:0] result_value = '0;
  bit           reset_cleared = 1'b0;

  function automatic logic [71:0] make_flit(bit head, bit tail, logic [1:0] kind, logic [3:0] instance_number, logic [63:0] data);
    return {head, tail, kind, instance_number, data};
  endfunction

  function automatic void check_crossing(passing_t entry, longint slot, longint sent, string ring);
    int latency;
    latency = int'(slot - sent);
    if (latency < crossing_min) begin
      crossing_min = latency;
    end
    if (latency > crossing_max) begin
      crossing_max = latency;
    end
    if (entry.check_latency && latency != CROSSING_CYCLES) begin
      fail($sformatf("%s flit %h crossed the pair in %0d cycles, not %0d", ring, entry.flit, latency, CROSSING_CYCLES));
    end
  endfunction

  function automatic void check_job_flit(logic [71:0] flit, longint slot);
    passing_t entry;
    if (job_passing.size() == 0) begin
      fail($sformatf("job_out carries flit %h that no packet explains", flit));
      return;
    end
    entry = job_passing.pop_front();
    if (flit !== entry.flit) begin
      fail($sformatf("job_out carries flit %h, expected %h", flit, entry.flit));
    end
    check_crossing(entry, slot, u_job_source.slot_of(entry.seq), "job");
    passing_seen = passing_seen + 1;
  endfunction

  function automatic int expected_by_job(logic [15:0] job_id);
    foreach (results_expected[index]) begin
      if (results_expected[index].job_id == job_id) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int expected_first(int side);
    foreach (results_expected[index]) begin
      if (results_expected[index].side == side) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void finish_result();
    bit good;
    int side;
    side = result_current.side;
    if (result_current.check == CHECK_EXACT) begin
      good = result_value === result_current.value;
    end else begin
      good = result_holds(result_current.modulus, result_current.operand, result_current.status, result_value);
    end
    if (!good) begin
      fail($sformatf("%s job 0x%04h: status %0d value %h is wrong for x %h", side_name(side), result_current.job_id,
        result_current.status, result_value, result_current.operand));
    end
    results_seen = results_seen + 1;
    model_jobs_done[side] = model_jobs_done[side] + 1;
    if (result_current.status != STATUS_OK) begin
      model_jobs_failed[side] = model_jobs_failed[side] + 1;
    end
  endfunction

  function automatic void check_result_flit(logic [71:0] flit, longint slot);
    passing_t    entry;
    logic [71:0] expected;
    logic [63:0] header;
    int          found;
    int          first;

    // a packet starts with a passing flit or the header of a result of either instance
    if (result_mode == 0) begin
      if (flit[71] !== 1'b1) begin
        fail($sformatf("res_out packet starts with flit %h, which has no head bit", flit));
        return;
      end
      if (result_passing.size() > 0 && flit === result_passing[0].flit) begin
        result_mode = 1;
      end else begin
        found = flit[69:68] == 2'b10 ? expected_by_job(flit[15:0]) : -1;
        if (found < 0) begin
          fail($sformatf("res_out carries flit %h that no packet or job explains", flit));
          return;
        end
        result_current = results_expected[found];
        first = expected_first(result_current.side);
        if (found != first) begin
          fail($sformatf("%s result of job 0x%04h arrived before that of job 0x%04h", side_name(result_current.side),
            result_current.job_id, results_expected[first].job_id));
        end
        results_expected.delete(found);
        result_mode = 2;
        result_index = 0;
      end
    end

    if (result_mode == 1) begin
      entry = result_passing.pop_front();
      if (flit !== entry.flit) begin
        fail($sformatf("res_out carries flit %h, expected passing flit %h", flit, entry.flit));
      end
      check_crossing(entry, slot, u_result_source.slot_of(entry.seq), "result");
      passing_seen = passing_seen + 1;
      if (entry.flit[70]) begin
        result_mode = 0;
      end
      return;
    end

    // local result: header, then six data flits, least significant word first
    if (result_index == 0) begin
      if (result_current.check != CHECK_EXACT) begin
        result_current.status = flit[17:16];
      end
      header = {46'h0, result_current.status, result_current.job_id};
      expected = make_flit(1'b1, 1'b0, 2'b10, instance_id(result_current.side), header);
      if (flit !== expected) begin
        fail($sformatf("%s result header %h, expected %h", side_name(result_current.side), flit, expected));
      end
      header_slots.push_back(slot);
      header_sides.push_back(result_current.side);
    end else begin
      expected = make_flit(1'b0, result_index == 6, 2'b10, instance_id(result_current.side), flit[63:0]);
      if (flit[71:64] !== expected[71:64]) begin
        fail($sformatf("%s result data flit %0d has tag %h, expected %h", side_name(result_current.side), result_index,
          flit[71:64], expected[71:64]));
      end
      result_value[64 * (result_index - 1) +: 64] = flit[63:0];
    end
    result_index = result_index + 1;
    if (result_index == 7) begin
      finish_result();
      result_mode = 0;
    end
  endfunction

  // drain the sinks every cycle; a core reset loses everything in flight
  always @(negedge core_clk) begin
    logic [71:0] flit;
    longint slot;
    while (u_job_sink.pop(flit, slot)) begin
      check_job_flit(flit, slot);
    end
    while (u_result_sink.pop(flit, slot)) begin
      check_result_flit(flit, slot);
    end
    if (core_in_reset && !reset_cleared) begin
      job_passing.delete();
      result_passing.delete();
      results_expected.delete();
      result_mode = 0;
      model_reset();
      reset_cleared = 1'b1;
    end
    if (!core_in_reset) begin
      reset_cleared = 1'b0;
    end
  end

  function automatic bit drained();
    return job_passing.size() == 0 && result_passing.size() == 0 && results_expected.size() == 0 && result_mode == 0
      && u_job_source.pending() == 0 && u_result_source.pending() == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors from the reference model

  logic [383:0] vector_lines [VECTOR_LINES];
  int           vector_count = 0;

  // ---------------------------------------------------------------------------
  // Test steps, kept as a class so that each step is compiled once

  class Bench;

    // ---------------------------------------------------------------------------
    // AXI4-Lite accesses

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

    static task axi_wait(int side, int id);
      int waited;
      waited = 0;
      while (!axi_is_done(side, id)) begin
        @(negedge core_clk);
        waited = waited + 1;
        if (waited > 4000) begin
          fatal($sformatf("%s AXI access %0d got no response", side_name(side), id));
        end
      end
    endtask

    static task axi_write(int side, logic [11:0] addr, logic [31:0] data, output int resp);
      int id;
      id = axi_queue_write(side, addr, data, 4'hf, 0, 0);
      axi_wait(side, id);
      resp = axi_response(side, id);
    endtask

    static task axi_read(int side, logic [11:0] addr, output logic [31:0] data, output int resp);
      int id;
      id = axi_queue_read(side, addr, 0);
      axi_wait(side, id);
      resp = axi_response(side, id);
      data = axi_read_data(side, id);
    endtask

    static task write_expect(int side, logic [11:0] addr, logic [31:0] data, int expected);
      int resp;
      axi_write(side, addr, data, resp);
      if (resp != expected) begin
        fail($sformatf("%s write of 0x%08h to %s: response %0d, expected %0d", side_name(side), data, register_name(addr),
          resp, expected));
      end
      if (resp == OKAY) begin
        model_write(side, addr, data);
      end
    endtask

    static task write_strobe_expect(int side, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, int expected);
      int id;
      int resp;
      id = axi_queue_write(side, addr, data, strobe, 0, 0);
      axi_wait(side, id);
      resp = axi_response(side, id);
      if (resp != expected) begin
        fail($sformatf("%s write of 0x%08h to %s with wstrb %04b: response %0d, expected %0d", side_name(side), data,
          register_name(addr), strobe, resp, expected));
      end
      if (resp == OKAY) begin
        model_write(side, addr, data);
      end
    endtask

    static task read_expect(int side, logic [11:0] addr, logic [31:0] expected_data, int expected);
      logic [31:0] data;
      int resp;
      axi_read(side, addr, data, resp);
      if (resp != expected || data !== expected_data) begin
        fail($sformatf("%s read of %s: 0x%08h response %0d, expected 0x%08h response %0d", side_name(side),
          register_name(addr), data, resp, expected_data, expected));
      end
    endtask

    static task read_model(int side, logic [11:0] addr);
      read_expect(side, addr, model_value(side, addr), OKAY);
    endtask

    static task read_status(int side, output logic [31:0] value);
      int resp;
      axi_read(side, STATUS, value, resp);
      if (resp != OKAY) begin
        fail($sformatf("%s read of STATUS: response %0d", side_name(side), resp));
      end
      check_status(side, value);
    endtask

    static task set_control(int side, bit enable, logic [3:0] id);
      write_expect(side, CONTROL, {24'h0, id, 3'b000, enable}, OKAY);
    endtask

    static task wait_idle(int side);
      logic [31:0] value;
      int polls;
      polls = 0;
      read_status(side, value);
      while (!value[0]) begin
        wait_slots(24);
        read_status(side, value);
        polls = polls + 1;
        if (polls > 2000) begin
          fatal($sformatf("%s STATUS.idle never rose", side_name(side)));
        end
      end
    endtask

    static task configure(int side, logic [383:0] modulus, logic [5:0] batches, logic [31:0] ninv);
      write_expect(side, BATCHES, {26'h0, batches}, OKAY);
      write_expect(side, NINV, ninv, OKAY);
      for (int index = 0; index < 12; index++) begin
        write_expect(side, MODULUS0 + 12'(4 * index), modulus[32 * index +: 32], OKAY);
      end
    endtask

    static task check_configuration(int side);
      read_model(side, CONTROL);
      read_model(side, BATCHES);
      read_model(side, NINV);
      for (int index = 0; index < 12; index++) begin
        read_model(side, MODULUS0 + 12'(4 * index));
      end
    endtask

    // clear the enable, wait for idle, load the modulus, set the enable
    static task start_engine(int side, logic [383:0] modulus, logic [5:0] batches, logic [31:0] ninv, logic [3:0] id);
      set_control(side, 1'b0, id);
      wait_idle(side);
      configure(side, modulus, batches, ninv);
      check_configuration(side);
      set_control(side, 1'b1, id);
    endtask

    // each instance with its own modulus and INSTANCE_ID
    static task start_both(logic [3:0] west_id, logic [3:0] east_id);
      if (west_id == east_id) begin
        fatal("bench error: both instances given one INSTANCE_ID");
      end
      for (int side = 0; side < 2; side++) begin
        start_engine(side, modulus_of(side), 6'(batch_count(modulus_of(side))), negated_inverse(modulus_of(side)),
          side == WEST ? west_id : east_id);
      end
    endtask

    static task check_reset_values(int side);
      read_expect(side, CONTROL, 32'h0, OKAY);
      read_expect(side, STATUS, 32'h1, OKAY);
      read_expect(side, BATCHES, 32'h0, OKAY);
      read_expect(side, NINV, 32'h0, OKAY);
      for (int index = 0; index < 12; index++) begin
        read_expect(side, MODULUS0 + 12'(4 * index), 32'h0, OKAY);
      end
      read_expect(side, JOBS_DONE, 32'h0, OKAY);
      read_expect(side, JOBS_FAILED, 32'h0, OKAY);
    endtask

    static function int push_flit(int ring, logic [71:0] flit, int gap);
      if (ring == JOB_RING) begin
        return u_job_source.push(flit, gap);
      end
      return u_result_source.push(flit, gap);
    endfunction

    // a job for one instance, sent on the outer job_in
    static function int send_job(int side, logic [383:0] modulus, logic [383:0] operand, logic [1:0] status, logic [383:0] value,
      int check, int gap);
      expected_t   entry;
      logic [63:0] header;
      int          seq;
      header = random64();
      header[15:0] = next_job_id;
      seq = push_flit(JOB_RING, make_flit(1'b1, 1'b0, 2'b01, instance_id(side), header), gap);
      for (int index = 0; index < 6; index++) begin
        seq = push_flit(JOB_RING, make_flit(1'b0, index == 5, 2'b01, instance_id(side), operand[64 * index +: 64]), 0);
      end
      entry.side = side;
      entry.job_id = next_job_id;
      entry.modulus = modulus;
      entry.operand = operand;
      entry.status = status;
      entry.value = value;
      entry.check = check;
      results_expected.push_back(entry);
      next_job_id = next_job_id + 1;
      return seq;
    endfunction

    static function void send_computed_job(int side, logic [383:0] operand, int gap);
      void'(send_job(side, modulus_of(side), operand, 2'b00, '0, CHECK_RULES, gap));
    endfunction

    static function bit names_an_instance(logic [1:0] kind, logic [3:0] instance_number);
      return kind == 2'b01 && (instance_number == instance_id(WEST) || instance_number == instance_id(EAST));
    endfunction

    // a packet that both instances must pass on untouched
    static function void send_passing(int ring, logic [1:0] kind, logic [3:0] instance_number, int gap, int inner_gap,
      bit check_latency);
      passing_t entry;
      logic [71:0] flit;
      if (ring == JOB_RING && names_an_instance(kind, instance_number)) begin
        fail("bench error: a passing job names an instance of the pair");
      end
      for (int index = 0; index < 7; index++) begin
        flit = make_flit(index == 0, index == 6, kind, instance_number, random64());
        entry.flit = flit;
        entry.seq = push_flit(ring, flit, index == 0 ? gap : inner_gap);
        entry.check_latency = check_latency;
        if (ring == JOB_RING) begin
          job_passing.push_back(entry);
        end else begin
          result_passing.push_back(entry);
        end
      end
    endfunction

    // any kind and instance that the ring passes on
    static function void send_random_passing(int ring, int gap, int inner_gap, bit check_latency);
      logic [1:0] kind;
      logic [3:0] instance_number;
      kind = random64();
      instance_number = random64();
      while (ring == JOB_RING && names_an_instance(kind, instance_number)) begin
        instance_number = instance_number + 1;
      end
      send_passing(ring, kind, instance_number, gap, inner_gap, check_latency);
    endfunction

    // jobs for either instance between passing packets on both rings
    static function void send_mixed_traffic(int jobs);
      int side;
      for (int index = 0; index < jobs; index++) begin
        side = random_below(2);
        send_computed_job(side, random_below(5) == 0 ? 384'h0 : random_below_modulus(modulus_of(side)), random_below(4));
        send_random_passing(JOB_RING, random_below(3), random_below(2), 1'b0);
        send_random_passing(RESULT_RING, random_below(3), random_below(2), 1'b0);
      end
    endfunction

    static task wait_drained(int limit);
      int waited;
      waited = 0;
      while (!drained()) begin
        @(negedge core_clk);
        waited = waited + 1;
        if (waited > limit) begin
          fatal($sformatf("traffic not drained after %0d cycles: %0d results, %0d job flits and %0d result flits outstanding",
            limit, results_expected.size(), job_passing.size(), result_passing.size()));
        end
      end
    endtask

    // every credit is back, both instances are empty and their counters agree
    static task check_quiet();
      logic [31:0] value;
      wait_slots(40);
      if (u_job_source.credits != 4 || u_result_source.credits != 4) begin
        fail($sformatf("sources hold %0d and %0d credits when quiet, not 4", u_job_source.credits, u_result_source.credits));
      end
      for (int side = 0; side < 2; side++) begin
        read_status(side, value);
        if (value[20:8] != 0 || value[3:1] != 0) begin
          fail($sformatf("%s STATUS 0x%08h when quiet", side_name(side), value));
        end
        read_model(side, JOBS_DONE);
        read_model(side, JOBS_FAILED);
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
        send_random_passing(JOB_RING, random_below(2), 0, 1'b0);
        send_random_passing(RESULT_RING, random_below(2), 0, 1'b0);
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

    static task load_vectors(string file);
      for (int index = 0; index < VECTOR_LINES; index++) begin
        vector_lines[index] = '0;
      end
      $readmemh(file, vector_lines);
      vector_count = 0;
      while (4 * vector_count + 3 < VECTOR_LINES && vector_lines[4 * vector_count] != 0) begin
        vector_count = vector_count + 1;
      end
      if (vector_count == 0) begin
        fatal($sformatf("no vectors in %s", file));
      end
      progress($sformatf("%0d vectors from %s", vector_count, file));
    endtask

    static function logic [383:0] vector_modulus(int index);
      return vector_lines[4 * index];
    endfunction

    static function logic [383:0] vector_operand(int index);
      return vector_lines[4 * index + 1];
    endfunction

    static function logic [383:0] vector_value(int index);
      return vector_lines[4 * index + 2];
    endfunction

    static function logic [1:0] vector_status(int index);
      return vector_lines[4 * index + 3][1:0];
    endfunction

    static function logic [5:0] vector_batches(int index);
      return vector_lines[4 * index + 3][13:8];
    endfunction

    static function logic [31:0] vector_ninv(int index);
      return vector_lines[4 * index + 3][63:32];
    endfunction

    static function bit same_configuration(int first, int second);
      return vector_modulus(first) == vector_modulus(second) && vector_batches(first) == vector_batches(second)
        && vector_ninv(first) == vector_ninv(second);
    endfunction

    static function void send_vector(int side, int index, int gap);
      void'(send_job(side, vector_modulus(index), vector_operand(index), vector_status(index), vector_value(index),
        CHECK_EXACT, gap));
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

      load_vectors(file);
      failed = 0;
      for (int index = 0; index < vector_count; index++) begin
        if (index == 0 || !same_configuration(index - 1, index)) begin
          group_first.push_back(index);
          group_last.push_back(index);
        end else begin
          group_last[group_last.size() - 1] = index;
        end
        if (vector_status(index) != STATUS_OK) begin
          failed = failed + 1;
        end
      end
      done_before = model_jobs_done[WEST] + model_jobs_done[EAST];
      failed_before = model_jobs_failed[WEST] + model_jobs_failed[EAST];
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
              side_name(side), count[side], id[side], bit_length(vector_modulus(first[side])), vector_batches(first[side])));
          end
        end

        // new INSTANCE_IDs while idle, then the jobs of both groups interleaved
        for (int side = 0; side < 2; side++) begin
          set_control(side, 1'b0, id[side]);
        end
        for (int side = 0; side < 2; side++) begin
          wait_idle(side);
        end
        for (int index = 0; index < longest; index++) begin
          for (int side = 0; side < 2; side++) begin
            if (index < count[side]) begin
              send_vector(side, first[side] + index, busy_rings ? random_below(3) : 0);
            end
          end
          if (busy_rings && random_below(3) == 0) begin
            send_random_passing(JOB_RING, random_below(4), random_below(2), 1'b0);
            send_random_passing(RESULT_RING, random_below(4), random_below(2), 1'b0);
          end
        end

        // configure both while their jobs queue up, then start them together
        for (int side = 0; side < 2; side++) begin
          if (count[side] > 0) begin
            configure(side, vector_modulus(first[side]), vector_batches(first[side]), vector_ninv(first[side]));
            check_configuration(side);
          end
        end
        for (int side = 0; side < 2; side++) begin
          if (count[side] > 0) begin
            set_control(side, 1'b1, id[side]);
          end
        end

        // results, with the outer sinks holding credits back now and then
        while (!drained()) begin
          if (busy_rings) begin
            u_result_sink.blocked = random_below(4) == 0;
            u_result_sink.hold_percent = random_below(70);
            u_job_sink.hold_percent = random_below(50);
            read_status(random_below(2), value);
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
      if (model_jobs_done[WEST] + model_jobs_done[EAST] - done_before != vector_count
        || model_jobs_failed[WEST] + model_jobs_failed[EAST] - failed_before != failed) begin
        fail($sformatf("%0d results and %0d failures from %s, expected %0d and %0d",
          model_jobs_done[WEST] + model_jobs_done[EAST] - done_before,
          model_jobs_failed[WEST] + model_jobs_failed[EAST] - failed_before, file, vector_count, failed));
      end
      progress($sformatf("%0d results so far from west and %0d from east", model_jobs_done[WEST], model_jobs_done[EAST]));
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

      load_vectors("tests/cases/random_p384.hex");
      for (int index = 1; index < vector_count; index++) begin
        if (!same_configuration(0, index)) begin
          fatal("the P-384 vectors do not share one configuration");
        end
      end
      for (int side = 0; side < 2; side++) begin
        start_engine(side, vector_modulus(0), vector_batches(0), vector_ninv(0), 4'(9 + side));
      end
      done_before = model_jobs_done[WEST] + model_jobs_done[EAST];
      axi_response_random(1'b1);

      progress($sformatf("%0d P-384 vectors through each instance", vector_count));
      for (int index = 0; index < vector_count; index++) begin
        send_vector(WEST, index, random_below(3) == 0 ? random_below(60) : 0);
        send_vector(EAST, vector_count - 1 - index, random_below(3) == 0 ? random_below(60) : 0);
        if (random_below(4) == 0) begin
          send_random_passing(JOB_RING, random_below(4), random_below(2), 1'b0);
          send_random_passing(RESULT_RING, random_below(4), random_below(2), 1'b0);
        end
      end

      // results, with the result sink holding credits back now and then
      while (!drained()) begin
        u_result_sink.hold_percent = random_below(60);
        read_status(random_below(2), value);
        wait_slots(200);
        if (cycle > watchdog_limit - 1000) begin
          fatal("P-384 vectors did not finish");
        end
      end
      u_result_sink.hold_percent = 0;
      axi_response_random(1'b0);
      check_quiet();
      if (model_jobs_done[WEST] + model_jobs_done[EAST] - done_before != 2 * vector_count) begin
        fail($sformatf("%0d results, expected %0d", model_jobs_done[WEST] + model_jobs_done[EAST] - done_before,
          2 * vector_count));
      end
      progress($sformatf("%0d results from west and %0d from east", model_jobs_done[WEST], model_jobs_done[EAST]));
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
        check_reset_values(side);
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
            write_expect(side, address[side], pattern[side], OKAY);
          end
        end
        for (int side = 0; side < 2; side++) begin
          check_configuration(side);
        end
      end
      for (int side = 0; side < 2; side++) begin
        write_expect(side, CONTROL, 32'hffff_ffff, OKAY);
        read_expect(side, CONTROL, 32'h0000_00f1, OKAY);
        read_status(side, value);
      end

      // configuration writes refused on the enabled port and taken on the other
      progress("configuration writes with the enable set on one port");
      configuration = '{BATCHES, NINV, MODULUS0, MODULUS0 + 12'h02C};
      for (int turn = 0; turn < 2; turn++) begin
        enabled = turn == 0 ? EAST : WEST;
        set_control(enabled, 1'b1, 4'(3 + turn));
        set_control(1 - enabled, 1'b0, 4'(5 + turn));
        foreach (configuration[index]) begin
          value = configuration[index] == BATCHES ? 32'(6'(random64())) : 32'(random64());
          write_expect(enabled, configuration[index], value, SLVERR);
          write_expect(1 - enabled, configuration[index], value, OKAY);
        end
        for (int side = 0; side < 2; side++) begin
          check_configuration(side);
        end
      end
      for (int side = 0; side < 2; side++) begin
        set_control(side, 1'b0, 4'(12 + side));
      end

      progress("unmapped addresses on both ports");
      unmapped = '{12'h048, 12'h04c, 12'h050, 12'h080, 12'h100, 12'h400, 12'h800, 12'hffc};
      foreach (unmapped[index]) begin
        for (int side = 0; side < 2; side++) begin
          read_expect(side, unmapped[index], 32'h0, SLVERR);
          write_expect(side, unmapped[index], 32'hffff_ffff, SLVERR);
        end
      end

      progress("read-only registers on both ports");
      for (int side = 0; side < 2; side++) begin
        write_expect(side, STATUS, 32'hffff_ffff, SLVERR);
        write_expect(side, JOBS_DONE, 32'h0000_0007, SLVERR);
        write_expect(side, JOBS_FAILED, 32'h0000_0007, SLVERR);
        read_expect(side, STATUS, 32'h1, OKAY);
        read_model(side, JOBS_DONE);
        read_model(side, JOBS_FAILED);
      end

      progress("write strobes other than 1111 on both ports");
      strobes = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0111, 4'b1011, 4'b1101, 4'b1110};
      foreach (strobes[index]) begin
        for (int side = 0; side < 2; side++) begin
          write_strobe_expect(side, NINV, 32'h0bad_0000 + 32'(index), strobes[index], SLVERR);
          write_strobe_expect(side, MODULUS0 + 12'h014, 32'h0bad_0100 + 32'(index), strobes[index], SLVERR);
          write_strobe_expect(side, CONTROL, 32'h0000_00f1, strobes[index], SLVERR);
        end
      end
      for (int side = 0; side < 2; side++) begin
        check_configuration(side);
      end

      // a read and a write waiting together on both ports at once
      progress("a read and a write waiting together on both ports");
      for (int round = 0; round < 8; round++) begin
        wait_even_slot();
        for (int side = 0; side < 2; side++) begin
          axi_response_delay(side, (round + side) % 4);
          address[side] = MODULUS0 + 12'(4 * random_below(12));
          pattern[side] = random64();
          write_id[side] = axi_queue_write(side, address[side], pattern[side], 4'hf, round % 3, (round + side) % 2);
          read_id[side] = axi_queue_read(side, NINV, round % 2);
        end
        for (int side = 0; side < 2; side++) begin
          axi_wait(side, write_id[side]);
          axi_wait(side, read_id[side]);
          if (axi_response(side, write_id[side]) != OKAY || axi_response(side, read_id[side]) != OKAY
            || axi_read_data(side, read_id[side]) !== model_value(side, NINV)) begin
            fail($sformatf("%s read and write together: responses %0d and %0d, NINV 0x%08h", side_name(side),
              axi_response(side, write_id[side]), axi_response(side, read_id[side]), axi_read_data(side, read_id[side])));
          end
          model_write(side, address[side], pattern[side]);
          axi_response_delay(side, 0);
        end
      end
      for (int side = 0; side < 2; side++) begin
        check_configuration(side);
      end

      // configuration writes after the enable is cleared, while jobs finish
      progress("configuration writes while the last jobs finish");
      for (int phase = 0; phase < 4; phase++) begin
        start_both(4'd1, 4'd2);
        for (int side = 0; side < 2; side++) begin
          send_computed_job(side, random_below_modulus(modulus_of(side)), 0);
          send_computed_job(side, random_below_modulus(modulus_of(side)), 0);
        end
        while (u_job_source.pending() > 0) begin
          wait_slots(4);
        end
        wait_slots(phase * 150);
        for (int side = 0; side < 2; side++) begin
          set_control(side, 1'b0, 4'(1 + side));
        end
        for (int side = 0; side < 2; side++) begin
          refused_until_idle(side);
        end
        for (int side = 0; side < 2; side++) begin
          set_control(side, 1'b1, 4'(1 + side));
        end
        wait_drained(6000);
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
        read_status(side, value);
        axi_write(side, NINV, model_ninv[side], resp);
        if (value[0] && resp != OKAY) begin
          fail($sformatf("%s NINV write refused with response %0d while STATUS 0x%08h", side_name(side), resp, value));
        end
        if (resp != OKAY && resp != SLVERR) begin
          fail($sformatf("%s NINV write response %0d", side_name(side), resp));
        end
        if (resp == OKAY) begin
          read_status(side, value);
          if (!value[0]) begin
            fail($sformatf("%s NINV write taken while STATUS 0x%08h", side_name(side), value));
          end
        end
        tries = tries + 1;
        if (tries > 500) begin
          fatal($sformatf("%s never took a configuration write after the enable was cleared", side_name(side)));
        end
      end
      check_configuration(side);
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
        send_passing(JOB_RING, 2'(kind), kind == 1 ? 4'd2 : 4'd5, 0, 0, 1'b1);
        wait_drained(200);
        send_passing(RESULT_RING, 2'(kind), 4'd6, 0, 0, 1'b1);
        wait_drained(200);
        send_passing(JOB_RING, 2'(kind), kind == 1 ? 4'd9 : 4'd6, 5, 3, 1'b1);
        send_passing(RESULT_RING, 2'(kind), 4'd5, 5, 3, 1'b1);
        wait_drained(200);
      end
      progress($sformatf("crossing took %0d to %0d cycles", crossing_min, crossing_max));

      // full rate on both rings at once, every flit in exactly four cycles
      progress("full-rate streams on both rings");
      job_first = u_job_source.next_seq;
      result_first = u_result_source.next_seq;
      for (int index = 0; index < 12; index++) begin
        send_random_passing(JOB_RING, 0, 0, 1'b1);
        send_random_passing(RESULT_RING, 0, 0, 1'b1);
      end
      wait_drained(400);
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
      wait_drained(800);
      check_quiet();

      // the same with both engines busy and their results held behind passing traffic
      progress("rings backed up while both instances compute");
      for (int index = 0; index < 6; index++) begin
        send_computed_job(index % 2, random_below_modulus(modulus_of(index % 2)), 0);
      end
      wait_slots(300);
      back_up(4, 300);
      wait_drained(8000);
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
        send_passing(JOB_RING, 2'b01, 4'd3, 0, 0, round != 2);
        send_passing(RESULT_RING, 2'b10, 4'd1, 0, 0, round != 2);
        wait_drained(400);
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
        check_reset_values(WEST);
        check_reset_values(EAST);

        // fill the link between the instances against the credits granted after the reset
        back_up(3, 100);
        wait_drained(600);

        // jobs and passing traffic through the buffers and queues that were reset
        start_both(4'(7 + round), 4'(10 + round));
        send_mixed_traffic(4);
        wait_drained(10000);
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
        send_random_passing(JOB_RING, 0, 0, 1'b1);
        send_random_passing(RESULT_RING, 0, 0, 1'b1);
      end
      wait_drained(400);
      if (u_job_sink.received - received != 28) begin
        fail($sformatf("%0d job flits arrived after the reset, not 28", u_job_sink.received - received));
      end

      progress("normal operation after the resets");
      start_both(4'd2, 4'd1);
      send_mixed_traffic(6);
      wait_drained(20000);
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
        set_control(side, 1'b0, 4'd0);
        wait_idle(side);
      end
      write_expect(WEST, MODULUS0 + 12'h00c, 32'h3c3c_5a5a, OKAY);
      wait_even_slot();
      start_slot = cycle + 1;
      access_id[WEST] = axi_queue_write(WEST, NINV, 32'h0000_0001, 4'hf, 0, 0);
      axi_wait(WEST, access_id[WEST]);
      span = int'(cycle - start_slot) + 4;
      progress($sformatf("a write takes about %0d core cycles; a core reset starts in each of them on both ports", span));

      for (int operation = 0; operation < 2; operation++) begin
        for (int offset = 0; offset < span; offset++) begin
          for (int side = 0; side < 2; side++) begin
            pattern[side] = {16'h5a00 + 16'(offset), 16'hc300 + 16'(operation) + 16'(side << 4)};
            write_expect(side, MODULUS0 + 12'h00c, 32'h3c3c_5a5a ^ 32'(side), OKAY);
            write_expect(side, NINV, 32'h0000_0000, OKAY);
          end
          wait_even_slot();
          for (int side = 0; side < 2; side++) begin
            if (operation == 0) begin
              access_id[side] = axi_queue_write(side, NINV, pattern[side], 4'hf, 0, 0);
            end else begin
              access_id[side] = axi_queue_read(side, MODULUS0 + 12'h00c, 0);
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
              other_id[side] = axi_queue_read(side, CONTROL, 0);
            end else begin
              other_id[side] = axi_queue_write(side, NINV, pattern[side], 4'hf, 0, 0);
            end
          end

          for (int side = 0; side < 2; side++) begin
            axi_wait(side, access_id[side]);
            axi_wait(side, other_id[side]);
            accepted = axi_accept_edge(side, access_id[side]);
            if (operation == 0) begin
              if (accepted >= release_edge) begin
                if (axi_response(side, access_id[side]) != OKAY) begin
                  fail($sformatf("%s write accepted after the reset, offset %0d: response %0d", side_name(side), offset,
                    axi_response(side, access_id[side])));
                end
                model_write(side, NINV, pattern[side]);
              end else if (accepted > reset_first + 3) begin
                fail($sformatf("%s write accepted in cycle %0d of the core reset", side_name(side), accepted - reset_first));
              end
              if (axi_response(side, other_id[side]) != OKAY || axi_read_data(side, other_id[side]) != 0) begin
                fail($sformatf("%s read in the first fabric cycle after the reset, offset %0d: 0x%08h response %0d",
                  side_name(side), offset, axi_read_data(side, other_id[side]), axi_response(side, other_id[side])));
              end
            end else begin
              if (accepted >= release_edge) begin
                if (axi_response(side, access_id[side]) != OKAY || axi_read_data(side, access_id[side]) != 0) begin
                  fail($sformatf("%s read accepted after the reset, offset %0d: 0x%08h response %0d", side_name(side),
                    offset, axi_read_data(side, access_id[side]), axi_response(side, access_id[side])));
                end
              end else if (accepted > reset_first + 3) begin
                fail($sformatf("%s read accepted in cycle %0d of the core reset", side_name(side), accepted - reset_first));
              end else if (axi_response(side, access_id[side]) == OKAY
                && axi_read_data(side, access_id[side]) != (32'h3c3c_5a5a ^ 32'(side))) begin
                fail($sformatf("%s read across the reset, offset %0d: OKAY with 0x%08h", side_name(side), offset,
                  axi_read_data(side, access_id[side])));
              end
              if (axi_response(side, other_id[side]) != OKAY) begin
                fail($sformatf("%s write in the first fabric cycle after the reset, offset %0d: response %0d",
                  side_name(side), offset, axi_response(side, other_id[side])));
              end
              model_write(side, NINV, pattern[side]);
            end
            read_model(side, NINV);
            read_model(side, MODULUS0 + 12'h00c);
            read_model(side, CONTROL);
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
      access_id[WEST] = axi_queue_read(WEST, STATUS, 0);
      access_id[EAST] = axi_queue_read(EAST, JOBS_DONE, 0);
      wait_slots(3);
      fabric_reset(4);
      for (int side = 0; side < 2; side++) begin
        other_id[side] = axi_queue_read(side, CONTROL, 0);
      end
      for (int side = 0; side < 2; side++) begin
        axi_wait(side, access_id[side]);
        axi_wait(side, other_id[side]);
        expected_control = side == WEST ? 32'h0000_0031 : 32'h0000_0041;
        if (axi_response(side, other_id[side]) != OKAY || axi_read_data(side, other_id[side]) != expected_control) begin
          fail($sformatf("%s CONTROL after a fabric reset: 0x%08h response %0d", side_name(side),
            axi_read_data(side, other_id[side]), axi_response(side, other_id[side])));
        end
        check_configuration(side);
      end
      wait_drained(20000);
      check_quiet();

      // writes to CONTROL of both ports cut at several points
      progress("fabric resets with writes in flight on both ports");
      for (int offset = 0; offset < 6; offset++) begin
        send_mixed_traffic(3);
        wait_slots(100 + 37 * offset);
        wait_even_slot();
        for (int side = 0; side < 2; side++) begin
          access_id[side] = axi_queue_write(side, CONTROL, model_control[side], 4'hf, offset % 3, offset / 3);
        end
        wait_slots(offset);
        fabric_reset(4);
        for (int side = 0; side < 2; side++) begin
          axi_wait(side, access_id[side]);
          read_model(side, CONTROL);
        end
      end
      wait_drained(20000);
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
          access_id[side] = axi_queue_read(side, STATUS, 0);
        end
        wait_slots(round * 3);
        both_resets();

        // an access in the first fabric cycle after both resets
        for (int side = 0; side < 2; side++) begin
          other_id[side] = axi_queue_read(side, CONTROL, 0);
        end
        u_job_sink.blocked = 1'b0;
        u_result_sink.blocked = 1'b0;
        u_result_sink.hold_percent = 0;
        u_job_sink.hold_percent = 0;
        for (int side = 0; side < 2; side++) begin
          axi_wait(side, access_id[side]);
          axi_wait(side, other_id[side]);
          if (axi_response(side, other_id[side]) != OKAY || axi_read_data(side, other_id[side]) != 0) begin
            fail($sformatf("%s CONTROL after both resets: 0x%08h response %0d", side_name(side),
              axi_read_data(side, other_id[side]), axi_response(side, other_id[side])));
          end
          check_reset_values(side);
        end
      end

      progress("normal operation after both resets");
      start_both(4'd13, 4'd14);
      send_mixed_traffic(8);
      back_up(3, 100);
      wait_drained(20000);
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

      load_vectors("tests/cases/random_p384.hex");
      jobs = vector_count / 2 < 22 ? vector_count / 2 : 22;
      if (jobs < 10) begin
        fatal("too few P-384 vectors for the workload");
      end
      u_job_source.scramble_idle = 1'b0;
      u_result_source.scramble_idle = 1'b0;
      for (int side = 0; side < 2; side++) begin
        start_engine(side, vector_modulus(0), vector_batches(0), vector_ninv(0), 4'(1 + side));
      end
      progress($sformatf("%0d P-384 jobs back to back on each instance", jobs));
      header_slots.delete();
      header_sides.delete();
      for (int index = 0; index < jobs; index++) begin
        send_vector(WEST, index, 0);
        send_vector(EAST, jobs + index, 0);
      end
      wait_drained(jobs * 4000);

      // steady state of each instance over an even number of intervals
      worst = 0;
      for (int side = 0; side < 2; side++) begin
        slots.delete();
        foreach (header_slots[index]) begin
          if (header_sides[index] == side) begin
            slots.push_back(header_slots[index]);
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
    model_reset();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    random_state = random_state ^ (longint'(seed_value) * 64'h9e37_79b9_7f4a_7c15);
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

    if (!drained()) begin
      fail("traffic left over at the end");
    end
    if (!stopped) begin
      $display("%0d cycles, %0d results, %0d passing flits, %0d AXI accesses, %0d errors", cycle, results_seen, passing_seen,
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
