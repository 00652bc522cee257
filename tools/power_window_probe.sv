// Block and stream events of the workload run, printed for tools/power_window.sh
module power_window_band_probe (
  input logic clk_core,
  input logic rst_smp_n,
  input logic block_start,
  input logic block_done,
  input logic res_valid,
  input logic res_ready
);
  // Each sampled value is the one of the cycle that ends at this edge
  always @(posedge clk_core) begin
    if (block_start === 1'b1) $display("WINDOW block_start %m %0.3f", $realtime);
    if (block_done === 1'b1) $display("WINDOW block_done %m %0.3f", $realtime);
    if (res_valid === 1'b1 && res_ready === 1'b1) $display("WINDOW result %m %0.3f", $realtime);
  end

  always @(posedge rst_smp_n) $display("WINDOW stream_release %m %0.3f", $realtime);
endmodule

module power_window_top_probe (
  input logic clk_core,
  input logic dump_valid,
  input logic dump_ready
);
  always @(posedge clk_core) begin
    if (dump_valid === 1'b1 && dump_ready === 1'b1) $display("WINDOW dump %m %0.3f", $realtime);
  end

  final $display("WINDOW run_end %m %0.3f", $realtime);
endmodule

bind corr_band power_window_band_probe u_power_window (.*);
bind naryn_corr power_window_top_probe u_power_window (.*);
