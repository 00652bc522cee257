// Channel sequencer.
// In the idle part it serves host commands on the channel macros one at a
// time. After the nearly-full mark it prepares channel 0 and waits for the
// bank; from the cycle the bank is seen ready, slot 0 runs at cycle 9 and every
// further slot follows after exactly 8 switch cycles. The next channel is
// prefetched during each slot, and a finished channel is written back as soon
// as the datapath returns it.
module chan_sequencer #(
  parameter int LANES = 8,
  parameter int CHANNELS = 6 * LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         band_rst_n,

  // Bank handshake
  input  logic         nearly_full,
  input  logic         ready_edge,
  input  logic         ready_pending,
  output logic         block_start,
  output logic         bank_release,

  // Prefetch
  output logic         prefetch_start,
  output logic [5:0]   prefetch_channel,
  output logic         prefetch_invalidate,
  output logic         offset_low,
  output logic         offset_high,
  output logic         entry_capture,
  output logic         entry_from_accum,
  input  logic [255:0] entry,
  input  logic         prefetch_busy,
  input  logic         prefetch_valid,
  input  logic         prefetch_state_read,
  input  logic         prefetch_accum_read,
  input  logic [5:0]   prefetch_read_addr,

  // Channel macros
  output logic         state_ce,
  output logic         state_we,
  output logic [5:0]   state_addr,
  output logic [255:0] state_wdata,
  output logic         accum_ce,
  output logic         accum_we,
  output logic [5:0]   accum_addr,
  output logic [255:0] accum_wdata,

  // Datapath
  output logic         ld,
  output logic         run,
  output logic [6:0]   bank_addr,
  input  logic         done,
  input  logic [255:0] done_state,
  input  logic [239:0] done_accum,

  // Host commands
  input  logic         host_req,
  input  logic         host_write,
  input  logic [1:0]   host_target,
  input  logic [5:0]   host_channel,
  input  logic [2:0]   host_word,
  input  logic [31:0]  host_wdata,
  output logic         host_done,
  output logic [31:0]  host_rdata,

  // Figures and events
  output logic         stall,
  output logic         busy_valid,
  output logic [12:0]  busy_cycles,
  output logic         switch_valid,
  output logic [3:0]   switch_cycles,
  output logic         block_done
);

  localparam int RUNS = 1024 / LANES;
  localparam int RUN_BITS = $clog2(RUNS);
  localparam int WORD_SHIFT = $clog2(8 / LANES);
  localparam logic [RUN_BITS-1:0] LAST_RUN = RUN_BITS'(RUNS - 1);
  localparam logic [5:0] LAST_CHANNEL = 6'(CHANNELS - 1);
  localparam logic [RUN_BITS-1:0] PREFETCH_RUN = RUN_BITS'(8);

  localparam logic [1:0] TARGET_ACCUM = 2'd1;
  localparam logic [1:0] TARGET_STATIC = 2'd2;
  localparam logic [1:0] TARGET_CLEAR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    HOST,
    CLEAR,
    PREP,
    WAIT,
    SWITCH,
    SLOT,
    FINAL
  } phase_t;

  phase_t              phase;
  logic [3:0]          switch_count;
  logic [RUN_BITS-1:0] run_index;
  logic [5:0]          slot_channel;
  logic                prefetch_issued;
  logic                writeback_pending;
  logic [5:0]          writeback_channel;
  logic                nearly_full_pending;
  logic [11:0]         stall_count;
  logic [12:0]         busy_count;
  logic [3:0]          gap_count;
  logic [1:0]          host_step;
  logic [5:0]          clear_addr;

  logic                abandon;
  logic                in_block;
  logic                ready_now;
  logic                block_due;
  logic                macros_free;
  logic                stall_now;
  logic                last_run;
  logic                writeback;
  logic                host_uses_accum;
  logic [5:0]          host_addr;
  logic [2:0]          host_index;
  logic [255:0]        host_merged;

  assign abandon = ~band_rst_n;
  assign in_block = (phase == SWITCH) | (phase == SLOT) | (phase == FINAL);
  assign ready_now = ready_edge | ready_pending;
  assign block_due = nearly_full_pending | ready_pending;
  assign macros_free = ~writeback_pending & ~prefetch_busy;
  assign stall_now = nearly_full_pending & stall_count[11] & ~ready_now;
  assign last_run = (phase == SLOT) & (run_index == LAST_RUN);
  assign writeback = done & writeback_pending;

  // Datapath controls
  assign run = (phase == SLOT);
  assign bank_addr = 7'(run_index >> WORD_SHIFT);
  assign offset_low = (phase == SWITCH) & (switch_count == 4'd6) & prefetch_valid;
  assign offset_high = (phase == SWITCH) & (switch_count == 4'd7);
  assign ld = (phase == SWITCH) & (switch_count == 4'd8);
  assign block_start = (phase == WAIT) & ready_now & ~abandon;

  // Prefetch of channel 0 before the block, of the next channel in a slot
  always_comb begin
    prefetch_start = 1'b0;
    prefetch_channel = '0;
    if (phase == IDLE && block_due && macros_free) begin
      prefetch_start = 1'b1;
    end else if (phase == SLOT && !prefetch_issued && run_index >= PREFETCH_RUN
                 && slot_channel != LAST_CHANNEL && macros_free) begin
      prefetch_start = 1'b1;
      prefetch_channel = slot_channel + 6'd1;
    end
  end

  assign prefetch_invalidate = ld | (phase == IDLE);

  // Host entry, static halves live in entries 48 to 63
  assign host_uses_accum = (host_target == TARGET_ACCUM)
                         | ((host_target == TARGET_STATIC) & host_channel[5]);
  assign host_addr = (host_target == TARGET_STATIC) ? {2'b11, host_channel[4:1]} : host_channel;
  assign host_index = (host_target == TARGET_STATIC) ? {host_channel[0], host_word[1:0]} : host_word;

  // The entry is registered in the prefetch before it is merged, to keep the
  // macro output off the macro input in one cycle
  assign entry_capture = (phase == HOST) & (host_step == 2'd1);
  assign entry_from_accum = host_uses_accum;

  always_comb begin
    host_merged = entry;
    for (int word = 0; word < 8; word++) begin
      if (host_index == word[2:0]) begin
        host_merged[32*word +: 32] = host_wdata;
      end
    end
  end

  assign host_rdata = entry[32*host_index +: 32];
  assign host_done = ((phase == HOST) & (host_step == 2'd2)) | ((phase == CLEAR) & (clear_addr == 6'd63));

  // State macro port
  always_comb begin
    state_ce = 1'b0;
    state_we = 1'b0;
    state_addr = '0;
    state_wdata = done_state;
    if (writeback) begin
      state_ce = 1'b1;
      state_we = 1'b1;
      state_addr = writeback_channel;
    end else if (prefetch_state_read) begin
      state_ce = 1'b1;
      state_addr = prefetch_read_addr;
    end else if (phase == CLEAR) begin
      state_ce = 1'b1;
      state_we = 1'b1;
      state_addr = clear_addr;
      state_wdata = '0;
    end else if (phase == HOST && !host_uses_accum) begin
      state_ce = (host_step == 2'd0) | ((host_step == 2'd2) & host_write);
      state_we = (host_step == 2'd2);
      state_addr = host_addr;
      state_wdata = host_merged;
    end
  end

  // Accumulator macro port
  always_comb begin
    accum_ce = 1'b0;
    accum_we = 1'b0;
    accum_addr = '0;
    accum_wdata = {16'd0, done_accum};
    if (writeback) begin
      accum_ce = 1'b1;
      accum_we = 1'b1;
      accum_addr = writeback_channel;
    end else if (prefetch_accum_read) begin
      accum_ce = 1'b1;
      accum_addr = prefetch_read_addr;
    end else if (phase == CLEAR) begin
      accum_ce = 1'b1;
      accum_we = 1'b1;
      accum_addr = clear_addr;
      accum_wdata = '0;
    end else if (phase == HOST && host_uses_accum) begin
      accum_ce = (host_step == 2'd0) | ((host_step == 2'd2) & host_write);
      accum_we = (host_step == 2'd2);
      accum_addr = host_addr;
      accum_wdata = host_merged;
    end
  end

  // Figures
  assign stall = (phase == PREP || phase == WAIT) & stall_now & ~abandon;
  assign busy_valid = last_run & (slot_channel == LAST_CHANNEL);
  assign busy_cycles = busy_count;
  assign switch_valid = (phase == SLOT) & (run_index == '0) & (slot_channel != 6'd0);
  assign switch_cycles = gap_count;
  assign bank_release = (phase == FINAL) & ~writeback_pending & ~abandon;
  assign block_done = bank_release;

  // Block order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      switch_count <= '0;
      run_index <= '0;
      slot_channel <= '0;
      prefetch_issued <= 1'b0;
      host_step <= '0;
      clear_addr <= '0;
    end else begin
      case (phase)
        IDLE: begin
          host_step <= '0;
          clear_addr <= '0;
          if (block_due) begin
            if (macros_free) begin
              phase <= PREP;
            end
          end else if (host_req && macros_free) begin
            phase <= (host_target == TARGET_CLEAR) ? CLEAR : HOST;
          end
        end
        HOST: begin
          host_step <= host_step + 2'd1;
          if (host_step == 2'd2) begin
            phase <= IDLE;
          end
        end
        CLEAR: begin
          clear_addr <= clear_addr + 6'd1;
          if (clear_addr == 6'd63) begin
            phase <= IDLE;
          end
        end
        PREP: begin
          if (abandon || stall_now) begin
            phase <= IDLE;
          end else if (prefetch_valid) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (abandon || (stall_now && !ready_now)) begin
            phase <= IDLE;
          end else if (ready_now) begin
            phase <= SWITCH;
            switch_count <= 4'd1;
            slot_channel <= '0;
          end
        end
        SWITCH: begin
          if (abandon) begin
            phase <= IDLE;
          end else if (switch_count == 4'd8) begin
            phase <= SLOT;
            run_index <= '0;
            prefetch_issued <= 1'b0;
          end else if (switch_count != 4'd6 || prefetch_valid) begin
            switch_count <= switch_count + 4'd1;
          end
        end
        SLOT: begin
          run_index <= run_index + 1'b1;
          if (prefetch_start) begin
            prefetch_issued <= 1'b1;
          end
          if (abandon) begin
            phase <= IDLE;
          end else if (last_run) begin
            if (slot_channel == LAST_CHANNEL) begin
              phase <= FINAL;
            end else begin
              phase <= SWITCH;
              switch_count <= 4'd1;
              slot_channel <= slot_channel + 6'd1;
            end
          end
        end
        default: begin
          if (abandon || !writeback_pending) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Write-back of the channel that finished its last run; a done without a
  // completed slot (after a sample reset) is not written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      writeback_channel <= '0;
    end else begin
      if (last_run && !abandon) begin
        writeback_pending <= 1'b1;
        writeback_channel <= slot_channel;
      end else if (done) begin
        writeback_pending <= 1'b0;
      end
    end
  end

  // Nearly-full mark and stall timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nearly_full_pending <= 1'b0;
      stall_count <= '0;
    end else begin
      if (abandon || block_start || stall) begin
        nearly_full_pending <= 1'b0;
      end else if (nearly_full) begin
        nearly_full_pending <= 1'b1;
      end
      if (nearly_full) begin
        stall_count <= 12'd1;
      end else if (!stall_count[11]) begin
        stall_count <= stall_count + 12'd1;
      end
    end
  end

  // Busy and switch figures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '1;
      gap_count <= '0;
    end else begin
      if (ready_edge && !in_block) begin
        busy_count <= 13'd1;
      end else if (busy_count != '1) begin
        busy_count <= busy_count + 13'd1;
      end
      if (run) begin
        gap_count <= '0;
      end else if (gap_count != '1) begin
        gap_count <= gap_count + 4'd1;
      end
    end
  end

endmodule
