// Tifton-MODINV package

package modinv_pkg;

  // limb width of the multiply-add unit, 24 to 48 in steps of 8
  localparam int LIMB_BITS = 32;
  localparam int LIMBS = (386 + LIMB_BITS - 1) / LIMB_BITS;

  // modulus and operands
  localparam int MOD_BITS = 384;
  localparam int MOD_WORDS = MOD_BITS / 32;
  localparam int OPERAND_WORDS = MOD_BITS / 64;

  // ring flits
  localparam int FLIT_DATA_BITS = 64;
  localparam int FLIT_TAG_BITS = 8;
  localparam int FLIT_BITS = FLIT_DATA_BITS + FLIT_TAG_BITS;
  localparam int PACKET_FLITS = 1 + OPERAND_WORDS;
  localparam int RING_CREDITS = 4;

  // flit tag fields
  localparam int TAG_HEAD = 7;
  localparam int TAG_TAIL = 6;
  localparam logic [1:0] KIND_JOB = 2'b01;
  localparam logic [1:0] KIND_RESULT = 2'b10;

  // result status codes
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_INVERSE = 2'd1;
  localparam logic [1:0] STATUS_OUT_OF_RANGE = 2'd2;

  // queue memories
  localparam int QUEUE_DEPTH = 128;
  localparam int QUEUE_ENTRIES = QUEUE_DEPTH / PACKET_FLITS;

  // operand memories: 32 words a slot
  localparam int SLOTS = 2;
  localparam int OPERAND_DEPTH = 64;
  localparam int OPERAND_ADDRESS_BITS = 6;
  localparam int LIMB_INDEX_BITS = 5;

  // job and result words
  localparam int JOB_ID_BITS = 16;
  localparam int JOB_WORD_BITS = 3;
  localparam int BATCHES_BITS = 6;

  // divsteps and the transition matrix
  localparam int BATCH_STEPS = 32;
  localparam int DELTA_BITS = 12;
  localparam int MATRIX_BITS = 34;
  localparam int MULTIPLE_BITS = 34;
  localparam int BOOTH_DIGITS = (MULTIPLE_BITS + 1) / 2;

  // limb passes
  // Output limb j of a pass is bits [32 + jW, 32 + (j + 1)W) of its sum, so
  // the first limb is written LIMB_LAG steps after the first read.
  localparam int LIMB_LAG = (BATCH_STEPS + LIMB_BITS - 1) / LIMB_BITS;
  localparam int LIMB_OFFSET = BATCH_STEPS % LIMB_BITS;
  localparam int PASS_STEPS = LIMBS + LIMB_LAG;
  localparam int SUM_BITS = LIMB_BITS + 36;
  localparam int COLUMN_BITS = (LIMB_BITS > 34 ? LIMB_BITS : 34) + 2;
  localparam int RESIDUE_BITS = COLUMN_BITS - LIMB_BITS + 1;

  // carry-save rows left after a number of 3:2 levels
  function automatic int compressed_rows(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  // MAU pipeline
  // A step reaches the write stage 8 cycles after its read address. The DE
  // pass starts 6 steps after the last NINV step, when its multiple is ready.
  localparam int MAU_WRITE_DELAY = 8;
  localparam int MULTIPLE_GAP = 5;

  // half frames
  // Each slot owns every other half frame for the operand memories and the
  // MAU. The batch unit works for a slot in the half before the one it owns.
  localparam int MAU_CYCLES = 2 * PASS_STEPS + LIMB_LAG + MULTIPLE_GAP;
  localparam int HALF_CYCLES = MAU_CYCLES > BATCH_STEPS + 2 ? MAU_CYCLES : BATCH_STEPS + 2;
  localparam int HALF_CYCLE_BITS = 6;

  // MAU step kinds
  localparam logic [1:0] STEP_FG = 2'd0;
  localparam logic [1:0] STEP_MULTIPLE = 2'd1;
  localparam logic [1:0] STEP_DE = 2'd2;

endpackage
