// Measurement epochs: strobe input register, two-block hold-off and numbering
module epoch_dist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        epoch,

  output logic [7:0]  number,
  output logic [15:0] drops
);

  logic        strobe;
  logic        strobe_last;
  logic        rise;
  logic [14:0] gap;

  // Cycles since the last epoch taken, held at 16,384
  assign rise = strobe & !strobe_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      strobe_last <= 1'b0;
      gap <= 15'h4000;
      number <= '0;
      drops <= '0;
    end else begin
      strobe <= epoch;
      strobe_last <= strobe;
      if (rise & gap[14]) begin
        gap <= 15'd1;
        number <= number + 8'd1;
      end else begin
        if (rise) begin
          drops <= drops + 16'd1;
        end
        if (!gap[14]) begin
          gap <= gap + 15'd1;
        end
      end
    end
  end

endmodule
