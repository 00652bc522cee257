// Early-minus-late and strobe-times-prompt discriminators of one dump.
// E and L are summed in one cycle and their difference and sum in the next.
// A restoring divider then produces the 16-bit Q15 quotient |E-L|/(E+L), one
// bit a cycle for 16 cycles, while a 13x13 multiplier builds dst from eight
// 12-bit partial products. The sums must stay stable from start to
// done, and the results hold until the next start.
module discriminator (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [23:0]  early_i,
  input  logic [23:0]  early_q,
  input  logic [23:0]  prompt_i,
  input  logic [23:0]  prompt_q,
  input  logic [23:0]  late_i,
  input  logic [23:0]  late_q,
  input  logic [23:0]  strobe_i,
  input  logic [23:0]  strobe_q,

  output logic         done,
  output logic [15:0]  del,
  output logic [47:0]  dst
);

  typedef enum logic [1:0] {
    IDLE,
    SUM,
    DIFF,
    DIVIDE
  } state_t;

  state_t       state;
  logic [3:0]   step;

  logic [24:0]  early;
  logic [24:0]  late;
  logic [25:0]  diff_early;
  logic [25:0]  diff_late;
  logic [25:0]  magnitude;
  logic [25:0]  divisor;
  logic         negative;
  logic         empty;

  logic [26:0]  remainder;
  logic [26:0]  trial;
  logic [15:0]  quotient;
  logic [14:0]  saturated;

  logic signed [12:0] factor_a;
  logic signed [12:0] factor_b;
  logic signed [25:0] product;
  logic [5:0]         product_shift;
  logic [5:0]         product_shift_q;
  logic               product_valid;
  logic [47:0]        product_wide;
  logic [47:0]        sum;

  function automatic logic [23:0] magnitude24(input logic [23:0] value);
    if (value[23]) begin
      return -value;
    end
    return value;
  endfunction

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM;
          end
        end
        SUM: begin
          state <= DIFF;
        end
        DIFF: begin
          state <= DIVIDE;
          step <= '0;
        end
        default: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // E, L, then |E-L| and E+L
  assign diff_early = {1'b0, early} - {1'b0, late};
  assign diff_late = {1'b0, late} - {1'b0, early};

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      early <= {1'b0, magnitude24(early_i)} + {1'b0, magnitude24(early_q)};
      late <= {1'b0, magnitude24(late_i)} + {1'b0, magnitude24(late_q)};
    end
    if (state == DIFF) begin
      negative <= diff_early[25];
      empty <= (early == '0) & (late == '0);
      divisor <= {1'b0, early} + {1'b0, late};
      if (diff_early[25]) begin
        magnitude <= diff_late;
      end else begin
        magnitude <= diff_early;
      end
    end
  end

  // Restoring divider, quotient bit 15 first
  assign trial = remainder - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (state == DIFF) begin
      remainder <= '0;
    end else if (state == DIVIDE) begin
      if (step == 4'd0) begin
        if (magnitude >= divisor) begin
          quotient <= 16'h8000;
          remainder <= {magnitude - divisor, 1'b0};
        end else begin
          quotient <= '0;
          remainder <= {magnitude, 1'b0};
        end
      end else begin
        if (!trial[26]) begin
          quotient[4'd15 - step] <= 1'b1;
          remainder <= {trial[25:0], 1'b0};
        end else begin
          remainder <= {remainder[25:0], 1'b0};
        end
      end
    end
  end

  // Q15 with the sign of E-L
  assign saturated = quotient[15] ? 15'h7FFF : quotient[14:0];

  always_comb begin
    if (empty) begin
      del = '0;
    end else if (negative) begin
      del = -{1'b0, saturated};
    end else begin
      del = {1'b0, saturated};
    end
  end

  // dst from 12-bit halves: high halves signed, low halves unsigned
  always_comb begin
    factor_a = '0;
    factor_b = '0;
    product_shift = '0;
    case (step[2:0])
      3'd0: begin
        factor_a = {1'b0, strobe_i[11:0]};
        factor_b = {1'b0, prompt_i[11:0]};
        product_shift = 6'd0;
      end
      3'd1: begin
        factor_a = {1'b0, strobe_i[11:0]};
        factor_b = {prompt_i[23], prompt_i[23:12]};
        product_shift = 6'd12;
      end
      3'd2: begin
        factor_a = {strobe_i[23], strobe_i[23:12]};
        factor_b = {1'b0, prompt_i[11:0]};
        product_shift = 6'd12;
      end
      3'd3: begin
        factor_a = {strobe_i[23], strobe_i[23:12]};
        factor_b = {prompt_i[23], prompt_i[23:12]};
        product_shift = 6'd24;
      end
      3'd4: begin
        factor_a = {1'b0, strobe_q[11:0]};
        factor_b = {1'b0, prompt_q[11:0]};
        product_shift = 6'd0;
      end
      3'd5: begin
        factor_a = {1'b0, strobe_q[11:0]};
        factor_b = {prompt_q[23], prompt_q[23:12]};
        product_shift = 6'd12;
      end
      3'd6: begin
        factor_a = {strobe_q[23], strobe_q[23:12]};
        factor_b = {1'b0, prompt_q[11:0]};
        product_shift = 6'd12;
      end
      default: begin
        factor_a = {strobe_q[23], strobe_q[23:12]};
        factor_b = {prompt_q[23], prompt_q[23:12]};
        product_shift = 6'd24;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= (state == DIVIDE) & !step[3];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE && !step[3]) begin
      product <= factor_a * factor_b;
    end
  end

  assign product_wide = 48'(product) << product_shift_q;

  always_ff @(posedge clk) begin
    if (state == DIVIDE && !step[3]) begin
      product_shift_q <= product_shift;
    end
  end

  assign dst = sum;

  always_ff @(posedge clk) begin
    if (state == DIFF) begin
      sum <= '0;
    end else if (product_valid) begin
      sum <= sum + product_wide;
    end
  end

endmodule
