// Correlation pipeline of one channel slot
module chan_datapath #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // Context load
  input  logic         ld,
  input  logic [5:0]   ld_channel,
  input  logic [255:0] ld_state,
  input  logic [239:0] ld_accum,
  input  logic [127:0] ld_static,
  input  logic [26:0]  ld_taps_a,
  input  logic [26:0]  ld_taps_b,
  input  logic         ld_b_on,
  input  logic [19:0]  ld_code_len,
  input  logic         ld_mem_code,
  input  logic         ld_boc,
  input  logic [2:0]   ld_strobe_k,
  input  logic [127:0] ld_code,

  // Correlation cycles
  input  logic         run,
  input  logic [63:0]  bank_rdata,

  // Measurement epoch of this block
  input  logic         ep_valid,
  input  logic [9:0]   ep_index,
  input  logic [7:0]   ep_number,

  // Context out
  output logic         done,
  output logic [255:0] done_state,
  output logic [239:0] done_accum,

  // Dump
  output logic         dump_valid,
  output logic [5:0]   dump_channel,
  output logic [15:0]  dump_period,
  output logic [239:0] dump_accum,

  // Epoch record
  output logic         ep_rec_valid,
  output logic [5:0]   ep_rec_channel,
  output logic [7:0]   ep_rec_epoch,
  output logic [15:0]  ep_rec_period,
  output logic [19:0]  ep_rec_chip,
  output logic [31:0]  ep_rec_frac,
  output logic [31:0]  ep_rec_phase
);

endmodule
