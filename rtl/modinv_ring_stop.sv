// Ring stop

module modinv_ring_stop
  import modinv_pkg::*;
#(
  parameter bit INJECT = 1'b0
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      port_reset,
  input  logic                      test_enable,
  input  logic [3:0]                instance_id,

  // west link
  input  logic                      in_valid,
  input  logic [FLIT_BITS-1:0]      in_flit,
  output logic                      in_credit,

  // east link
  output logic                      out_valid,
  output logic [FLIT_BITS-1:0]      out_flit,
  input  logic                      out_credit,

  // job queue
  output logic                      eject_valid,
  output logic [FLIT_DATA_BITS-1:0] eject_data,
  output logic                      eject_last,
  input  logic                      eject_room,

  // result queue
  input  logic                      inject_valid,
  input  logic [FLIT_DATA_BITS-1:0] inject_data,
  input  logic                      inject_first,
  input  logic                      inject_last,
  output logic                      inject_take
);

  localparam int BUFFER_FLITS = RING_CREDITS;
  localparam int HEAD_BIT = FLIT_DATA_BITS + TAG_HEAD;
  localparam int TAIL_BIT = FLIT_DATA_BITS + TAG_TAIL;

  // The units leave reset at edge R + 5, where R is the first edge that
  // samples core_rst_n high, so counts 3 to 6 place the initial credits
  // after edges R + 8 to R + 11.
  localparam logic [2:0] GRANT_FIRST = 3'd3;
  localparam logic [2:0] GRANT_DONE = 3'd7;

  logic                 in_valid_q;
  logic [FLIT_BITS-1:0] in_flit_q;
  logic                 credit_q;

  logic [FLIT_BITS-1:0] buffer [BUFFER_FLITS];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           buffer_count;
  logic                 buffer_empty;
  logic                 buffer_write;
  logic                 buffer_read;

  logic                 front_valid;
  logic [FLIT_BITS-1:0] front_flit;
  logic                 front_tail;
  logic                 front_leaves;

  logic [2:0]           credits;
  logic                 credit_available;
  logic                 send_pass;
  logic                 send_local;
  logic                 send;
  logic [FLIT_BITS-1:0] local_flit;
  logic                 out_clk;

  logic [2:0]           grant_count;
  logic                 grant;
  logic                 credit_owed;

  // register the link inputs at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_flit_q <= in_flit;
  end

  // take the oldest flit, from the buffer or straight from the input
  assign buffer_empty = buffer_count == 3'd0;
  assign front_valid = in_valid_q || !buffer_empty;
  assign front_flit = buffer_empty ? in_flit_q : buffer[read_pointer];
  assign front_tail = front_flit[TAIL_BIT];

  // hold the flits that cannot leave at once
  assign buffer_write = in_valid_q && !(buffer_empty && front_leaves);
  assign buffer_read = !buffer_empty && front_leaves;

  for (genvar entry = 0; entry < BUFFER_FLITS; entry++) begin : g_buffer
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] entry_flit;

    modinv_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write && write_pointer == 2'(entry)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flit <= in_flit_q;
    end

    assign buffer[entry] = entry_flit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_write) - 3'(buffer_read);
    end
  end

  // count the credits held for the east neighbour
  assign credit_available = credits != 3'd0 || credit_q;
  assign send = send_pass || send_local;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'd0;
    end else begin
      credits <= credits + 3'(credit_q) - 3'(send);
    end
  end

  // count out the initial credits after the release
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count <= 3'd0;
    end else if (grant_count != GRANT_DONE) begin
      grant_count <= grant_count + 3'd1;
    end
  end

  assign grant = grant_count >= GRANT_FIRST && grant_count != GRANT_DONE;

  // A sender can spend the first initial credit at once, so its flit leaves
  // the buffer together with the last grant. Return that credit a cycle late.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_owed <= 1'b0;
    end else begin
      credit_owed <= (grant && front_leaves) || (credit_owed && (grant || front_leaves));
    end
  end

  // drive the pins from registers
  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= send;
      in_credit <= front_leaves || grant || credit_owed;
    end
  end

  modinv_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= send_local ? local_flit : front_flit;
  end

  if (!INJECT) begin : g_eject
    logic front_head;
    logic ejecting;
    logic front_local;
    logic eject;

    // decide at the header, and let the rest of the packet follow
    assign front_head = front_flit[HEAD_BIT];
    assign front_local = front_head
                      && front_flit[FLIT_DATA_BITS+5:FLIT_DATA_BITS+4] == KIND_JOB
                      && front_flit[FLIT_DATA_BITS+3:FLIT_DATA_BITS] == instance_id;
    assign eject = front_valid && (ejecting || (front_local && eject_room));
    assign send_pass = front_valid && !ejecting && !front_local && credit_available;
    assign send_local = 1'b0;
    assign front_leaves = eject || send_pass;

    always_ff @(posedge clk) begin
      if (reset) begin
        ejecting <= 1'b0;
      end else if (eject) begin
        ejecting <= !front_tail;
      end
    end

    assign eject_valid = eject;
    assign eject_data = front_flit[FLIT_DATA_BITS-1:0];
    assign eject_last = front_tail;
    assign inject_take = 1'b0;
    assign local_flit = '0;
  end else begin : g_inject
    logic       passing;
    logic       injecting;
    logic       last_local;
    logic       boundary;
    logic       local_ready;
    logic       choose_local;
    logic [3:0] packet_instance;

    // alternate between passing and local packets at packet boundaries
    assign boundary = !passing && !injecting;
    assign local_ready = inject_valid && inject_first;
    assign choose_local = local_ready && (!front_valid || !last_local);
    assign send_local = credit_available && inject_valid && (injecting || (boundary && choose_local));
    assign send_pass = credit_available && front_valid && (passing || (boundary && !choose_local));
    assign front_leaves = send_pass;

    always_ff @(posedge clk) begin
      if (reset) begin
        passing <= 1'b0;
        injecting <= 1'b0;
        last_local <= 1'b0;
      end else begin
        if (send_pass) begin
          passing <= !front_tail;
        end
        if (send_local) begin
          injecting <= !inject_last;
        end
        if (boundary && send_local) begin
          last_local <= 1'b1;
        end else if (boundary && send_pass) begin
          last_local <= 1'b0;
        end
      end
    end

    // keep the instance of the header for the whole packet
    always_ff @(posedge clk) begin
      if (boundary && send_local) begin
        packet_instance <= instance_id;
      end
    end

    assign local_flit = {inject_first, inject_last, KIND_RESULT, injecting ? packet_instance : instance_id, inject_data};
    assign inject_take = send_local;
    assign eject_valid = 1'b0;
    assign eject_data = '0;
    assign eject_last = 1'b0;
  end

endmodule
