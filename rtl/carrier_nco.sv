// Carrier NCO and per-lane table index
module carrier_nco #(
  parameter int LANES = 8
) (
  input  logic                   clk_core,

  // Load
  input  logic                   ld,
  input  logic                   scale,
  input  logic                   enable,
  input  logic [31:0]            ld_phase,
  input  logic [31:0]            ld_rate,

  // Phase loop
  input  logic                   advance,
  output logic [31:0]            phase,
  output logic [31:0]            rate,

  // Stage 1 copy
  output logic [31:0]            phase_q1,
  output logic [LANES-1:0][31:0] lane_offset,

  // Table index, delayed to meet the samples
  output logic [LANES-1:0][3:0]  lane_index_q3
);

  localparam int SHIFT = (LANES == 8) ? 3 : 2;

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

  always_ff @(posedge clk_core) begin
    if (ld) begin
      phase <= ld_phase;
    end else if (advance) begin
      phase <= phase + (rate << SHIFT);
    end
  end

  always_ff @(posedge clk_core) begin
    phase_q1 <= phase;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0]  index;
    logic [27:0] unused_low;
    logic [3:0]  index_q2;

    assign {index, unused_low} = phase_q1 + lane_offset[l];

    always_ff @(posedge clk_core) begin
      index_q2 <= index;
      lane_index_q3[l] <= index_q2;
    end
  end

endmodule
