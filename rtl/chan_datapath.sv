// Correlation pipeline of one channel slot.
// The samples of a run cycle meet their NCO lane values three stages after
// the run, are wiped and multiplied by the five replicas, summed over the
// lanes in two stages and accumulated in the sixth. A channel is loaded at ld
// while the previous one may still be in the later stages, so each channel
// constant is loaded no earlier than the cycle after the old channel's last
// use of it, and the accumulators take the loaded sums with the first run.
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

  localparam int LANE_BITS = (LANES == 8) ? 3 : 2;
  localparam int CYCLE_BITS = 10 - LANE_BITS;

  // Channel context
  logic                  enable;
  logic [5:0]            channel;
  logic [239:0]          pending;
  logic [5:0]            half_spacing;
  logic [7:0]            aux;
  logic [2:0]            strobe_k;
  logic                  boc_staged;
  logic                  scale;

  // Replica constants
  logic [5:0]            spacing;
  logic [7:0]            aux_offset;
  logic                  boc;
  logic [2:0]            strobe_width;

  // Run control
  logic                  first_pending;
  logic [CYCLE_BITS-1:0] cycle;
  logic                  advance;
  logic [6:1]            valid_pipe;
  logic [6:1]            first_pipe;
  logic [6:1]            last_pipe;
  logic [6:1]            enable_pipe;
  logic [6:3]            epoch_pipe;
  logic [15:0]           period_pipe [2:6];
  logic [CYCLE_BITS-1:0] cycle_q1;
  logic [5:0]            channel_accum;

  // Code loop
  logic                  step;
  logic                  lfsr_reload;
  logic [31:0]           fraction;
  logic [31:0]           code_rate;
  logic [19:0]           chip;
  logic [15:0]           period;
  logic [26:0]           lfsr_a;
  logic [26:0]           lfsr_b;
  logic [5:0]            window;
  logic [31:0]           fraction_q1;
  logic [19:0]           chip_q1;
  logic [15:0]           period_q1;
  logic                  epoch_q1;
  logic                  epoch_q2;
  logic [LANES-1:0][31:0] code_offset;
  logic [LANES-1:0]      lane_carry_q2;
  logic [LANES-1:0][5:0] lane_position_q2;
  logic [5:0]            window_q2;

  // Carrier loop
  logic [31:0]           phase;
  logic [31:0]           carrier_rate;
  logic [31:0]           phase_q1;
  logic [LANES-1:0][31:0] carrier_offset;
  logic [LANES-1:0][3:0] lane_index_q3;

  // Samples
  logic [63:0]           sample_word;
  logic [LANES-1:0][7:0] lane_sample;

  // Lanes at stage 4
  logic [LANES-1:0][6:0] wiped_i;
  logic [LANES-1:0][6:0] wiped_q;
  logic [LANES-1:0][3:0] tap_sign;
  logic [LANES-1:0]      strobe_on;
  logic [LANES-1:0]      strobe_sign;
  logic [LANES-1:0]      split;

  // Final NCO state
  logic [31:0]           final_phase;
  logic [31:0]           final_carrier_rate;
  logic [31:0]           final_fraction;
  logic [31:0]           final_code_rate;
  logic [26:0]           final_lfsr_a;
  logic [26:0]           final_lfsr_b;
  logic [19:0]           final_chip;
  logic [5:0]            final_window;
  logic [15:0]           final_period;

  // Fields that only the sequencer uses, and reserved bits
  logic                  unused_fields;

  assign unused_fields = ^{ld_state[255:240], ld_state[223:218], ld_state[191:187], ld_state[159:155],
                           ld_static[127:91], ld_static[63:59], ld_static[31:29], ld_static[28:17], ld_static[2:1]};

  // Context load
  always_ff @(posedge clk_core) begin
    if (ld) begin
      enable <= ld_static[0];
      channel <= ld_channel;
      pending <= ld_accum;
      half_spacing <= ld_static[8:3];
      aux <= ld_static[16:9];
      strobe_k <= ld_strobe_k;
      boc_staged <= ld_boc;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scale <= 1'b0;
    end else begin
      scale <= ld;
    end
  end

  // Replica constants follow one cycle later, after the old channel's last lane stage
  always_ff @(posedge clk_core) begin
    if (scale) begin
      spacing <= half_spacing;
      aux_offset <= aux;
      boc <= boc_staged;
      strobe_width <= strobe_k;
    end
  end

  // Run control
  assign advance = run & enable;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      cycle <= '0;
    end else if (ld) begin
      first_pending <= 1'b1;
      cycle <= '0;
    end else if (run) begin
      first_pending <= 1'b0;
      cycle <= cycle + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:1], run};
    end
  end

  always_ff @(posedge clk_core) begin
    first_pipe <= {first_pipe[5:1], first_pending};
    last_pipe <= {last_pipe[5:1], cycle == '1};
    enable_pipe <= {enable_pipe[5:1], enable};
    epoch_pipe <= {epoch_pipe[5:3], epoch_q2};
    cycle_q1 <= cycle;
    period_pipe[2] <= period_q1;
    for (int k = 3; k <= 6; k++) begin
      period_pipe[k] <= period_pipe[k-1];
    end
  end

  // Code NCO and chip source
  code_nco #(
    .LANES (LANES)
  ) u_code_nco (
    .clk_core         (clk_core),
    .ld               (ld),
    .scale            (scale),
    .enable           (enable),
    .ld_fraction      (ld_state[95:64]),
    .ld_rate          (ld_state[127:96]),
    .ld_chip          (ld_state[211:192]),
    .ld_period        (ld_state[239:224]),
    .ld_code_len      (ld_code_len),
    .advance          (advance),
    .step             (step),
    .lfsr_reload      (lfsr_reload),
    .fraction         (fraction),
    .rate             (code_rate),
    .chip             (chip),
    .period           (period),
    .fraction_q1      (fraction_q1),
    .chip_q1          (chip_q1),
    .period_q1        (period_q1),
    .epoch_q1         (epoch_q1),
    .lane_offset      (code_offset),
    .lane_carry_q2    (lane_carry_q2),
    .lane_position_q2 (lane_position_q2),
    .epoch_q2         (epoch_q2)
  );

  code_gen u_code_gen (
    .clk_core    (clk_core),
    .ld          (ld),
    .ld_enable   (ld_static[0]),
    .ld_mem_code (ld_mem_code),
    .ld_b_on     (ld_b_on),
    .ld_taps_a   (ld_taps_a),
    .ld_taps_b   (ld_taps_b),
    .ld_reload_a (ld_static[58:32]),
    .ld_reload_b (ld_static[90:64]),
    .ld_lfsr_a   (ld_state[154:128]),
    .ld_lfsr_b   (ld_state[186:160]),
    .ld_window   (ld_state[217:212]),
    .ld_chip     (ld_state[211:192]),
    .ld_code_len_low (ld_code_len[5:0]),
    .ld_code     (ld_code),
    .step        (step),
    .lfsr_reload (lfsr_reload),
    .lfsr_a      (lfsr_a),
    .lfsr_b      (lfsr_b),
    .window      (window),
    .window_q2   (window_q2)
  );

  // Carrier NCO
  carrier_nco #(
    .LANES (LANES)
  ) u_carrier_nco (
    .clk_core      (clk_core),
    .ld            (ld),
    .scale         (scale),
    .enable        (enable),
    .ld_phase      (ld_state[31:0]),
    .ld_rate       (ld_state[63:32]),
    .advance       (advance),
    .phase         (phase),
    .rate          (carrier_rate),
    .phase_q1      (phase_q1),
    .lane_offset   (carrier_offset),
    .lane_index_q3 (lane_index_q3)
  );

  // Bank word straight from the macro, then one stage per lane
  always_ff @(posedge clk_core) begin
    sample_word <= bank_rdata;
  end

  if (LANES == 8) begin : g_word
    always_ff @(posedge clk_core) begin
      lane_sample <= sample_word;
    end
  end else begin : g_half_word
    logic parity_q2;

    always_ff @(posedge clk_core) begin
      parity_q2 <= cycle_q1[0];
      lane_sample <= parity_q2 ? sample_word[63:32] : sample_word[31:0];
    end
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    replica_gen u_replica (
      .clk_core       (clk_core),
      .carry          (lane_carry_q2[l]),
      .position       (lane_position_q2[l]),
      .window         (window_q2),
      .spacing        (spacing),
      .aux            (aux_offset),
      .boc            (boc),
      .strobe_k       (strobe_width),
      .sign_q4        (tap_sign[l]),
      .strobe_on_q4   (strobe_on[l]),
      .strobe_sign_q4 (strobe_sign[l])
    );

    carrier_wipe u_wipe (
      .clk_core   (clk_core),
      .sample     (lane_sample[l]),
      .index      (lane_index_q3[l]),
      .wiped_i_q4 (wiped_i[l]),
      .wiped_q_q4 (wiped_q[l])
    );
  end

  // Lanes at or past a code epoch in their run cycle, never lane 0
  assign split[0] = 1'b0;

  for (genvar l = 1; l < LANES; l++) begin : g_split
    logic split_q3;

    always_ff @(posedge clk_core) begin
      split_q3 <= epoch_q2 & lane_carry_q2[l];
      split[l] <= split_q3;
    end
  end

  // Taps E P L A, then the strobe
  for (genvar t = 0; t < 5; t++) begin : g_tap
    logic [LANES-1:0] on;
    logic [LANES-1:0] sign;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign on[l] = (t == 4) ? strobe_on[l] : 1'b1;
      assign sign[l] = (t == 4) ? strobe_sign[l] : tap_sign[l][t % 4];
    end

    tap_accum #(
      .LANES (LANES)
    ) u_accum (
      .clk_core  (clk_core),
      .wiped_i   (wiped_i),
      .wiped_q   (wiped_q),
      .on        (on),
      .sign      (sign),
      .split     (split),
      .valid     (valid_pipe[6]),
      .first     (first_pipe[6]),
      .enable    (enable_pipe[6]),
      .epoch     (epoch_pipe[6]),
      .pending_i (pending[48*t+23:48*t]),
      .pending_q (pending[48*t+47:48*t+24]),
      .accum_i   (done_accum[48*t+23:48*t]),
      .accum_q   (done_accum[48*t+47:48*t+24]),
      .dump_i    (dump_accum[48*t+23:48*t]),
      .dump_q    (dump_accum[48*t+47:48*t+24])
    );
  end

  // Epoch record
  epoch_latch #(
    .LANES (LANES)
  ) u_epoch_latch (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .arm            (run & first_pending),
    .ep_valid       (ep_valid),
    .ep_index       (ep_index),
    .ep_number      (ep_number),
    .channel        (channel),
    .valid_q1       (valid_pipe[1]),
    .cycle_q1       (cycle_q1),
    .fraction_q1    (fraction_q1),
    .chip_q1        (chip_q1),
    .period_q1      (period_q1),
    .epoch_q1       (epoch_q1),
    .phase_q1       (phase_q1),
    .code_offset    (code_offset),
    .carrier_offset (carrier_offset),
    .ep_rec_valid   (ep_rec_valid),
    .ep_rec_channel (ep_rec_channel),
    .ep_rec_epoch   (ep_rec_epoch),
    .ep_rec_period  (ep_rec_period),
    .ep_rec_chip    (ep_rec_chip),
    .ep_rec_frac    (ep_rec_frac),
    .ep_rec_phase   (ep_rec_phase)
  );

  // Final state, taken before the next load can overwrite the loops
  always_ff @(posedge clk_core) begin
    if (valid_pipe[1] & last_pipe[1]) begin
      final_phase <= phase;
      final_carrier_rate <= carrier_rate;
      final_fraction <= fraction;
      final_code_rate <= code_rate;
      final_lfsr_a <= lfsr_a;
      final_lfsr_b <= lfsr_b;
      final_chip <= chip;
      final_window <= window;
      final_period <= period;
    end
  end

  assign done_state = {16'd0, final_period, 6'd0, final_window, final_chip, 5'd0, final_lfsr_b,
                       5'd0, final_lfsr_a, final_code_rate, final_fraction, final_carrier_rate, final_phase};

  // Slot results
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      done <= valid_pipe[6] & last_pipe[6];
      dump_valid <= valid_pipe[6] & epoch_pipe[6];
    end
  end

  always_ff @(posedge clk_core) begin
    if (valid_pipe[6] & first_pipe[6]) begin
      channel_accum <= channel;
    end
    if (valid_pipe[6] & epoch_pipe[6]) begin
      dump_channel <= first_pipe[6] ? channel : channel_accum;
      dump_period <= period_pipe[6];
    end
  end

endmodule
