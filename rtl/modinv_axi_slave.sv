// AXI4-Lite slave

module modinv_axi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // AXI4-Lite
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // register file handshake
  input  logic        ready,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic        request_strobe_full,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_ACKNOWLEDGE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   prefer_read;
  logic   start_write;
  logic   start_read;
  logic   can_start;
  logic   accept;
  logic   answer;
  logic   request_clk;
  logic   read_clk;

  // Start only after the previous acknowledge has fallen, because a fabric
  // reset can leave it high.
  assign can_start = ready && !acknowledge;
  assign start_write = axi_awvalid && axi_wvalid && !(axi_arvalid && prefer_read);
  assign start_read = axi_arvalid && !start_write;

  assign accept = state == WRITE_ACCEPT || state == READ_ACCEPT;
  assign answer = state == WAIT_ACKNOWLEDGE && (acknowledge || !ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      prefer_read <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (can_start && start_write) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            prefer_read <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (can_start && start_read) begin
            axi_arready <= 1'b1;
            prefer_read <= 1'b0;
            state <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          if (ready) begin
            request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end else begin
            axi_bvalid <= 1'b1;
            axi_bresp <= SLVERR;
            state <= WRITE_RESPONSE;
          end
        end
        READ_ACCEPT: begin
          axi_arready <= 1'b0;
          if (ready) begin
            request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end else begin
            axi_rvalid <= 1'b1;
            axi_rresp <= SLVERR;
            state <= READ_RESPONSE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          // drop the request and fail the access when the core enters reset
          if (answer) begin
            request <= 1'b0;
          end
          if (answer && request_write) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= ready && !response_error ? OKAY : SLVERR;
            state <= WRITE_RESPONSE;
          end else if (answer) begin
            axi_rvalid <= 1'b1;
            axi_rresp <= ready && !response_error ? OKAY : SLVERR;
            state <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold address and data for the register file
  modinv_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= state == WRITE_ACCEPT;
    request_address <= state == WRITE_ACCEPT ? axi_awaddr : axi_araddr;
    request_data <= axi_wdata;
    request_strobe_full <= axi_wstrb == 4'b1111;
  end

  // load the read data
  modinv_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == READ_ACCEPT || (answer && !request_write)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= state == WAIT_ACKNOWLEDGE && ready ? response_data : 32'd0;
  end

endmodule
