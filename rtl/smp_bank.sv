// Sample bank: one 128x64 register file, written in clk_smp and read in clk_core
module smp_bank (
  input  logic        clk_smp,
  input  logic        clk_core,

  // Write port
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,

  // Read port, data one clk_core cycle after rd_en
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  fakeregfile_128x64 u_regfile (
    .wclk      (clk_smp),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk_core),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
