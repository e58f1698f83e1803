// Register file

module modinv_regs
  import modinv_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,

  // AXI slave handshake
  input  logic                request,
  input  logic                request_write,
  input  logic [11:0]         request_address,
  input  logic [31:0]         request_data,
  input  logic                request_strobe_full,
  output logic                acknowledge,
  output logic                response_error,
  output logic [31:0]         response_data,

  // configuration
  output logic                enable,
  output logic [3:0]          instance_id,
  output logic [BATCHES_BITS-1:0] batches,
  output logic [31:0]         ninv,
  output logic [MOD_BITS-1:0] modulus,

  // status
  input  logic                engine_idle,
  input  logic [SLOTS-1:0]    slot_busy,
  input  logic                result_busy,
  input  logic [4:0]          job_count,
  input  logic [4:0]          result_count,
  input  logic                result_commit,
  input  logic [1:0]          result_status
);

  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] BATCHES = 10'h002;
  localparam logic [9:0] NINV = 10'h003;
  localparam logic [9:0] MODULUS_FIRST = 10'h004;
  localparam logic [9:0] MODULUS_LAST = 10'h00f;
  localparam logic [9:0] JOBS_DONE = 10'h010;
  localparam logic [9:0] JOBS_FAILED = 10'h011;

  logic        armed;
  logic        serve;
  logic        idle;

  logic [9:0]  word;
  logic        aligned;
  logic        modulus_select;
  logic [3:0]  modulus_index;
  logic        mapped;
  logic        read_only;
  logic        configuration;
  logic        write_error;
  logic        write_allowed;
  logic [31:0] read_value;
  logic        response_clk;

  logic [31:0] modulus_words [MOD_WORDS];
  logic        ninv_clk;
  logic [31:0] jobs_done;
  logic [31:0] jobs_failed;
  logic        done_clk;
  logic        failed_clk;

  // A request that was high when the reset ended waits until it has fallen.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign serve = request && armed && !acknowledge;

  // decode the address
  assign word = request_address[11:2];
  assign aligned = request_address[1:0] == 2'b00;
  assign modulus_select = word >= MODULUS_FIRST && word <= MODULUS_LAST;
  assign modulus_index = 4'(word - MODULUS_FIRST);
  assign idle = !enable && engine_idle;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    configuration = 1'b0;
    read_value = 32'd0;
    if (!aligned) begin
      mapped = 1'b0;
    end else if (modulus_select) begin
      configuration = 1'b1;
      read_value = modulus_words[modulus_index];
    end else begin
      case (word)
        CONTROL: begin
          read_value = {24'd0, instance_id, 3'd0, enable};
        end
        STATUS: begin
          read_only = 1'b1;
          read_value = {11'd0, result_count, 3'd0, job_count, 4'd0, result_busy, slot_busy, idle};
        end
        BATCHES: begin
          configuration = 1'b1;
          read_value = 32'(batches);
        end
        NINV: begin
          configuration = 1'b1;
          read_value = ninv;
        end
        JOBS_DONE: begin
          read_only = 1'b1;
          read_value = jobs_done;
        end
        JOBS_FAILED: begin
          read_only = 1'b1;
          read_value = jobs_failed;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  assign write_error = !mapped || read_only || !request_strobe_full || (configuration && !idle);
  assign write_allowed = serve && request_write && !write_error;

  // answer the request
  modinv_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (serve),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= request_write ? write_error : !mapped;
    response_data <= read_value;
  end

  // write CONTROL and BATCHES
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      instance_id <= 4'd0;
      batches <= '0;
    end else if (write_allowed && word == CONTROL) begin
      enable <= request_data[0];
      instance_id <= request_data[7:4];
    end else if (write_allowed && word == BATCHES) begin
      batches <= request_data[BATCHES_BITS-1:0];
    end
  end

  // write NINV
  modinv_clock_gate u_ninv_gate (
    .clk         (clk),
    .enable      (write_allowed && word == NINV),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (ninv_clk)
  );

  always_ff @(posedge ninv_clk) begin
    if (reset) begin
      ninv <= 32'd0;
    end else begin
      ninv <= request_data;
    end
  end

  // write the modulus words
  for (genvar index = 0; index < MOD_WORDS; index++) begin : g_modulus
    logic        word_clk;
    logic [31:0] word_value;

    modinv_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_allowed && modulus_select && modulus_index == 4'(index)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        word_value <= 32'd0;
      end else begin
        word_value <= request_data;
      end
    end

    assign modulus_words[index] = word_value;
    assign modulus[32*index +: 32] = word_value;
  end

  // count committed results
  modinv_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (result_commit),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (reset) begin
      jobs_done <= 32'd0;
    end else begin
      jobs_done <= jobs_done + 32'd1;
    end
  end

  modinv_clock_gate u_failed_gate (
    .clk         (clk),
    .enable      (result_commit && result_status != STATUS_OK),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (failed_clk)
  );

  always_ff @(posedge failed_clk) begin
    if (reset) begin
      jobs_failed <= 32'd0;
    end else begin
      jobs_failed <= jobs_failed + 32'd1;
    end
  end

endmodule
