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
 wire q0;
 wire [63:0] word;

 BUFx4_ASAP7_75t_R clkbuf_core (.A(clk_core),
    .Y(core_leaf));
 fakeregfile_128x64 u_regfile (.rclk(core_leaf),
    .wclk(clk_smp),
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
