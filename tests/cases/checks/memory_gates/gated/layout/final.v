module membank (clk_core,
    clk_smp,
    rd_en,
    wr_en,
    scan_en,
    dout);
 input clk_core;
 input clk_smp;
 input rd_en;
 input wr_en;
 input scan_en;
 output dout;

 wire core_leaf;
 wire read_clk;
 wire write_gclk;
 wire write_clk;
 wire q0;
 wire [63:0] word;

 BUFx4_ASAP7_75t_R clkbuf_core (.A(clk_core),
    .Y(core_leaf));
 ICGx1_ASAP7_75t_R u_read_gate (.CLK(core_leaf),
    .ENA(rd_en),
    .SE(scan_en),
    .GCLK(read_clk));
 ICGx1_ASAP7_75t_R u_write_gate (.CLK(clk_smp),
    .ENA(wr_en),
    .SE(scan_en),
    .GCLK(write_gclk));
 BUFx2_ASAP7_75t_R skew_write (.A(write_gclk),
    .Y(write_clk));
 fakeregfile_128x64 u_regfile (.rclk(read_clk),
    .wclk(write_clk),
    .ren_in(rd_en),
    .wen_in(wr_en),
    .rdata_out(word));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(core_leaf),
    .D(word[0]),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(core_leaf),
    .D(q0),
    .QN(dout));
endmodule
