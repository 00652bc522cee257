// Carrier wipe-off of one lane
module carrier_wipe (
  input  logic       clk_core,
  input  logic [7:0] sample,
  input  logic [3:0] index,
  output logic [6:0] wiped_i_q4,
  output logic [6:0] wiped_q_q4
);

  logic        [5:0] entry;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [6:0] in_i;
  logic signed [6:0] in_q;

  assign in_i = 7'(signed'(sample[3:0]));
  assign in_q = 7'(signed'(sample[7:4]));

  // 3 cos and 3 sin at the middle of each sixteenth of a cycle
  always_comb begin
    case (index)
      4'd0:    entry = { 3'sd3,  3'sd1};
      4'd1:    entry = { 3'sd2,  3'sd2};
      4'd2:    entry = { 3'sd2,  3'sd2};
      4'd3:    entry = { 3'sd1,  3'sd3};
      4'd4:    entry = {-3'sd1,  3'sd3};
      4'd5:    entry = {-3'sd2,  3'sd2};
      4'd6:    entry = {-3'sd2,  3'sd2};
      4'd7:    entry = {-3'sd3,  3'sd1};
      4'd8:    entry = {-3'sd3, -3'sd1};
      4'd9:    entry = {-3'sd2, -3'sd2};
      4'd10:   entry = {-3'sd2, -3'sd2};
      4'd11:   entry = {-3'sd1, -3'sd3};
      4'd12:   entry = { 3'sd1, -3'sd3};
      4'd13:   entry = { 3'sd2, -3'sd2};
      4'd14:   entry = { 3'sd2, -3'sd2};
      default: entry = { 3'sd3, -3'sd1};
    endcase
  end

  assign cosine = entry[5:3];
  assign sine = entry[2:0];

  always_ff @(posedge clk_core) begin
    wiped_i_q4 <= in_i * 7'(cosine) + in_q * 7'(sine);
    wiped_q_q4 <= in_q * 7'(cosine) - in_i * 7'(sine);
  end

endmodule
