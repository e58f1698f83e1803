// Job queue

module modinv_job_queue
  import modinv_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      ready,
  input  logic                      test_enable,

  // ring stop
  input  logic                      eject_valid,
  input  logic [FLIT_DATA_BITS-1:0] eject_data,
  input  logic                      eject_last,
  output logic                      eject_room,

  // engine
  output logic                      job_available,
  input  logic                      job_read_enable,
  input  logic [JOB_WORD_BITS-1:0]  job_read_word,
  output logic [FLIT_DATA_BITS-1:0] job_read_data,
  input  logic                      job_release,

  output logic [4:0]                job_count
);

  localparam logic [6:0] LAST_BASE = 7'((QUEUE_ENTRIES - 1) * PACKET_FLITS);
  localparam logic [6:0] ENTRY_WORDS = 7'(PACKET_FLITS);

  logic [6:0]                write_base;
  logic [2:0]                write_word;
  logic [6:0]                head_base;
  logic [4:0]                occupied;
  logic [4:0]                complete;

  logic                      write_enable_q;
  logic                      write_last_q;
  logic [6:0]                write_address_q;
  logic [FLIT_DATA_BITS-1:0] write_data_q;
  logic                      write_clk;

  // A header is taken only while no packet is being ejected, so counting
  // the entry at its tail is early enough for the next room check.
  assign eject_room = occupied != 5'(QUEUE_ENTRIES);
  assign job_available = complete != 5'd0;
  assign job_count = complete;

  // step through the words of the entry being filled
  always_ff @(posedge clk) begin
    if (reset) begin
      write_base <= 7'd0;
      write_word <= 3'd0;
      head_base <= 7'd0;
      occupied <= 5'd0;
      complete <= 5'd0;
      write_enable_q <= 1'b0;
      write_last_q <= 1'b0;
    end else begin
      if (eject_valid && eject_last) begin
        write_base <= write_base == LAST_BASE ? 7'd0 : write_base + ENTRY_WORDS;
        write_word <= 3'd0;
      end else if (eject_valid) begin
        write_word <= write_word + 3'd1;
      end
      if (job_release) begin
        head_base <= head_base == LAST_BASE ? 7'd0 : head_base + ENTRY_WORDS;
      end
      occupied <= occupied + 5'(eject_valid && eject_last) - 5'(job_release);
      complete <= complete + 5'(write_last_q) - 5'(job_release);
      write_enable_q <= eject_valid;
      write_last_q <= eject_valid && eject_last;
    end
  end

  // register the write port
  modinv_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (eject_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= write_base + 7'(write_word);
    write_data_q <= eject_data;
  end

  // Reads touch only whole jobs and writes only the entry being filled, so
  // no word is read and written in one cycle. Both ports wait for the ready
  // level, because the registers behind them start from any value until the
  // reset arrives.
  modinv_sram_128x64 u_job_mem (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (job_read_enable && ready),
    .read_address  (head_base + 7'(job_read_word)),
    .read_data     (job_read_data),
    .write_enable  (write_enable_q && ready),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

endmodule
