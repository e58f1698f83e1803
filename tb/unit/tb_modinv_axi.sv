// AXI4-Lite slave and register file unit bench

module tb_modinv_axi;
  import modinv_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  int          errors = 0;

  logic        core_reset;
  logic        port_reset;
  logic        regs_ready;
  logic        fabric_reset;

  logic [11:0] axi_awaddr = 12'd0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = 32'd0;
  logic [3:0]  axi_wstrb = 4'd0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = 12'd0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;

  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        request_strobe_full;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  logic        enable;
  logic [3:0]  instance_id;
  logic [5:0]  batches;
  logic [31:0] ninv;
  logic [MOD_BITS-1:0] modulus;

  logic        engine_idle = 1'b1;
  logic [1:0]  slot_busy = 2'b00;
  logic        result_busy = 1'b0;
  logic [4:0]  job_count = 5'd0;
  logic [4:0]  result_count = 5'd0;
  logic        result_commit = 1'b0;
  logic [1:0]  result_status = 2'd0;

  // aligned clocks, 2:1
  always #0.625 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  modinv_core_reset u_core_reset (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .reset      (core_reset),
    .port_reset (port_reset),
    .ready      (regs_ready)
  );

  modinv_fabric_reset u_fabric_reset (
    .clk     (fabric_clk),
    .reset_n (fabric_rst_n),
    .reset   (fabric_reset)
  );

  modinv_regs u_regs (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_enable         (1'b0),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_data       (response_data),
    .enable              (enable),
    .instance_id         (instance_id),
    .batches             (batches),
    .ninv                (ninv),
    .modulus             (modulus),
    .engine_idle         (engine_idle),
    .slot_busy           (slot_busy),
    .result_busy         (result_busy),
    .job_count           (job_count),
    .result_count        (result_count),
    .result_commit       (result_commit),
    .result_status       (result_status)
  );

  modinv_axi_slave u_axi_slave (
    .clk                 (fabric_clk),
    .reset               (fabric_reset),
    .test_enable         (1'b0),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .ready               (regs_ready),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_data       (response_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR: %s", message);
    end
  endtask

  // watch the AXI rules at every fabric edge
  logic last_awready = 1'b0;
  logic last_arready = 1'b0;
  int   accepted_in_reset = 0;
  logic watching = 1'b0;

  // start once the slave has seen its reset, because the power-up state is random
  always @(posedge fabric_clk) begin
    if (fabric_reset) begin
      watching <= 1'b1;
    end
  end

  always @(posedge fabric_clk) begin
    if (watching) begin
      if (axi_awready != axi_wready) begin
        errors = errors + 1;
        $display("ERROR: awready and wready differ at %0t", $time);
      end
      if (axi_awready && !(axi_awvalid && axi_wvalid)) begin
        errors = errors + 1;
        $display("ERROR: awready without awvalid and wvalid at %0t", $time);
      end
      if ((axi_awready && last_awready) || (axi_arready && last_arready)) begin
        errors = errors + 1;
        $display("ERROR: a ready held for two cycles at %0t", $time);
      end
      if ((axi_awready || axi_arready) && core_reset) begin
        accepted_in_reset = accepted_in_reset + 1;
        errors = errors + 1;
        $display("ERROR: access accepted while the register file is in reset at %0t", $time);
      end
    end
    last_awready = axi_awready;
    last_arready = axi_arready;
  end

  // masters drive and sample at falling edges, away from the rising edges that the design uses
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit timed_out);
    int waited = 0;
    @(negedge fabric_clk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    do begin
      @(negedge fabric_clk);
      waited++;
    end while (!(axi_awready && axi_wready) && waited < 200 && fabric_rst_n);
    @(negedge fabric_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid && waited < 200 && fabric_rst_n) begin
      @(negedge fabric_clk);
      waited++;
    end
    response = axi_bresp;
    timed_out = waited >= 200;
    @(negedge fabric_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit timed_out);
    int waited = 0;
    @(negedge fabric_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do begin
      @(negedge fabric_clk);
      waited++;
    end while (!axi_arready && waited < 200 && fabric_rst_n);
    @(negedge fabric_clk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid && waited < 200 && fabric_rst_n) begin
      @(negedge fabric_clk);
      waited++;
    end
    data = axi_rdata;
    response = axi_rresp;
    timed_out = waited >= 200;
    @(negedge fabric_clk);
    axi_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit         timed_out;
    axi_write(address, data, strobe, response, timed_out);
    check(!timed_out, $sformatf("write to %h timed out", address));
    check(response == expected, $sformatf("write to %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          timed_out;
    axi_read(address, data, response, timed_out);
    check(!timed_out, $sformatf("read of %h timed out", address));
    check(response == expected, $sformatf("read of %h answered %b, expected %b", address, response, expected));
    check(data == expected_data, $sformatf("read of %h returned %h, expected %h", address, data, expected_data));
  endtask

  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int length);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (length) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  task automatic check_reset_values();
    expect_read(12'h000, 32'h0, OKAY);
    expect_read(12'h004, 32'h1, OKAY);
    expect_read(12'h008, 32'h0, OKAY);
    expect_read(12'h00c, 32'h0, OKAY);
    for (int index = 0; index < 12; index++) begin
      expect_read(12'h010 + 12'(4 * index), 32'h0, OKAY);
    end
    expect_read(12'h040, 32'h0, OKAY);
    expect_read(12'h044, 32'h0, OKAY);
  endtask

  logic [31:0] words [12];
  logic [1:0]  response;
  logic [31:0] data;
  bit          timed_out;
  int          completed;
  int          outcomes [2] = '{0, 0};
  int          failed;

  initial begin
    $display("axi bench: both resets at their minimum lengths from a random state");
    fork
      begin
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    repeat (2) @(negedge fabric_clk);
    check_reset_values();

    $display("axi bench: configuration registers");
    for (int index = 0; index < 12; index++) begin
      words[index] = $urandom();
      expect_write(12'h010 + 12'(4 * index), words[index], 4'hf, OKAY);
    end
    for (int index = 0; index < 12; index++) begin
      expect_read(12'h010 + 12'(4 * index), words[index], OKAY);
    end
    for (int index = 0; index < 12; index++) begin
      check(modulus[32 * index +: 32] == words[index], "modulus port differs from MODULUS");
    end
    expect_write(12'h00c, 32'hdeadbeef, 4'hf, OKAY);
    expect_read(12'h00c, 32'hdeadbeef, OKAY);
    check(ninv == 32'hdeadbeef, "ninv port differs from NINV");
    expect_write(12'h008, 32'hffffffe3, 4'hf, OKAY);
    expect_read(12'h008, 32'h23, OKAY);
    check(batches == 6'h23, "batches port differs from BATCHES");
    expect_write(12'h000, 32'hffffff5e, 4'hf, OKAY);
    expect_read(12'h000, 32'h50, OKAY);
    check(!enable && instance_id == 4'h5, "control ports differ from CONTROL");

    $display("axi bench: SLVERR rules");
    expect_write(12'h048, 32'h1, 4'hf, SLVERR);
    expect_write(12'hffc, 32'h1, 4'hf, SLVERR);
    expect_write(12'h001, 32'h1, 4'hf, SLVERR);
    expect_write(12'h004, 32'h1, 4'hf, SLVERR);
    expect_write(12'h040, 32'h1, 4'hf, SLVERR);
    expect_write(12'h044, 32'h1, 4'hf, SLVERR);
    expect_write(12'h00c, 32'h1, 4'h7, SLVERR);
    expect_write(12'h000, 32'h1, 4'h1, SLVERR);
    expect_read(12'h00c, 32'hdeadbeef, OKAY);
    expect_read(12'h000, 32'h50, OKAY);
    expect_read(12'h048, 32'h0, SLVERR);
    expect_read(12'hffc, 32'h0, SLVERR);
    expect_read(12'h002, 32'h0, SLVERR);
    expect_write(12'h000, 32'h51, 4'hf, OKAY);
    expect_read(12'h004, 32'h0, OKAY);
    expect_write(12'h00c, 32'h12345678, 4'hf, SLVERR);
    expect_write(12'h008, 32'h1, 4'hf, SLVERR);
    expect_write(12'h03c, 32'h1, 4'hf, SLVERR);
    expect_read(12'h00c, 32'hdeadbeef, OKAY);
    expect_read(12'h03c, words[11], OKAY);
    expect_write(12'h000, 32'h50, 4'hf, OKAY);
    engine_idle = 1'b0;
    slot_busy = 2'b10;
    result_busy = 1'b1;
    job_count = 5'd18;
    result_count = 5'd17;
    expect_read(12'h004, 32'h0011_120c, OKAY);
    expect_write(12'h00c, 32'h12345678, 4'hf, SLVERR);
    engine_idle = 1'b1;
    slot_busy = 2'b00;
    result_busy = 1'b0;
    job_count = 5'd0;
    result_count = 5'd0;
    expect_write(12'h00c, 32'h12345678, 4'hf, OKAY);
    expect_read(12'h00c, 32'h12345678, OKAY);

    $display("axi bench: result counters");
    for (int index = 0; index < 10; index++) begin
      @(negedge core_clk);
      result_commit = 1'b1;
      result_status = index % 3 == 0 ? 2'd0 : 2'(index % 3);
      @(negedge core_clk);
      result_commit = 1'b0;
    end
    expect_read(12'h040, 32'd10, OKAY);
    expect_read(12'h044, 32'd6, OKAY);

    $display("axi bench: write channels arriving apart");
    axi_awaddr = 12'h00c;
    axi_awvalid = 1'b1;
    axi_bready = 1'b1;
    repeat (6) @(negedge fabric_clk);
    check(!axi_awready, "awready without wvalid");
    axi_wdata = 32'hcafef00d;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    do @(negedge fabric_clk); while (!axi_awready);
    @(negedge fabric_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) @(negedge fabric_clk);
    check(axi_bresp == OKAY, "split write failed");
    @(negedge fabric_clk);
    axi_bready = 1'b0;
    expect_read(12'h00c, 32'hcafef00d, OKAY);

    $display("axi bench: a read and a write waiting together");
    axi_araddr = 12'h00c;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    axi_awaddr = 12'h008;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h11;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    completed = 0;
    repeat (60) begin
      automatic logic read_taken = axi_arvalid && axi_arready;
      automatic logic write_taken = axi_awvalid && axi_awready;
      if (axi_rvalid) completed++;
      if (axi_bvalid) completed++;
      @(negedge fabric_clk);
      if (read_taken) axi_arvalid = 1'b0;
      if (write_taken) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    check(completed == 2, $sformatf("%0d of 2 waiting accesses completed", completed));
    expect_read(12'h008, 32'h11, OKAY);

    $display("axi bench: core reset at each core cycle of a write and a read");
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          if (offset % 2 == 0) axi_write(12'h00c, 32'h0bad0000 + offset, 4'hf, response, timed_out);
          else axi_read(12'h00c, data, response, timed_out);
          check(!timed_out, $sformatf("access hung with a core reset at offset %0d", offset));
          outcomes[response == OKAY] = outcomes[response == OKAY] + 1;
        end
        begin
          repeat (offset / 2) @(negedge core_clk);
          core_reset_pulse(8);
        end
      join
      repeat (12) @(negedge fabric_clk);
      // a write that waited out the reset completes normally afterwards
      axi_read(12'h00c, data, response, timed_out);
      check(response == OKAY && (data == 32'h0 || (offset % 2 == 0 && data == 32'h0bad0000 + offset)),
            $sformatf("NINV %h after a core reset at offset %0d", data, offset));
      expect_write(12'h00c, 32'h600d0000 + offset, 4'hf, OKAY);
      expect_read(12'h00c, 32'h600d0000 + offset, OKAY);
    end

    $display("  %0d answered OKAY, %0d SLVERR", outcomes[1], outcomes[0]);
    check(outcomes[0] > 0 && outcomes[1] > 0, "core resets did not reach both outcomes");

    $display("axi bench: accesses presented at each core cycle of a core reset");
    for (int offset = 0; offset < 20; offset++) begin
      fork
        core_reset_pulse(8);
        begin
          repeat (offset) @(negedge core_clk);
          axi_write(12'h00c, 32'h0ace0000 + offset, 4'hf, response, timed_out);
          check(!timed_out, $sformatf("write hung when presented %0d cycles into a core reset", offset));
        end
      join
      repeat (12) @(negedge fabric_clk);
      axi_read(12'h00c, data, response, timed_out);
      check(response == OKAY && (data == 32'h0 || data == 32'h0ace0000 + offset),
            $sformatf("NINV %h after a write presented %0d cycles into a core reset", data, offset));
    end

    $display("axi bench: a request held high across a core reset");
    @(negedge core_clk);
    force request = 1'b1;
    force request_write = 1'b0;
    force request_address = 12'h000;
    core_reset_pulse(8);
    repeat (12) @(negedge core_clk);
    check(!acknowledge, "register file answered a request that was high when its reset ended");
    release request;
    release request_write;
    release request_address;
    // a released variable keeps the forced value, so reset the slave to restore it
    fabric_reset_pulse(4);
    repeat (4) @(negedge core_clk);
    check(!acknowledge, "acknowledge high without a request");
    expect_write(12'h00c, 32'h0f0f0f0f, 4'hf, OKAY);
    expect_read(12'h00c, 32'h0f0f0f0f, OKAY);

    $display("axi bench: fabric reset at each fabric cycle of a write and a read");
    expect_write(12'h000, 32'h30, 4'hf, OKAY);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          if (offset % 2 == 0) axi_write(12'h008, 32'h20 + offset, 4'hf, response, timed_out);
          else axi_read(12'h008, data, response, timed_out);
        end
        begin
          repeat (offset / 2) @(negedge fabric_clk);
          fabric_reset_pulse(4);
        end
      join
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      wait (fabric_rst_n);
      @(negedge fabric_clk);
      expect_write(12'h008, 32'h10 + offset, 4'hf, OKAY);
      expect_read(12'h008, 32'h10 + offset, OKAY);
    end
    expect_read(12'h000, 32'h30, OKAY);

    $display("axi bench: accesses in the first fabric cycle after each reset");
    core_reset_pulse(8);
    @(negedge fabric_clk);
    expect_write(12'h00c, 32'h5a5a5a5a, 4'hf, OKAY);
    expect_read(12'h00c, 32'h5a5a5a5a, OKAY);
    fabric_reset_pulse(4);
    expect_read(12'h00c, 32'h5a5a5a5a, OKAY);
    fabric_reset_pulse(4);
    expect_write(12'h008, 32'h7, 4'hf, OKAY);
    expect_read(12'h008, 32'h7, OKAY);

    $display("axi bench: both resets together in mid-access");
    for (int offset = 0; offset < 8; offset++) begin
      fork
        axi_write(12'h00c, 32'h1, 4'hf, response, timed_out);
        begin
          repeat (offset) @(negedge fabric_clk);
          fork
            core_reset_pulse(8);
            fabric_reset_pulse(4);
          join
        end
      join
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      wait (fabric_rst_n && core_rst_n);
      @(negedge fabric_clk);
      check_reset_values();
    end

    if (errors == 0) begin
      $display("axi bench: PASS");
    end else begin
      $display("axi bench: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
