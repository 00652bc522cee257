// One band's correlator partition
module corr_band #(
  parameter int LANES = 8,
  parameter int CHANNELS = 6 * LANES
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  // Samples
  input  logic [7:0]  smp_data,

  // Epoch number
  input  logic [7:0]  epoch,

  // Code fetch
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [11:0] fetch_req_addr,
  input  logic        fetch_rsp_valid,
  input  logic [63:0] fetch_rsp_data,

  // Results
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  // Host commands
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [10:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_rsp_valid,
  output logic [31:0] cmd_rsp_rdata,
  output logic        cmd_rsp_err,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

endmodule
