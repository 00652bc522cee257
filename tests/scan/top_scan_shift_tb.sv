// Scan shift through every chain of the naryn_corr netlist and its partitions
`timescale 1ns/1ps

module top_scan_shift_tb;

  localparam int CHAINS = 23;
  localparam realtime SHIFT_PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [3:0] clk_smp = '0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift clocks, in phase
  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  always #(SHIFT_PERIOD / 2) clk_cfg = ~clk_cfg;
  always #(SHIFT_PERIOD / 2) clk_smp = ~clk_smp;

  // Functional inputs are held quiet, with every reset asserted.
  naryn_corr dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (1'b0),
    .rst_cfg_n     (1'b0),
    .clk_smp0      (clk_smp[0]),
    .clk_smp1      (clk_smp[1]),
    .clk_smp2      (clk_smp[2]),
    .clk_smp3      (clk_smp[3]),
    .rst_smp0_n    (1'b0),
    .rst_smp1_n    (1'b0),
    .rst_smp2_n    (1'b0),
    .rst_smp3_n    (1'b0),
    .smp0_data     (8'd0),
    .smp1_data     (8'd0),
    .smp2_data     (8'd0),
    .smp3_data     (8'd0),
    .epoch         (1'b0),
    .dump_valid    (),
    .dump_ready    (1'b0),
    .dump_data     (),
    .s_axi_awaddr  (20'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (20'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int    length [CHAINS];
  bit    parity [CHAINS];
  string clock_name [CHAINS];
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $error("%0.1f ns: %s", $realtime, message);
  endtask

  function automatic bit driven_clock(input string name);
    return name == "clk_core" || name == "clk_cfg" || name == "clk_smp0" ||
           name == "clk_smp1" || name == "clk_smp2" || name == "clk_smp3";
  endfunction

  // Chain table, one line a chain: index clock length parity
  task automatic read_table();
    string path, line, clock;
    int handle, index, count, inverted, seen;
    seen = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open chain table %s", path);
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%d %s %d %d", index, clock, count, inverted) != 4)
        $fatal(1, "unparsed line in %s: %s", path, line);
      if (index < 0 || index >= CHAINS || count <= 0 || !driven_clock(clock))
        $fatal(1, "bad chain entry in %s: %s", path, line);
      length[index] = count;
      parity[index] = inverted[0];
      clock_name[index] = clock;
      seen |= 1 << index;
    end
    $fclose(handle);
    if (seen != (1 << CHAINS) - 1) $fatal(1, "chain table %s lists chains %b, expected all %0d", path, seen, CHAINS);
  endtask

  bit stream [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int longest, cycles, half, seed;
    read_table();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // 0011 repeated through the longest chain, then random bits until the
    // random part has left every chain too
    longest = 0;
    foreach (length[i]) if (length[i] > longest) longest = length[i];
    half = longest + 64;
    cycles = 2 * half + longest;
    foreach (stream[i]) begin
      stream[i] = new[cycles];
      for (int k = 0; k < cycles; k++)
        stream[i][k] = (k < half) ? bit'((k / 2) % 2) : bit'($urandom_range(1));
    end

    // Every clock shares the edges of clk_core, so one strobe serves all chains.
    for (int i = 0; i < CHAINS; i++) scan_in[i] = stream[i][0];
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_core);
      @(negedge clk_core);

      // The bit shifted in at edge j leaves the last stage at edge j + length - 1.
      for (int i = 0; i < CHAINS; i++) begin
        automatic int j = k - length[i] + 1;
        if (j >= 0) begin
          automatic logic expected = stream[i][j] ^ parity[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            fail($sformatf("chain %0d (%s, %0d stages): scan_out %b after shift %0d, expected %b",
                           i, clock_name[i], length[i], scan_out[i], k, expected));
          end
        end
      end

      if (k + 1 < cycles)
        for (int i = 0; i < CHAINS; i++) scan_in[i] = stream[i][k + 1];
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (checked[i] < 2 * half) fail($sformatf("chain %0d: only %0d bits checked", i, checked[i]));
      $display("chain %0d: %s, %0d stages, parity %0d, %0d bits checked, %0d mismatches", i,
               clock_name[i], length[i], parity[i], checked[i], mismatches[i]);
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
