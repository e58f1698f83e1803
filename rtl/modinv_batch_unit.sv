// Batch unit

module modinv_batch_unit
  import modinv_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  // start a batch for a slot
  input  logic                       start,
  input  logic                       start_slot,

  // starting values of a new job
  input  logic                       load,
  input  logic                       load_slot,
  input  logic [31:0]                load_f_low,
  input  logic [31:0]                load_g_low,

  // low limbs from the MAU write stream
  input  logic                       write_valid,
  input  logic [1:0]                 write_kind,
  input  logic [LIMB_INDEX_BITS-1:0] write_limb,
  input  logic [LIMB_BITS-1:0]       first_limb,
  input  logic [LIMB_BITS-1:0]       second_limb,

  // transition matrix and the low products for the DE pass
  output logic [MATRIX_BITS-1:0]     matrix_u,
  output logic [MATRIX_BITS-1:0]     matrix_v,
  output logic [MATRIX_BITS-1:0]     matrix_q,
  output logic [MATRIX_BITS-1:0]     matrix_r,
  output logic [31:0]                low_product_d,
  output logic [31:0]                low_product_e
);

  localparam logic [DELTA_BITS-1:0] DELTA_ONE = DELTA_BITS'(1);
  localparam logic [MATRIX_BITS-1:0] ENTRY_ONE = MATRIX_BITS'(1);

  // low words of the next batch
  logic [31:0]           f_low;
  logic [31:0]           g_low;
  logic [31:0]           d_low;
  logic [31:0]           e_low;
  logic [DELTA_BITS-1:0] slot_delta [SLOTS];

  // divstep state
  logic                  active;
  logic                  active_slot;
  logic [4:0]            step;
  logic [DELTA_BITS-1:0] delta;
  logic [31:0]           f;
  logic [31:0]           g;

  logic                  odd;
  logic                  swap;
  logic [30:0]           g_half_sum;
  logic [30:0]           g_half_difference;
  logic [MATRIX_BITS-1:0] q_sum;
  logic [MATRIX_BITS-1:0] q_difference;
  logic [MATRIX_BITS-1:0] r_sum;
  logic [MATRIX_BITS-1:0] r_difference;
  logic [31:0]           e_sum;
  logic [31:0]           e_difference;
  logic [DELTA_BITS-1:0] delta_next;
  logic                  last_step;
  logic                  unit_enable;
  logic                  unit_clk;
  logic [MATRIX_BITS-1:1] matrix_r_high;

  // capture the low words of f', g', d' and e' as they are written
  for (genvar limb = 0; limb < LIMB_LAG; limb++) begin : g_capture
    localparam int LOW = limb * LIMB_BITS;
    localparam int BITS = 32 - LOW < LIMB_BITS ? 32 - LOW : LIMB_BITS;

    always_ff @(posedge clk) begin
      if (load) begin
        f_low[LOW +: BITS] <= load_f_low[LOW +: BITS];
        g_low[LOW +: BITS] <= load_g_low[LOW +: BITS];
        d_low[LOW +: BITS] <= '0;
        e_low[LOW +: BITS] <= BITS'(LOW == 0);
      end else if (write_valid && write_limb == LIMB_INDEX_BITS'(limb)) begin
        if (write_kind == STEP_FG) begin
          f_low[LOW +: BITS] <= first_limb[BITS-1:0];
          g_low[LOW +: BITS] <= second_limb[BITS-1:0];
        end
        if (write_kind == STEP_DE) begin
          d_low[LOW +: BITS] <= first_limb[BITS-1:0];
          e_low[LOW +: BITS] <= second_limb[BITS-1:0];
        end
      end
    end
  end

  // count the 32 steps of a batch
  assign last_step = active && step == 5'd31;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
    end else if (active) begin
      active <= !last_step;
      step <= step + 5'd1;
    end
  end

  // keep delta for each slot between its batches
  always_ff @(posedge clk) begin
    if (start) begin
      active_slot <= start_slot;
    end
    if (load) begin
      slot_delta[load_slot] <= DELTA_ONE;
    end
    if (last_step) begin
      slot_delta[active_slot] <= delta_next;
    end
  end

  // form both updates and let the swap decision select late
  assign odd = g[0];
  assign swap = odd && !delta[DELTA_BITS-1] && delta != '0;
  assign g_half_sum = 31'((g + f) >> 1);
  assign g_half_difference = 31'((g - f) >> 1);
  assign q_sum = matrix_q + matrix_u;
  assign q_difference = matrix_q - matrix_u;
  assign r_sum = matrix_r + matrix_v;
  assign r_difference = matrix_r - matrix_v;
  assign e_sum = low_product_e + low_product_d;
  assign e_difference = low_product_e - low_product_d;
  assign delta_next = swap ? DELTA_ONE - delta : DELTA_ONE + delta;

  // gate the divstep registers between batches
  assign unit_enable = start || active;

  modinv_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // r is odd in every batch: it starts at 1 and changes only to r + v or
  // r - v, while v starts at 0 and changes only to 2v or 2r, so v stays
  // even. Bit 0 of r is therefore a constant 1 and is not a register; the
  // assertion below holds v even in every step of a batch.
  assign matrix_r = {matrix_r_high, 1'b1};

  always_ff @(posedge unit_clk) begin
    if (!reset && active && !start) begin
      assert (!matrix_v[0]) else $error("batch unit: matrix entry v is odd");
    end
  end

  // run one divstep a cycle
  // The top row can reach +2^32, so the entries are 34 bits wide and hold
  // every value in [-2^32, 2^32] exactly. The low products u d0 + v e0 and
  // q d0 + r e0 (mod 2^32) follow the same updates, so the DE pass needs
  // only their product with NINV.
  always_ff @(posedge unit_clk) begin
    if (start) begin
      delta <= slot_delta[start_slot];
      f <= f_low;
      g <= g_low;
      matrix_u <= ENTRY_ONE;
      matrix_v <= '0;
      matrix_q <= '0;
      matrix_r_high <= ENTRY_ONE[MATRIX_BITS-1:1];
      low_product_d <= d_low;
      low_product_e <= e_low;
    end else begin
      delta <= delta_next;
      if (swap) begin
        f <= g;
        g <= {1'b0, g_half_difference};
        matrix_u <= matrix_q << 1;
        matrix_v <= matrix_r << 1;
        matrix_q <= q_difference;
        matrix_r_high <= r_difference[MATRIX_BITS-1:1];
        low_product_d <= low_product_e << 1;
        low_product_e <= e_difference;
      end else begin
        g <= odd ? {1'b0, g_half_sum} : {1'b0, g[31:1]};
        matrix_u <= matrix_u << 1;
        matrix_v <= matrix_v << 1;
        matrix_q <= odd ? q_sum : matrix_q;
        matrix_r_high <= odd ? r_sum[MATRIX_BITS-1:1] : matrix_r_high;
        low_product_d <= low_product_d << 1;
        low_product_e <= odd ? e_sum : low_product_e;
      end
    end
  end

endmodule
