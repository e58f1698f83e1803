// Multiply-add unit lane

module modinv_mau_lane
  import modinv_pkg::*;
#(
  parameter bit SECOND_ODD = 1'b0
)
(
  input  logic                   clk,

  // matrix row, loaded once per batch
  input  logic                   load_matrix,
  input  logic [MATRIX_BITS-1:0] first_entry,
  input  logic [MATRIX_BITS-1:0] second_entry,
  input  logic [31:0]            low_product,
  input  logic                   first_negative,
  input  logic                   second_negative,

  // operands in the read-data stage
  input  logic [LIMB_BITS:0]     first_operand,
  input  logic [LIMB_BITS:0]     second_operand,
  input  logic [LIMB_BITS-1:0]   modulus_operand,

  // first step of a pass in the column and digit stages, and the stage
  // after the last NINV step
  input  logic                   column_first,
  input  logic                   digit_first,
  input  logic                   update_multiple,

  output logic [LIMB_BITS-1:0]   output_limb
);

  localparam int ROWS = 3 * (BOOTH_DIGITS + 1) + 1;
  localparam int FIRST_LEVELS = 5;
  localparam int MIDDLE_ROWS = compressed_rows(ROWS, FIRST_LEVELS);
  localparam int HELD_BITS = LIMB_OFFSET == 0 ? 1 : LIMB_BITS - LIMB_OFFSET;
  localparam int LOW_BITS = LIMB_LAG == 1 ? 1 : (LIMB_LAG - 1) * LIMB_BITS;

  // sum of the -2^(W+2) terms that the rows leave out
  function automatic logic [SUM_BITS-1:0] row_constant();
    logic [SUM_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      total = total - (SUM_BITS'(3) << (LIMB_BITS + 2 + 2 * digit));
    end
    return total;
  endfunction

  logic [BOOTH_DIGITS*3-1:0] first_digits;
  logic [BOOTH_DIGITS*3-1:0] second_digits;
  logic [BOOTH_DIGITS*3-1:2] second_digits_high;
  logic [1:0]                second_digits_low;
  logic [BOOTH_DIGITS*3-1:0] multiple_digits;
  logic [MULTIPLE_BITS-1:0]  multiple_base;

  logic [BOOTH_DIGITS*3-1:0] first_encoded;
  logic [BOOTH_DIGITS*3-1:0] second_encoded;
  logic [BOOTH_DIGITS*3-1:0] multiple_encoded;
  logic [MULTIPLE_BITS-1:0]  multiple_source;
  logic [MULTIPLE_BITS-1:0]  first_extended;
  logic [MULTIPLE_BITS-1:0]  second_extended;

  logic [SUM_BITS-1:0]       first_rows [BOOTH_DIGITS + 1];
  logic [SUM_BITS-1:0]       second_rows [BOOTH_DIGITS + 1];
  logic [SUM_BITS-1:0]       multiple_rows [BOOTH_DIGITS + 1];
  logic [SUM_BITS-1:0]       all_rows [ROWS];
  logic [SUM_BITS-1:0]       first_reduced [MIDDLE_ROWS];
  logic [SUM_BITS-1:0]       middle_rows [MIDDLE_ROWS];
  logic [SUM_BITS-1:0]       second_reduced [2];

  logic [LIMB_BITS:0]        first_factor;
  logic [LIMB_BITS:0]        second_factor;
  logic [LIMB_BITS-1:0]      modulus_factor;

  logic [SUM_BITS-1:0]       partial_sum;
  logic [SUM_BITS-1:0]       partial_carry;
  logic [SUM_BITS-1:0]       product;
  logic [SUM_BITS-LIMB_BITS-1:0] previous_high;
  logic [COLUMN_BITS-1:0]    column;
  logic [LIMB_BITS-1:0]      column_low;
  logic [COLUMN_BITS-LIMB_BITS-1:0] column_high;
  logic [RESIDUE_BITS-1:0]   high_plus;
  logic [RESIDUE_BITS-1:0]   high_same;
  logic [RESIDUE_BITS-1:0]   high_minus;
  logic [RESIDUE_BITS-1:0]   residue;
  logic [LIMB_BITS+1:0]      unit;
  logic [LIMB_BITS-1:0]      digit;

  logic [31:0]               ninv_product;
  logic                      multiple_borrow;
  logic [1:0]                multiple_high;
  logic [MULTIPLE_BITS-1:0]  multiple;

  // encode the matrix row and the modulus multiple
  assign first_extended = MULTIPLE_BITS'($signed(first_entry));
  assign second_extended = MULTIPLE_BITS'($signed(second_entry));
  assign multiple_source = load_matrix ? {2'b00, low_product} : multiple;

  modinv_booth_encoder u_first_encoder (
    .value  (first_extended),
    .digits (first_encoded)
  );

  modinv_booth_encoder u_second_encoder (
    .value  (second_extended),
    .digits (second_encoded)
  );

  modinv_booth_encoder u_multiple_encoder (
    .value  (multiple_source),
    .digits (multiple_encoded)
  );

  // hold the encoded row for the whole batch
  // The multiple register first holds the low product for the NINV step and
  // then the modulus multiple for the DE pass.
  always_ff @(posedge clk) begin
    if (load_matrix) begin
      first_digits <= first_encoded;
      second_digits_high <= second_encoded[BOOTH_DIGITS*3-1:2];
      multiple_base <= (first_negative ? first_extended : '0) + (second_negative ? second_extended : '0);
    end
    if (load_matrix || update_multiple) begin
      multiple_digits <= multiple_encoded;
    end
  end

  // An odd second entry has a lowest digit of +1 or -1, so the one and two
  // bits of that digit are constants and are not registers.
  if (SECOND_ODD) begin : g_odd_second
    assign second_digits_low = 2'b01;

    always_ff @(posedge clk) begin
      if (load_matrix) begin
        assert (second_encoded[1:0] == 2'b01) else $error("MAU lane: second entry is even");
      end
    end
  end else begin : g_any_second
    always_ff @(posedge clk) begin
      if (load_matrix) begin
        second_digits_low <= second_encoded[1:0];
      end
    end
  end

  assign second_digits = {second_digits_high, second_digits_low};

  // register the operands at the edge of the array
  always_ff @(posedge clk) begin
    first_factor <= first_operand;
    second_factor <= second_operand;
    modulus_factor <= modulus_operand;
  end

  // form the partial products
  modinv_booth_rows u_first_rows (
    .digits       (first_digits),
    .multiplicand (first_factor),
    .rows         (first_rows)
  );

  modinv_booth_rows u_second_rows (
    .digits       (second_digits),
    .multiplicand (second_factor),
    .rows         (second_rows)
  );

  modinv_booth_rows u_multiple_rows (
    .digits       (multiple_digits),
    .multiplicand ({1'b0, modulus_factor}),
    .rows         (multiple_rows)
  );

  // gather the rows of all three products and the constant
  for (genvar row = 0; row <= BOOTH_DIGITS; row++) begin : g_rows
    assign all_rows[3 * row] = first_rows[row];
    assign all_rows[3 * row + 1] = second_rows[row];
    assign all_rows[3 * row + 2] = multiple_rows[row];
  end

  assign all_rows[ROWS-1] = row_constant();

  // compress the rows in two stages
  // Nine 3:2 levels do not fit one period after the Booth selection, so
  // five come before a register and four after it.
  modinv_csa_tree #(
    .ROWS   (ROWS),
    .WIDTH  (SUM_BITS),
    .LEVELS (FIRST_LEVELS)
  ) u_first_tree (
    .rows    (all_rows),
    .reduced (first_reduced)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < MIDDLE_ROWS; row++) begin
      middle_rows[row] <= first_reduced[row];
    end
  end

  modinv_csa_tree #(
    .ROWS  (MIDDLE_ROWS),
    .WIDTH (SUM_BITS)
  ) u_second_tree (
    .rows    (middle_rows),
    .reduced (second_reduced)
  );

  always_ff @(posedge clk) begin
    partial_sum <= second_reduced[0];
    partial_carry <= second_reduced[1];
  end

  // resolve the product sum of the step
  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry;
  end

  // add the high part of the previous product to the low part of this one
  // The carry into the next limb is that high part plus a small residue, so
  // only the residue closes the loop from one limb to the next.
  assign column = COLUMN_BITS'(product[LIMB_BITS-1:0])
                + (column_first ? '0 : COLUMN_BITS'($signed(previous_high)));

  always_ff @(posedge clk) begin
    previous_high <= product[SUM_BITS-1:LIMB_BITS];
    column_low <= column[LIMB_BITS-1:0];
    column_high <= column[COLUMN_BITS-1:LIMB_BITS];
  end

  // add the residue and keep the new one
  assign high_same = RESIDUE_BITS'($signed(column_high));
  assign high_plus = high_same + RESIDUE_BITS'(1);
  assign high_minus = high_same - RESIDUE_BITS'(1);
  assign unit = (LIMB_BITS + 2)'(column_low) + (digit_first ? '0 : (LIMB_BITS + 2)'($signed(residue)));
  assign digit = unit[LIMB_BITS-1:0];

  always_ff @(posedge clk) begin
    case (unit[LIMB_BITS+1:LIMB_BITS])
      2'b01: residue <= high_plus;
      2'b11: residue <= high_minus;
      default: residue <= high_same;
    endcase
  end

  // realign the digits to output limbs
  if (LIMB_OFFSET == 0) begin : g_aligned
    always_ff @(posedge clk) begin
      output_limb <= digit;
    end
  end else begin : g_shifted
    logic [HELD_BITS-1:0] held;

    always_ff @(posedge clk) begin
      held <= digit[LIMB_BITS-1:LIMB_OFFSET];
      output_limb <= {digit[LIMB_OFFSET-1:0], held};
    end
  end

  // collect the low 32 bits of NINV times the low product
  if (LIMB_LAG == 1) begin : g_single_low
    always_ff @(posedge clk) begin
      ninv_product <= digit[31:0];
    end
  end else begin : g_ninv_product
    logic [LOW_BITS-1:0]           low_digits;
    logic [LOW_BITS+LIMB_BITS-1:0] low_window;

    assign low_window = {digit, low_digits};

    // The steps of the NINV product are consecutive, so the previous digit is
    // always the one wanted and no enable is needed.
    always_ff @(posedge clk) begin
      low_digits <= low_window[LOW_BITS+LIMB_BITS-1:LIMB_BITS];
      ninv_product <= low_window[31:0];
    end
  end

  // form the signed multiple from its base and the low product
  // The multiple keeps the low 32 bits of NINV times the low product, and its
  // top two bits follow from the base minus those bits.
  assign multiple_borrow = multiple_base[31:0] < ninv_product;
  assign multiple_high = multiple_base[MULTIPLE_BITS-1:32] - {1'b0, multiple_borrow};
  assign multiple = {multiple_high, ninv_product};

endmodule
