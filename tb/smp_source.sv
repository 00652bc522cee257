// ADC model of one band: sample clock, sample reset and the sample stream
module smp_source #(
  parameter int PERIOD_PPM = 0,
  parameter int PHASE_PERMILLE = 0
) (
  input  logic       rst_core_n,
  output logic       clk_smp,
  output logic       rst_smp_n,
  output logic [7:0] smp_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 65536;

  logic [7:0] samples [0:DEPTH-1];
  int    count;
  int    stop_index;
  bit    running;
  bit    release_request;
  int    edges;
  int    next_index;
  int    reset_events;
  int    reset_seen;
  real   half_ns;
  real   period_ns;

  initial begin
    clk_smp = 1'b0;
    rst_smp_n = 1'b0;
    smp_data = 8'h00;
    count = 0;
    stop_index = -1;
    running = 1'b1;
    release_request = 1'b0;
    edges = 0;
    next_index = -3;
    reset_events = 0;
    reset_seen = 0;
    if (!$value$plusargs("smp_ns=%f", period_ns)) period_ns = 8.0;
    half_ns = period_ns / 2.0 * (1.0 + PERIOD_PPM * 1.0e-6);

    #(2.0 * half_ns * PHASE_PERMILLE / 1000.0);
    forever begin
      if (!running) wait (running);
      clk_smp = 1'b1;
      if (!rst_smp_n || !rst_core_n) begin
        edges = 0;
        reset_seen = reset_events;
      end else if (reset_seen != reset_events) begin
        edges = 1;
        reset_seen = reset_events;
      end else begin
        edges++;
      end
      #(half_ns);
      clk_smp = 1'b0;
      if (release_request) begin
        rst_smp_n = 1'b1;
        release_request = 1'b0;
        edges = 0;
        reset_seen = reset_events;
      end
      if (rst_smp_n && rst_core_n && reset_seen == reset_events) next_index = edges - 2;
      else next_index = -2;
      if (next_index >= 0 && next_index < count) smp_data = samples[next_index % DEPTH];
      else smp_data = 8'h00;
      if (stop_index >= 0 && next_index >= stop_index) running = 1'b0;
      #(half_ns);
    end
  end

  // Any reset between two rising edges restarts the edge count, even a pulse
  // that ends before the next edge.
  always @(negedge rst_smp_n or negedge rst_core_n) reset_events++;

  task automatic load(input string path, input int blocks);
    $readmemh(path, samples);
    count = blocks * 1024;
  endtask

  // Own generator, so every simulator sees the same stream
  task automatic fill_random(input int seed, input int n);
    logic [31:0] s;
    s = 32'(seed) ^ 32'h9E37_79B9;
    if (s == 0) s = 1;
    for (int i = 0; i < n && i < DEPTH; i++) begin
      s ^= s << 13;
      s ^= s >> 17;
      s ^= s << 5;
      samples[i] = s[15:8];
    end
    count = n;
  endtask

  function automatic logic [7:0] sample(input int index);
    return samples[index % DEPTH];
  endfunction

  // Release at the next falling edge, or at once while the clock is stopped
  task automatic release_reset();
    if (running) begin
      release_request = 1'b1;
      wait (!release_request);
    end else begin
      rst_smp_n = 1'b1;
      edges = 0;
      reset_seen = reset_events;
    end
  endtask

  task automatic assert_reset();
    rst_smp_n = 1'b0;
    release_request = 1'b0;
  endtask

  task automatic stop_clock();
    @(negedge clk_smp);
    running = 1'b0;
  endtask

  task automatic start_clock();
    running = 1'b1;
  endtask
endmodule
