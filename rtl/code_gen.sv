// Chip source and six-chip window of the code loop.
// The window holds chips c-2 to c+3 and shifts by one chip on each step of
// the code NCO. The chip entering it comes either from the two Galois LFSRs,
// which hold chip c+4 and reload at the start of the code, or from the two
// fetched code words through a bit pointer.
module code_gen (
  input  logic         clk_core,

  // Load
  input  logic         ld,
  input  logic         ld_enable,
  input  logic         ld_mem_code,
  input  logic         ld_b_on,
  input  logic [26:0]  ld_taps_a,
  input  logic [26:0]  ld_taps_b,
  input  logic [26:0]  ld_reload_a,
  input  logic [26:0]  ld_reload_b,
  input  logic [26:0]  ld_lfsr_a,
  input  logic [26:0]  ld_lfsr_b,
  input  logic [5:0]   ld_window,
  input  logic [19:0]  ld_chip,
  input  logic [5:0]   ld_code_len_low,
  input  logic [127:0] ld_code,

  // Code loop
  input  logic         step,
  input  logic         lfsr_reload,
  output logic [26:0]  lfsr_a,
  output logic [26:0]  lfsr_b,
  output logic [5:0]   window,

  // Window at the lane stage
  output logic [5:0]   window_q2
);

  logic         mem_code;
  logic         b_on;
  logic [26:0]  taps_a;
  logic [26:0]  taps_b;
  logic [26:0]  reload_a;
  logic [26:0]  reload_b;
  logic [127:0] code;
  logic [6:0]   pointer;
  logic [5:0]   window_q1;
  logic [5:0]   start;
  logic [5:0]   code_window;
  logic         next_chip;

  function automatic logic [26:0] galois(input logic [26:0] state, input logic [26:0] taps);
    return (state >> 1) ^ (state[0] ? taps : 27'd0);
  endfunction

  // Bit of chip (c - 2) mod code_len in the fetched words
  assign start = (ld_chip[19:1] == '0) ? ld_chip[5:0] - 6'd2 + ld_code_len_low : ld_chip[5:0] - 6'd2;
  assign code_window = 6'(ld_code >> start);

  assign next_chip = mem_code ? code[pointer] : lfsr_a[0] ^ (b_on & lfsr_b[0]);

  always_ff @(posedge clk_core) begin
    if (ld) begin
      mem_code <= ld_mem_code;
      b_on <= ld_b_on;
      taps_a <= ld_taps_a;
      taps_b <= ld_taps_b;
      reload_a <= ld_reload_a;
      reload_b <= ld_reload_b;
      lfsr_a <= ld_lfsr_a;
      lfsr_b <= ld_lfsr_b;
      code <= ld_code;
      pointer <= 7'(start) + 7'd6;
      window <= (ld_mem_code & ld_enable) ? code_window : ld_window;
    end else if (step) begin
      window <= {next_chip, window[5:1]};
      if (mem_code) begin
        pointer <= pointer + 7'd1;
      end else if (lfsr_reload) begin
        lfsr_a <= reload_a;
        lfsr_b <= reload_b;
      end else begin
        lfsr_a <= galois(lfsr_a, taps_a);
        lfsr_b <= galois(lfsr_b, taps_b);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    window_q1 <= window;
    window_q2 <= window_q1;
  end

endmodule
