// Band registers: signal types, flags, performance figures, rate offsets
module band_regs #(
  parameter int CHANNELS = 48
) (
  input  logic            clk,
  input  logic            rst_n,

  // Host access, answered in the same cycle
  input  logic            access,
  input  logic            write,
  input  logic [4:0]      addr,
  input  logic [31:0]     wdata,
  output logic [31:0]     rdata,
  output logic            err,

  // Events
  input  logic            overrun,
  input  logic            stall,
  input  logic            epoch_skip,
  input  logic            busy_valid,
  input  logic [12:0]     busy_cycles,
  input  logic            switch_valid,
  input  logic [3:0]      switch_cycles,
  input  logic            block_done,

  // Signal types
  output logic [3:0][31:0] signal_word0,
  output logic [3:0][27:0] signal_word1,
  output logic [3:0][19:0] signal_code_len,

  // Rate offset
  output logic            offset_pending,
  output logic [5:0]      offset_channel,
  output logic [31:0]     code_offset,
  output logic [31:0]     carrier_offset,
  input  logic            offset_taken
);

  logic [2:0]  flags;
  logic [12:0] busy_max;
  logic [3:0]  switch_max;
  logic [31:0] blocks;
  logic        block_counted;
  logic        is_signal;
  logic [1:0]  signal_type;
  logic [2:0]  index;
  logic        offset_locked;
  logic        perf_clear;

  assign is_signal = ~addr[4];
  assign signal_type = addr[3:2];
  assign index = addr[2:0];
  assign offset_locked = offset_pending | (wdata[5:0] >= 6'(CHANNELS));

  // Read and error decode
  always_comb begin
    rdata = '0;
    err = 1'b0;
    if (is_signal) begin
      case (addr[1:0])
        2'd0: rdata = signal_word0[signal_type];
        2'd1: rdata = {4'd0, signal_word1[signal_type]};
        2'd2: rdata = {12'd0, signal_code_len[signal_type]};
        default: rdata = '0;
      endcase
    end else begin
      case (index)
        3'd0: rdata = {29'd0, flags};
        3'd1: begin
          rdata = {12'd0, switch_max, 3'd0, busy_max};
        end
        3'd2: begin
          rdata = {offset_pending, 25'd0, offset_channel};
          err = write & offset_locked;
        end
        3'd3: begin
          rdata = code_offset;
          err = write & offset_pending;
        end
        3'd4: begin
          rdata = carrier_offset;
          err = write & offset_pending;
        end
        3'd5: begin
          rdata = blocks;
          err = write;
        end
        default: rdata = '0;
      endcase
    end
  end

  // Signal types
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      signal_word0 <= '0;
      signal_word1 <= '0;
      signal_code_len <= '0;
    end else if (access && write && is_signal) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (signal_type == kind[1:0]) begin
          case (addr[1:0])
            2'd0: signal_word0[kind] <= wdata;
            2'd1: signal_word1[kind] <= wdata[27:0];
            2'd2: signal_code_len[kind] <= wdata[19:0];
            default: ;
          endcase
        end
      end
    end
  end

  // Flags, an event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      if (access && write && !is_signal && index == 3'd0) begin
        flags <= (flags & ~wdata[2:0]) | {epoch_skip, stall, overrun};
      end else begin
        flags <= flags | {epoch_skip, stall, overrun};
      end
    end
  end

  // Performance figures and block count. A write to PERF clears both figures
  // and wins over a figure that arrives in the same cycle.
  assign perf_clear = access & write & !is_signal & (index == 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_max <= '0;
      switch_max <= '0;
      blocks <= '0;
      block_counted <= 1'b0;
    end else begin
      if (perf_clear) begin
        busy_max <= '0;
        switch_max <= '0;
      end else begin
        if (busy_valid && busy_cycles > busy_max) begin
          busy_max <= busy_cycles;
        end
        if (switch_valid && switch_cycles > switch_max) begin
          switch_max <= switch_cycles;
        end
      end
      block_counted <= block_done;
      if (block_counted) begin
        blocks <= blocks + 32'd1;
      end
    end
  end

  // Rate offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_pending <= 1'b0;
      offset_channel <= '0;
      code_offset <= '0;
      carrier_offset <= '0;
    end else begin
      if (offset_taken) begin
        offset_pending <= 1'b0;
      end
      if (access && write && !is_signal && !err) begin
        case (index)
          3'd2: begin
            offset_channel <= wdata[5:0];
            offset_pending <= 1'b1;
          end
          3'd3: code_offset <= wdata;
          3'd4: carrier_offset <= wdata;
          default: ;
        endcase
      end
    end
  end

endmodule
