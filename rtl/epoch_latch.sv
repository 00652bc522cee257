// Epoch values of the channel in its slot.
// The epoch sample's run cycle and lane are taken from ep_index in the first
// run cycle. When that cycle passes stage 1, the lane's multiples of the two
// rates are added to the NCO copies, and the next stage steps the chip and
// period count if the lane has crossed a chip or the code epoch.
module epoch_latch #(
  parameter int LANES = 8
) (
  input  logic                   clk_core,
  input  logic                   rst_n,

  // Slot start
  input  logic                   arm,
  input  logic                   ep_valid,
  input  logic [9:0]             ep_index,
  input  logic [7:0]             ep_number,
  input  logic [5:0]             channel,

  // Stage 1 of the NCOs
  input  logic                   valid_q1,
  input  logic [9-((LANES == 8) ? 3 : 2):0] cycle_q1,
  input  logic [31:0]            fraction_q1,
  input  logic [19:0]            chip_q1,
  input  logic [15:0]            period_q1,
  input  logic                   epoch_q1,
  input  logic [31:0]            phase_q1,
  input  logic [LANES-1:0][31:0] code_offset,
  input  logic [LANES-1:0][31:0] carrier_offset,

  // Record
  output logic                   ep_rec_valid,
  output logic [5:0]             ep_rec_channel,
  output logic [7:0]             ep_rec_epoch,
  output logic [15:0]            ep_rec_period,
  output logic [19:0]            ep_rec_chip,
  output logic [31:0]            ep_rec_frac,
  output logic [31:0]            ep_rec_phase
);

  localparam int LANE_BITS = (LANES == 8) ? 3 : 2;

  logic                  armed;
  logic [9-LANE_BITS:0]  cycle;
  logic [LANE_BITS-1:0]  lane;
  logic [7:0]            number;
  logic                  hit;
  logic                  taken;
  logic [32:0]           fraction_sum;
  logic [31:0]           phase_sum;
  logic [19:0]           chip_taken;
  logic [15:0]           period_taken;
  logic                  epoch_taken;
  logic [5:0]            channel_taken;
  logic [7:0]            number_taken;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= ep_valid;
    end else if (hit) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (arm) begin
      cycle <= ep_index[9:LANE_BITS];
      lane <= ep_index[LANE_BITS-1:0];
      number <= ep_number;
    end
  end

  // Capture at the epoch sample's run cycle
  assign hit = armed & valid_q1 & (cycle_q1 == cycle);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= hit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hit) begin
      fraction_sum <= {1'b0, fraction_q1} + {1'b0, code_offset[lane]};
      phase_sum <= phase_q1 + carrier_offset[lane];
      chip_taken <= chip_q1;
      period_taken <= period_q1;
      epoch_taken <= epoch_q1;
      channel_taken <= channel;
      number_taken <= number;
    end
  end

  // Record
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ep_rec_valid <= 1'b0;
    end else begin
      ep_rec_valid <= taken;
    end
  end

  always_ff @(posedge clk_core) begin
    if (taken) begin
      ep_rec_channel <= channel_taken;
      ep_rec_epoch <= number_taken;
      ep_rec_frac <= fraction_sum[31:0];
      ep_rec_phase <= phase_sum;
      if (fraction_sum[32] & epoch_taken) begin
        ep_rec_chip <= '0;
        ep_rec_period <= period_taken + 16'd1;
      end else begin
        ep_rec_chip <= chip_taken + 20'(fraction_sum[32]);
        ep_rec_period <= period_taken;
      end
    end
  end

endmodule
