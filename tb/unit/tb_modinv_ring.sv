// Ring stop and queue unit bench

module tb_modinv_ring;
  import modinv_pkg::*;

  localparam logic [3:0] LOCAL_ID = 4'd5;
  localparam logic [3:0] OTHER_ID = 4'd3;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  int          edge_count = 0;
  int          errors = 0;
  int          first_low_edge = -1;
  int          release_edge = -1;
  logic        last_rst_n = 1'b1;

  logic        core_reset;
  logic        port_reset;
  logic        core_ready;
  logic [3:0]  instance_id = LOCAL_ID;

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

  logic        eject_valid;
  logic [63:0] eject_data;
  logic        eject_last;
  logic        eject_room;
  logic        inject_valid;
  logic [63:0] inject_data;
  logic        inject_first;
  logic        inject_last;
  logic        inject_take;

  logic        job_available;
  logic        job_read_enable = 1'b0;
  logic [2:0]  job_read_word = 3'd0;
  logic [63:0] job_read_data;
  logic        job_release = 1'b0;
  logic [4:0]  job_count;
  logic        result_reserve_ready;
  logic        result_reserve = 1'b0;
  logic        result_write_enable = 1'b0;
  logic [2:0]  result_write_word = 3'd0;
  logic [63:0] result_write_data = 64'd0;
  logic        result_commit = 1'b0;
  logic [4:0]  result_count;

  logic        west_hold = 1'b0;
  logic        east_block = 1'b0;
  logic        engine_stall = 1'b0;

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // note the first edges with the reset sampled low and high
  always @(posedge clk) begin
    if (!core_rst_n && last_rst_n) begin
      first_low_edge = edge_count;
    end
    if (core_rst_n && !last_rst_n) begin
      release_edge = edge_count;
    end
    last_rst_n = core_rst_n;
  end

  // design under test
  modinv_core_reset u_core_reset (
    .clk        (clk),
    .reset_n    (core_rst_n),
    .reset      (core_reset),
    .port_reset (port_reset),
    .ready      (core_ready)
  );

  modinv_ring_stop #(.INJECT(1'b0)) u_job_stop (
    .clk          (clk),
    .reset        (core_reset),
    .port_reset   (port_reset),
    .test_enable  (1'b0),
    .instance_id  (instance_id),
    .in_valid     (job_in_valid),
    .in_flit      (job_in_flit),
    .in_credit    (job_in_credit),
    .out_valid    (job_out_valid),
    .out_flit     (job_out_flit),
    .out_credit   (job_out_credit),
    .eject_valid  (eject_valid),
    .eject_data   (eject_data),
    .eject_last   (eject_last),
    .eject_room   (eject_room),
    .inject_valid (1'b0),
    .inject_data  (64'd0),
    .inject_first (1'b0),
    .inject_last  (1'b0),
    .inject_take  ()
  );

  modinv_job_queue u_job_queue (
    .clk             (clk),
    .reset           (core_reset),
    .ready           (core_ready),
    .test_enable     (1'b0),
    .eject_valid     (eject_valid),
    .eject_data      (eject_data),
    .eject_last      (eject_last),
    .eject_room      (eject_room),
    .job_available   (job_available),
    .job_read_enable (job_read_enable),
    .job_read_word   (job_read_word),
    .job_read_data   (job_read_data),
    .job_release     (job_release),
    .job_count       (job_count)
  );

  modinv_result_queue u_result_queue (
    .clk                  (clk),
    .reset                (core_reset),
    .ready                (core_ready),
    .test_enable          (1'b0),
    .result_reserve_ready (result_reserve_ready),
    .result_reserve       (result_reserve),
    .result_write_enable  (result_write_enable),
    .result_write_word    (result_write_word),
    .result_write_data    (result_write_data),
    .result_commit        (result_commit),
    .inject_valid         (inject_valid),
    .inject_data          (inject_data),
    .inject_first         (inject_first),
    .inject_last          (inject_last),
    .inject_take          (inject_take),
    .result_count         (result_count)
  );

  modinv_ring_stop #(.INJECT(1'b1)) u_result_stop (
    .clk          (clk),
    .reset        (core_reset),
    .port_reset   (port_reset),
    .test_enable  (1'b0),
    .instance_id  (instance_id),
    .in_valid     (res_in_valid),
    .in_flit      (res_in_flit),
    .in_credit    (res_in_credit),
    .out_valid    (res_out_valid),
    .out_flit     (res_out_flit),
    .out_credit   (res_out_credit),
    .eject_valid  (),
    .eject_data   (),
    .eject_last   (),
    .eject_room   (1'b0),
    .inject_valid (inject_valid),
    .inject_data  (inject_data),
    .inject_first (inject_first),
    .inject_last  (inject_last),
    .inject_take  (inject_take)
  );

  // neighbours
  tb_modinv_ring_source u_job_west (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .edge_count (edge_count),
    .hold       (west_hold),
    .valid      (job_in_valid),
    .flit       (job_in_flit),
    .credit     (job_in_credit)
  );

  tb_modinv_ring_sink u_job_east (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .edge_count (edge_count),
    .block      (east_block),
    .valid      (job_out_valid),
    .flit       (job_out_flit),
    .credit     (job_out_credit)
  );

  tb_modinv_ring_source u_res_west (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .edge_count (edge_count),
    .hold       (west_hold),
    .valid      (res_in_valid),
    .flit       (res_in_flit),
    .credit     (res_in_credit)
  );

  tb_modinv_ring_sink u_res_east (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .edge_count (edge_count),
    .block      (east_block),
    .valid      (res_out_valid),
    .flit       (res_out_flit),
    .credit     (res_out_credit)
  );

  // engine model: read whole jobs, write and commit results
  logic [63:0] jobs_read [$];
  logic [63:0] results_to_write [$];
  int          job_word = -1;
  int          capture_edge [$];
  logic [63:0] job_words [7];
  int          captured = 0;
  int          result_word = -1;
  logic [63:0] result_words [7];

  always @(posedge clk) begin
    job_release <= 1'b0;
    job_read_enable <= 1'b0;
    if (!core_rst_n) begin
      job_word = -1;
      captured = 0;
      capture_edge.delete();
    end else begin
      if (capture_edge.size() > 0 && capture_edge[0] == edge_count) begin
        job_words[captured] = job_read_data;
        captured = captured + 1;
        void'(capture_edge.pop_front());
      end
      if (captured == 7) begin
        for (int index = 0; index < 7; index++) begin
          jobs_read.push_back(job_words[index]);
        end
        captured = 0;
        job_release <= 1'b1;
      end else if (job_word < 0 && job_available && !engine_stall && !job_release && capture_edge.size() == 0) begin
        job_word = 0;
      end
      if (job_word >= 0) begin
        job_read_enable <= 1'b1;
        job_read_word <= 3'(job_word);
        capture_edge.push_back(edge_count + 3);
        job_word = job_word == 6 ? -1 : job_word + 1;
      end
    end
  end

  always @(posedge clk) begin
    result_reserve <= 1'b0;
    result_write_enable <= 1'b0;
    result_commit <= 1'b0;
    if (!core_rst_n) begin
      result_word = -1;
    end else if (result_word < 0 && results_to_write.size() >= 7 && result_reserve_ready && !result_reserve) begin
      result_reserve <= 1'b1;
      for (int index = 0; index < 7; index++) begin
        result_words[index] = results_to_write.pop_front();
      end
      result_word = 0;
    end else if (result_word >= 0 && result_word < 7) begin
      result_write_enable <= 1'b1;
      result_write_word <= 3'(result_word);
      result_write_data <= result_words[result_word];
      result_word = result_word + 1;
    end else if (result_word == 7) begin
      result_commit <= 1'b1;
      result_word = -1;
    end
  end

  // check the ring outputs during and after reset
  always @(posedge clk) begin
    if (first_low_edge >= 0 && edge_count >= first_low_edge + 5 && (release_edge < first_low_edge || edge_count <= release_edge + 8)) begin
      if (job_in_credit || res_in_credit || job_out_valid || res_out_valid) begin
        errors = errors + 1;
        $display("ERROR: ring output high at edge %0d (low from %0d, release %0d)", edge_count, first_low_edge, release_edge);
      end
    end
    if (release_edge > first_low_edge && edge_count >= release_edge + 9 && edge_count <= release_edge + 12) begin
      if (!job_in_credit || !res_in_credit) begin
        errors = errors + 1;
        $display("ERROR: initial credit missing at edge %0d (release %0d)", edge_count, release_edge);
      end
    end
  end

  // packet builders
  function automatic logic [71:0] make_flit(input logic head, input logic tail, input logic [1:0] kind,
                                            input logic [3:0] id, input logic [63:0] data);
    return {head, tail, kind, id, data};
  endfunction

  function automatic logic [63:0] payload(input int packet, input int index);
    return {16'hCAFE, 16'(packet), 16'(index), 16'h0000};
  endfunction

  task automatic send_packet(input bit result_ring, input logic [1:0] kind, input logic [3:0] id, input int packet);
    for (int index = 0; index < PACKET_FLITS; index++) begin
      if (result_ring) begin
        u_res_west.push(make_flit(index == 0, index == PACKET_FLITS - 1, kind, id, payload(packet, index)));
      end else begin
        u_job_west.push(make_flit(index == 0, index == PACKET_FLITS - 1, kind, id, payload(packet, index)));
      end
    end
  endtask

  task automatic queue_result(input int packet);
    for (int index = 0; index < PACKET_FLITS; index++) begin
      results_to_write.push_back(payload(packet, index));
    end
  endtask

  // stimulus changes at falling edges, away from the rising edges that the design uses
  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    core_rst_n = 1'b0;
    wait_edges(length);
    u_job_west.flush();
    u_res_west.flush();
    results_to_write.delete();
    core_rst_n = 1'b1;
    wait_edges(16);
  endtask

  // queue passing packets during the reset, so they leave with the first credits
  task automatic apply_reset_with_traffic(input int length);
    @(negedge clk);
    core_rst_n = 1'b0;
    wait_edges(length);
    u_job_west.flush();
    u_res_west.flush();
    results_to_write.delete();
    for (int packet = 960; packet < 963; packet++) begin
      send_packet(1'b0, KIND_JOB, OTHER_ID, packet);
      send_packet(1'b1, KIND_RESULT, OTHER_ID, packet + 10);
    end
    u_job_east.received.delete();
    u_job_east.received_edge.delete();
    u_res_east.received.delete();
    u_res_east.received_edge.delete();
    core_rst_n = 1'b1;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR: %s", message);
    end
  endtask

  // compare what left the east port with what was expected, and report latency
  task automatic drain_east(input bit result_ring, ref logic [71:0] expected [$], output int first_edge, output int last_edge,
                            output int max_latency, output int min_latency);
    logic [71:0] values [$];
    int          edges [$];
    first_edge = -1;
    last_edge = -1;
    max_latency = 0;
    min_latency = 1000;
    if (result_ring) begin
      values = u_res_east.received;
      edges = u_res_east.received_edge;
      u_res_east.received.delete();
      u_res_east.received_edge.delete();
    end else begin
      values = u_job_east.received;
      edges = u_job_east.received_edge;
      u_job_east.received.delete();
      u_job_east.received_edge.delete();
    end
    check(values.size() == expected.size(), $sformatf("east flit count %0d, expected %0d", values.size(), expected.size()));
    for (int index = 0; index < values.size() && index < expected.size(); index++) begin
      int sent;
      check(values[index] == expected[index], $sformatf("east flit %h, expected %h", values[index], expected[index]));
      if (first_edge < 0) begin
        first_edge = edges[index];
      end
      last_edge = edges[index];
      sent = -1;
      if (result_ring && u_res_west.sent_edge.exists(values[index][63:0])) begin
        sent = u_res_west.sent_edge[values[index][63:0]];
      end
      if (!result_ring && u_job_west.sent_edge.exists(values[index][63:0])) begin
        sent = u_job_west.sent_edge[values[index][63:0]];
      end
      if (sent >= 0 && edges[index] - sent > max_latency) begin
        max_latency = edges[index] - sent;
      end
      if (sent >= 0 && edges[index] - sent < min_latency) begin
        min_latency = edges[index] - sent;
      end
    end
    expected.delete();
  endtask

  logic [71:0] expected_job [$];
  logic [71:0] expected_res [$];
  int          first_edge;
  int          last_edge;
  int          max_latency;
  int          min_latency;
  int          start_edge;

  initial begin
    $display("ring bench: reset at the minimum length of 8 cycles from a random state");
    wait_edges(8);
    core_rst_n = 1'b1;
    wait_edges(16);
    check(job_count == 0 && result_count == 0, "queues not empty after reset");

    $display("ring bench: single passing packets on an idle stop");
    send_packet(1'b0, KIND_JOB, OTHER_ID, 1);
    send_packet(1'b1, KIND_RESULT, OTHER_ID, 2);
    for (int index = 0; index < PACKET_FLITS; index++) begin
      expected_job.push_back(make_flit(index == 0, index == 6, KIND_JOB, OTHER_ID, payload(1, index)));
      expected_res.push_back(make_flit(index == 0, index == 6, KIND_RESULT, OTHER_ID, payload(2, index)));
    end
    wait_edges(30);
    drain_east(1'b0, expected_job, first_edge, last_edge, max_latency, min_latency);
    $display("  job ring: crossing latency %0d to %0d cycles", min_latency, max_latency);
    check(min_latency == 2 && max_latency == 2, "job ring crossing latency is not 2");
    drain_east(1'b1, expected_res, first_edge, last_edge, max_latency, min_latency);
    $display("  result ring: crossing latency %0d to %0d cycles", min_latency, max_latency);
    check(min_latency == 2 && max_latency == 2, "result ring crossing latency is not 2");

    $display("ring bench: 40 passing packets back to back on both rings");
    for (int packet = 0; packet < 40; packet++) begin
      send_packet(1'b0, packet % 2 ? 2'b11 : KIND_JOB, OTHER_ID, 100 + packet);
      send_packet(1'b1, packet % 2 ? 2'b00 : KIND_RESULT, OTHER_ID, 200 + packet);
      for (int index = 0; index < PACKET_FLITS; index++) begin
        expected_job.push_back(make_flit(index == 0, index == 6, packet % 2 ? 2'b11 : KIND_JOB, OTHER_ID, payload(100 + packet, index)));
        expected_res.push_back(make_flit(index == 0, index == 6, packet % 2 ? 2'b00 : KIND_RESULT, OTHER_ID, payload(200 + packet, index)));
      end
    end
    wait_edges(320);
    drain_east(1'b0, expected_job, first_edge, last_edge, max_latency, min_latency);
    $display("  job ring: 280 flits in %0d cycles, latency %0d to %0d", last_edge - first_edge + 1, min_latency, max_latency);
    check(last_edge - first_edge + 1 == 280, "job ring does not pass one flit a cycle");
    drain_east(1'b1, expected_res, first_edge, last_edge, max_latency, min_latency);
    $display("  result ring: 280 flits in %0d cycles, latency %0d to %0d", last_edge - first_edge + 1, min_latency, max_latency);
    check(last_edge - first_edge + 1 == 280, "result ring does not pass one flit a cycle");

    $display("ring bench: local jobs between passing packets");
    for (int packet = 0; packet < 6; packet++) begin
      send_packet(1'b0, KIND_JOB, packet % 2 ? LOCAL_ID : OTHER_ID, 300 + packet);
      if (packet % 2 == 0) begin
        for (int index = 0; index < PACKET_FLITS; index++) begin
          expected_job.push_back(make_flit(index == 0, index == 6, KIND_JOB, OTHER_ID, payload(300 + packet, index)));
        end
      end
    end
    send_packet(1'b0, KIND_RESULT, LOCAL_ID, 306);
    for (int index = 0; index < PACKET_FLITS; index++) begin
      expected_job.push_back(make_flit(index == 0, index == 6, KIND_RESULT, LOCAL_ID, payload(306, index)));
    end
    wait_edges(100);
    drain_east(1'b0, expected_job, first_edge, last_edge, max_latency, min_latency);
    check(jobs_read.size() == 21, $sformatf("engine read %0d job words, expected 21", jobs_read.size()));
    for (int packet = 1; packet < 6; packet += 2) begin
      for (int index = 0; index < PACKET_FLITS; index++) begin
        automatic logic [63:0] value = jobs_read.size() > 0 ? jobs_read.pop_front() : 64'd0;
        check(value == payload(300 + packet, index), $sformatf("job word %h, expected %h", value, payload(300 + packet, index)));
      end
    end
    jobs_read.delete();

    $display("ring bench: job queue full, the ring backs up");
    engine_stall = 1'b1;
    for (int packet = 0; packet < 20; packet++) begin
      send_packet(1'b0, KIND_JOB, LOCAL_ID, 400 + packet);
    end
    send_packet(1'b0, KIND_JOB, OTHER_ID, 420);
    wait_edges(250);
    $display("  job count %0d, east flits %0d", job_count, u_job_east.received.size());
    check(job_count == 18, $sformatf("job count %0d with the engine stalled, expected 18", job_count));
    check(u_job_east.received.size() == 0, "a packet passed a blocked job packet");
    engine_stall = 1'b0;
    wait_edges(400);
    for (int index = 0; index < PACKET_FLITS; index++) begin
      expected_job.push_back(make_flit(index == 0, index == 6, KIND_JOB, OTHER_ID, payload(420, index)));
    end
    drain_east(1'b0, expected_job, first_edge, last_edge, max_latency, min_latency);
    check(jobs_read.size() == 140, $sformatf("engine read %0d job words, expected 140", jobs_read.size()));
    for (int packet = 0; packet < 20; packet++) begin
      for (int index = 0; index < PACKET_FLITS; index++) begin
        automatic logic [63:0] value = jobs_read.size() > 0 ? jobs_read.pop_front() : 64'd0;
        check(value == payload(400 + packet, index), $sformatf("job word %h, expected %h", value, payload(400 + packet, index)));
      end
    end
    check(job_count == 0, "job queue not empty");

    $display("ring bench: local results alone, back to back");
    for (int packet = 0; packet < 3; packet++) begin
      queue_result(500 + packet);
      for (int index = 0; index < PACKET_FLITS; index++) begin
        expected_res.push_back(make_flit(index == 0, index == 6, KIND_RESULT, LOCAL_ID, payload(500 + packet, index)));
      end
    end
    wait_edges(100);
    check(u_res_east.received_edge.size() == 21, "result flits missing");
    for (int index = 1; index < u_res_east.received_edge.size(); index++) begin
      if (index % 7 != 0) begin
        check(u_res_east.received_edge[index] == u_res_east.received_edge[index - 1] + 1,
              $sformatf("gap inside a local result packet at flit %0d", index));
      end
    end
    drain_east(1'b1, expected_res, first_edge, last_edge, max_latency, min_latency);
    check(result_count == 0, "result count not zero after injection");

    $display("ring bench: local results against passing packets, round robin");
    east_block = 1'b1;
    for (int packet = 0; packet < 4; packet++) begin
      queue_result(600 + packet);
      send_packet(1'b1, KIND_RESULT, OTHER_ID, 700 + packet);
    end
    wait_edges(60);
    check(result_count == 4, $sformatf("result count %0d, expected 4", result_count));
    east_block = 1'b0;
    wait_edges(120);
    begin
      automatic int local_packets = 0;
      automatic int last_kind = -1;
      automatic int alternations = 0;
      check(u_res_east.received.size() == 56, $sformatf("%0d result ring flits, expected 56", u_res_east.received.size()));
      for (int index = 0; index < u_res_east.received.size(); index += 7) begin
        automatic logic [71:0] header = u_res_east.received[index];
        automatic int          is_local = header[67:64] == LOCAL_ID;
        check(header[71] == 1'b1, "packet does not start with a head flit");
        for (int word = 1; word < 7 && index + word < u_res_east.received.size(); word++) begin
          check(u_res_east.received[index + word][63:32] == header[63:32], "packets interleaved on the result ring");
        end
        local_packets += is_local;
        if (last_kind >= 0 && is_local != last_kind) alternations++;
        last_kind = is_local;
      end
      $display("  %0d local of 8 packets, %0d alternations", local_packets, alternations);
      check(local_packets == 4 && alternations == 7, "local and passing packets did not alternate");
    end
    u_res_east.received.delete();
    u_res_east.received_edge.delete();

    $display("ring bench: blocked east neighbour");
    east_block = 1'b1;
    send_packet(1'b0, KIND_JOB, OTHER_ID, 800);
    send_packet(1'b0, KIND_JOB, OTHER_ID, 801);
    for (int packet = 800; packet < 802; packet++) begin
      for (int index = 0; index < PACKET_FLITS; index++) begin
        expected_job.push_back(make_flit(index == 0, index == 6, KIND_JOB, OTHER_ID, payload(packet, index)));
      end
    end
    wait_edges(50);
    check(u_job_east.received.size() == 4, $sformatf("%0d flits sent to a blocked neighbour, expected 4", u_job_east.received.size()));
    east_block = 1'b0;
    wait_edges(50);
    drain_east(1'b0, expected_job, first_edge, last_edge, max_latency, min_latency);

    $display("ring bench: reset in mid-traffic");
    for (int packet = 0; packet < 6; packet++) begin
      send_packet(1'b0, KIND_JOB, packet % 2 ? LOCAL_ID : OTHER_ID, 900 + packet);
      send_packet(1'b1, KIND_RESULT, OTHER_ID, 910 + packet);
      queue_result(920 + packet);
    end
    wait_edges(20);
    apply_reset(8);
    u_job_east.received.delete();
    u_job_east.received_edge.delete();
    u_res_east.received.delete();
    u_res_east.received_edge.delete();
    jobs_read.delete();
    check(job_count == 0 && result_count == 0, "queues not empty after reset");
    send_packet(1'b0, KIND_JOB, LOCAL_ID, 950);
    send_packet(1'b1, KIND_RESULT, OTHER_ID, 951);
    queue_result(952);
    for (int index = 0; index < PACKET_FLITS; index++) begin
      expected_res.push_back(make_flit(index == 0, index == 6, KIND_RESULT, OTHER_ID, payload(951, index)));
    end
    for (int index = 0; index < PACKET_FLITS; index++) begin
      expected_res.push_back(make_flit(index == 0, index == 6, KIND_RESULT, LOCAL_ID, payload(952, index)));
    end
    wait_edges(100);
    drain_east(1'b1, expected_res, first_edge, last_edge, max_latency, min_latency);
    check(jobs_read.size() == 7 && jobs_read[0] == payload(950, 0), "job after reset not read");
    check(u_job_east.received.size() == 0, "job ring output after reset");

    $display("ring bench: traffic waiting when the reset ends");
    apply_reset_with_traffic(8);
    wait_edges(100);
    check(u_job_west.sent_edge[payload(960, 0)] == release_edge + 10, "first job flit did not enter at R + 10");
    $display("  first flit sampled at R + %0d", u_job_west.sent_edge[payload(960, 0)] - release_edge);
    for (int packet = 960; packet < 963; packet++) begin
      for (int index = 0; index < PACKET_FLITS; index++) begin
        expected_job.push_back(make_flit(index == 0, index == 6, KIND_JOB, OTHER_ID, payload(packet, index)));
        expected_res.push_back(make_flit(index == 0, index == 6, KIND_RESULT, OTHER_ID, payload(packet + 10, index)));
      end
    end
    drain_east(1'b0, expected_job, first_edge, last_edge, max_latency, min_latency);
    check(last_edge - first_edge + 1 == 21, $sformatf("job ring took %0d cycles for 21 flits after the reset", last_edge - first_edge + 1));
    drain_east(1'b1, expected_res, first_edge, last_edge, max_latency, min_latency);
    check(last_edge - first_edge + 1 == 21, $sformatf("result ring took %0d cycles for 21 flits after the reset", last_edge - first_edge + 1));

    // every credit must be back once the rings are quiet
    check(u_job_west.credits == 4 && u_res_west.credits == 4,
          $sformatf("west sources hold %0d and %0d credits when quiet", u_job_west.credits, u_res_west.credits));
    check(u_job_east.held == 0 && u_res_east.held == 0, "east sinks still hold flits");

    errors += u_job_west.violations + u_res_west.violations + u_job_east.violations + u_res_east.violations;
    if (errors == 0) begin
      $display("ring bench: PASS");
    end else begin
      $display("ring bench: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
