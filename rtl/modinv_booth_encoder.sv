// Radix-4 Booth encoder

module modinv_booth_encoder
  import modinv_pkg::*;
(
  input  logic [MULTIPLE_BITS-1:0]  value,
  output logic [BOOTH_DIGITS*3-1:0] digits
);

  logic [MULTIPLE_BITS:0] padded;

  assign padded = {value, 1'b0};

  // encode each digit as {negative, two, one}
  for (genvar digit = 0; digit < BOOTH_DIGITS; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = padded[2 * digit];
    assign middle = padded[2 * digit + 1];
    assign high = padded[2 * digit + 2];
    assign digits[3 * digit] = middle ^ low;
    assign digits[3 * digit + 1] = (high & !middle & !low) | (!high & middle & low);
    assign digits[3 * digit + 2] = high;
  end

endmodule
