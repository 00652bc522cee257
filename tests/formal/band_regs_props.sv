// Formal properties of band_regs around the PERF clear
module band_regs_props (
  input logic        clk,
  input logic        rst_n,
  input logic        access,
  input logic        write,
  input logic [4:0]  addr,
  input logic [31:0] wdata,
  input logic        overrun,
  input logic        stall,
  input logic        epoch_skip,
  input logic        busy_valid,
  input logic [12:0] busy_cycles,
  input logic        switch_valid,
  input logic [3:0]  switch_cycles,
  input logic        block_done,
  input logic        offset_taken
);

  localparam int CHANNELS = 48;

  logic [31:0]      rdata;
  logic             err;
  logic [3:0][31:0] signal_word0;
  logic [3:0][27:0] signal_word1;
  logic [3:0][19:0] signal_code_len;
  logic             offset_pending;
  logic [5:0]       offset_channel;
  logic [31:0]      code_offset;
  logic [31:0]      carrier_offset;

  band_regs #(.CHANNELS(CHANNELS)) dut (.*);

  // Address decode
  logic       is_signal;
  logic [2:0] index;
  logic       perf_word;
  logic       perf_write;

  assign is_signal = ~addr[4];
  assign index = addr[2:0];
  assign perf_word = !is_signal && index == 3'd1;
  assign perf_write = access && write && perf_word;

  // Release 1.2 error decode
  logic offset_locked;
  logic err_previous;

  assign offset_locked = offset_pending | (wdata[5:0] >= 6'(CHANNELS));

  always_comb begin
    err_previous = 1'b0;
    if (!is_signal) begin
      case (index)
        3'd1, 3'd5: err_previous = write;
        3'd2: err_previous = write & offset_locked;
        3'd3, 3'd4: err_previous = write & offset_pending;
        default: err_previous = 1'b0;
      endcase
    end
  end

  // Error response
  // The block decodes err without access, so PERF is held to OKAY on any
  // cycle that addresses it, not only on a host write.
  always_comb begin
    if (perf_word) begin
      err_perf: assert (!err);
    end else begin
      err_other: assert (err == err_previous);
    end
  end

  // Performance figures
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (past_valid && $past(rst_n)) begin
      if ($past(perf_write)) begin
        perf_clear: assert (dut.busy_max == '0 && dut.switch_max == '0);
      end else begin
        busy_update: assert (dut.busy_max ==
          (($past(busy_valid) && $past(busy_cycles) > $past(dut.busy_max)) ?
            $past(busy_cycles) : $past(dut.busy_max)));
        switch_update: assert (dut.switch_max ==
          (($past(switch_valid) && $past(switch_cycles) > $past(dut.switch_max)) ?
            $past(switch_cycles) : $past(dut.switch_max)));
      end
    end
  end

endmodule
