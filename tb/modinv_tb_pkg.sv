// Tifton-MODINV testbench package

package modinv_tb_pkg;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BATCHES = 12'h008;
  localparam logic [11:0] NINV = 12'h00C;
  localparam logic [11:0] MODULUS0 = 12'h010;
  localparam logic [11:0] MODULUS11 = 12'h03C;
  localparam logic [11:0] JOBS_DONE = 12'h040;
  localparam logic [11:0] JOBS_FAILED = 12'h044;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  localparam int JOB_RING = 0;
  localparam int RESULT_RING = 1;

  localparam logic [1:0] KIND_JOB = 2'b01;
  localparam logic [1:0] KIND_RESULT = 2'b10;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_INVERSE = 2'd1;
  localparam logic [1:0] STATUS_OUT_OF_RANGE = 2'd2;

  localparam int QUEUE_JOBS = 18;
  localparam int VECTOR_LINES = 1024;

  // how a result is judged
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_RULES = 1;
  localparam int CHECK_FORMAT = 2;

  // moduli of the generated jobs
  localparam logic [383:0] P384 = 384'hfffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffeffffffff0000000000000000ffffffff;
  localparam logic [383:0] P64 = 384'hffffffffffffffc5;
  localparam logic [383:0] P127 = 384'h7fffffffffffffffffffffffffffffff;
  localparam logic [383:0] COMPOSITE384 = 384'hc00000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000003;

  // ---------------------------------------------------------------------------
  // Random numbers

  longint unsigned random_state = 64'h853c_49e6_748f_ea9b;

  function automatic void random_seed(longint seed);
    random_state = random_state ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
  endfunction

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
  // Arithmetic of the reference model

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

  function automatic logic [71:0] make_flit(bit head, bit tail, logic [1:0] kind, logic [3:0] instance_number, logic [63:0] data);
    return {head, tail, kind, instance_number, data};
  endfunction

  function automatic string register_name(logic [11:0] addr);
    if (addr == CONTROL) return "CONTROL";
    if (addr == STATUS) return "STATUS";
    if (addr == BATCHES) return "BATCHES";
    if (addr == NINV) return "NINV";
    if (addr >= MODULUS0 && addr <= MODULUS11) return $sformatf("MODULUS%0d", (addr - MODULUS0) >> 2);
    if (addr == JOBS_DONE) return "JOBS_DONE";
    if (addr == JOBS_FAILED) return "JOBS_FAILED";
    return $sformatf("address 0x%03h", addr);
  endfunction

  // ---------------------------------------------------------------------------
  // What a testbench gives the shared code

  virtual class Harness;
    pure virtual function void error(string message);
    pure virtual function void stop(string message);
    pure virtual function void note(string message);
    pure virtual task wait_cycles(int count);
  endclass

  // ---------------------------------------------------------------------------
  // Register model and accesses of one AXI4-Lite port

  // A testbench extends this class with the calls to its AXI4-Lite master.
  virtual class RegisterPort;

    Harness      harness;
    string       label;

    logic [31:0] control;
    logic [31:0] batches;
    logic [31:0] ninv;
    logic [31:0] modulus [12];
    int          jobs_done;
    int          jobs_failed;

    pure virtual function int queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay);
    pure virtual function int queue_read(logic [11:0] addr, int delay);
    pure virtual function bit is_done(int id);
    pure virtual function int response(int id);
    pure virtual function logic [31:0] read_data(int id);
    pure virtual function longint accept_edge(int id);

    function new(Harness harness, string label);
      this.harness = harness;
      this.label = label;
      model_reset();
    endfunction

    // register model
    function void model_reset();
      control = '0;
      batches = '0;
      ninv = '0;
      for (int index = 0; index < 12; index++) begin
        modulus[index] = '0;
      end
      jobs_done = 0;
      jobs_failed = 0;
    endfunction

    function logic [31:0] model_value(logic [11:0] addr);
      if (addr == CONTROL) begin
        return control;
      end
      if (addr == BATCHES) begin
        return batches;
      end
      if (addr == NINV) begin
        return ninv;
      end
      if (addr >= MODULUS0 && addr <= MODULUS11) begin
        return modulus[(addr - MODULUS0) >> 2];
      end
      if (addr == JOBS_DONE) begin
        return jobs_done;
      end
      if (addr == JOBS_FAILED) begin
        return jobs_failed;
      end
      return 32'h0;
    endfunction

    function void model_write(logic [11:0] addr, logic [31:0] data);
      if (addr == CONTROL) begin
        control = data & 32'h0000_00f1;
      end else if (addr == BATCHES) begin
        batches = data;
      end else if (addr == NINV) begin
        ninv = data;
      end else if (addr >= MODULUS0 && addr <= MODULUS11) begin
        modulus[(addr - MODULUS0) >> 2] = data;
      end
    endfunction

    function logic [3:0] instance_id();
      return control[7:4];
    endfunction

    function void count_result(logic [1:0] status);
      jobs_done = jobs_done + 1;
      if (status != STATUS_OK) begin
        jobs_failed = jobs_failed + 1;
      end
    endfunction

    // STATUS fields against each other and against CONTROL.enable
    function void check_status(logic [31:0] value);
      bit busy;
      busy = value[1] || value[2] || value[3];
      if (value[0] !== (!control[0] && !busy)) begin
        harness.error($sformatf("%sSTATUS 0x%08h: idle %0b with enable %0b and busy bits %03b", label, value, value[0],
          control[0], value[3:1]));
      end
      if (value[7:4] != 0 || value[15:13] != 0 || value[31:21] != 0) begin
        harness.error($sformatf("%sSTATUS 0x%08h has bits set outside its fields", label, value));
      end
      if (value[12:8] > QUEUE_JOBS || value[20:16] > QUEUE_JOBS) begin
        harness.error($sformatf("%sSTATUS 0x%08h counts more than %0d entries in a queue", label, value, QUEUE_JOBS));
      end
    endfunction

    // accesses
    task axi_wait(int id);
      int waited;
      waited = 0;
      while (!is_done(id)) begin
        harness.wait_cycles(1);
        waited = waited + 1;
        if (waited > 4000) begin
          harness.stop($sformatf("%sAXI access %0d got no response", label, id));
        end
      end
    endtask

    task axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay, output int resp);
      int id;
      id = queue_write(addr, data, strb, aw_delay, w_delay);
      axi_wait(id);
      resp = response(id);
    endtask

    task axi_read(logic [11:0] addr, output logic [31:0] data, output int resp);
      int id;
      id = queue_read(addr, 0);
      axi_wait(id);
      resp = response(id);
      data = read_data(id);
    endtask

    task write_expect(logic [11:0] addr, logic [31:0] data, int expected);
      int resp;
      axi_write(addr, data, 4'hf, 0, 0, resp);
      if (resp != expected) begin
        harness.error($sformatf("%swrite of 0x%08h to %s: response %0d, expected %0d", label, data, register_name(addr), resp,
          expected));
      end
      if (resp == OKAY) begin
        model_write(addr, data);
      end
    endtask

    task write_strobe_expect(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, int expected);
      int resp;
      axi_write(addr, data, strobe, 0, 0, resp);
      if (resp != expected) begin
        harness.error($sformatf("%swrite of 0x%08h to %s with wstrb %04b: response %0d, expected %0d", label, data,
          register_name(addr), strobe, resp, expected));
      end
      if (resp == OKAY) begin
        model_write(addr, data);
      end
    endtask

    task read_expect(logic [11:0] addr, logic [31:0] expected_data, int expected);
      logic [31:0] data;
      int resp;
      axi_read(addr, data, resp);
      if (resp != expected || data !== expected_data) begin
        harness.error($sformatf("%sread of %s: 0x%08h response %0d, expected 0x%08h response %0d", label, register_name(addr),
          data, resp, expected_data, expected));
      end
    endtask

    task read_model(logic [11:0] addr);
      read_expect(addr, model_value(addr), OKAY);
    endtask

    task read_status(output logic [31:0] value);
      int resp;
      axi_read(STATUS, value, resp);
      if (resp != OKAY) begin
        harness.error($sformatf("%sread of STATUS: response %0d", label, resp));
      end
      check_status(value);
    endtask

    task set_control(bit enable, logic [3:0] id);
      write_expect(CONTROL, {24'h0, id, 3'b000, enable}, OKAY);
    endtask

    task wait_idle();
      logic [31:0] value;
      int polls;
      polls = 0;
      read_status(value);
      while (!value[0]) begin
        harness.wait_cycles(24);
        read_status(value);
        polls = polls + 1;
        if (polls > 2000) begin
          harness.stop($sformatf("%sSTATUS.idle never rose", label));
        end
      end
    endtask

    task configure(logic [383:0] value, logic [5:0] batch_number, logic [31:0] inverse);
      write_expect(BATCHES, {26'h0, batch_number}, OKAY);
      write_expect(NINV, inverse, OKAY);
      for (int index = 0; index < 12; index++) begin
        write_expect(MODULUS0 + 12'(4 * index), value[32 * index +: 32], OKAY);
      end
    endtask

    task check_configuration();
      read_model(CONTROL);
      read_model(BATCHES);
      read_model(NINV);
      for (int index = 0; index < 12; index++) begin
        read_model(MODULUS0 + 12'(4 * index));
      end
    endtask

    // clear the enable, wait for idle, load the modulus, set the enable
    task start_engine(logic [383:0] value, logic [5:0] batch_number, logic [31:0] inverse, logic [3:0] id);
      set_control(1'b0, id);
      wait_idle();
      configure(value, batch_number, inverse);
      check_configuration();
      set_control(1'b1, id);
    endtask

    task start_engine_for(logic [383:0] value, logic [3:0] id);
      start_engine(value, 6'(batch_count(value)), negated_inverse(value), id);
    endtask

    task check_reset_values();
      read_expect(CONTROL, 32'h0, OKAY);
      read_expect(STATUS, 32'h1, OKAY);
      read_expect(BATCHES, 32'h0, OKAY);
      read_expect(NINV, 32'h0, OKAY);
      for (int index = 0; index < 12; index++) begin
        read_expect(MODULUS0 + 12'(4 * index), 32'h0, OKAY);
      end
      read_expect(JOBS_DONE, 32'h0, OKAY);
      read_expect(JOBS_FAILED, 32'h0, OKAY);
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Vectors from the reference model

  // Each record is four lines: p, x, the result, and a word with the status
  // in [1:0], BATCHES in [13:8] and NINV in [63:32].
  class VectorFile;

    Harness       harness;
    logic [383:0] lines [VECTOR_LINES];
    int           count;

    function new(Harness harness);
      this.harness = harness;
      count = 0;
    endfunction

    task load(string file);
      for (int index = 0; index < VECTOR_LINES; index++) begin
        lines[index] = '0;
      end
      $readmemh(file, lines);
      count = 0;
      while (4 * count + 3 < VECTOR_LINES && lines[4 * count] != 0) begin
        count = count + 1;
      end
      if (count == 0) begin
        harness.stop($sformatf("no vectors in %s", file));
      end
      harness.note($sformatf("%0d vectors from %s", count, file));
    endtask

    function logic [383:0] modulus(int index);
      return lines[4 * index];
    endfunction

    function logic [383:0] operand(int index);
      return lines[4 * index + 1];
    endfunction

    function logic [383:0] value(int index);
      return lines[4 * index + 2];
    endfunction

    function logic [1:0] status(int index);
      return lines[4 * index + 3][1:0];
    endfunction

    function logic [5:0] batches(int index);
      return lines[4 * index + 3][13:8];
    endfunction

    function logic [31:0] ninv(int index);
      return lines[4 * index + 3][63:32];
    endfunction

    function bit same_configuration(int first, int second);
      return modulus(first) == modulus(second) && batches(first) == batches(second) && ninv(first) == ninv(second);
    endfunction

  endclass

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
    int           tail_seq;
  } expected_t;

  // Jobs go to the instances whose register ports are listed, by side.
  // Passing packets must leave in the order sent, after exactly the given
  // crossing time where it is checked, and the results of each instance in
  // the order of its jobs. A testbench extends the class with its sources.
  virtual class RingTraffic;

    Harness       harness;
    RegisterPort  ports [$];
    int           crossing_cycles;

    passing_t     job_passing [$];
    passing_t     result_passing [$];
    expected_t    results_expected [$];
    logic [15:0]  next_job_id;

    // results and crossings seen
    int           results_seen;
    int           passing_seen;
    longint       header_slots [$];
    int           header_sides [$];
    longint       job_latencies [$];
    byte          packet_order [$];
    int           crossing_min;
    int           crossing_max;

    // result packet being assembled
    int           result_mode;
    int           result_index;
    expected_t    result_current;
    logic [383:0] result_value;
    logic [3:0]   result_instance;

    pure virtual function int push_flit(int ring, logic [71:0] flit, int gap);
    pure virtual function longint slot_of(int ring, int seq);
    pure virtual function int pending();

    function new(Harness harness, int crossing_cycles);
      this.harness = harness;
      this.crossing_cycles = crossing_cycles;
      next_job_id = 16'h0100;
      results_seen = 0;
      passing_seen = 0;
      crossing_min = 1000;
      crossing_max = 0;
      result_mode = 0;
      result_index = 0;
      result_value = '0;
      result_instance = '0;
    endfunction

    function string side_label(int side);
      return ports[side].label;
    endfunction

    // a core reset loses everything in flight
    function void clear();
      job_passing.delete();
      result_passing.delete();
      results_expected.delete();
      result_mode = 0;
    endfunction

    function bit empty();
      return job_passing.size() == 0 && result_passing.size() == 0 && results_expected.size() == 0 && result_mode == 0;
    endfunction

    function bit drained();
      return empty() && pending() == 0;
    endfunction

    task wait_drained(int limit);
      int waited;
      waited = 0;
      while (!drained()) begin
        harness.wait_cycles(1);
        waited = waited + 1;
        if (waited > limit) begin
          harness.stop($sformatf("traffic not drained after %0d cycles: %0d results, %0d job flits and %0d result flits outstanding",
            limit, results_expected.size(), job_passing.size(), result_passing.size()));
        end
      end
    endtask

    function bit names_an_instance(logic [1:0] kind, logic [3:0] instance_number);
      foreach (ports[side]) begin
        if (kind == KIND_JOB && instance_number == ports[side].instance_id()) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // stimulus
    // A job's result is checked exactly, by the rules of x and p, or for its format.
    function int send_job(int side, logic [383:0] modulus, logic [383:0] operand, logic [1:0] status, logic [383:0] value,
      int check, int gap, int inner_gap);
      expected_t   entry;
      logic [63:0] header;
      logic [3:0]  instance_number;
      int          seq;
      header = random64();
      header[15:0] = next_job_id;
      instance_number = ports[side].instance_id();
      seq = push_flit(JOB_RING, make_flit(1'b1, 1'b0, KIND_JOB, instance_number, header), gap);
      for (int index = 0; index < 6; index++) begin
        seq = push_flit(JOB_RING, make_flit(1'b0, index == 5, KIND_JOB, instance_number, operand[64 * index +: 64]), inner_gap);
      end
      entry.side = side;
      entry.job_id = next_job_id;
      entry.modulus = modulus;
      entry.operand = operand;
      entry.status = status;
      entry.value = value;
      entry.check = check;
      entry.tail_seq = seq;
      results_expected.push_back(entry);
      next_job_id = next_job_id + 1;
      return seq;
    endfunction

    function void send_computed_job(int side, logic [383:0] modulus, logic [383:0] operand, int gap);
      void'(send_job(side, modulus, operand, STATUS_OK, '0, CHECK_RULES, gap, 0));
    endfunction

    // a packet that every instance must pass on untouched
    function void send_passing(int ring, logic [1:0] kind, logic [3:0] instance_number, int gap, int inner_gap,
      bit check_latency);
      passing_t entry;
      logic [71:0] flit;
      if (ring == JOB_RING && names_an_instance(kind, instance_number)) begin
        harness.error("bench error: a passing job names an instance under test");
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
    function void send_random_passing(int ring, int gap, int inner_gap, bit check_latency);
      logic [1:0] kind;
      logic [3:0] instance_number;
      kind = random64();
      instance_number = random64();
      while (ring == JOB_RING && names_an_instance(kind, instance_number)) begin
        instance_number = instance_number + 1;
      end
      send_passing(ring, kind, instance_number, gap, inner_gap, check_latency);
    endfunction

    // checks
    function void check_crossing(passing_t entry, longint slot, longint sent, string ring);
      int latency;
      latency = int'(slot - sent);
      if (latency < crossing_min) begin
        crossing_min = latency;
      end
      if (latency > crossing_max) begin
        crossing_max = latency;
      end
      if (entry.check_latency && latency != crossing_cycles) begin
        harness.error($sformatf("%s flit %h crossed in %0d cycles, not %0d", ring, entry.flit, latency, crossing_cycles));
      end
    endfunction

    function void check_job_flit(logic [71:0] flit, longint slot);
      passing_t entry;
      if (job_passing.size() == 0) begin
        harness.error($sformatf("job_out carries flit %h that no packet explains", flit));
        return;
      end
      entry = job_passing.pop_front();
      if (flit !== entry.flit) begin
        harness.error($sformatf("job_out carries flit %h, expected %h", flit, entry.flit));
      end
      check_crossing(entry, slot, slot_of(JOB_RING, entry.seq), "job");
      passing_seen = passing_seen + 1;
    endfunction

    function int expected_by_job(logic [15:0] job_id);
      foreach (results_expected[index]) begin
        if (results_expected[index].job_id == job_id) begin
          return index;
        end
      end
      return -1;
    endfunction

    function int expected_first(int side);
      foreach (results_expected[index]) begin
        if (results_expected[index].side == side) begin
          return index;
        end
      end
      return -1;
    endfunction

    function void finish_result();
      bit good;
      case (result_current.check)
        CHECK_EXACT: good = result_value === result_current.value;
        CHECK_RULES: good = result_holds(result_current.modulus, result_current.operand, result_current.status, result_value);
        default: good = result_current.status != 2'd3;
      endcase
      if (!good) begin
        harness.error($sformatf("%sjob 0x%04h: status %0d value %h is wrong for x %h", side_label(result_current.side),
          result_current.job_id, result_current.status, result_value, result_current.operand));
      end
      results_seen = results_seen + 1;
      ports[result_current.side].count_result(result_current.status);
    endfunction

    function void check_result_flit(logic [71:0] flit, longint slot);
      passing_t    entry;
      logic [71:0] expected;
      logic [63:0] header;
      int          found;
      int          first;

      // a packet starts with a passing flit or the header of a local result
      if (result_mode == 0) begin
        if (flit[71] !== 1'b1) begin
          harness.error($sformatf("res_out packet starts with flit %h, which has no head bit", flit));
          return;
        end
        if (result_passing.size() > 0 && flit === result_passing[0].flit) begin
          result_mode = 1;
          packet_order.push_back("P");
        end else begin
          found = flit[69:68] == KIND_RESULT ? expected_by_job(flit[15:0]) : -1;
          if (found < 0) begin
            harness.error($sformatf("res_out carries flit %h that no packet or job explains", flit));
            return;
          end
          result_current = results_expected[found];
          first = expected_first(result_current.side);
          if (found != first) begin
            harness.error($sformatf("%sresult of job 0x%04h arrived before that of job 0x%04h", side_label(result_current.side),
              result_current.job_id, results_expected[first].job_id));
          end
          results_expected.delete(found);
          result_mode = 2;
          result_index = 0;
          result_instance = ports[result_current.side].instance_id();
          packet_order.push_back("L");
        end
      end

      if (result_mode == 1) begin
        entry = result_passing.pop_front();
        if (flit !== entry.flit) begin
          harness.error($sformatf("res_out carries flit %h, expected passing flit %h", flit, entry.flit));
        end
        check_crossing(entry, slot, slot_of(RESULT_RING, entry.seq), "result");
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
        expected = make_flit(1'b1, 1'b0, KIND_RESULT, result_instance, header);
        if (flit !== expected) begin
          harness.error($sformatf("%sresult header %h, expected %h", side_label(result_current.side), flit, expected));
        end
        header_slots.push_back(slot);
        header_sides.push_back(result_current.side);
        job_latencies.push_back(slot - slot_of(JOB_RING, result_current.tail_seq));
      end else begin
        expected = make_flit(1'b0, result_index == 6, KIND_RESULT, result_instance, flit[63:0]);
        if (flit[71:64] !== expected[71:64]) begin
          harness.error($sformatf("%sresult data flit %0d has tag %h, expected %h", side_label(result_current.side), result_index,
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

  endclass

endpackage
