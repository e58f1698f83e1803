// Simulation model of fakeregfile_128x64, written from its LEF pins

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // read the addressed word on the clock edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word being written returns undefined data in the macro
  always_ff @(posedge rclk) begin
    assert (!(ren_in && wen_in && raddr_in == waddr_in))
      else $error("fakeregfile_128x64: read and write of word %0d in one cycle", raddr_in);
  end

endmodule
