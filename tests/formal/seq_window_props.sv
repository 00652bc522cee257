module seq_window_props (
  input logic         clk,
  input logic         rst_n,
  input logic         band_rst_n,
  input logic         nearly_full,
  input logic         ready_edge,
  input logic         ready_pending,
  input logic [255:0] entry,
  input logic         prefetch_busy,
  input logic         prefetch_valid,
  input logic         prefetch_state_read,
  input logic         prefetch_accum_read,
  input logic [5:0]   prefetch_read_addr,
  input logic         done,
  input logic [255:0] done_state,
  input logic [239:0] done_accum,
  input logic         host_req,
  input logic         host_write,
  input logic [1:0]   host_target,
  input logic [5:0]   host_channel,
  input logic [2:0]   host_word,
  input logic [31:0]  host_wdata
);
  logic block_start, bank_release, prefetch_start, prefetch_invalidate, offset_low, offset_high;
  logic entry_capture, entry_from_accum, state_ce, state_we, accum_ce, accum_we, ld, run;
  logic [5:0] prefetch_channel, state_addr, accum_addr;
  logic [255:0] state_wdata, accum_wdata;
  logic [6:0] bank_addr;
  logic host_done, stall, busy_valid, switch_valid, block_done;
  logic [31:0] host_rdata;
  logic [12:0] busy_cycles;
  logic [3:0] switch_cycles;

  chan_sequencer dut (.*);

  // Cycles since the last run of a slot
  logic [3:0] since = 4'd15;
  always_ff @(posedge clk) begin
    if (dut.last_run && rst_n) since <= 4'd1;
    else if (since != 4'd15) since <= since + 4'd1;
  end

  // Every slot starts the cycle after a load, so the datapath's run count
  // and the sequencer's stay in step.
  logic ld_q = 1'b0, run_q = 1'b0;
  always_ff @(posedge clk) begin
    ld_q <= ld;
    run_q <= run;
  end

  // Reset in the first cycle
  logic init = 1'b1;
  always_ff @(posedge clk) init <= 1'b0;

  always_comb begin
    if (init) assume (!rst_n);
  end

  // No load and no run from the cycle after a slot's last run to the
  // write-back six cycles later, so the final_* capture in chan_datapath
  // sees the loops as they stand in that whole window.
  always_comb if (!init) begin
    if (run && !run_q) assert (ld_q && dut.run_index == '0);
    if (since >= 4'd1 && since <= 4'd7) begin
      assert (!ld);
      assert (!run);
    end
    if (dut.phase == 3'd5) assert (dut.switch_count >= 4'd1 && dut.switch_count <= 4'd8);
    if (dut.phase == 3'd5 && since <= 4'd7) assert (dut.switch_count == since[3:0] || dut.switch_count < since);
  end
endmodule
