// Formal top of the engine

module formal_top
  import modinv_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic                     enable,
  input  logic [BATCHES_BITS-1:0]  batches,
  input  logic [31:0]              ninv,
  input  logic [MOD_BITS-1:0]      modulus,
  input  logic                     job_available,
  input  logic [63:0]              job_read_data,
  input  logic                     result_reserve_ready
);

  logic                     result_write_enable;
  logic [63:0]              result_write_data;
  logic                     result_commit;
  logic                     idle;

  logic                     job_read_enable;
  logic [JOB_WORD_BITS-1:0] job_read_word;
  logic                     job_release;
  logic                     result_reserve;
  logic [JOB_WORD_BITS-1:0] result_write_word;
  logic [1:0]               result_status;
  logic [SLOTS-1:0]         slot_busy;
  logic                     result_busy;
  logic [1:0]               reset_edges = '0;

  modinv_engine u_engine (
    .clk                  (clk),
    .reset                (reset),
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
    .idle                 (idle),
    .slot_busy            (slot_busy),
    .result_busy          (result_busy)
  );

  // hold the reset over the first three edges, as at power-up
  always_ff @(posedge clk) begin
    if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges != 2'd3) begin
      assume (reset);
    end
  end

endmodule
