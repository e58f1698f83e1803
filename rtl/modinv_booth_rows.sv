// Booth partial-product rows

module modinv_booth_rows
  import modinv_pkg::*;
(
  input  logic [BOOTH_DIGITS*3-1:0] digits,
  input  logic [LIMB_BITS:0]        multiplicand,
  output logic [SUM_BITS-1:0]       rows [BOOTH_DIGITS + 1]
);

  localparam int ROW_BITS = LIMB_BITS + 3;

  logic [ROW_BITS-1:0] single;
  logic [ROW_BITS-1:0] double;
  logic [SUM_BITS-1:0] negatives;

  // sign-extend the signed multiplicand and its double
  assign single = {{2{multiplicand[LIMB_BITS]}}, multiplicand};
  assign double = {multiplicand[LIMB_BITS], multiplicand, 1'b0};

  // select, negate and place each row
  // The row's sign bit is inverted here. The matching -2^(W+2) of every row
  // is folded into one constant row by the caller.
  for (genvar digit = 0; digit < BOOTH_DIGITS; digit++) begin : g_row
    logic                one;
    logic                two;
    logic                negative;
    logic [ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0] signed_row;

    assign one = digits[3 * digit];
    assign two = digits[3 * digit + 1];
    assign negative = digits[3 * digit + 2];
    assign selected = ({ROW_BITS{one}} & single) | ({ROW_BITS{two}} & double);
    assign signed_row = selected ^ {ROW_BITS{negative}};
    assign rows[digit] = SUM_BITS'({!signed_row[ROW_BITS-1], signed_row[ROW_BITS-2:0]}) << (2 * digit);
    assign negatives[2 * digit] = negative;
    assign negatives[2 * digit + 1] = 1'b0;
  end

  assign negatives[SUM_BITS-1:2*BOOTH_DIGITS] = '0;
  assign rows[BOOTH_DIGITS] = negatives;

endmodule
