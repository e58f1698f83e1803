// Inversion engine

module modinv_engine
  import modinv_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  // configuration
  input  logic                     enable,
  input  logic [BATCHES_BITS-1:0]  batches,
  input  logic [31:0]              ninv,
  input  logic [MOD_BITS-1:0]      modulus,

  // job queue
  input  logic                     job_available,
  output logic                     job_read_enable,
  output logic [JOB_WORD_BITS-1:0] job_read_word,
  input  logic [63:0]              job_read_data,
  output logic                     job_release,

  // result queue
  input  logic                     result_reserve_ready,
  output logic                     result_reserve,
  output logic                     result_write_enable,
  output logic [JOB_WORD_BITS-1:0] result_write_word,
  output logic [63:0]              result_write_data,
  output logic                     result_commit,
  output logic [1:0]               result_status,

  // status
  output logic                     idle,
  output logic [SLOTS-1:0]         slot_busy,
  output logic                     result_busy
);

  // batch unit
  logic                            batch_start;
  logic                            batch_slot;
  logic                            batch_load;
  logic [31:0]                     batch_f_low;
  logic [31:0]                     batch_g_low;
  logic [MATRIX_BITS-1:0]          matrix_u;
  logic [MATRIX_BITS-1:0]          matrix_v;
  logic [MATRIX_BITS-1:0]          matrix_q;
  logic [MATRIX_BITS-1:0]          matrix_r;
  logic [31:0]                     low_product_d;
  logic [31:0]                     low_product_e;

  // MAU
  logic                            step_valid;
  logic [1:0]                      step_kind;
  logic                            step_slot;
  logic [LIMB_INDEX_BITS-1:0]      step_index;
  logic                            load_matrix;
  logic                            slot_clear;
  logic                            event_slot;
  logic [LIMB_BITS-1:0]            modulus_limb;
  logic                            mau_write_valid;
  logic [1:0]                      mau_write_kind;
  logic [OPERAND_ADDRESS_BITS-1:0] mau_write_address;
  logic [LIMB_INDEX_BITS-1:0]      mau_write_limb;
  logic [LIMB_BITS-1:0]            mau_first_limb;
  logic [LIMB_BITS-1:0]            mau_second_limb;
  logic [63:0]                     mau_first_write_data;
  logic [63:0]                     mau_second_write_data;
  logic [SLOTS-1:0]                f_plus_one;
  logic [SLOTS-1:0]                f_minus_one;
  logic [SLOTS-1:0]                d_negative;

  // result stage
  logic                            result_start;
  logic [JOB_ID_BITS-1:0]          result_job_id;
  logic                            result_out_of_range;
  logic                            result_read_valid;
  logic                            result_read_second;
  logic [LIMB_INDEX_BITS-1:0]      result_read_limb;
  logic                            result_commit_slot;
  logic                            sequencer_idle;

  // operand memories
  logic                            f_read_enable;
  logic [OPERAND_ADDRESS_BITS-1:0] f_read_address;
  logic [63:0]                     f_read_data;
  logic                            f_write_enable;
  logic [OPERAND_ADDRESS_BITS-1:0] f_write_address;
  logic [63:0]                     f_write_data;
  logic                            g_read_enable;
  logic [OPERAND_ADDRESS_BITS-1:0] g_read_address;
  logic [63:0]                     g_read_data;
  logic                            g_write_enable;
  logic [OPERAND_ADDRESS_BITS-1:0] g_write_address;
  logic [63:0]                     g_write_data;
  logic                            d_read_enable;
  logic [OPERAND_ADDRESS_BITS-1:0] d_read_address;
  logic [63:0]                     d_read_data;
  logic                            d_write_enable;
  logic [OPERAND_ADDRESS_BITS-1:0] d_write_address;
  logic [63:0]                     d_write_data;
  logic                            e_read_enable;
  logic [OPERAND_ADDRESS_BITS-1:0] e_read_address;
  logic [63:0]                     e_read_data;
  logic                            e_write_enable;
  logic [OPERAND_ADDRESS_BITS-1:0] e_write_address;
  logic [63:0]                     e_write_data;

  // schedule the slots and own the memory ports
  modinv_sequencer u_sequencer (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (test_enable),
    .enable                (enable),
    .batches               (batches),
    .modulus               (modulus),
    .job_available         (job_available),
    .job_read_enable       (job_read_enable),
    .job_read_word         (job_read_word),
    .job_read_data         (job_read_data),
    .job_release           (job_release),
    .result_reserve_ready  (result_reserve_ready),
    .result_reserve        (result_reserve),
    .batch_start           (batch_start),
    .batch_slot            (batch_slot),
    .batch_load            (batch_load),
    .batch_f_low           (batch_f_low),
    .batch_g_low           (batch_g_low),
    .step_valid            (step_valid),
    .step_kind             (step_kind),
    .step_slot             (step_slot),
    .step_index            (step_index),
    .load_matrix           (load_matrix),
    .slot_clear            (slot_clear),
    .event_slot            (event_slot),
    .modulus_limb          (modulus_limb),
    .mau_write_valid       (mau_write_valid),
    .mau_write_kind        (mau_write_kind),
    .mau_write_address     (mau_write_address),
    .mau_first_write_data  (mau_first_write_data),
    .mau_second_write_data (mau_second_write_data),
    .result_start          (result_start),
    .result_job_id         (result_job_id),
    .result_out_of_range   (result_out_of_range),
    .result_read_valid     (result_read_valid),
    .result_read_second    (result_read_second),
    .result_read_limb      (result_read_limb),
    .result_commit         (result_commit),
    .result_commit_slot    (result_commit_slot),
    .f_read_enable         (f_read_enable),
    .f_read_address        (f_read_address),
    .f_write_enable        (f_write_enable),
    .f_write_address       (f_write_address),
    .f_write_data          (f_write_data),
    .g_read_enable         (g_read_enable),
    .g_read_address        (g_read_address),
    .g_write_enable        (g_write_enable),
    .g_write_address       (g_write_address),
    .g_write_data          (g_write_data),
    .d_read_enable         (d_read_enable),
    .d_read_address        (d_read_address),
    .d_write_enable        (d_write_enable),
    .d_write_address       (d_write_address),
    .d_write_data          (d_write_data),
    .e_read_enable         (e_read_enable),
    .e_read_address        (e_read_address),
    .e_write_enable        (e_write_enable),
    .e_write_address       (e_write_address),
    .e_write_data          (e_write_data),
    .slot_busy             (slot_busy),
    .idle                  (sequencer_idle)
  );

  // run 32 divsteps a batch
  modinv_batch_unit u_batch_unit (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .start         (batch_start),
    .start_slot    (batch_slot),
    .load          (batch_load),
    .load_slot     (event_slot),
    .load_f_low    (batch_f_low),
    .load_g_low    (batch_g_low),
    .write_valid   (mau_write_valid),
    .write_kind    (mau_write_kind),
    .write_limb    (mau_write_limb),
    .first_limb    (mau_first_limb),
    .second_limb   (mau_second_limb),
    .matrix_u      (matrix_u),
    .matrix_v      (matrix_v),
    .matrix_q      (matrix_q),
    .matrix_r      (matrix_r),
    .low_product_d (low_product_d),
    .low_product_e (low_product_e)
  );

  // apply the matrix to f, g, d and e limb by limb
  modinv_mau u_mau (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .step_valid        (step_valid),
    .step_kind         (step_kind),
    .step_slot         (step_slot),
    .step_index        (step_index),
    .load_matrix       (load_matrix),
    .load_slot         (event_slot),
    .matrix_u          (matrix_u),
    .matrix_v          (matrix_v),
    .matrix_q          (matrix_q),
    .matrix_r          (matrix_r),
    .low_product_d     (low_product_d),
    .low_product_e     (low_product_e),
    .ninv              (ninv),
    .f_read_data       (f_read_data[LIMB_BITS:0]),
    .g_read_data       (g_read_data[LIMB_BITS:0]),
    .d_read_data       (d_read_data[LIMB_BITS:0]),
    .e_read_data       (e_read_data[LIMB_BITS:0]),
    .modulus_limb      (modulus_limb),
    .clear_slot        (slot_clear),
    .clear_slot_index  (event_slot),
    .write_valid       (mau_write_valid),
    .write_kind        (mau_write_kind),
    .write_address     (mau_write_address),
    .write_limb        (mau_write_limb),
    .first_limb        (mau_first_limb),
    .second_limb       (mau_second_limb),
    .first_write_data  (mau_first_write_data),
    .second_write_data (mau_second_write_data),
    .f_plus_one        (f_plus_one),
    .f_minus_one       (f_minus_one),
    .d_negative        (d_negative)
  );

  // reduce sign(f) d and write the result queue
  modinv_result_stage u_result_stage (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .start               (result_start),
    .start_slot          (event_slot),
    .job_id              (result_job_id),
    .out_of_range        (result_out_of_range),
    .f_plus_one          (f_plus_one[event_slot]),
    .f_minus_one         (f_minus_one[event_slot]),
    .d_negative          (d_negative[event_slot]),
    .read_valid          (result_read_valid),
    .read_second         (result_read_second),
    .read_limb           (result_read_limb),
    .d_limb              (d_read_data[LIMB_BITS-1:0]),
    .modulus_limb        (modulus_limb),
    .result_write_enable (result_write_enable),
    .result_write_word   (result_write_word),
    .result_write_data   (result_write_data),
    .result_commit       (result_commit),
    .result_status       (result_status),
    .commit_slot         (result_commit_slot),
    .busy                (result_busy)
  );

  // operand memories, 32 words a slot
  modinv_sram_64x64 u_mem_f (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (f_read_enable),
    .read_address  (f_read_address),
    .read_data     (f_read_data),
    .write_enable  (f_write_enable),
    .write_address (f_write_address),
    .write_data    (f_write_data)
  );

  modinv_sram_64x64 u_mem_g (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (g_read_enable),
    .read_address  (g_read_address),
    .read_data     (g_read_data),
    .write_enable  (g_write_enable),
    .write_address (g_write_address),
    .write_data    (g_write_data)
  );

  modinv_sram_64x64 u_mem_d (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (d_read_enable),
    .read_address  (d_read_address),
    .read_data     (d_read_data),
    .write_enable  (d_write_enable),
    .write_address (d_write_address),
    .write_data    (d_write_data)
  );

  modinv_sram_64x64 u_mem_e (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (e_read_enable),
    .read_address  (e_read_address),
    .read_data     (e_read_data),
    .write_enable  (e_write_enable),
    .write_address (e_write_address),
    .write_data    (e_write_data)
  );

  // report an empty engine
  assign idle = sequencer_idle && !result_busy;

endmodule
