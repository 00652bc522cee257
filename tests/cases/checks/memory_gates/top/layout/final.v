module memtop (clk_core, clk_smp, rd_en, wr_en, scan_en, dout0, dout1);
  input clk_core;
  input clk_smp;
  input rd_en;
  input wr_en;
  input scan_en;
  output dout0;
  output dout1;
  membank u_band0 (.clk_core(clk_core), .clk_smp(clk_smp), .rd_en(rd_en), .wr_en(wr_en), .scan_en(scan_en), .dout(dout0));
  membank u_band1 (.clk_core(clk_core), .clk_smp(clk_smp), .rd_en(rd_en), .wr_en(wr_en), .scan_en(scan_en), .dout(dout1));
endmodule
