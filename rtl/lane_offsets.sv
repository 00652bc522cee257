// Per-lane multiples of one NCO rate
module lane_offsets #(
  parameter int LANES = 8
) (
  input  logic                   clk_core,
  input  logic                   ld,
  input  logic                   scale,
  input  logic [31:0]            ld_rate,
  input  logic                   enable,
  output logic [31:0]            rate,
  output logic [LANES-1:0][31:0] offset
);

  localparam int ODD = LANES / 2;

  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    while (value > 0 && value % 2 == 0) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  // Odd multiples 3, 5, 7 of the rate, formed the cycle after the load
  logic [31:0] multiple [1:ODD-1];

  always_ff @(posedge clk_core) begin
    if (ld) begin
      rate <= ld_rate;
    end
  end

  for (genvar j = 1; j < ODD; j++) begin : g_multiple
    always_ff @(posedge clk_core) begin
      if (scale) begin
        multiple[j] <= enable ? rate * 32'(2 * j + 1) : '0;
      end
    end
  end

  // A disabled channel sees every lane at offset 0
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int SHIFT = trailing_zeros(l);
    localparam int INDEX = (l >> SHIFT) / 2;
    if (l == 0) begin : g_zero
      assign offset[l] = '0;
    end else if (INDEX == 0) begin : g_rate
      assign offset[l] = enable ? rate << SHIFT : '0;
    end else begin : g_multiple
      assign offset[l] = multiple[INDEX] << SHIFT;
    end
  end

endmodule
