// Sequencer

module modinv_sequencer
  import modinv_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_enable,

  // configuration
  input  logic                            enable,
  input  logic [BATCHES_BITS-1:0]         batches,
  input  logic [MOD_BITS-1:0]             modulus,

  // job queue
  input  logic                            job_available,
  output logic                            job_read_enable,
  output logic [JOB_WORD_BITS-1:0]        job_read_word,
  input  logic [63:0]                     job_read_data,
  output logic                            job_release,

  // result queue reservation
  input  logic                            result_reserve_ready,
  output logic                            result_reserve,

  // batch unit
  output logic                            batch_start,
  output logic                            batch_slot,
  output logic                            batch_load,
  output logic [31:0]                     batch_f_low,
  output logic [31:0]                     batch_g_low,

  // MAU steps and matrix loads
  output logic                            step_valid,
  output logic [1:0]                      step_kind,
  output logic                            step_slot,
  output logic [LIMB_INDEX_BITS-1:0]      step_index,
  output logic                            load_matrix,
  output logic                            slot_clear,
  output logic                            event_slot,
  output logic [LIMB_BITS-1:0]            modulus_limb,

  // MAU write stage
  input  logic                            mau_write_valid,
  input  logic [1:0]                      mau_write_kind,
  input  logic [OPERAND_ADDRESS_BITS-1:0] mau_write_address,
  input  logic [63:0]                     mau_first_write_data,
  input  logic [63:0]                     mau_second_write_data,

  // result stage
  output logic                            result_start,
  output logic [JOB_ID_BITS-1:0]          result_job_id,
  output logic                            result_out_of_range,
  output logic                            result_read_valid,
  output logic                            result_read_second,
  output logic [LIMB_INDEX_BITS-1:0]      result_read_limb,
  input  logic                            result_commit,
  input  logic                            result_commit_slot,

  // operand memory ports
  output logic                            f_read_enable,
  output logic [OPERAND_ADDRESS_BITS-1:0] f_read_address,
  output logic                            f_write_enable,
  output logic [OPERAND_ADDRESS_BITS-1:0] f_write_address,
  output logic [63:0]                     f_write_data,
  output logic                            g_read_enable,
  output logic [OPERAND_ADDRESS_BITS-1:0] g_read_address,
  output logic                            g_write_enable,
  output logic [OPERAND_ADDRESS_BITS-1:0] g_write_address,
  output logic [63:0]                     g_write_data,
  output logic                            d_read_enable,
  output logic [OPERAND_ADDRESS_BITS-1:0] d_read_address,
  output logic                            d_write_enable,
  output logic [OPERAND_ADDRESS_BITS-1:0] d_write_address,
  output logic [63:0]                     d_write_data,
  output logic                            e_read_enable,
  output logic [OPERAND_ADDRESS_BITS-1:0] e_read_address,
  output logic                            e_write_enable,
  output logic [OPERAND_ADDRESS_BITS-1:0] e_write_address,
  output logic [63:0]                     e_write_data,

  // state
  output logic [SLOTS-1:0]                slot_busy,
  output logic                            idle
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_LOAD,
    SLOT_RUN,
    SLOT_RESULT
  } slot_state_t;

  // The load pass starts late enough that its first write follows the last
  // DE write of the previous half.
  localparam int LOAD_OFFSET = MAU_WRITE_DELAY - 6;

  // read cycle of each operand word in the load half
  // Words 0 and 1 fill the window before limb 0; every later word is read
  // so that it arrives in the cycle of the limb after which it is shifted in.
  function automatic int read_cycle(int word);
    if (word < 2) begin
      return LOAD_OFFSET + word + 1;
    end
    return LOAD_OFFSET + 2 + (64 * (word - 1) + LIMB_BITS - 1) / LIMB_BITS;
  endfunction

  localparam int DE_START = PASS_STEPS + LIMB_LAG + MULTIPLE_GAP;
  localparam int MATRIX_CYCLE = 2;
  localparam int FIRST_LIMB_CYCLE = read_cycle(1) + 4;
  localparam int HEADER_READ_CYCLE = read_cycle(OPERAND_WORDS - 1) + 1;
  localparam int HEADER_DATA_CYCLE = HEADER_READ_CYCLE + 3;
  localparam int MODULUS_LIMBS = LIMBS;

  logic [HALF_CYCLE_BITS-1:0]  half_cycle;
  logic                        owner;
  logic                        half_last;
  logic                        running;
  logic                        start_job;
  slot_state_t                 slot_state [SLOTS];
  logic [BATCHES_BITS-1:0]     slot_batch [SLOTS];
  logic [JOB_ID_BITS-1:0]      slot_job_id [SLOTS];
  logic [SLOTS-1:0]            slot_out_of_range;
  slot_state_t                 owner_state;
  slot_state_t                 other_state;

  // decoded steps
  logic                        run_half;
  logic                        load_half;
  logic                        result_half;
  logic                        fg_step;
  logic                        multiple_step;
  logic                        de_step;
  logic [LIMB_INDEX_BITS-1:0]  fg_index;
  logic [LIMB_INDEX_BITS-1:0]  multiple_index;
  logic [LIMB_INDEX_BITS-1:0]  de_index;
  logic                        result_step;
  logic                        result_second;
  logic [LIMB_INDEX_BITS-1:0]  result_limb;
  logic                        modulus_valid;
  logic [LIMB_INDEX_BITS-1:0]  modulus_index;
  logic [LIMB_INDEX_BITS-1:0]  modulus_step_index;
  logic [LIMB_INDEX_BITS-1:0]  modulus_late_index;
  logic [MODULUS_LIMBS*LIMB_BITS-1:0] modulus_padded;

  // load pass
  logic                        job_read_next;
  logic [JOB_WORD_BITS-1:0]    job_word_next;
  logic                        window_shift;
  logic [2:0]                  arriving_word;
  logic                        load_limb_step;
  logic [LIMB_INDEX_BITS-1:0]  load_limb;
  logic [5:0]                  load_offset;
  logic                        load_crossing;
  logic [127:0]                window;
  logic [127:0]                window_shifted;
  logic [LIMB_BITS-1:0]        operand_limb;
  logic                        operand_below;
  logic                        operand_equal;
  logic                        borrow;
  logic                        borrow_next;
  logic                        load_write;
  logic                        f_read_step;
  logic                        g_read_step;
  logic                        d_read_step;
  logic                        e_read_step;
  logic [OPERAND_ADDRESS_BITS-1:0] load_address;
  logic [LIMB_BITS-1:0]        load_operand_limb;
  logic [LIMB_BITS-1:0]        load_modulus_limb;
  logic                        load_first_limb;
  logic                        load_clk;

  // run the half frame while a slot is busy
  // An idle engine holds the counter at zero, so a job that meets an empty
  // engine starts at once and always takes the same number of cycles.
  assign half_last = half_cycle == HALF_CYCLE_BITS'(HALF_CYCLES - 1);
  assign running = slot_state[0] != SLOT_FREE || slot_state[1] != SLOT_FREE || start_job;
  assign owner_state = slot_state[owner];
  assign other_state = slot_state[!owner];
  assign start_job = half_cycle == '0 && enable && job_available && result_reserve_ready && owner_state == SLOT_FREE;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_cycle <= '0;
      owner <= 1'b0;
    end else if (!running) begin
      half_cycle <= '0;
    end else if (half_last) begin
      half_cycle <= '0;
      owner <= !owner;
    end else begin
      half_cycle <= half_cycle + HALF_CYCLE_BITS'(1);
    end
  end

  // advance each slot at the end of the half it owns
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state[slot] <= SLOT_FREE;
      end else if (start_job && owner == 1'(slot)) begin
        slot_state[slot] <= SLOT_LOAD;
      end else if (half_last && owner == 1'(slot) && slot_state[slot] == SLOT_LOAD && batches == '0) begin
        slot_state[slot] <= SLOT_RESULT;
      end else if (half_last && owner == 1'(slot) && slot_state[slot] == SLOT_LOAD) begin
        slot_state[slot] <= SLOT_RUN;
      end else if (half_last && owner == 1'(slot) && slot_state[slot] == SLOT_RUN
                   && slot_batch[slot] + BATCHES_BITS'(1) == batches) begin
        slot_state[slot] <= SLOT_RESULT;
      end else if (result_commit && result_commit_slot == 1'(slot)) begin
        slot_state[slot] <= SLOT_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (half_last && owner == 1'(slot)) begin
        slot_batch[slot] <= slot_state[slot] == SLOT_LOAD ? '0 : slot_batch[slot] + BATCHES_BITS'(1);
      end
    end

    assign slot_busy[slot] = slot_state[slot] != SLOT_FREE;
  end

  assign idle = !slot_busy[0] && !slot_busy[1];

  // decode the half owned by a slot
  assign run_half = owner_state == SLOT_RUN;
  assign load_half = owner_state == SLOT_LOAD;
  assign result_half = owner_state == SLOT_RESULT;

  assign fg_step = run_half && half_cycle < HALF_CYCLE_BITS'(PASS_STEPS);
  assign multiple_step = run_half && half_cycle >= HALF_CYCLE_BITS'(PASS_STEPS) && half_cycle < HALF_CYCLE_BITS'(PASS_STEPS + LIMB_LAG);
  assign de_step = run_half && half_cycle >= HALF_CYCLE_BITS'(DE_START) && half_cycle < HALF_CYCLE_BITS'(DE_START + PASS_STEPS);
  assign fg_index = LIMB_INDEX_BITS'(half_cycle);
  assign multiple_index = LIMB_INDEX_BITS'(half_cycle - HALF_CYCLE_BITS'(PASS_STEPS));
  assign de_index = LIMB_INDEX_BITS'(half_cycle - HALF_CYCLE_BITS'(DE_START));

  // The second result pass starts a cycle after the first, once the first
  // has chosen the multiple of p.
  assign result_second = half_cycle > HALF_CYCLE_BITS'(LIMBS);
  assign result_step = result_half && half_cycle != HALF_CYCLE_BITS'(LIMBS) && half_cycle <= HALF_CYCLE_BITS'(2 * LIMBS);
  assign result_limb = result_second ? LIMB_INDEX_BITS'(half_cycle - HALF_CYCLE_BITS'(LIMBS + 1)) : LIMB_INDEX_BITS'(half_cycle);

  // issue MAU steps and reads
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      f_read_step <= 1'b0;
      g_read_step <= 1'b0;
      d_read_step <= 1'b0;
      e_read_step <= 1'b0;
      result_read_valid <= 1'b0;
      load_matrix <= 1'b0;
      batch_start <= 1'b0;
      result_start <= 1'b0;
      result_reserve <= 1'b0;
    end else begin
      step_valid <= fg_step || multiple_step || de_step;
      f_read_step <= fg_step && fg_index < LIMB_INDEX_BITS'(LIMBS);
      g_read_step <= fg_step && fg_index < LIMB_INDEX_BITS'(LIMBS);
      d_read_step <= (de_step && de_index < LIMB_INDEX_BITS'(LIMBS)) || result_step;
      e_read_step <= de_step && de_index < LIMB_INDEX_BITS'(LIMBS);
      result_read_valid <= result_step;
      load_matrix <= run_half && half_cycle == HALF_CYCLE_BITS'(MATRIX_CYCLE);
      batch_start <= other_state == SLOT_RUN && half_cycle == HALF_CYCLE_BITS'(MATRIX_CYCLE);
      result_start <= result_half && half_cycle == '0;
      result_reserve <= start_job;
    end
  end

  always_ff @(posedge clk) begin
    step_kind <= de_step ? STEP_DE : multiple_step ? STEP_MULTIPLE : STEP_FG;
    step_slot <= owner;
    step_index <= de_step ? de_index : multiple_step ? multiple_index : fg_index;
    f_read_address <= {owner, fg_index};
    g_read_address <= {owner, fg_index};
    d_read_address <= {owner, result_step ? result_limb : de_index};
    e_read_address <= {owner, de_index};
    result_read_second <= result_second;
    result_read_limb <= result_limb;
    batch_slot <= !owner;
    event_slot <= owner;
    result_job_id <= slot_job_id[owner];
    result_out_of_range <= slot_out_of_range[owner];
  end

  // select modulus limbs three cycles after their index, with the read data
  assign modulus_valid = de_step || result_step || (load_half && half_cycle >= HALF_CYCLE_BITS'(FIRST_LIMB_CYCLE - 3));
  assign modulus_padded = (MODULUS_LIMBS * LIMB_BITS)'(modulus);

  always_comb begin
    modulus_index = LIMB_INDEX_BITS'(half_cycle - HALF_CYCLE_BITS'(FIRST_LIMB_CYCLE - 3));
    if (de_step) begin
      modulus_index = de_index;
    end
    if (result_step) begin
      modulus_index = result_limb;
    end
    if (!modulus_valid) begin
      modulus_index = LIMB_INDEX_BITS'(MODULUS_LIMBS);
    end
  end

  always_ff @(posedge clk) begin
    modulus_step_index <= modulus_index;
    modulus_late_index <= modulus_step_index;
  end

  always_ff @(posedge clk) begin
    modulus_limb <= '0;
    for (int limb = 0; limb < MODULUS_LIMBS; limb++) begin
      if (modulus_late_index == LIMB_INDEX_BITS'(limb)) begin
        modulus_limb <= modulus_padded[limb * LIMB_BITS +: LIMB_BITS];
      end
    end
  end

  // read the operand words, then the header
  always_comb begin
    job_read_next = 1'b0;
    job_word_next = '0;
    for (int word = 0; word < OPERAND_WORDS; word++) begin
      if (half_cycle == HALF_CYCLE_BITS'(read_cycle(word))) begin
        job_read_next = load_half;
        job_word_next = JOB_WORD_BITS'(word + 1);
      end
    end
    if (half_cycle == HALF_CYCLE_BITS'(HEADER_READ_CYCLE)) begin
      job_read_next = load_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_read_enable <= 1'b0;
      job_release <= 1'b0;
      batch_load <= 1'b0;
      slot_clear <= 1'b0;
      load_write <= 1'b0;
    end else begin
      job_read_enable <= job_read_next;
      job_release <= load_half && half_cycle == HALF_CYCLE_BITS'(HEADER_DATA_CYCLE);
      batch_load <= load_half && half_cycle == HALF_CYCLE_BITS'(read_cycle(0) + 2);
      slot_clear <= load_half && half_cycle == HALF_CYCLE_BITS'(read_cycle(0) + 2);
      load_write <= load_limb_step;
    end
  end

  always_ff @(posedge clk) begin
    job_read_word <= job_word_next;
  end

  // start the low words of the batch unit: f = p, g = x
  assign batch_f_low = modulus[31:0];
  assign batch_g_low = job_read_data[31:0];

  // unpack the operand words into limbs of g
  assign load_limb_step = load_half && half_cycle >= HALF_CYCLE_BITS'(FIRST_LIMB_CYCLE)
                       && half_cycle < HALF_CYCLE_BITS'(FIRST_LIMB_CYCLE + LIMBS);
  assign load_limb = LIMB_INDEX_BITS'(half_cycle - HALF_CYCLE_BITS'(FIRST_LIMB_CYCLE));
  assign load_offset = 6'(load_limb * LIMB_BITS);
  assign load_crossing = 7'(load_offset) + 7'(LIMB_BITS) >= 7'd64;
  assign arriving_word = load_limb_step ? 3'((load_limb * LIMB_BITS) / 64 + 2) : 3'(half_cycle - HALF_CYCLE_BITS'(read_cycle(0) + 3));
  assign window_shift = load_half && (half_cycle == HALF_CYCLE_BITS'(read_cycle(0) + 3)
                                   || half_cycle == HALF_CYCLE_BITS'(read_cycle(1) + 3)
                                   || (load_limb_step && load_crossing));
  assign window_shifted = {arriving_word < 3'(OPERAND_WORDS) ? job_read_data : 64'd0, window[127:64]};
  assign operand_limb = LIMB_BITS'(window >> load_offset);

  modinv_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_half),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (window_shift) begin
      window <= window_shifted;
    end
  end

  // compare the operand with the modulus, least significant limb first
  assign operand_below = operand_limb < modulus_limb;
  assign operand_equal = operand_limb == modulus_limb;
  assign borrow_next = operand_below || (operand_equal && borrow && load_limb != '0);

  always_ff @(posedge load_clk) begin
    borrow <= borrow_next;
    load_operand_limb <= operand_limb;
    load_modulus_limb <= modulus_limb;
    load_first_limb <= load_limb == '0;
    load_address <= {owner, load_limb};
  end

  // keep the job identifier and the range check of each slot
  always_ff @(posedge clk) begin
    if (load_half && half_cycle == HALF_CYCLE_BITS'(HEADER_DATA_CYCLE)) begin
      slot_job_id[owner] <= job_read_data[JOB_ID_BITS-1:0];
    end
    if (load_half && half_cycle == HALF_CYCLE_BITS'(FIRST_LIMB_CYCLE + LIMBS - 1)) begin
      slot_out_of_range[owner] <= !borrow_next;
    end
  end

  // keep the memories idle during reset, whatever state the registers start in
  assign f_read_enable = f_read_step && !reset;
  assign g_read_enable = g_read_step && !reset;
  assign d_read_enable = d_read_step && !reset;
  assign e_read_enable = e_read_step && !reset;

  // share the write ports between the MAU and the load pass
  // The two never meet: the load pass owns its half, and the DE writes of
  // the previous half end before the first load write.
  assign f_write_enable = ((mau_write_valid && mau_write_kind == STEP_FG) || load_write) && !reset;
  assign g_write_enable = ((mau_write_valid && mau_write_kind == STEP_FG) || load_write) && !reset;
  assign d_write_enable = ((mau_write_valid && mau_write_kind == STEP_DE) || load_write) && !reset;
  assign e_write_enable = ((mau_write_valid && mau_write_kind == STEP_DE) || load_write) && !reset;
  assign f_write_address = load_write ? load_address : mau_write_address;
  assign g_write_address = load_write ? load_address : mau_write_address;
  assign d_write_address = load_write ? load_address : mau_write_address;
  assign e_write_address = load_write ? load_address : mau_write_address;
  assign f_write_data = load_write ? 64'(load_modulus_limb) : mau_first_write_data;
  assign g_write_data = load_write ? 64'(load_operand_limb) : mau_second_write_data;
  assign d_write_data = load_write ? 64'd0 : mau_first_write_data;
  assign e_write_data = load_write ? 64'(load_first_limb) : mau_second_write_data;

endmodule
