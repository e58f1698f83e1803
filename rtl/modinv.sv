// Tifton-MODINV macro

module modinv
  import modinv_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 fabric_clk,
  input  logic                 core_rst_n,
  input  logic                 fabric_rst_n,

  // job ring
  input  logic                 job_in_valid,
  input  logic [FLIT_BITS-1:0] job_in_flit,
  output logic                 job_in_credit,
  output logic                 job_out_valid,
  output logic [FLIT_BITS-1:0] job_out_flit,
  input  logic                 job_out_credit,

  // result ring
  input  logic                 res_in_valid,
  input  logic [FLIT_BITS-1:0] res_in_flit,
  output logic                 res_in_credit,
  output logic                 res_out_valid,
  output logic [FLIT_BITS-1:0] res_out_flit,
  input  logic                 res_out_credit,

  // AXI4-Lite
  input  logic [11:0]          axi_awaddr,
  input  logic [2:0]           axi_awprot,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  output logic [1:0]           axi_bresp,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  input  logic [11:0]          axi_araddr,
  input  logic [2:0]           axi_arprot,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,

  // scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  logic                      test_enable;
  logic                      core_reset;
  logic                      port_reset;
  logic                      core_ready;
  logic                      fabric_reset;

  logic                      request;
  logic                      request_write;
  logic [11:0]               request_address;
  logic [31:0]               request_data;
  logic                      request_strobe_full;
  logic                      acknowledge;
  logic                      response_error;
  logic [31:0]               response_data;

  logic                      enable;
  logic [3:0]                instance_id;
  logic [BATCHES_BITS-1:0]   batches;
  logic [31:0]               ninv;
  logic [MOD_BITS-1:0]       modulus;

  logic                      eject_valid;
  logic [FLIT_DATA_BITS-1:0] eject_data;
  logic                      eject_last;
  logic                      eject_room;
  logic                      inject_valid;
  logic [FLIT_DATA_BITS-1:0] inject_data;
  logic                      inject_first;
  logic                      inject_last;
  logic                      inject_take;

  logic                      job_available;
  logic                      job_read_enable;
  logic [JOB_WORD_BITS-1:0]  job_read_word;
  logic [FLIT_DATA_BITS-1:0] job_read_data;
  logic                      job_release;
  logic                      result_reserve_ready;
  logic                      result_reserve;
  logic                      result_write_enable;
  logic [JOB_WORD_BITS-1:0]  result_write_word;
  logic [FLIT_DATA_BITS-1:0] result_write_data;
  logic                      result_commit;
  logic [1:0]                result_status;
  logic                      engine_idle;
  logic [SLOTS-1:0]          slot_busy;
  logic                      result_busy;
  logic [4:0]                job_count;
  logic [4:0]                result_count;

  // The chains are stitched by the flow, so the RTL leaves them open.
  assign scan_out = 8'd0;
  assign test_enable = scan_en | test_mode;

  // resets
  modinv_core_reset u_core_reset (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .reset      (core_reset),
    .port_reset (port_reset),
    .ready      (core_ready)
  );

  modinv_fabric_reset u_fabric_reset (
    .clk     (fabric_clk),
    .reset_n (fabric_rst_n),
    .reset   (fabric_reset)
  );

  // job ring
  modinv_ring_stop #(
    .INJECT (1'b0)
  ) u_job_stop (
    .clk          (core_clk),
    .reset        (core_reset),
    .port_reset   (port_reset),
    .test_enable  (test_enable),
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
    .inject_data  ('0),
    .inject_first (1'b0),
    .inject_last  (1'b0),
    .inject_take  ()
  );

  modinv_job_queue u_job_queue (
    .clk             (core_clk),
    .reset           (core_reset),
    .ready           (core_ready),
    .test_enable     (test_enable),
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

  // engine
  modinv_engine u_engine (
    .clk                  (core_clk),
    .reset                (core_reset),
    .test_enable          (test_enable),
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
    .idle                 (engine_idle),
    .slot_busy            (slot_busy),
    .result_busy          (result_busy)
  );

  // result ring
  modinv_result_queue u_result_queue (
    .clk                  (core_clk),
    .reset                (core_reset),
    .ready                (core_ready),
    .test_enable          (test_enable),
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

  modinv_ring_stop #(
    .INJECT (1'b1)
  ) u_result_stop (
    .clk          (core_clk),
    .reset        (core_reset),
    .port_reset   (port_reset),
    .test_enable  (test_enable),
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

  // registers
  modinv_regs u_regs (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_enable         (test_enable),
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
    .test_enable         (test_enable),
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
    .ready               (core_ready),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_data       (response_data)
  );

endmodule
