// Batch unit testbench

module tb_modinv_batch_unit;
  import modinv_pkg::*;

  localparam int MAX_RECORDS = 8192;
  localparam int FIELDS = 13;

  logic                       clk = 1'b0;
  logic                       reset;
  logic                       start;
  logic                       start_slot;
  logic                       load;
  logic                       load_slot;
  logic [31:0]                load_f_low;
  logic [31:0]                load_g_low;
  logic                       write_valid;
  logic [1:0]                 write_kind;
  logic [LIMB_INDEX_BITS-1:0] write_limb;
  logic [LIMB_BITS-1:0]       first_limb;
  logic [LIMB_BITS-1:0]       second_limb;
  logic [MATRIX_BITS-1:0]     matrix_u;
  logic [MATRIX_BITS-1:0]     matrix_v;
  logic [MATRIX_BITS-1:0]     matrix_q;
  logic [MATRIX_BITS-1:0]     matrix_r;
  logic [31:0]                low_product_d;
  logic [31:0]                low_product_e;

  modinv_batch_unit dut (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .start         (start),
    .start_slot    (start_slot),
    .load          (load),
    .load_slot     (load_slot),
    .load_f_low    (load_f_low),
    .load_g_low    (load_g_low),
    .write_valid   (write_valid),
    .write_kind    (write_kind),
    .write_limb    (write_limb),
    .first_limb    (first_limb),
    .second_limb   (second_limb),
    .matrix_u      (matrix_u),
    .matrix_v      (matrix_v),
    .matrix_q      (matrix_q),
    .matrix_r      (matrix_r),
    .low_product_d (low_product_d),
    .low_product_e (low_product_e)
  );

  always #5 clk = !clk;

  // record: load, slot, f, g, d, e, then delta, u, v, q, r, cd, ce after the batch
  logic [63:0] vectors [FIELDS * MAX_RECORDS];
  int          records;
  int          errors;

  // write the low words as the MAU would, limb by limb
  // Inputs change on the falling edge, while the clock gates are open.
  task automatic capture(logic [1:0] kind, logic [31:0] first, logic [31:0] second);
    for (int limb = 0; limb < LIMB_LAG; limb++) begin
      write_valid = 1'b1;
      write_kind = kind;
      write_limb = LIMB_INDEX_BITS'(limb);
      first_limb = LIMB_BITS'(first >> (limb * LIMB_BITS));
      second_limb = LIMB_BITS'(second >> (limb * LIMB_BITS));
      @(negedge clk);
    end
    write_valid = 1'b0;
  endtask

  task automatic check(int record, string name, logic [63:0] seen, logic [63:0] expected);
    if (seen != expected) begin
      if (errors < 10) begin
        $display("tb: error: record %0d: %s is %h, expected %h", record, name, seen, expected);
      end
      errors++;
    end
  endtask

  initial begin
    string path;
    int    base;

    errors = 0;
    start = 1'b0;
    load = 1'b0;
    write_valid = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    records = int'(vectors[0]);
    $display("tb: %0d batches from %s, LIMB_BITS %0d", records, path, LIMB_BITS);

    reset = 1'b1;
    repeat (8) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    for (int record = 0; record < records; record++) begin
      base = 1 + FIELDS * record;

      // set the starting words, from a new job or from the MAU write stream
      if (vectors[base][0]) begin
        load = 1'b1;
        load_slot = vectors[base + 1][0];
        load_f_low = vectors[base + 2][31:0];
        load_g_low = vectors[base + 3][31:0];
        @(negedge clk);
        load = 1'b0;
      end else begin
        capture(STEP_FG, vectors[base + 2][31:0], vectors[base + 3][31:0]);
        capture(STEP_DE, vectors[base + 4][31:0], vectors[base + 5][31:0]);
      end

      // run the batch and let the matrix resolve
      start = 1'b1;
      start_slot = vectors[base + 1][0];
      @(negedge clk);
      start = 1'b0;
      repeat (34) @(negedge clk);

      check(record, "delta", 64'(dut.slot_delta[vectors[base + 1][0]]), vectors[base + 6]);
      check(record, "u", 64'(matrix_u), vectors[base + 7]);
      check(record, "v", 64'(matrix_v), vectors[base + 8]);
      check(record, "q", 64'(matrix_q), vectors[base + 9]);
      check(record, "r", 64'(matrix_r), vectors[base + 10]);
      check(record, "low product d", 64'(low_product_d), vectors[base + 11]);
      check(record, "low product e", 64'(low_product_e), vectors[base + 12]);
      if (record % 1000 == 999) begin
        $display("tb: %0d batches checked, %0d errors", record + 1, errors);
      end
    end

    if (errors == 0) begin
      $display("tb: PASS, %0d batches checked", records);
    end else begin
      $display("tb: FAIL, %0d errors in %0d batches", errors, records);
    end
    $finish;
  end

endmodule
