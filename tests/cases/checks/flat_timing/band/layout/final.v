module tiny (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire a0;
 wire a1;
 wire a2;
 wire clknet_0_clk;
 wire clknet_1_0__leaf_clk;
 wire clknet_1_1__leaf_clk;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_R clkbuf_1_0__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_0__leaf_clk));
 BUFx4_ASAP7_75t_R clkbuf_1_1__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_1__leaf_clk));
 NAND2xp5_ASAP7_75t_R g0 (.A(a1),
    .B(net7),
    .Y(a2));
 HB4xp67_ASAP7_75t_R hold1 (.A(net9),
    .Y(net1));
 HB4xp67_ASAP7_75t_R hold2 (.A(n2),
    .Y(net2));
 HB4xp67_ASAP7_75t_R hold3 (.A(n4),
    .Y(net3));
 HB4xp67_ASAP7_75t_R hold4 (.A(n5),
    .Y(net4));
 HB4xp67_ASAP7_75t_R hold5 (.A(n6),
    .Y(net5));
 HB4xp67_ASAP7_75t_R hold6 (.A(n0),
    .Y(net6));
 HB4xp67_ASAP7_75t_R hold7 (.A(n1),
    .Y(net7));
 HB4xp67_ASAP7_75t_R hold8 (.A(n3),
    .Y(net8));
 HB4xp67_ASAP7_75t_R hold9 (.A(din),
    .Y(net9));
 INVx2_ASAP7_75t_SL i0 (.A(net8),
    .Y(a0));
 INVx2_ASAP7_75t_SL i1 (.A(a0),
    .Y(a1));
 BUFx2_ASAP7_75t_R o0 (.A(n7),
    .Y(dout));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(clknet_1_0__leaf_clk),
    .D(net1),
    .QN(n0));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clknet_1_0__leaf_clk),
    .D(net6),
    .QN(n1));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(clknet_1_0__leaf_clk),
    .D(net7),
    .QN(n2));
 DFFHQNx1_ASAP7_75t_R r3 (.CLK(clknet_1_1__leaf_clk),
    .D(net2),
    .QN(n3));
 DFFHQNx1_ASAP7_75t_R r4 (.CLK(clknet_1_0__leaf_clk),
    .D(a2),
    .QN(n4));
 DFFHQNx1_ASAP7_75t_R r5 (.CLK(clknet_1_1__leaf_clk),
    .D(net3),
    .QN(n5));
 DFFHQNx1_ASAP7_75t_R r6 (.CLK(clknet_1_1__leaf_clk),
    .D(net4),
    .QN(n6));
 DFFHQNx1_ASAP7_75t_R r7 (.CLK(clknet_1_1__leaf_clk),
    .D(net5),
    .QN(n7));
endmodule
