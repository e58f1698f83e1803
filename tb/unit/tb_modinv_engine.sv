// Engine testbench

module tb_modinv_engine;
  import modinv_pkg::*;

  localparam int MAX_RECORDS = 256;
  localparam int QUEUE_JOBS = 18;
  localparam int RESET_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 200000;

  logic                     clk = 1'b0;
  logic                     reset;
  logic                     enable;
  logic [BATCHES_BITS-1:0]  batches;
  logic [31:0]              ninv;
  logic [MOD_BITS-1:0]      modulus;
  logic                     job_available;
  logic                     job_read_enable;
  logic [JOB_WORD_BITS-1:0] job_read_word;
  logic [63:0]              job_read_data;
  logic                     job_release;
  logic                     result_reserve_ready;
  logic                     result_reserve;
  logic                     result_write_enable;
  logic [JOB_WORD_BITS-1:0] result_write_word;
  logic [63:0]              result_write_data;
  logic                     result_commit;
  logic [1:0]               result_status;
  logic                     idle;
  logic [SLOTS-1:0]         slot_busy;
  logic                     result_busy;

  modinv_engine dut (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (1'b0),
    .enable               (enable),
    .batches              (batches),
    .ninv                 (ninv),
    .modulus              (modulus),
    .job_available        (job_available),
    .job_read_enable      (job_read_enable),
    .job_read_word        (job_read_word),
    .job_read_data        (job_read_data),
    .job_release          (job_release),
    .result_reserve_ready (result_reserve_ready),
    .result_reserve       (result_reserve),
    .result_write_enable  (result_write_enable),
    .result_write_word    (result_write_word),
    .result_write_data    (result_write_data),
    .result_commit        (result_commit),
    .result_status        (result_status),
    .idle                 (idle),
    .slot_busy            (slot_busy),
    .result_busy          (result_busy)
  );

  always #5 clk = !clk;

  // vectors: modulus, operand, result, then status | batches << 8 | ninv << 32
  logic [MOD_BITS-1:0] vectors [4 * MAX_RECORDS];
  int                  records;

  // job queue model
  int                  queue_record [$];
  logic [15:0]         queue_id [$];
  logic [63:0]         read_pipe [2];
  logic                read_pipe_valid [2];

  // result queue model
  int                  reserved;
  int                  started_record [$];
  longint              started_cycle [$];
  logic [63:0]         entry_words [7];
  logic [6:0]          entry_written;

  longint              cycle;
  int                  errors;
  int                  checked;
  int                  job_latency [int];
  int                  record_batches;
  longint              first_start;
  longint              last_commit;
  int                  group_jobs;
  logic                jobs_started;
  logic                trace_mode;

  task automatic report(string message);
    $display("tb: error at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // serve job words two cycles after the request
  assign job_available = queue_record.size() > 0;

  always @(posedge clk) begin
    read_pipe_valid[1] <= read_pipe_valid[0];
    read_pipe[1] <= read_pipe[0];
    read_pipe_valid[0] <= job_read_enable && !reset;
    if (job_read_enable && !reset) begin
      if (!job_available) begin
        report($sformatf("job word %0d read with no job in the queue", job_read_word));
      end else if (job_read_word == 0) begin
        read_pipe[0] <= 64'(queue_id[0]);
      end else begin
        read_pipe[0] <= vectors[4 * queue_record[0] + 1][64 * (int'(job_read_word) - 1) +: 64];
      end
    end
    if (job_release && !reset) begin
      if (!job_available) begin
        report($sformatf("job released with no job in the queue"));
      end else begin
        void'(queue_record.pop_front());
        void'(queue_id.pop_front());
      end
    end
  end

  assign job_read_data = read_pipe_valid[1] ? read_pipe[1] : 64'hdead_beef_dead_beef;

  // take reservations, collect words and check each committed result
  int                  reserve_limit;

  assign result_reserve_ready = reserved < reserve_limit;

  always @(posedge clk) begin
    if (reset) begin
      reserved <= 0;
      entry_written <= '0;
    end else begin
      if (result_reserve) begin
        reserved <= reserved + 1;
        started_record.push_back(queue_record.size() > 0 ? queue_record[0] : -1);
        started_cycle.push_back(cycle);
        if (first_start < 0) begin
          first_start <= cycle;
        end
      end
      if (result_write_enable) begin
        if (started_record.size() == 0) begin
          report($sformatf("result word %0d written with no reserved entry", result_write_word));
        end
        entry_words[result_write_word] <= result_write_data;
        entry_written[result_write_word] <= 1'b1;
      end
      if (result_commit) begin
        check_result();
        entry_written <= '0;
        last_commit <= cycle;
      end
    end
  end

  task automatic check_result();
    int                  record;
    longint              latency;
    logic [MOD_BITS-1:0] value;
    logic [MOD_BITS-1:0] expected;
    logic [1:0]          status;
    if (started_record.size() == 0) begin
      report($sformatf("commit with no job started"));
      return;
    end
    record = started_record.pop_front();
    latency = cycle - started_cycle.pop_front();
    for (int word = 0; word < 6; word++) begin
      value[64 * word +: 64] = entry_words[word + 1];
    end
    expected = vectors[4 * record + 2];
    status = vectors[4 * record + 3][1:0];
    if (entry_written != 7'h7f) begin
      report($sformatf("record %0d: words %b written before the commit", record, entry_written));
    end
    if (entry_words[0] != {46'd0, status, 16'(record)} || result_status != status) begin
      report($sformatf("record %0d: header %h status %0d, expected status %0d", record, entry_words[0], result_status, status));
    end
    if (value != expected) begin
      report($sformatf("record %0d: result %h, expected %h", record, value, expected));
    end
    record_batches = int'(vectors[4 * record + 3][15:8]);
    if (!job_latency.exists(record_batches)) begin
      job_latency[record_batches] = int'(latency);
    end else if (int'(latency) != job_latency[record_batches]) begin
      report($sformatf("record %0d: %0d cycles from start to commit, earlier jobs with %0d batches took %0d",
                       record, latency, record_batches, job_latency[record_batches]));
    end
    checked++;
    reserved <= reserved - 1;
  endtask

  // check that nothing is issued before the first job
  always @(posedge clk) begin
    if (!reset && !jobs_started) begin
      if (job_read_enable || result_write_enable || result_commit || result_reserve
          || dut.f_write_enable || dut.g_write_enable || dut.d_write_enable || dut.e_write_enable) begin
        report($sformatf("write, read or commit before the first job"));
      end
    end
  end

  // check that idle and the busy flags follow the jobs in flight
  always @(negedge clk) begin
    if (!reset && cycle > 0) begin
      if (idle == (started_record.size() > 0 || result_reserve)) begin
        report($sformatf("idle is %b with %0d jobs in flight", idle, started_record.size() + int'(result_reserve)));
      end
      if (idle != (slot_busy == '0 && !result_busy)) begin
        report($sformatf("idle is %b with slots busy %b and result stage busy %b", idle, slot_busy, result_busy));
      end
    end
  end

  // print the state after each batch of the traced job
  logic [MATRIX_BITS-1:0]   traced_matrix [4];
  logic [MULTIPLE_BITS-1:0] traced_multiple [2];
  logic                     trace_slot;
  int                       trace_batch;
  logic                     trace_due;

  always @(posedge clk) begin
    trace_due <= 1'b0;
    if (trace_mode && dut.load_matrix && dut.event_slot == trace_slot) begin
      traced_matrix[0] <= dut.matrix_u;
      traced_matrix[1] <= dut.matrix_v;
      traced_matrix[2] <= dut.matrix_q;
      traced_matrix[3] <= dut.matrix_r;
    end
    if (trace_mode && dut.u_mau.update_multiple) begin
      traced_multiple[0] <= dut.u_mau.u_lane_a.multiple;
      traced_multiple[1] <= dut.u_mau.u_lane_b.multiple;
    end
    if (trace_mode && dut.mau_write_valid && dut.mau_write_kind == STEP_DE
        && dut.mau_write_limb == LIMB_INDEX_BITS'(LIMBS - 1) && dut.mau_write_address[5] == trace_slot) begin
      trace_due <= 1'b1;
    end
    if (trace_due) begin
      print_batch();
      trace_batch++;
    end
  end

  function automatic string memory_words(int which);
    string text;
    logic [63:0] word;
    text = "";
    for (int limb = 0; limb < LIMBS; limb++) begin
      case (which)
        0: word = dut.u_mem_f.u_macro.memory[32 * int'(trace_slot) + limb];
        1: word = dut.u_mem_g.u_macro.memory[32 * int'(trace_slot) + limb];
        2: word = dut.u_mem_d.u_macro.memory[32 * int'(trace_slot) + limb];
        default: word = dut.u_mem_e.u_macro.memory[32 * int'(trace_slot) + limb];
      endcase
      text = {text, limb == 0 ? "" : " ", $sformatf("%016x", word)};
    end
    return text;
  endfunction

  task automatic print_batch();
    $display("trace: batch %0d delta %03x", trace_batch, dut.u_batch_unit.slot_delta[trace_slot]);
    $display("trace: batch %0d u %09x v %09x q %09x r %09x", trace_batch,
             traced_matrix[0], traced_matrix[1], traced_matrix[2], traced_matrix[3]);
    $display("trace: batch %0d md %09x me %09x", trace_batch, traced_multiple[0], traced_multiple[1]);
    $display("trace: batch %0d f %s", trace_batch, memory_words(0));
    $display("trace: batch %0d g %s", trace_batch, memory_words(1));
    $display("trace: batch %0d d %s", trace_batch, memory_words(2));
    $display("trace: batch %0d e %s", trace_batch, memory_words(3));
  endtask

  // wait for the engine to drain
  task automatic wait_idle();
    int waited;
    waited = 0;
    @(posedge clk);
    while (!idle || queue_record.size() > 0 || started_record.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        report($sformatf("timeout: engine not idle after %0d cycles", waited));
        $display("tb: FAIL, %0d errors", errors);
        $finish;
      end
    end
  endtask

  task automatic configure(int record);
    logic [MOD_BITS-1:0] meta;
    meta = vectors[4 * record + 3];
    modulus = vectors[4 * record];
    batches = BATCHES_BITS'(meta[15:8]);
    ninv = meta[63:32];
  endtask

  task automatic submit(int record);
    queue_record.push_back(record);
    queue_id.push_back(16'(record));
    jobs_started = 1'b1;
  endtask

  initial begin
    string path;
    int    pairs;
    int    limit;
    int    first;
    int    last;
    int    trace_record;

    errors = 0;
    checked = 0;
    cycle = 0;
    first_start = -1;
    jobs_started = 1'b0;
    trace_batch = 0;
    trace_slot = 1'b0;
    trace_mode = 1'b0;
    read_pipe_valid[0] = 1'b0;
    read_pipe_valid[1] = 1'b0;
    enable = 1'b0;
    batches = '0;
    ninv = '0;
    modulus = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("pairs=%d", pairs)) begin
      pairs = 0;
    end
    if (!$value$plusargs("reserve=%d", reserve_limit)) begin
      reserve_limit = QUEUE_JOBS;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = MAX_RECORDS;
    end
    if ($value$plusargs("trace=%d", trace_record)) begin
      trace_mode = 1'b1;
    end
    for (int index = 0; index < 4 * MAX_RECORDS; index++) begin
      vectors[index] = '0;
    end
    $readmemh(path, vectors);
    records = 0;
    while (records < MAX_RECORDS && vectors[4 * records] != '0) begin
      records++;
    end
    if (records == 0) begin
      $fatal(1, "no records in %s", path);
    end
    if (records > limit) begin
      records = limit;
    end
    $display("tb: %0d records from %s, LIMB_BITS %0d, %0d limbs, half frame %0d cycles, %s, %0d result entries",
             records, path, LIMB_BITS, LIMBS, HALF_CYCLES, trace_mode ? "trace" : pairs != 0 ? "jobs back to back" : "one job at a time",
             reserve_limit);

    // reset from whatever state the registers and memories hold
    reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    reset <= 1'b0;
    repeat (20) @(posedge clk);
    enable <= 1'b1;

    if (trace_mode) begin
      configure(trace_record);
      group_jobs = 1;
      trace_slot = 1'b0;
      submit(trace_record);
      wait_idle();
    end else begin
      first = 0;
      while (first < records) begin
        // run the records that share a modulus and configuration
        last = first;
        while (last + 1 < records && vectors[4 * (last + 1)] == vectors[4 * first]
               && vectors[4 * (last + 1) + 3] == vectors[4 * first + 3]) begin
          last++;
        end
        configure(first);
        if (pairs != 0) begin
          group_jobs = last - first + 1;
          first_start = -1;
          for (int record = first; record <= last; record++) begin
            submit(record);
          end
          wait_idle();
          if (group_jobs > 1) begin
            $display("tb: records %0d to %0d, %0d jobs back to back: %0.1f cycles per inversion", first, last,
                     group_jobs, real'(last_commit - first_start) / real'(group_jobs));
          end
        end else begin
          group_jobs = 1;
          for (int record = first; record <= last; record++) begin
            submit(record);
            wait_idle();
          end
        end
        $display("tb: records %0d to %0d done, %0d errors so far", first, last, errors);
        first = last + 1;
      end
    end

    foreach (job_latency[count]) begin
      $display("tb: every job with %0d batches took %0d cycles from start to commit", count, job_latency[count]);
    end
    if (errors == 0 && checked == (trace_mode ? 1 : records)) begin
      $display("tb: PASS, %0d results checked", checked);
    end else begin
      $display("tb: FAIL, %0d errors, %0d of %0d results checked", errors, checked, trace_mode ? 1 : records);
    end
    $finish;
  end

endmodule
