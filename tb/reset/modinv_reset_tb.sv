// Tifton-MODINV reset bench

`timescale 1ns/1ps

module modinv_reset_tb;

  // run settings
  int core_reset_cycles = 8;
  int fabric_reset_cycles = 4;
  int run_cycles = 64;
  bit unknown_data = 1'b0;

  // clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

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
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // bookkeeping
  int          cycle = 0;
  int          core_low_edges = 0;
  int          fabric_low_edges = 0;
  int          release_cycle = -1;
  int          errors = 0;
  logic [15:0] reported = '0;
  int          job_flit_unknown = 0;
  int          result_flit_unknown = 0;
  int          read_data_unknown = 0;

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

  // Toggle fabric_clk at every rising edge of core_clk, so the rising edges
  // of both clocks fall in one time step.
  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    forever begin
      #0.625;
      core_clk = 1'b1;
      fabric_clk = !fabric_clk;
      #0.625;
      core_clk = 1'b0;
    end
  end

  // count the edges that sample each reset low
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges = core_low_edges + 1;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n === 1'b0) begin
      fabric_low_edges = fabric_low_edges + 1;
    end
  end

  // Report a control output once, the first time it is unknown.
  task automatic check_control(input int index, input string name, input int width,
                               input logic [7:0] value);
    string bits;
    if ((^value) === 1'bx && !reported[index]) begin
      bits = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        bits = $sformatf("%s%b", bits, value[bit_index]);
      end
      $display("ERROR cycle %0d: %s is %s after reset", cycle, name, bits);
      reported[index] = 1'b1;
      errors = errors + 1;
    end
  endtask

  // Report data that is unknown while its valid is high.
  task automatic check_data(input int index, input string name, input logic valid,
                            input logic [71:0] value);
    if (valid === 1'b1 && (^value) === 1'bx && !reported[index]) begin
      $display("ERROR cycle %0d: %s is unknown while its valid is high", cycle, name);
      reported[index] = 1'b1;
      errors = errors + 1;
    end
  endtask

  task automatic show_outputs;
    $display("PROGRESS cycle %0d: credits %b %b, valids %b %b, ready %b %b %b, b %b %b, r %b %b, scan_out %b",
             cycle, job_in_credit, res_in_credit, job_out_valid, res_out_valid,
             axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid,
             axi_rresp, scan_out);
  endtask

  function automatic int unknown_bits(input logic [71:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    unknown_data = $test$plusargs("unknown_data");

    // hold every input idle, with the resets asserted from the start
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    job_in_valid = 1'b0;
    job_in_flit = '0;
    job_out_credit = 1'b0;
    res_in_valid = 1'b0;
    res_in_flit = '0;
    res_out_credit = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Leave the data inputs unknown, when asked, to show that no valid or
    // credit depends on them while the valids are low.
    if (unknown_data) begin
      job_in_flit = 'x;
      res_in_flit = 'x;
      axi_awaddr = 'x;
      axi_awprot = 'x;
      axi_wdata = 'x;
      axi_wstrb = 'x;
      axi_araddr = 'x;
      axi_arprot = 'x;
    end
    $display("PROGRESS resets held for %0d core and %0d fabric cycles, data inputs %s",
             core_reset_cycles, fabric_reset_cycles, unknown_data ? "unknown" : "zero");

    // Release each reset at the falling edge after its last low sample.
    while (core_rst_n !== 1'b1 || fabric_rst_n !== 1'b1) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      if (cycle == 1) begin
        show_outputs();
      end
      if (core_low_edges >= core_reset_cycles && core_rst_n !== 1'b1) begin
        core_rst_n = 1'b1;
        $display("PROGRESS cycle %0d: core_rst_n released after %0d low edges",
                 cycle, core_low_edges);
      end
      if (fabric_low_edges >= fabric_reset_cycles && fabric_rst_n !== 1'b1) begin
        fabric_rst_n = 1'b1;
        $display("PROGRESS cycle %0d: fabric_rst_n released after %0d low edges",
                 cycle, fabric_low_edges);
      end
    end
    release_cycle = cycle;

    // Check every output at the falling edges from the first high sample on.
    repeat (run_cycles) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      check_control(0, "job_in_credit", 1, job_in_credit);
      check_control(1, "job_out_valid", 1, job_out_valid);
      check_control(2, "res_in_credit", 1, res_in_credit);
      check_control(3, "res_out_valid", 1, res_out_valid);
      check_control(4, "axi_awready", 1, axi_awready);
      check_control(5, "axi_wready", 1, axi_wready);
      check_control(6, "axi_bvalid", 1, axi_bvalid);
      check_control(7, "axi_bresp", 2, axi_bresp);
      check_control(8, "axi_arready", 1, axi_arready);
      check_control(9, "axi_rvalid", 1, axi_rvalid);
      check_control(10, "axi_rresp", 2, axi_rresp);
      check_control(11, "scan_out", 8, scan_out);
      check_data(12, "job_out_flit", job_out_valid, job_out_flit);
      check_data(13, "res_out_flit", res_out_valid, res_out_flit);
      check_data(14, "axi_rdata", axi_rvalid, axi_rdata);
      if ((cycle - release_cycle) % 16 == 0) begin
        show_outputs();
      end
    end

    // summary of the data outputs
    job_flit_unknown = unknown_bits(job_out_flit);
    result_flit_unknown = unknown_bits(res_out_flit);
    read_data_unknown = unknown_bits(axi_rdata);
    $display("DATA job_out_flit %0d of 72 bits unknown", job_flit_unknown);
    $display("DATA res_out_flit %0d of 72 bits unknown", result_flit_unknown);
    $display("DATA axi_rdata %0d of 32 bits unknown", read_data_unknown);

    if (errors == 0) begin
      $display("RESET PASS after %0d cycles", run_cycles);
    end else begin
      $display("RESET FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
