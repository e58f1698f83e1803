// 128x64 register-file macro wrapper

module modinv_sram_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic        read_clk;
  logic        write_clk;
  logic [63:0] macro_read_data;

  // clock each port only in the cycles that use it
  modinv_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  modinv_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // whole-word writes only, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // register read data next to the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
