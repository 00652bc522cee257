// Measurement epochs: strobe input register, two-block hold-off and numbering.
// Each epoch taken also steps a slot count modulo 5, which the history writers
// use, because the 8-bit number alone does not give the slot across its wrap.
module epoch_dist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        epoch,

  output logic [7:0]  number,
  output logic [2:0]  slot,
  output logic [15:0] drops
);

  logic        strobe;
  logic        strobe_last;
  logic        rise;
  logic [14:0] gap;

  // Cycles since the last epoch taken, held at 16,384
  assign rise = strobe & !strobe_last;

  // Both strobe registers follow the pin during reset, so a pin that is
  // already high when the reset ends is not taken as a rising edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= epoch;
      strobe_last <= epoch;
      gap <= 15'h4000;
      number <= '0;
      slot <= '0;
      drops <= '0;
    end else begin
      strobe <= epoch;
      strobe_last <= strobe;
      if (rise & gap[14]) begin
        gap <= 15'd1;
        number <= number + 8'd1;
        slot <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;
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
