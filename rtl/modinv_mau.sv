// Multiply-add unit

module modinv_mau
  import modinv_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_enable,

  // step at the read-address stage
  input  logic                            step_valid,
  input  logic [1:0]                      step_kind,
  input  logic                            step_slot,
  input  logic [LIMB_INDEX_BITS-1:0]      step_index,

  // matrix of the batch and the low products from the batch unit
  input  logic                            load_matrix,
  input  logic                            load_slot,
  input  logic [MATRIX_BITS-1:0]          matrix_u,
  input  logic [MATRIX_BITS-1:0]          matrix_v,
  input  logic [MATRIX_BITS-1:0]          matrix_q,
  input  logic [MATRIX_BITS-1:0]          matrix_r,
  input  logic [31:0]                     low_product_d,
  input  logic [31:0]                     low_product_e,
  input  logic [31:0]                     ninv,

  // operands, two cycles after the read address
  input  logic [LIMB_BITS:0]              f_read_data,
  input  logic [LIMB_BITS:0]              g_read_data,
  input  logic [LIMB_BITS:0]              d_read_data,
  input  logic [LIMB_BITS:0]              e_read_data,
  input  logic [LIMB_BITS-1:0]            modulus_limb,

  // a new job in a slot
  input  logic                            clear_slot,
  input  logic                            clear_slot_index,

  // output limbs in the write stage
  output logic                            write_valid,
  output logic [1:0]                      write_kind,
  output logic [OPERAND_ADDRESS_BITS-1:0] write_address,
  output logic [LIMB_INDEX_BITS-1:0]      write_limb,
  output logic [LIMB_BITS-1:0]            first_limb,
  output logic [LIMB_BITS-1:0]            second_limb,
  output logic [63:0]                     first_write_data,
  output logic [63:0]                     second_write_data,

  // state of each slot
  output logic [SLOTS-1:0]                f_plus_one,
  output logic [SLOTS-1:0]                f_minus_one,
  output logic [SLOTS-1:0]                d_negative
);

  localparam logic [LIMB_BITS-1:0] ALL_ONES = '1;
  localparam logic [LIMB_BITS-1:0] ONE = LIMB_BITS'(1);

  // step tags along the pipeline
  logic                       middle_valid;
  logic [1:0]                 middle_kind;
  logic                       middle_slot;
  logic [LIMB_INDEX_BITS-1:0] middle_index;
  logic                       operand_valid;
  logic [1:0]                 operand_kind;
  logic                       operand_slot;
  logic [LIMB_INDEX_BITS-1:0] operand_index;
  logic                       first_valid;
  logic [1:0]                 first_kind;
  logic                       first_slot;
  logic [LIMB_INDEX_BITS-1:0] first_index;
  logic                       second_valid;
  logic [1:0]                 second_kind;
  logic                       second_slot;
  logic [LIMB_INDEX_BITS-1:0] second_index;
  logic                       resolve_valid;
  logic [1:0]                 resolve_kind;
  logic                       resolve_slot;
  logic [LIMB_INDEX_BITS-1:0] resolve_index;
  logic                       column_valid;
  logic [1:0]                 column_kind;
  logic                       column_slot;
  logic [LIMB_INDEX_BITS-1:0] column_index;
  logic                       digit_valid;
  logic [1:0]                 digit_kind;
  logic                       digit_slot;
  logic [LIMB_INDEX_BITS-1:0] digit_index;
  logic                       column_first;
  logic                       digit_first;
  logic                       write_slot;
  logic                       write_top;
  logic [SLOTS-1:0]           e_negative;
  logic                       base_d_negative;
  logic                       base_e_negative;
  logic                       update_multiple;

  // operand selects for the read-data stage
  logic                       select_fg;
  logic                       select_de;
  logic                       select_ninv;
  logic [LIMB_BITS-1:0]       ninv_limb;
  logic [LIMB_BITS-1:0]       ninv_next;
  logic [LIMB_BITS:0]         first_operand;
  logic [LIMB_BITS:0]         second_operand;
  logic [LIMB_BITS-1:0]       modulus_operand;

  logic                       multiple_last;
  logic                       output_step;
  logic                       lane_enable;
  logic                       lane_clk;

  // advance the step tags
  always_ff @(posedge clk) begin
    if (reset) begin
      middle_valid <= 1'b0;
      operand_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      resolve_valid <= 1'b0;
      column_valid <= 1'b0;
      digit_valid <= 1'b0;
      write_valid <= 1'b0;
      update_multiple <= 1'b0;
    end else begin
      middle_valid <= step_valid;
      operand_valid <= middle_valid;
      first_valid <= operand_valid;
      second_valid <= first_valid;
      resolve_valid <= second_valid;
      column_valid <= resolve_valid;
      digit_valid <= column_valid;
      write_valid <= digit_valid && output_step;
      update_multiple <= multiple_last;
    end
  end

  always_ff @(posedge clk) begin
    middle_kind <= step_kind;
    middle_slot <= step_slot;
    middle_index <= step_index;
    operand_kind <= middle_kind;
    operand_slot <= middle_slot;
    operand_index <= middle_index;
    first_kind <= operand_kind;
    first_slot <= operand_slot;
    first_index <= operand_index;
    second_kind <= first_kind;
    second_slot <= first_slot;
    second_index <= first_index;
    resolve_kind <= second_kind;
    resolve_slot <= second_slot;
    resolve_index <= second_index;
    column_kind <= resolve_kind;
    column_slot <= resolve_slot;
    column_index <= resolve_index;
    column_first <= resolve_index == '0;
    digit_kind <= column_kind;
    digit_slot <= column_slot;
    digit_index <= column_index;
    digit_first <= column_index == '0;
    write_kind <= digit_kind;
    write_slot <= digit_slot;
    write_limb <= digit_index - LIMB_INDEX_BITS'(LIMB_LAG);
    write_top <= digit_index == LIMB_INDEX_BITS'(PASS_STEPS - 1);
  end

  // pick the NINV limb for the multiple steps
  always_comb begin
    ninv_next = '0;
    for (int limb = 0; limb < LIMB_LAG; limb++) begin
      if (middle_index == LIMB_INDEX_BITS'(limb)) begin
        ninv_next = LIMB_BITS'(ninv >> (limb * LIMB_BITS));
      end
    end
  end

  // register the operand selects ahead of the read data
  always_ff @(posedge clk) begin
    select_fg <= middle_valid && middle_kind == STEP_FG && middle_index < LIMB_INDEX_BITS'(LIMBS);
    select_de <= middle_valid && middle_kind == STEP_DE && middle_index < LIMB_INDEX_BITS'(LIMBS);
    select_ninv <= middle_valid && middle_kind == STEP_MULTIPLE;
    ninv_limb <= ninv_next;
  end

  // steer the memory words to the lanes
  // Bit W of a word is zero in a lower limb and the sign in the top limb, so
  // the low W + 1 bits are the signed multiplicand in both cases.
  assign first_operand = ({(LIMB_BITS + 1){select_fg}} & f_read_data)
                       | ({(LIMB_BITS + 1){select_de}} & d_read_data);
  assign second_operand = ({(LIMB_BITS + 1){select_fg}} & g_read_data)
                        | ({(LIMB_BITS + 1){select_de}} & e_read_data);
  assign modulus_operand = ({LIMB_BITS{select_de}} & modulus_limb)
                         | ({LIMB_BITS{select_ninv}} & ninv_limb);

  // decode the digit stage
  assign multiple_last = digit_valid && digit_kind == STEP_MULTIPLE && digit_index == LIMB_INDEX_BITS'(LIMB_LAG - 1);
  assign output_step = digit_kind != STEP_MULTIPLE && digit_index >= LIMB_INDEX_BITS'(LIMB_LAG);

  // hold the signs of d and e of the slot whose matrix is loaded next
  always_ff @(posedge clk) begin
    base_d_negative <= d_negative[load_slot];
    base_e_negative <= e_negative[load_slot];
  end

  // gate the lane registers between passes
  assign lane_enable = operand_valid || first_valid || second_valid || resolve_valid || column_valid
                    || digit_valid || update_multiple || load_matrix;

  modinv_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // lane A forms f' or d', lane B forms g' or e'
  modinv_mau_lane u_lane_a (
    .clk             (lane_clk),
    .load_matrix     (load_matrix),
    .first_entry     (matrix_u),
    .second_entry    (matrix_v),
    .low_product     (low_product_d),
    .first_negative  (base_d_negative),
    .second_negative (base_e_negative),
    .first_operand   (first_operand),
    .second_operand  (second_operand),
    .modulus_operand (modulus_operand),
    .column_first    (column_first),
    .digit_first     (digit_first),
    .update_multiple (update_multiple),
    .output_limb     (first_limb)
  );

  // r is odd in every batch
  modinv_mau_lane #(
    .SECOND_ODD (1'b1)
  ) u_lane_b (
    .clk             (lane_clk),
    .load_matrix     (load_matrix),
    .first_entry     (matrix_q),
    .second_entry    (matrix_r),
    .low_product     (low_product_e),
    .first_negative  (base_d_negative),
    .second_negative (base_e_negative),
    .first_operand   (first_operand),
    .second_operand  (second_operand),
    .modulus_operand (modulus_operand),
    .column_first    (column_first),
    .digit_first     (digit_first),
    .update_multiple (update_multiple),
    .output_limb     (second_limb)
  );

  // extend the limbs to memory words
  assign write_address = {write_slot, write_limb};
  assign first_write_data = {{(64 - LIMB_BITS){write_top && first_limb[LIMB_BITS-1]}}, first_limb};
  assign second_write_data = {{(64 - LIMB_BITS){write_top && second_limb[LIMB_BITS-1]}}, second_limb};

  // track f = +1, f = -1 and the signs of d and e for each slot
  always_ff @(posedge clk) begin
    if (reset) begin
      f_plus_one <= '0;
      f_minus_one <= '0;
      d_negative <= '0;
      e_negative <= '0;
    end else begin
      if (clear_slot) begin
        f_plus_one[clear_slot_index] <= 1'b0;
        f_minus_one[clear_slot_index] <= 1'b0;
        d_negative[clear_slot_index] <= 1'b0;
        e_negative[clear_slot_index] <= 1'b0;
      end
      if (write_valid && write_kind == STEP_FG) begin
        if (write_limb == '0) begin
          f_plus_one[write_slot] <= first_limb == ONE;
          f_minus_one[write_slot] <= first_limb == ALL_ONES;
        end else begin
          f_plus_one[write_slot] <= f_plus_one[write_slot] && first_limb == '0;
          f_minus_one[write_slot] <= f_minus_one[write_slot] && first_limb == ALL_ONES;
        end
      end
      if (write_valid && write_kind == STEP_DE && write_top) begin
        d_negative[write_slot] <= first_limb[LIMB_BITS-1];
        e_negative[write_slot] <= second_limb[LIMB_BITS-1];
      end
    end
  end

endmodule
