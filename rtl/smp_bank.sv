// Sample bank: one 128x64 register file, written in clk_smp and read in clk_core
module smp_bank (
  input  logic        clk_smp,
  input  logic        clk_core,
  input  logic        test_enable,

  // Write port
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,

  // Read port, data one clk_core cycle after rd_en
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Each port is clocked only on the edges that it is enabled for.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk         (clk_smp),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_regfile (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
