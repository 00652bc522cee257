// Replica signs of one lane.
// The E, L and A taps add their offset to the lane's position, biased by two
// chips so that bits 8:6 of the sum index the six-chip window and bit 5 gives
// the subcarrier. The strobe looks at the chips either side of the prompt chip
// and at the pulse widths 3k and 5k. Results are held one more stage to meet
// the wiped sample.
module replica_gen (
  input  logic       clk_core,

  // Lane stage
  input  logic       carry,
  input  logic [5:0] position,
  input  logic [5:0] window,

  // Channel constants
  input  logic [5:0] spacing,
  input  logic [7:0] aux,
  input  logic       boc,
  input  logic [2:0] strobe_k,

  // Replicas, bit set for -1, order E P L A
  output logic [3:0] sign_q4,
  output logic       strobe_on_q4,
  output logic       strobe_sign_q4
);

  logic [7:0] window_wide;
  logic [8:0] biased;
  logic [3:0] early_top;
  logic [3:0] late_top;
  logic [3:0] aux_top;
  logic [4:0] unused_early;
  logic [4:0] unused_late;
  logic [4:0] unused_aux;
  logic [3:0] sign;
  logic [5:0] lead_end;
  logic [5:0] tail_end;
  logic       trail_reach;
  logic       previous_chip;
  logic       prompt_chip;
  logic       next_chip;
  logic       lead_edge;
  logic       trail_edge;
  logic       strobe_on;
  logic       strobe_sign;
  logic [3:0] sign_q3;
  logic       strobe_on_q3;
  logic       strobe_sign_q3;

  assign window_wide = {2'b00, window};
  assign biased = {2'b01, carry, position};

  function automatic logic tap_sign(input logic [7:0] chips, input logic subcarrier, input logic [3:0] top);
    return chips[top[3:1]] ^ (subcarrier & top[0]);
  endfunction

  // Code taps
  assign {early_top, unused_early} = biased + 9'(spacing);
  assign {late_top, unused_late} = biased - 9'(spacing);
  assign {aux_top, unused_aux} = biased + 9'(signed'(aux));

  assign sign[0] = tap_sign(window_wide, boc, early_top);
  assign sign[1] = window_wide[{2'b01, carry}] ^ (boc & position[5]);
  assign sign[2] = tap_sign(window_wide, boc, late_top);
  assign sign[3] = tap_sign(window_wide, boc, aux_top);

  // Strobe
  assign lead_end = 6'(strobe_k) + {2'b00, strobe_k, 1'b0};
  assign tail_end = 6'(strobe_k) + {1'b0, strobe_k, 2'b00};
  assign trail_reach = 7'(position) + 7'(lead_end) >= 7'd64;
  assign previous_chip = window_wide[{2'b00, carry} + 3'd1];
  assign prompt_chip = window_wide[{2'b00, carry} + 3'd2];
  assign next_chip = window_wide[{2'b00, carry} + 3'd3];
  assign lead_edge = prompt_chip != previous_chip;
  assign trail_edge = next_chip != prompt_chip;

  always_comb begin
    strobe_on = 1'b1;
    strobe_sign = prompt_chip;
    if (lead_edge && position < lead_end) begin
      strobe_sign = prompt_chip;
    end else if (lead_edge && position < tail_end) begin
      strobe_sign = ~prompt_chip;
    end else if (trail_edge && trail_reach) begin
      strobe_sign = next_chip;
    end else begin
      strobe_on = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    sign_q3 <= sign;
    strobe_on_q3 <= strobe_on;
    strobe_sign_q3 <= strobe_sign ^ (boc & position[5]);
  end

  always_ff @(posedge clk_core) begin
    sign_q4 <= sign_q3;
    strobe_on_q4 <= strobe_on_q3;
    strobe_sign_q4 <= strobe_sign_q3;
  end

endmodule
