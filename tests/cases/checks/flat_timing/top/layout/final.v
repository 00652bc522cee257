module tinytop (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire mid0, mid1;
  tiny u_band0 (.clk(clk), .din(din), .dout(mid0));
  BUFx2_ASAP7_75t_R b0 (.A(mid0), .Y(mid1));
  tiny u_band1 (.clk(clk), .din(mid1), .dout(dout));
endmodule
