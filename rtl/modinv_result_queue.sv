// Result queue

module modinv_result_queue
  import modinv_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      ready,
  input  logic                      test_enable,

  // engine
  output logic                      result_reserve_ready,
  input  logic                      result_reserve,
  input  logic                      result_write_enable,
  input  logic [JOB_WORD_BITS-1:0]  result_write_word,
  input  logic [FLIT_DATA_BITS-1:0] result_write_data,
  input  logic                      result_commit,

  // ring stop
  output logic                      inject_valid,
  output logic [FLIT_DATA_BITS-1:0] inject_data,
  output logic                      inject_first,
  output logic                      inject_last,
  input  logic                      inject_take,

  output logic [4:0]                result_count
);

  localparam logic [6:0] LAST_BASE = 7'((QUEUE_ENTRIES - 1) * PACKET_FLITS);
  localparam logic [6:0] LAST_ADDRESS = 7'(QUEUE_ENTRIES * PACKET_FLITS - 1);
  localparam logic [6:0] ENTRY_WORDS = 7'(PACKET_FLITS);
  localparam logic [2:0] LAST_WORD = 3'(PACKET_FLITS - 1);

  // Four words cover the two-cycle read latency and the cycle in which the
  // ring stop takes a word, so a packet streams out one flit a cycle.
  localparam int PREFETCH_WORDS = 4;
  localparam int PREFETCH_BITS = FLIT_DATA_BITS + 2;

  logic [6:0]                fill_base;
  logic [4:0]                occupied;
  logic [4:0]                committed;
  logic [4:0]                pending;

  logic                      write_enable_q;
  logic [6:0]                write_address_q;
  logic [FLIT_DATA_BITS-1:0] write_data_q;
  logic                      write_clk;

  logic                      issue;
  logic                      free_entry;
  logic [6:0]                read_address;
  logic [2:0]                read_word;
  logic [2:0]                outstanding;
  logic [FLIT_DATA_BITS-1:0] read_data;
  logic [1:0]                issue_valid_q;
  logic [1:0]                issue_first_q;
  logic [1:0]                issue_last_q;

  logic [PREFETCH_BITS-1:0]  prefetch [PREFETCH_WORDS];
  logic [1:0]                prefetch_write_pointer;
  logic [1:0]                prefetch_read_pointer;
  logic [2:0]                prefetch_count;
  logic                      prefetch_write;

  assign result_reserve_ready = occupied != 5'(QUEUE_ENTRIES);
  assign result_count = pending;

  // track reserved, committed and unsent entries
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_base <= 7'd0;
      occupied <= 5'd0;
      committed <= 5'd0;
      pending <= 5'd0;
      write_enable_q <= 1'b0;
    end else begin
      if (result_commit) begin
        fill_base <= fill_base == LAST_BASE ? 7'd0 : fill_base + ENTRY_WORDS;
      end
      occupied <= occupied + 5'(result_reserve) - 5'(free_entry);
      committed <= committed + 5'(result_commit) - 5'(free_entry);
      pending <= pending + 5'(result_commit) - 5'(inject_take && inject_last);
      write_enable_q <= result_write_enable;
    end
  end

  // register the write port
  modinv_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (result_write_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= fill_base + 7'(result_write_word);
    write_data_q <= result_write_data;
  end

  // read committed words ahead of the ring stop
  assign issue = committed != 5'd0 && outstanding != 3'(PREFETCH_WORDS);
  assign free_entry = issue && read_word == LAST_WORD;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address <= 7'd0;
      read_word <= 3'd0;
      outstanding <= 3'd0;
      issue_valid_q <= 2'b00;
    end else begin
      if (issue) begin
        read_address <= read_address == LAST_ADDRESS ? 7'd0 : read_address + 7'd1;
        read_word <= read_word == LAST_WORD ? 3'd0 : read_word + 3'd1;
      end
      outstanding <= outstanding + 3'(issue) - 3'(inject_take);
      issue_valid_q <= {issue_valid_q[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    issue_first_q <= {issue_first_q[0], read_word == 3'd0};
    issue_last_q <= {issue_last_q[0], read_word == LAST_WORD};
  end

  // Committed words are read and only reserved entries are written, so no
  // word is read and written in one cycle. Both ports wait for the ready
  // level, because the registers behind them start from any value until the
  // reset arrives.
  modinv_sram_128x64 u_result_mem (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (issue && ready),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable_q && ready),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  // catch the read data two cycles after the issue
  assign prefetch_write = issue_valid_q[1];

  for (genvar entry = 0; entry < PREFETCH_WORDS; entry++) begin : g_prefetch
    logic                     entry_clk;
    logic [PREFETCH_BITS-1:0] entry_word;

    modinv_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefetch_write && prefetch_write_pointer == 2'(entry)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {issue_first_q[1], issue_last_q[1], read_data};
    end

    assign prefetch[entry] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_write_pointer <= 2'd0;
      prefetch_read_pointer <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      if (prefetch_write) begin
        prefetch_write_pointer <= prefetch_write_pointer + 2'd1;
      end
      if (inject_take) begin
        prefetch_read_pointer <= prefetch_read_pointer + 2'd1;
      end
      prefetch_count <= prefetch_count + 3'(prefetch_write) - 3'(inject_take);
    end
  end

  assign inject_valid = prefetch_count != 3'd0;
  assign inject_first = prefetch[prefetch_read_pointer][PREFETCH_BITS-1];
  assign inject_last = prefetch[prefetch_read_pointer][PREFETCH_BITS-2];
  assign inject_data = prefetch[prefetch_read_pointer][FLIT_DATA_BITS-1:0];

endmodule
