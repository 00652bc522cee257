// Correlator channel bank: four band partitions and the hub
module naryn_corr (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // Samples
  input  logic         clk_smp0,
  input  logic         clk_smp1,
  input  logic         clk_smp2,
  input  logic         clk_smp3,
  input  logic         rst_smp0_n,
  input  logic         rst_smp1_n,
  input  logic         rst_smp2_n,
  input  logic         rst_smp3_n,
  input  logic [7:0]   smp0_data,
  input  logic [7:0]   smp1_data,
  input  logic [7:0]   smp2_data,
  input  logic [7:0]   smp3_data,

  // Epoch strobe
  input  logic         epoch,

  // Dump stream
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [127:0] dump_data,

  // Host
  input  logic [19:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [19:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

endmodule
