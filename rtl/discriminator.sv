// Early-minus-late and strobe-times-prompt discriminators of one dump.
// The magnitudes are registered in the start cycle, then E and L, then E-L,
// L-E and E+L, each of these adds taking one cycle a half. A non-restoring divider then produces the Q15 quotient
// |E-L|/(E+L) one bit a cycle. dst is built from 13x7 products of the I and Q
// sides, whose partial products are reduced to carry-save form over two
// register stages, then summed in two halves, shifted and added into the
// 48-bit sum. The
// inputs must stay stable from start to done, and the results hold until the
// next start.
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

  typedef enum logic [2:0] {
    IDLE,
    SUM_LOW,
    SUM_HIGH,
    DIFF_LOW,
    DIFF_HIGH,
    SIGN,
    DIVIDE
  } state_t;

  state_t       state;
  logic [3:0]   step;

  logic [23:0]  abs_early_i;
  logic [23:0]  abs_early_q;
  logic [23:0]  abs_late_i;
  logic [23:0]  abs_late_q;
  logic [24:0]  early_sum;
  logic [24:0]  late_sum;
  logic         early_carry;
  logic         late_carry;
  logic         early_minus_late_carry;
  logic         late_minus_early_carry;
  logic         divisor_carry;
  logic [25:0]  early_minus_late;
  logic [25:0]  late_minus_early;
  logic [25:0]  divisor;
  logic         negative;
  logic         empty;

  logic [27:0]  remainder;
  logic [27:0]  trial;
  logic [15:0]  quotient;
  logic [14:0]  saturated;

  logic               select_valid;
  logic               product_valid;
  logic               save_valid;
  logic               low_valid;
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
  logic [25:0]        product_save_i;
  logic [25:0]        product_carry_i;
  logic [25:0]        product_save_q;
  logic [25:0]        product_carry_q;
  logic [5:0]         shift_save;
  logic [25:0]        pair_save;
  logic [25:0]        pair_carry;
  logic [5:0]         shift_low;
  logic [13:0]        pair_low;
  logic [12:0]        pair_high_save;
  logic [12:0]        pair_high_carry;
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

  // Synthesis builds a ripple carry from '+', so the wide adds are split into
  // 7-bit and 8-bit blocks. Every upper block is formed for both carries and
  // then selected, and the carry between blocks is written as generate or
  // propagate so that it passes one gate a block. A carry in is added as an extra low bit of both operands,
  // which keeps it to one adder instead of two in series.
  function automatic logic [27:0] add28(input logic [27:0] a, input logic [27:0] b, input logic carry);
    logic [3:0][7:0] block_zero;
    logic [3:0][7:0] block_one;
    logic [27:0]     result;
    logic            block_carry;
    block_zero[0] = 8'(({1'b0, a[6:0], carry} + {1'b0, b[6:0], carry}) >> 1);
    result[6:0] = block_zero[0][6:0];
    block_carry = block_zero[0][7];
    block_one[0] = '0;
    for (int k = 1; k < 4; k++) begin
      block_zero[k] = {1'b0, a[7*k +: 7]} + {1'b0, b[7*k +: 7]};
      block_one[k] = 8'(({1'b0, a[7*k +: 7], 1'b1} + {1'b0, b[7*k +: 7], 1'b1}) >> 1);
      result[7*k +: 7] = block_carry ? block_one[k][6:0] : block_zero[k][6:0];
      block_carry = block_zero[k][7] | (block_one[k][7] & block_carry);
    end
    return result;
  endfunction

  function automatic logic [47:0] add48(input logic [47:0] a, input logic [47:0] b);
    logic [5:0][8:0] block_zero;
    logic [5:0][8:0] block_one;
    logic [47:0]     result;
    logic            carry;
    carry = 1'b0;
    for (int k = 0; k < 6; k++) begin
      block_zero[k] = {1'b0, a[8*k +: 8]} + {1'b0, b[8*k +: 8]};
      block_one[k] = 9'(({1'b0, a[8*k +: 8], 1'b1} + {1'b0, b[8*k +: 8], 1'b1}) >> 1);
      result[8*k +: 8] = carry ? block_one[k][7:0] : block_zero[k][7:0];
      carry = block_zero[k][8] | (block_one[k][8] & carry);
    end
    return result;
  endfunction

  // 3:2 compressor, save word on top
  function automatic logic [51:0] compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] save;
    logic [25:0] carry;
    save = a ^ b ^ c;
    carry = {(a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]), 1'b0};
    return {save, carry};
  endfunction

  // Partial products of a signed 13x7 product, sign-extended to 26 bits. The
  // top bit of b has negative weight, so its row is inverted and the one that
  // completes the negation is added as row 7.
  function automatic logic [7:0][25:0] product_rows(input logic signed [12:0] a, input logic signed [6:0] b);
    logic [7:0][25:0] rows;
    logic [25:0]      extended;
    extended = 26'(a);
    for (int k = 0; k < 6; k++) begin
      rows[k] = b[k] ? extended << k : '0;
    end
    rows[6] = b[6] ? ~(extended << 6) : '0;
    rows[7] = 26'(b[6]);
    return rows;
  endfunction

  // Eight rows to carry-save form in four levels of compressors
  function automatic logic [51:0] reduce8(input logic [7:0][25:0] rows);
    logic [5:0][25:0] level_1;
    logic [3:0][25:0] level_2;
    logic [2:0][25:0] level_3;
    for (int k = 0; k < 2; k++) begin
      {level_1[2*k+1], level_1[2*k]} = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level_1[5:4] = rows[7:6];
    for (int k = 0; k < 2; k++) begin
      {level_2[2*k+1], level_2[2*k]} = compress(level_1[3*k], level_1[3*k+1], level_1[3*k+2]);
    end
    {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    return compress(level_3[0], level_3[1], level_3[2]);
  endfunction

  // Two carry-save pairs to one
  function automatic logic [51:0] reduce4(input logic [25:0] a, input logic [25:0] b,
                                          input logic [25:0] c, input logic [25:0] d);
    logic [25:0] save;
    logic [25:0] carry;
    {save, carry} = compress(a, b, c);
    return compress(save, carry, d);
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
            state <= SUM_LOW;
          end
        end
        SUM_LOW: begin
          state <= SUM_HIGH;
        end
        SUM_HIGH: begin
          state <= DIFF_LOW;
        end
        DIFF_LOW: begin
          state <= DIFF_HIGH;
        end
        DIFF_HIGH: begin
          state <= SIGN;
        end
        SIGN: begin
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

  // E and L
  always_ff @(posedge clk) begin
    if (state == SUM_LOW) begin
      {early_carry, early_sum[11:0]} <= 13'(add28(28'(abs_early_i[11:0]), 28'(abs_early_q[11:0]), 1'b0));
      {late_carry, late_sum[11:0]} <= 13'(add28(28'(abs_late_i[11:0]), 28'(abs_late_q[11:0]), 1'b0));
      empty <= ~|{abs_early_i, abs_early_q, abs_late_i, abs_late_q};
    end
    if (state == SUM_HIGH) begin
      early_sum[24:12] <= 13'(add28(28'(abs_early_i[23:12]), 28'(abs_early_q[23:12]), early_carry));
      late_sum[24:12] <= 13'(add28(28'(abs_late_i[23:12]), 28'(abs_late_q[23:12]), late_carry));
    end
  end

  // E-L, L-E and E+L
  always_ff @(posedge clk) begin
    if (state == DIFF_LOW) begin
      {early_minus_late_carry, early_minus_late[12:0]} <= 14'(add28(28'(early_sum[12:0]), {15'd0, ~late_sum[12:0]}, 1'b1));
      {late_minus_early_carry, late_minus_early[12:0]} <= 14'(add28(28'(late_sum[12:0]), {15'd0, ~early_sum[12:0]}, 1'b1));
      {divisor_carry, divisor[12:0]} <= 14'(add28(28'(early_sum[12:0]), 28'(late_sum[12:0]), 1'b0));
    end
    if (state == DIFF_HIGH) begin
      early_minus_late[25:13] <= 13'(add28(28'(early_sum[24:13]), {15'd0, ~{1'b0, late_sum[24:13]}}, early_minus_late_carry));
      late_minus_early[25:13] <= 13'(add28(28'(late_sum[24:13]), {15'd0, ~{1'b0, early_sum[24:13]}}, late_minus_early_carry));
      divisor[25:13] <= 13'(add28(28'(early_sum[24:13]), 28'(late_sum[24:13]), divisor_carry));
    end
  end

  assign negative = early_minus_late[25];

  // Non-restoring divider, quotient bit 15 first. The remainder is always
  // replaced by the doubled trial, and a negative remainder adds the divisor
  // back in the next step, so the divisor choice comes from a register and not
  // from the end of the carry chain. The quotient bits equal the restoring ones.
  assign trial = add28(remainder, remainder[27] ? {2'b0, divisor} : ~{2'b0, divisor}, !remainder[27]);

  always_ff @(posedge clk) begin
    if (state == SIGN) begin
      if (negative) begin
        remainder <= {2'b0, late_minus_early};
      end else begin
        remainder <= {2'b0, early_minus_late};
      end
    end else if (state == DIVIDE) begin
      quotient <= {quotient[14:0], !trial[27]};
      remainder <= {trial[26:0], 1'b0};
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

  // Select, reduce twice, add the low and the high half, shift and
  // accumulate, one register stage each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      save_valid <= 1'b0;
      low_valid <= 1'b0;
      pair_valid <= 1'b0;
      wide_valid <= 1'b0;
    end else begin
      select_valid <= (state == DIVIDE) & !step[3];
      product_valid <= select_valid;
      save_valid <= product_valid;
      low_valid <= save_valid;
      pair_valid <= low_valid;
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

  always_ff @(posedge clk) begin
    if (select_valid) begin
      {product_save_i, product_carry_i} <= reduce8(product_rows(strobe_factor_i, prompt_factor_i));
      {product_save_q, product_carry_q} <= reduce8(product_rows(strobe_factor_q, prompt_factor_q));
      shift_product <= shift;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      {pair_save, pair_carry} <= reduce4(product_save_i, product_carry_i, product_save_q, product_carry_q);
      shift_save <= shift_product;
    end
  end

  always_ff @(posedge clk) begin
    if (save_valid) begin
      pair_low <= 14'(add28(28'(pair_save[12:0]), 28'(pair_carry[12:0]), 1'b0));
      pair_high_save <= pair_save[25:13];
      pair_high_carry <= pair_carry[25:13];
      shift_low <= shift_save;
    end
  end

  always_ff @(posedge clk) begin
    if (low_valid) begin
      pair <= {13'(add28(28'(pair_high_save), 28'(pair_high_carry), pair_low[13])), pair_low[12:0]};
      shift_pair <= shift_low;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      pair_wide <= 48'(pair) << shift_pair;
    end
  end

  assign dst = sum;

  always_ff @(posedge clk) begin
    if (state == DIFF_LOW) begin
      sum <= '0;
    end else if (wide_valid) begin
      sum <= add48(sum, pair_wide);
    end
  end

endmodule
