// I and Q accumulators of one tap.
// The lane products are summed twice, once over the lanes before a code epoch
// and once over the lanes from it on; outside an epoch cycle every lane falls
// in the first sum. A negative product enters the tree as the complement and
// the missing ones are counted and added in the second stage. The accumulate
// stage dumps the old sum plus the first part and restarts from the second.
module tap_accum #(
  parameter int LANES = 8
) (
  input  logic                  clk_core,

  // Lanes, stage 4
  input  logic [LANES-1:0][6:0] wiped_i,
  input  logic [LANES-1:0][6:0] wiped_q,
  input  logic [LANES-1:0]      on,
  input  logic [LANES-1:0]      sign,
  input  logic [LANES-1:0]      split,

  // Accumulate stage
  input  logic                  valid,
  input  logic                  first,
  input  logic                  enable,
  input  logic                  epoch,
  input  logic [23:0]           pending_i,
  input  logic [23:0]           pending_q,
  output logic [23:0]           accum_i,
  output logic [23:0]           accum_q,
  output logic [23:0]           dump_i,
  output logic [23:0]           dump_q
);

  localparam int HALF = LANES / 2;
  localparam int COUNT_BITS = (LANES == 8) ? 4 : 3;

  logic [LANES-1:0][8:0] term_i_before;
  logic [LANES-1:0][8:0] term_q_before;
  logic [LANES-1:0][8:0] term_i_after;
  logic [LANES-1:0][8:0] term_q_after;
  logic [LANES-1:0]      fix_before;
  logic [LANES-1:0]      fix_after;
  logic [1:0][8:0]       half_i_before;
  logic [1:0][8:0]       half_q_before;
  logic [1:0][8:0]       half_i_after;
  logic [1:0][8:0]       half_q_after;
  logic [COUNT_BITS-1:0] count_before;
  logic [COUNT_BITS-2:0] count_after;
  logic [1:0][8:0]       half_i_before_q5;
  logic [1:0][8:0]       half_q_before_q5;
  logic [1:0][8:0]       half_i_after_q5;
  logic [1:0][8:0]       half_q_after_q5;
  logic [COUNT_BITS-1:0] count_before_q5;
  logic [COUNT_BITS-2:0] count_after_q5;
  logic [9:0]            sum_i_before_q6;
  logic [9:0]            sum_q_before_q6;
  logic [9:0]            sum_i_after_q6;
  logic [9:0]            sum_q_after_q6;
  logic [9:0]            addend_i;
  logic [9:0]            addend_q;
  logic [23:0]           continue_i;
  logic [23:0]           continue_q;
  logic [23:0]           restart_i;
  logic [23:0]           restart_q;
  logic [23:0]           total_i;
  logic [23:0]           total_q;

  // Stage 5, terms and half sums
  for (genvar l = 0; l < LANES; l++) begin : g_term
    logic [8:0] flipped_i;
    logic [8:0] flipped_q;

    assign flipped_i = 9'(signed'(wiped_i[l] ^ {7{sign[l]}}));
    assign flipped_q = 9'(signed'(wiped_q[l] ^ {7{sign[l]}}));
    assign term_i_before[l] = (on[l] & ~split[l]) ? flipped_i : '0;
    assign term_q_before[l] = (on[l] & ~split[l]) ? flipped_q : '0;
    assign term_i_after[l] = (on[l] & split[l]) ? flipped_i : '0;
    assign term_q_after[l] = (on[l] & split[l]) ? flipped_q : '0;
    assign fix_before[l] = on[l] & sign[l] & ~split[l];
    assign fix_after[l] = on[l] & sign[l] & split[l];
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    if (HALF == 4) begin : g_four
      assign half_i_before[h] = (term_i_before[4*h] + term_i_before[4*h+1]) + (term_i_before[4*h+2] + term_i_before[4*h+3]);
      assign half_q_before[h] = (term_q_before[4*h] + term_q_before[4*h+1]) + (term_q_before[4*h+2] + term_q_before[4*h+3]);
      assign half_i_after[h] = (term_i_after[4*h] + term_i_after[4*h+1]) + (term_i_after[4*h+2] + term_i_after[4*h+3]);
      assign half_q_after[h] = (term_q_after[4*h] + term_q_after[4*h+1]) + (term_q_after[4*h+2] + term_q_after[4*h+3]);
    end else begin : g_two
      assign half_i_before[h] = term_i_before[2*h] + term_i_before[2*h+1];
      assign half_q_before[h] = term_q_before[2*h] + term_q_before[2*h+1];
      assign half_i_after[h] = term_i_after[2*h] + term_i_after[2*h+1];
      assign half_q_after[h] = term_q_after[2*h] + term_q_after[2*h+1];
    end
  end

  // Lane 0 is never past the epoch, so the second count needs one bit less
  always_comb begin
    count_before = '0;
    count_after = '0;
    for (int l = 0; l < LANES; l++) begin
      count_before = count_before + COUNT_BITS'(fix_before[l]);
      count_after = count_after + (COUNT_BITS-1)'(fix_after[l]);
    end
  end

  always_ff @(posedge clk_core) begin
    half_i_before_q5 <= half_i_before;
    half_q_before_q5 <= half_q_before;
    half_i_after_q5 <= half_i_after;
    half_q_after_q5 <= half_q_after;
    count_before_q5 <= count_before;
    count_after_q5 <= count_after;
  end

  // Stage 6, lane sums
  always_ff @(posedge clk_core) begin
    sum_i_before_q6 <= 10'(signed'(half_i_before_q5[0])) + 10'(signed'(half_i_before_q5[1])) + 10'(count_before_q5);
    sum_q_before_q6 <= 10'(signed'(half_q_before_q5[0])) + 10'(signed'(half_q_before_q5[1])) + 10'(count_before_q5);
    sum_i_after_q6 <= 10'(signed'(half_i_after_q5[0])) + 10'(signed'(half_i_after_q5[1])) + 10'(count_after_q5);
    sum_q_after_q6 <= 10'(signed'(half_q_after_q5[0])) + 10'(signed'(half_q_after_q5[1])) + 10'(count_after_q5);
  end

  // Accumulate
  // The pending sum gets an adder of its own, so that the first-run select
  // comes after the add and the loop holds one add and one select.
  // The addend is a sign-extended 10-bit sum, so only the low 10 bits need an
  // add. The upper 14 bits are the base, the base plus one or the base minus
  // one, chosen by that add's carry and the addend's sign.
  function automatic logic [23:0] add_lane_sum(input logic [23:0] base, input logic [9:0] addend);
    logic [10:0] low;
    logic [13:0] high;
    low = {1'b0, base[9:0]} + {1'b0, addend};
    high = base[23:10];
    if (low[10] & !addend[9]) begin
      high = base[23:10] + 14'd1;
    end else if (!low[10] & addend[9]) begin
      high = base[23:10] - 14'd1;
    end
    return {high, low[9:0]};
  endfunction

  assign addend_i = enable ? sum_i_before_q6 : '0;
  assign addend_q = enable ? sum_q_before_q6 : '0;
  assign continue_i = add_lane_sum(accum_i, addend_i);
  assign continue_q = add_lane_sum(accum_q, addend_q);
  assign restart_i = add_lane_sum(pending_i, addend_i);
  assign restart_q = add_lane_sum(pending_q, addend_q);
  assign total_i = first ? restart_i : continue_i;
  assign total_q = first ? restart_q : continue_q;

  always_ff @(posedge clk_core) begin
    if (valid) begin
      if (epoch) begin
        accum_i <= 24'(signed'(sum_i_after_q6));
        accum_q <= 24'(signed'(sum_q_after_q6));
        dump_i <= total_i;
        dump_q <= total_q;
      end else begin
        accum_i <= total_i;
        accum_q <= total_q;
      end
    end
  end

endmodule
