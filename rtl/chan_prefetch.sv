// Channel prefetch.
// Reads a channel's dynamic state, accumulators and static half from the two
// channel macros, looks up its signal type, and fetches its two code words when
// the type is a memory code. The result is held here and drives the datapath's
// load inputs; a pending rate offset for the channel is added at switch-in.
// In the idle part the state register also holds the entry of a host command.
module chan_prefetch (
  input  logic                clk,
  input  logic                rst_n,

  // Control
  input  logic                start,
  input  logic [5:0]          start_channel,
  input  logic                invalidate,
  input  logic                offset_low,
  input  logic                offset_high,
  input  logic                entry_capture,
  input  logic                entry_from_accum,
  output logic                busy,
  output logic                valid,

  // Macro reads
  output logic                state_read,
  output logic                accum_read,
  output logic [5:0]          read_addr,
  input  logic [255:0]        state_rdata,
  input  logic [255:0]        accum_rdata,

  // Signal types
  input  logic [3:0][31:0]    signal_word0,
  input  logic [3:0][27:0]    signal_word1,
  input  logic [3:0][19:0]    signal_code_len,

  // Rate offset
  input  logic                offset_pending,
  input  logic [5:0]          offset_channel,
  input  logic [31:0]         code_offset,
  input  logic [31:0]         carrier_offset,
  output logic                offset_taken,

  // Code words
  output logic                fetch_start,
  output logic                fetch_memory_code,
  output logic [11:0]         fetch_addr,
  input  logic                fetch_done,

  // Prepared channel
  output logic [5:0]          channel,
  output logic [255:0]        state,
  output logic [239:0]        accum,
  output logic [127:0]        static_half,
  output logic [26:0]         taps_a,
  output logic [26:0]         taps_b,
  output logic                b_on,
  output logic [19:0]         code_len,
  output logic                memory_code,
  output logic                boc,
  output logic [2:0]          strobe_k
);

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_DYNAMIC = 3'd1;
  localparam logic [2:0] STEP_STATIC = 3'd2;
  localparam logic [2:0] STEP_TYPE = 3'd3;
  localparam logic [2:0] STEP_START_CHIP = 3'd4;
  localparam logic [2:0] STEP_WORD = 3'd5;
  localparam logic [2:0] STEP_FETCH = 3'd6;
  localparam logic [2:0] STEP_WAIT = 3'd7;

  logic [2:0]   step;
  logic [1:0]   signal_type;
  logic [20:0]  chip_back;
  logic [11:0]  word_offset;
  logic [255:0] static_entry;
  logic [19:0]  start_chip;
  logic         offset_take;
  logic         carrier_carry;
  logic         code_carry;
  logic [16:0]  carrier_low;
  logic [16:0]  code_low;

  assign busy = (step != STEP_IDLE);

  // Dynamic entry ch, then static entry 48 + ch/2 of the macro that holds it
  assign state_read = (step == STEP_DYNAMIC) | ((step == STEP_STATIC) & ~channel[5]);
  assign accum_read = (step == STEP_DYNAMIC) | ((step == STEP_STATIC) & channel[5]);
  assign read_addr = (step == STEP_DYNAMIC) ? channel : {2'b11, channel[4:1]};

  assign static_entry = channel[5] ? accum_rdata : state_rdata;
  assign signal_type = static_half[2:1];

  // First fetched word holds chip (c - 2) mod code_len
  assign start_chip = chip_back[20] ? chip_back[19:0] + code_len : chip_back[19:0];

  assign fetch_start = (step == STEP_FETCH);
  assign fetch_memory_code = memory_code;
  assign fetch_addr = static_half[28:17] + word_offset;

  // Rate offsets are added in two 16-bit halves over the last two switch
  // cycles before the load. The decision is taken with the low half, and
  // pending clears with the high half, so the offsets cannot change between.
  assign carrier_low = {1'b0, state[47:32]} + {1'b0, carrier_offset[15:0]};
  assign code_low = {1'b0, state[111:96]} + {1'b0, code_offset[15:0]};
  assign offset_taken = offset_high & offset_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      valid <= 1'b0;
      channel <= '0;
      state <= '0;
      accum <= '0;
      static_half <= '0;
      taps_a <= '0;
      taps_b <= '0;
      b_on <= 1'b0;
      code_len <= '0;
      memory_code <= 1'b0;
      boc <= 1'b0;
      strobe_k <= '0;
      chip_back <= '0;
      word_offset <= '0;
      offset_take <= 1'b0;
      carrier_carry <= 1'b0;
      code_carry <= 1'b0;
    end else begin
      if (invalidate) begin
        valid <= 1'b0;
      end

      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_DYNAMIC;
            channel <= start_channel;
            valid <= 1'b0;
          end
        end
        STEP_DYNAMIC: begin
          step <= STEP_STATIC;
        end
        STEP_STATIC: begin
          state <= state_rdata;
          accum <= accum_rdata[239:0];
          step <= STEP_TYPE;
        end
        STEP_TYPE: begin
          static_half <= channel[0] ? static_entry[255:128] : static_entry[127:0];
          step <= STEP_START_CHIP;
        end
        STEP_START_CHIP: begin
          taps_a <= signal_word0[signal_type][26:0];
          memory_code <= signal_word0[signal_type][27];
          boc <= signal_word0[signal_type][28];
          strobe_k <= signal_word0[signal_type][31:29];
          taps_b <= signal_word1[signal_type][26:0];
          b_on <= signal_word1[signal_type][27];
          code_len <= signal_code_len[signal_type];
          chip_back <= {1'b0, state[211:192]} - 21'd2;
          step <= STEP_WORD;
        end
        STEP_WORD: begin
          word_offset <= 12'(start_chip >> 6);
          step <= STEP_FETCH;
        end
        STEP_FETCH: begin
          step <= STEP_WAIT;
        end
        default: begin
          if (fetch_done) begin
            step <= STEP_IDLE;
            valid <= ~invalidate;
          end
        end
      endcase

      // Host entry for a read-modify-write
      if (entry_capture) begin
        state <= entry_from_accum ? accum_rdata : state_rdata;
      end

      // Rate offsets
      if (offset_low) begin
        offset_take <= offset_pending & (offset_channel == channel);
        if (offset_pending && offset_channel == channel) begin
          state[47:32] <= carrier_low[15:0];
          state[111:96] <= code_low[15:0];
          carrier_carry <= carrier_low[16];
          code_carry <= code_low[16];
        end
      end
      if (offset_taken) begin
        state[63:48] <= state[63:48] + carrier_offset[31:16] + {15'd0, carrier_carry};
        state[127:112] <= state[127:112] + code_offset[31:16] + {15'd0, code_carry};
      end
    end
  end

endmodule
