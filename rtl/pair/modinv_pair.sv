// Two abutted Tifton-MODINV instances

module modinv_pair
  import modinv_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 fabric_clk,
  input  logic                 core_rst_n,
  input  logic                 fabric_rst_n,

  // job ring, west edge of u_west and east edge of u_east
  input  logic                 job_in_valid,
  input  logic [FLIT_BITS-1:0] job_in_flit,
  output logic                 job_in_credit,
  output logic                 job_out_valid,
  output logic [FLIT_BITS-1:0] job_out_flit,
  input  logic                 job_out_credit,

  // result ring
  input  logic                 res_in_valid,
  input  logic [FLIT_BITS-1:0] res_in_flit,
  output logic                 res_in_credit,
  output logic                 res_out_valid,
  output logic [FLIT_BITS-1:0] res_out_flit,
  input  logic                 res_out_credit,

  // AXI4-Lite of u_west
  input  logic [11:0]          west_axi_awaddr,
  input  logic [2:0]           west_axi_awprot,
  input  logic                 west_axi_awvalid,
  output logic                 west_axi_awready,
  input  logic [31:0]          west_axi_wdata,
  input  logic [3:0]           west_axi_wstrb,
  input  logic                 west_axi_wvalid,
  output logic                 west_axi_wready,
  output logic [1:0]           west_axi_bresp,
  output logic                 west_axi_bvalid,
  input  logic                 west_axi_bready,
  input  logic [11:0]          west_axi_araddr,
  input  logic [2:0]           west_axi_arprot,
  input  logic                 west_axi_arvalid,
  output logic                 west_axi_arready,
  output logic [31:0]          west_axi_rdata,
  output logic [1:0]           west_axi_rresp,
  output logic                 west_axi_rvalid,
  input  logic                 west_axi_rready,

  // AXI4-Lite of u_east
  input  logic [11:0]          east_axi_awaddr,
  input  logic [2:0]           east_axi_awprot,
  input  logic                 east_axi_awvalid,
  output logic                 east_axi_awready,
  input  logic [31:0]          east_axi_wdata,
  input  logic [3:0]           east_axi_wstrb,
  input  logic                 east_axi_wvalid,
  output logic                 east_axi_wready,
  output logic [1:0]           east_axi_bresp,
  output logic                 east_axi_bvalid,
  input  logic                 east_axi_bready,
  input  logic [11:0]          east_axi_araddr,
  input  logic [2:0]           east_axi_arprot,
  input  logic                 east_axi_arvalid,
  output logic                 east_axi_arready,
  output logic [31:0]          east_axi_rdata,
  output logic [1:0]           east_axi_rresp,
  output logic                 east_axi_rvalid,
  input  logic                 east_axi_rready,

  // scan, chains 0 to 7 in u_west and 8 to 15 in u_east
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // ring links between the instances, joined by abutment
  logic                 job_link_valid;
  logic [FLIT_BITS-1:0] job_link_flit;
  logic                 job_link_credit;
  logic                 res_link_valid;
  logic [FLIT_BITS-1:0] res_link_flit;
  logic                 res_link_credit;

  modinv u_west (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .job_in_valid   (job_in_valid),
    .job_in_flit    (job_in_flit),
    .job_in_credit  (job_in_credit),
    .job_out_valid  (job_link_valid),
    .job_out_flit   (job_link_flit),
    .job_out_credit (job_link_credit),
    .res_in_valid   (res_in_valid),
    .res_in_flit    (res_in_flit),
    .res_in_credit  (res_in_credit),
    .res_out_valid  (res_link_valid),
    .res_out_flit   (res_link_flit),
    .res_out_credit (res_link_credit),
    .axi_awaddr     (west_axi_awaddr),
    .axi_awprot     (west_axi_awprot),
    .axi_awvalid    (west_axi_awvalid),
    .axi_awready    (west_axi_awready),
    .axi_wdata      (west_axi_wdata),
    .axi_wstrb      (west_axi_wstrb),
    .axi_wvalid     (west_axi_wvalid),
    .axi_wready     (west_axi_wready),
    .axi_bresp      (west_axi_bresp),
    .axi_bvalid     (west_axi_bvalid),
    .axi_bready     (west_axi_bready),
    .axi_araddr     (west_axi_araddr),
    .axi_arprot     (west_axi_arprot),
    .axi_arvalid    (west_axi_arvalid),
    .axi_arready    (west_axi_arready),
    .axi_rdata      (west_axi_rdata),
    .axi_rresp      (west_axi_rresp),
    .axi_rvalid     (west_axi_rvalid),
    .axi_rready     (west_axi_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  modinv u_east (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .job_in_valid   (job_link_valid),
    .job_in_flit    (job_link_flit),
    .job_in_credit  (job_link_credit),
    .job_out_valid  (job_out_valid),
    .job_out_flit   (job_out_flit),
    .job_out_credit (job_out_credit),
    .res_in_valid   (res_link_valid),
    .res_in_flit    (res_link_flit),
    .res_in_credit  (res_link_credit),
    .res_out_valid  (res_out_valid),
    .res_out_flit   (res_out_flit),
    .res_out_credit (res_out_credit),
    .axi_awaddr     (east_axi_awaddr),
    .axi_awprot     (east_axi_awprot),
    .axi_awvalid    (east_axi_awvalid),
    .axi_awready    (east_axi_awready),
    .axi_wdata      (east_axi_wdata),
    .axi_wstrb      (east_axi_wstrb),
    .axi_wvalid     (east_axi_wvalid),
    .axi_wready     (east_axi_wready),
    .axi_bresp      (east_axi_bresp),
    .axi_bvalid     (east_axi_bvalid),
    .axi_bready     (east_axi_bready),
    .axi_araddr     (east_axi_araddr),
    .axi_arprot     (east_axi_arprot),
    .axi_arvalid    (east_axi_arvalid),
    .axi_arready    (east_axi_arready),
    .axi_rdata      (east_axi_rdata),
    .axi_rresp      (east_axi_rresp),
    .axi_rvalid     (east_axi_rvalid),
    .axi_rready     (east_axi_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

endmodule
