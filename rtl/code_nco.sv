// Code NCO of the channel in its slot.
// Each run cycle of an enabled channel adds LANES times the code rate to the
// chip fraction, and the carry of that add steps the chip index, the period
// count and, through code_gen, the chip window in the same cycle. Two feed-
// forward stages then give every lane its carry into the next chip and its
// position inside the chip, from the lane multiples of the rate.
module code_nco #(
  parameter int LANES = 8
) (
  input  logic                   clk_core,

  // Load
  input  logic                   ld,
  input  logic                   scale,
  input  logic                   enable,
  input  logic [31:0]            ld_fraction,
  input  logic [31:0]            ld_rate,
  input  logic [19:0]            ld_chip,
  input  logic [15:0]            ld_period,
  input  logic [19:0]            ld_code_len,

  // Code loop
  input  logic                   advance,
  output logic                   step,
  output logic                   lfsr_reload,
  output logic [31:0]            fraction,
  output logic [31:0]            rate,
  output logic [19:0]            chip,
  output logic [15:0]            period,

  // Stage 1 copy
  output logic [31:0]            fraction_q1,
  output logic [19:0]            chip_q1,
  output logic [15:0]            period_q1,
  output logic                   epoch_q1,
  output logic [LANES-1:0][31:0] lane_offset,

  // Stage 2 lanes
  output logic [LANES-1:0]       lane_carry_q2,
  output logic [LANES-1:0][5:0]  lane_position_q2,
  output logic                   epoch_q2
);

  localparam int SHIFT = (LANES == 8) ? 3 : 2;

  logic [19:0] last_chip;
  logic [19:3] reload_chip;
  logic [32:0] sum;
  logic        at_last;
  logic [19:3] reload_length;

  lane_offsets #(
    .LANES (LANES)
  ) u_offsets (
    .clk_core (clk_core),
    .ld       (ld),
    .scale    (scale),
    .ld_rate  (ld_rate),
    .enable   (enable),
    .rate     (rate),
    .offset   (lane_offset)
  );

  // L-5 shares its low bits with L-1, so only the upper ones are kept
  assign reload_length = 17'((ld_code_len - 20'd5) >> 3);

  // One-cycle code loop
  assign sum = {1'b0, fraction} + {1'b0, rate << SHIFT};
  assign step = advance & sum[32];
  assign at_last = chip == last_chip;
  assign lfsr_reload = chip == {reload_chip, ~last_chip[2], last_chip[1:0]};

  always_ff @(posedge clk_core) begin
    if (ld) begin
      fraction <= ld_fraction;
      chip <= ld_chip;
      period <= ld_period;
      last_chip <= ld_code_len - 20'd1;
      reload_chip <= reload_length;
    end else if (advance) begin
      fraction <= sum[31:0];
      if (sum[32]) begin
        chip <= at_last ? '0 : chip + 20'd1;
        if (at_last) begin
          period <= period + 16'd1;
        end
      end
    end
  end

  // Stage 1
  always_ff @(posedge clk_core) begin
    fraction_q1 <= fraction;
    chip_q1 <= chip;
    period_q1 <= period;
    epoch_q1 <= step & at_last;
  end

  // Stage 2, lane 0 never carries
  assign lane_carry_q2[0] = 1'b0;

  always_ff @(posedge clk_core) begin
    lane_position_q2[0] <= fraction_q1[31:26];
  end

  for (genvar l = 1; l < LANES; l++) begin : g_lane
    logic        carry;
    logic [5:0]  position;
    logic [25:0] unused_low;

    assign {carry, position, unused_low} = {1'b0, fraction_q1} + {1'b0, lane_offset[l]};

    always_ff @(posedge clk_core) begin
      lane_carry_q2[l] <= carry;
      lane_position_q2[l] <= position;
    end
  end

  always_ff @(posedge clk_core) begin
    epoch_q2 <= epoch_q1;
  end

endmodule
