// Result stage

module modinv_result_stage
  import modinv_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  // job in its result half
  input  logic                       start,
  input  logic                       start_slot,
  input  logic [JOB_ID_BITS-1:0]     job_id,
  input  logic                       out_of_range,
  input  logic                       f_plus_one,
  input  logic                       f_minus_one,
  input  logic                       d_negative,

  // reads of d, two passes of all limbs
  input  logic                       read_valid,
  input  logic                       read_second,
  input  logic [LIMB_INDEX_BITS-1:0] read_limb,
  input  logic [LIMB_BITS-1:0]       d_limb,
  input  logic [LIMB_BITS-1:0]       modulus_limb,

  // result queue
  output logic                       result_write_enable,
  output logic [JOB_WORD_BITS-1:0]   result_write_word,
  output logic [63:0]                result_write_data,
  output logic                       result_commit,
  output logic [1:0]                 result_status,
  output logic                       commit_slot,
  output logic                       busy
);

  typedef enum logic [1:0] {
    MULTIPLE_NONE,
    MULTIPLE_ADD,
    MULTIPLE_ADD_TWICE,
    MULTIPLE_SUBTRACT
  } multiple_t;

  localparam int LAST_WORD = OPERAND_WORDS;

  // job
  logic                       header_pending;
  logic [1:0]                 status;
  logic [JOB_ID_BITS-1:0]     held_job_id;
  logic                       negate;
  logic                       value_negative;
  multiple_t                  multiple;

  // reads on their way to the data
  logic                       middle_valid;
  logic                       middle_second;
  logic [LIMB_INDEX_BITS-1:0] middle_limb;
  logic                       data_valid;
  logic                       data_second;
  logic [LIMB_INDEX_BITS-1:0] data_limb;
  logic                       sum_valid;
  logic                       sum_second;
  logic                       sum_first;
  logic                       sum_last;
  logic [LIMB_INDEX_BITS-1:0] sum_limb;

  // limb adder
  logic [LIMB_BITS-1:0]       signed_limb;
  logic [LIMB_BITS-1:0]       addend;
  logic [LIMB_BITS-1:0]       sum_operand;
  logic [LIMB_BITS-1:0]       sum_addend;
  logic [1:0]                 carry;
  logic [1:0]                 carry_in;
  logic [LIMB_BITS+1:0]       limb_sum;
  logic                       previous_top;
  logic                       data_first;

  // packing into words
  logic                       packed_valid;
  logic [LIMB_INDEX_BITS-1:0] packed_index;
  logic [LIMB_BITS-1:0]       packed_limb;
  logic [63:0]                pending;
  logic [5:0]                 pack_offset;
  logic                       pack_crossing;
  logic [LIMB_BITS+63:0]      combined;
  logic [JOB_WORD_BITS-1:0]   pack_word;
  logic                       stage_clk;

  // gate the datapath while no result is in progress
  modinv_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (busy || start),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // take the job's state at the start of its half
  // A result is returned only for f = +1 or -1, and then sign(f) d lies in
  // (-2p, 2p), so one comparison with p picks the multiple that reduces it.
  always_ff @(posedge stage_clk) begin
    if (start) begin
      commit_slot <= start_slot;
      held_job_id <= job_id;
      negate <= f_minus_one;
      value_negative <= f_minus_one ^ d_negative;
      if (out_of_range) begin
        status <= STATUS_OUT_OF_RANGE;
      end else if (f_plus_one || f_minus_one) begin
        status <= STATUS_OK;
      end else begin
        status <= STATUS_NO_INVERSE;
      end
    end
  end

  // align the read tags with the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      middle_valid <= 1'b0;
      data_valid <= 1'b0;
      sum_valid <= 1'b0;
      packed_valid <= 1'b0;
    end else begin
      middle_valid <= read_valid;
      data_valid <= middle_valid;
      sum_valid <= data_valid;
      packed_valid <= sum_valid && sum_second;
    end
  end

  always_ff @(posedge stage_clk) begin
    middle_second <= read_second;
    middle_limb <= read_limb;
    data_second <= middle_second;
    data_limb <= middle_limb;
    sum_second <= data_second;
    sum_limb <= data_limb;
    sum_first <= data_limb == '0;
    sum_last <= data_limb == LIMB_INDEX_BITS'(LIMBS - 1);
  end

  // pick the operands of each limb
  // The first pass only finds the sign of the first candidate. The second
  // pass, which starts a cycle after the first has ended, forms the reduced
  // value.
  assign data_first = data_limb == '0;
  assign signed_limb = d_limb ^ {LIMB_BITS{negate}};

  always_comb begin
    if (!data_second) begin
      addend = value_negative ? modulus_limb : ~modulus_limb;
    end else begin
      case (multiple)
        MULTIPLE_ADD: addend = modulus_limb;
        MULTIPLE_ADD_TWICE: addend = {modulus_limb[LIMB_BITS-2:0], previous_top && !data_first};
        MULTIPLE_SUBTRACT: addend = ~modulus_limb;
        default: addend = '0;
      endcase
    end
  end

  always_ff @(posedge stage_clk) begin
    sum_operand <= signed_limb;
    sum_addend <= addend;
    previous_top <= modulus_limb[LIMB_BITS-1];
  end

  // add the chosen multiple of p to sign(f) d, one limb a cycle
  always_comb begin
    if (!sum_first) begin
      carry_in = carry;
    end else if (!sum_second) begin
      carry_in = 2'(negate) + 2'(!value_negative);
    end else begin
      carry_in = 2'(negate) + 2'(multiple == MULTIPLE_SUBTRACT);
    end
  end

  assign limb_sum = (LIMB_BITS + 2)'(sum_operand) + (LIMB_BITS + 2)'(sum_addend) + (LIMB_BITS + 2)'(carry_in);

  always_ff @(posedge stage_clk) begin
    carry <= limb_sum[LIMB_BITS+1:LIMB_BITS];
    if (sum_valid && !sum_second && sum_last) begin
      case ({value_negative, limb_sum[LIMB_BITS-1]})
        2'b11: multiple <= MULTIPLE_ADD_TWICE;
        2'b10: multiple <= MULTIPLE_ADD;
        2'b01: multiple <= MULTIPLE_NONE;
        default: multiple <= MULTIPLE_SUBTRACT;
      endcase
    end
    packed_limb <= limb_sum[LIMB_BITS-1:0];
    packed_index <= sum_limb;
  end

  // pack the limbs into 64-bit words
  assign pack_offset = 6'(packed_index * LIMB_BITS);
  assign pack_crossing = 7'(pack_offset) + 7'(LIMB_BITS) >= 7'd64;
  assign pack_word = JOB_WORD_BITS'(((32'(packed_index) + 1) * LIMB_BITS) / 64);
  assign combined = ((LIMB_BITS + 64)'(packed_index == '0 ? 64'd0 : pending)) | ((LIMB_BITS + 64)'(packed_limb) << pack_offset);

  always_ff @(posedge stage_clk) begin
    if (packed_valid) begin
      pending <= pack_crossing ? 64'(combined[LIMB_BITS+63:64]) : combined[63:0];
    end
  end

  // write the header first, then the six words, then commit
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      header_pending <= 1'b0;
      result_write_enable <= 1'b0;
      result_commit <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (result_commit) begin
        busy <= 1'b0;
      end
      header_pending <= start;
      result_write_enable <= header_pending || (packed_valid && pack_crossing && pack_word <= JOB_WORD_BITS'(LAST_WORD));
      result_commit <= result_write_enable && result_write_word == JOB_WORD_BITS'(LAST_WORD);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (header_pending) begin
      result_write_word <= '0;
      result_write_data <= {{(64 - JOB_ID_BITS - 2){1'b0}}, status, held_job_id};
    end else begin
      result_write_word <= pack_word;
      result_write_data <= status == STATUS_OK ? combined[63:0] : 64'd0;
    end
  end

  assign result_status = status;

endmodule
