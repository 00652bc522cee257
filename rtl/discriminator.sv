// Early-minus-late and strobe-times-prompt discriminators of one dump.
// The magnitudes are registered in the start cycle and E-L, L-E and E+L in the
// next. A restoring divider then produces the Q15 quotient |E-L|/(E+L) one bit
// a cycle. dst is built from 13x7 products of the I and Q sides, each kept as
// two 13x4 parts, which are summed, shifted and added into the 48-bit sum over
// four register stages. The inputs must stay stable from start to done, and
// the results hold until the next start.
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

  logic [23:0]  abs_early_i;
  logic [23:0]  abs_early_q;
  logic [23:0]  abs_late_i;
  logic [23:0]  abs_late_q;
  logic [25:0]  early_minus_late;
  logic [25:0]  late_minus_early;
  logic [25:0]  divisor;
  logic         negative;
  logic         empty;

  logic [26:0]  remainder;
  logic [26:0]  trial;
  logic [15:0]  quotient;
  logic [14:0]  saturated;

  logic               select_valid;
  logic               product_valid;
  logic               pair_valid;
  logic [5:0]         shift;
  logic signed [12:0] strobe_factor_i;
  logic signed [12:0] strobe_factor_q;
  logic signed [6:0]  prompt_factor_i;
  logic signed [6:0]  prompt_factor_q;
  logic signed [12:0] strobe_i_part;
  logic signed [12:0] strobe_q_part;
  logic signed [6:0]  prompt_i_part;
  logic signed [6:0]  prompt_q_part;
  logic [5:0]         shift_select;
  logic [5:0]         shift_product;
  logic signed [16:0] product_low_i;
  logic signed [16:0] product_high_i;
  logic signed [16:0] product_low_q;
  logic signed [16:0] product_high_q;
  logic [5:0]         shift_pair;
  logic signed [25:0] pair;
  logic               wide_valid;
  logic [47:0]        pair_wide;
  logic [47:0]        sum;

  function automatic logic [23:0] magnitude24(input logic [23:0] value);
    if (value[23]) begin
      return -value;
    end
    return value;
  endfunction

  // Synthesis builds a ripple carry from '+', so the wide adds are split in
  // halves and the upper half is formed for both carries and then selected.
  // A carry in is added as an extra low bit of both operands, which keeps it
  // to one adder instead of two in series.
  function automatic logic [26:0] add27(input logic [26:0] a, input logic [26:0] b, input logic carry);
    logic [13:0] low;
    logic [13:0] high_zero;
    logic [13:0] high_one;
    low = 14'(({1'b0, a[12:0], carry} + {1'b0, b[12:0], carry}) >> 1);
    high_zero = a[26:13] + b[26:13];
    high_one = 14'(({a[26:13], 1'b1} + {b[26:13], 1'b1}) >> 1);
    if (low[13]) begin
      return {high_one, low[12:0]};
    end
    return {high_zero, low[12:0]};
  endfunction

  function automatic logic [47:0] add48(input logic [47:0] a, input logic [47:0] b);
    logic [24:0] low;
    logic [23:0] high_zero;
    logic [23:0] high_one;
    low = {1'b0, a[23:0]} + {1'b0, b[23:0]};
    high_zero = a[47:24] + b[47:24];
    high_one = 24'(({a[47:24], 1'b1} + {b[47:24], 1'b1}) >> 1);
    if (low[24]) begin
      return {high_one, low[23:0]};
    end
    return {high_zero, low[23:0]};
  endfunction

  // Four 26-bit operands, carry-save in two rows, then one split add
  function automatic logic [26:0] add4(input logic [25:0] a, input logic [25:0] b,
                                       input logic [25:0] c, input logic [25:0] d,
                                       input logic [1:0] carry);
    logic [25:0] save_1;
    logic [25:0] carry_1;
    logic [25:0] save_2;
    logic [25:0] carry_2;
    save_1 = a ^ b ^ c;
    carry_1 = {(a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]), carry[0]};
    save_2 = save_1 ^ carry_1 ^ d;
    carry_2 = {(save_1[24:0] & carry_1[24:0]) | (save_1[24:0] & d[24:0]) | (carry_1[24:0] & d[24:0]), carry[1]};
    return add27({1'b0, save_2}, {1'b0, carry_2}, 1'b0);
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

  // Magnitudes, taken in every idle cycle and so in the start cycle
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      abs_early_i <= magnitude24(early_i);
      abs_early_q <= magnitude24(early_q);
      abs_late_i <= magnitude24(late_i);
      abs_late_q <= magnitude24(late_q);
    end
  end

  // E-L, L-E and E+L
  always_ff @(posedge clk) begin
    if (state == SUM) begin
      early_minus_late <= 26'(add4(26'(abs_early_i), 26'(abs_early_q), ~26'(abs_late_i), ~26'(abs_late_q), 2'b11));
      late_minus_early <= 26'(add4(26'(abs_late_i), 26'(abs_late_q), ~26'(abs_early_i), ~26'(abs_early_q), 2'b11));
      divisor <= 26'(add4(26'(abs_early_i), 26'(abs_early_q), 26'(abs_late_i), 26'(abs_late_q), 2'b00));
      empty <= ~|{abs_early_i, abs_early_q, abs_late_i, abs_late_q};
    end
  end

  assign negative = early_minus_late[25];

  // Restoring divider, quotient bit 15 first
  assign trial = add27(remainder, ~{1'b0, divisor}, 1'b1);

  always_ff @(posedge clk) begin
    if (state == DIFF) begin
      if (negative) begin
        remainder <= {1'b0, late_minus_early};
      end else begin
        remainder <= {1'b0, early_minus_late};
      end
    end else if (state == DIVIDE) begin
      quotient <= {quotient[14:0], !trial[26]};
      if (!trial[26]) begin
        remainder <= {trial[25:0], 1'b0};
      end else begin
        remainder <= {remainder[25:0], 1'b0};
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

  // Factors: strobe in 12-bit halves, prompt in 6-bit quarters, the top part
  // of each signed and the others unsigned
  always_comb begin
    if (step[0]) begin
      strobe_i_part = {strobe_i[23], strobe_i[23:12]};
      strobe_q_part = {strobe_q[23], strobe_q[23:12]};
    end else begin
      strobe_i_part = {1'b0, strobe_i[11:0]};
      strobe_q_part = {1'b0, strobe_q[11:0]};
    end
    case (step[2:1])
      2'd0: begin
        prompt_i_part = {1'b0, prompt_i[5:0]};
        prompt_q_part = {1'b0, prompt_q[5:0]};
      end
      2'd1: begin
        prompt_i_part = {1'b0, prompt_i[11:6]};
        prompt_q_part = {1'b0, prompt_q[11:6]};
      end
      2'd2: begin
        prompt_i_part = {1'b0, prompt_i[17:12]};
        prompt_q_part = {1'b0, prompt_q[17:12]};
      end
      default: begin
        prompt_i_part = {prompt_i[23], prompt_i[23:18]};
        prompt_q_part = {prompt_q[23], prompt_q[23:18]};
      end
    endcase
    shift_select = (step[0] ? 6'd12 : 6'd0) + 6'(6 * step[2:1]);
  end

  // Select, multiply, pair, shift and accumulate, one register stage each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      wide_valid <= 1'b0;
    end else begin
      select_valid <= (state == DIVIDE) & !step[3];
      product_valid <= select_valid;
      pair_valid <= product_valid;
      wide_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE && !step[3]) begin
      strobe_factor_i <= strobe_i_part;
      strobe_factor_q <= strobe_q_part;
      prompt_factor_i <= prompt_i_part;
      prompt_factor_q <= prompt_q_part;
      shift <= shift_select;
    end
  end

  // Each 13x7 product is kept as two 13x4 parts, the upper one of weight 8
  always_ff @(posedge clk) begin
    if (select_valid) begin
      product_low_i <= strobe_factor_i * signed'({1'b0, prompt_factor_i[2:0]});
      product_high_i <= strobe_factor_i * signed'(prompt_factor_i[6:3]);
      product_low_q <= strobe_factor_q * signed'({1'b0, prompt_factor_q[2:0]});
      product_high_q <= strobe_factor_q * signed'(prompt_factor_q[6:3]);
      shift_product <= shift;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      pair <= 26'(add4(26'(product_low_i), 26'(product_high_i) << 3, 26'(product_low_q), 26'(product_high_q) << 3, 2'b00));
      shift_pair <= shift_product;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      pair_wide <= 48'(pair) << shift_pair;
    end
  end

  assign dst = sum;

  always_ff @(posedge clk) begin
    if (state == DIFF) begin
      sum <= '0;
    end else if (wide_valid) begin
      sum <= add48(sum, pair_wide);
    end
  end

endmodule
