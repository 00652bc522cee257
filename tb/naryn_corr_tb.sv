// Top-level testbench of the correlator channel bank
module naryn_corr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [19:0] ID_ADDR          = 20'h00000;
  localparam logic [19:0] CONFIG_ADDR      = 20'h00004;
  localparam logic [19:0] EPOCH_ADDR       = 20'h00008;
  localparam logic [19:0] EPOCH_DROPS_ADDR = 20'h0000C;
  localparam logic [19:0] DUMP_DROPS_ADDR  = 20'h00010;
  localparam logic [19:0] LAST_EPOCH_ADDR  = 20'h00014;
  localparam logic [19:0] EPOCH_VALID_ADDR = 20'h00018;

  localparam int FLAGS_WORD    = 11'h700;
  localparam int PERF_WORD     = 11'h701;
  localparam int OFFSET_WORD   = 11'h702;
  localparam int BLOCKS_WORD   = 11'h705;
  localparam int CLEAR_WORD    = 11'h706;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int BUSY_GOAL   = 6528;
  localparam int SWITCH_GOAL = 8;

  localparam int MAX_SETUP  = 16384;
  localparam int MAX_DUMPS  = 4096;
  localparam int MAX_STATES = 4 * 16 * 48;

  // Clocks and resets
  real  core_ns;
  real  smp_ns;
  real  time_scale;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 1.0;
    if (!$value$plusargs("smp_ns=%f", smp_ns)) smp_ns = 8.0;
    // Time limits were set at 1 ns and 8 ns and follow the slower of the two
    time_scale = core_ns > smp_ns / 8.0 ? core_ns : smp_ns / 8.0;
    forever begin
      #(core_ns / 2.0);
      clk_core = ~clk_core;
      if (clk_core) clk_cfg = ~clk_cfg;
    end
  end

  logic       clk_smp [4];
  logic       rst_smp_n [4];
  logic [7:0] smp_data [4];

  smp_source #(.PERIOD_PPM(0),     .PHASE_PERMILLE(37))  u_src0 (.rst_core_n, .clk_smp(clk_smp[0]), .rst_smp_n(rst_smp_n[0]), .smp_data(smp_data[0]));
  smp_source #(.PERIOD_PPM(-1250), .PHASE_PERMILLE(290)) u_src1 (.rst_core_n, .clk_smp(clk_smp[1]), .rst_smp_n(rst_smp_n[1]), .smp_data(smp_data[1]));
  smp_source #(.PERIOD_PPM(1250),  .PHASE_PERMILLE(515)) u_src2 (.rst_core_n, .clk_smp(clk_smp[2]), .rst_smp_n(rst_smp_n[2]), .smp_data(smp_data[2]));
  smp_source #(.PERIOD_PPM(625),   .PHASE_PERMILLE(760)) u_src3 (.rst_core_n, .clk_smp(clk_smp[3]), .rst_smp_n(rst_smp_n[3]), .smp_data(smp_data[3]));

  // Design
  logic         epoch = 1'b0;
  logic         dump_valid;
  logic         dump_ready = 1'b1;
  logic [127:0] dump_data;
  logic [19:0]  awaddr, araddr;
  logic [2:0]   awprot, arprot;
  logic         awvalid, awready, wvalid, wready, bvalid, bready, arvalid, arready, rvalid, rready;
  logic [31:0]  wdata, rdata;
  logic [3:0]   wstrb;
  logic [1:0]   bresp, rresp;
  logic [22:0]  scan_out;

  naryn_corr dut (
    .clk_core, .clk_cfg, .rst_core_n, .rst_cfg_n,
    .clk_smp0(clk_smp[0]), .clk_smp1(clk_smp[1]), .clk_smp2(clk_smp[2]), .clk_smp3(clk_smp[3]),
    .rst_smp0_n(rst_smp_n[0]), .rst_smp1_n(rst_smp_n[1]), .rst_smp2_n(rst_smp_n[2]), .rst_smp3_n(rst_smp_n[3]),
    .smp0_data(smp_data[0]), .smp1_data(smp_data[1]), .smp2_data(smp_data[2]), .smp3_data(smp_data[3]),
    .epoch,
    .dump_valid, .dump_ready, .dump_data,
    .s_axi_awaddr(awaddr), .s_axi_awprot(awprot), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
    .s_axi_wdata(wdata), .s_axi_wstrb(wstrb), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
    .s_axi_araddr(araddr), .s_axi_arprot(arprot), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(23'd0), .scan_out
  );

  axi_host host (
    .clk_cfg, .clk_core, .rst_cfg_n,
    .awaddr, .awprot, .awvalid, .awready, .wdata, .wstrb, .wvalid, .wready,
    .bresp, .bvalid, .bready, .araddr, .arprot, .arvalid, .arready,
    .rdata, .rresp, .rvalid, .rready
  );

  // Failure reporting
  int    errors = 0;
  string test_name;

  task automatic fail(input string msg);
    errors++;
    $display("%0.1f ns: %s", $realtime, msg);
    $display("BENCH FAIL");
    $error("%s", msg);
  endtask

  task automatic finish_test();
    if (errors == 0 && host.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog, long enough for the longest run
  real watchdog_us = 400.0;
  initial begin
    #1;
    forever begin
      #(1000.0);
      if ($realtime > watchdog_us * 1000.0 * time_scale) begin
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us * time_scale));
        finish_test();
      end
    end
  end

  // Control outputs must be known whenever their reset is not asserted
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      assert (!$isunknown(dump_valid)) else fail("dump_valid is unknown out of reset");
      assert (!(dump_valid === 1'b1 && $isunknown(dump_data))) else fail("dump_data is unknown while dump_valid");
    end
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  function automatic logic [19:0] band_addr(input int band, input int word);
    return 20'h20000 + 20'(band) * 20'h2000 + 20'(word) * 4;
  endfunction

  function automatic logic [19:0] state_addr(input int band, input int ch, input int i);
    return band_addr(band, 8 * ch + i);
  endfunction

  function automatic logic [19:0] accum_addr(input int band, input int ch, input int i);
    return band_addr(band, 11'h200 + 8 * ch + i);
  endfunction

  function automatic logic [19:0] static_addr(input int band, input int ch, input int i);
    return band_addr(band, 11'h400 + 4 * ch + i);
  endfunction

  function automatic logic [19:0] signal_addr(input int band, input int t, input int i);
    return band_addr(band, 11'h600 + 4 * t + i);
  endfunction

  function automatic logic [19:0] table_addr(input int tab, input int row, input int j);
    return 20'h40000 + 20'(tab) * 20'h8000 + 20'(row) * 32 + 20'(j) * 4;
  endfunction

  function automatic logic [19:0] history_addr(input int band, input int entry, input int j);
    return 20'h80000 + 20'(band) * 20'h4000 + 20'(entry) * 16 + 20'(j) * 4;
  endfunction

  task automatic wr(input logic [19:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    host.write(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("write %h <= %h: response %b, expected OKAY", addr, data, resp));
  endtask

  task automatic rd(input logic [19:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    host.read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read %h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic rd_expect(input logic [19:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    rd(addr, data);
    if (data !== expected) fail($sformatf("%s (read %h): expected %h, received %h", what, addr, expected, data));
  endtask

  task automatic wr_expect_resp(input logic [19:0] addr, input logic [31:0] data, input logic [1:0] expected,
                                input string what, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    host.write(addr, data, resp, strb);
    if (resp !== expected) fail($sformatf("%s (write %h): expected response %b, received %b", what, addr, expected, resp));
  endtask

  task automatic rd_expect_resp(input logic [19:0] addr, input logic [1:0] expected, input string what,
                                output logic [31:0] data);
    logic [1:0] resp;
    host.read(addr, data, resp);
    if (resp !== expected) fail($sformatf("%s (read %h): expected response %b, received %b", what, addr, expected, resp));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Whole sample periods in a number of clk_core cycles
  function automatic int samples_in(input int cycles);
    return int'($floor(cycles * core_ns / smp_ns));
  endfunction

  // Gap before a strobe that must be taken. The hold-off is 16,384 clk_core
  // cycles, which the specification also calls two blocks; the two agree
  // only at 8 cycles a sample, so the gap covers both.
  function automatic int holdoff_gap(input int cycles, input int samples);
    int by_samples;
    by_samples = int'($ceil(samples * smp_ns / core_ns));
    return by_samples > cycles ? by_samples : cycles;
  endfunction

  // Inputs change a quarter period after a clk_core edge, never on it
  task automatic after_edge();
    @(posedge clk_core);
    #(core_ns / 4.0);
  endtask

  task automatic after_cfg_edge();
    @(posedge clk_cfg);
    #(core_ns / 4.0);
  endtask

  // ------------------------------------------------------------------
  // Sample sources
  // ------------------------------------------------------------------

  function automatic int src_index(input int band);
    case (band)
      0: return u_src0.next_index;
      1: return u_src1.next_index;
      2: return u_src2.next_index;
      default: return u_src3.next_index;
    endcase
  endfunction

  function automatic logic [7:0] src_sample(input int band, input int index);
    case (band)
      0: return u_src0.sample(index);
      1: return u_src1.sample(index);
      2: return u_src2.sample(index);
      default: return u_src3.sample(index);
    endcase
  endfunction

  task automatic src_load(input int band, input string path, input int blocks);
    case (band)
      0: u_src0.load(path, blocks);
      1: u_src1.load(path, blocks);
      2: u_src2.load(path, blocks);
      default: u_src3.load(path, blocks);
    endcase
  endtask

  task automatic src_random(input int band, input int seed, input int n);
    case (band)
      0: u_src0.fill_random(seed, n);
      1: u_src1.fill_random(seed, n);
      2: u_src2.fill_random(seed, n);
      default: u_src3.fill_random(seed, n);
    endcase
  endtask

  task automatic src_stop_at(input int band, input int index);
    case (band)
      0: u_src0.stop_index = index;
      1: u_src1.stop_index = index;
      2: u_src2.stop_index = index;
      default: u_src3.stop_index = index;
    endcase
  endtask

  task automatic src_release(input int band);
    case (band)
      0: u_src0.release_reset();
      1: u_src1.release_reset();
      2: u_src2.release_reset();
      default: u_src3.release_reset();
    endcase
  endtask

  task automatic src_reset(input int band);
    case (band)
      0: u_src0.assert_reset();
      1: u_src1.assert_reset();
      2: u_src2.assert_reset();
      default: u_src3.assert_reset();
    endcase
  endtask

  task automatic src_stop(input int band);
    case (band)
      0: u_src0.stop_clock();
      1: u_src1.stop_clock();
      2: u_src2.stop_clock();
      default: u_src3.stop_clock();
    endcase
  endtask

  task automatic src_start(input int band);
    case (band)
      0: u_src0.start_clock();
      1: u_src1.start_clock();
      2: u_src2.start_clock();
      default: u_src3.start_clock();
    endcase
  endtask

  task automatic wait_sample(input int band, input int index);
    while (src_index(band) < index) @(posedge clk_core);
  endtask

  task automatic smp_edge(input int band);
    case (band)
      0: @(posedge clk_smp[0]);
      1: @(posedge clk_smp[1]);
      2: @(posedge clk_smp[2]);
      default: @(posedge clk_smp[3]);
    endcase
  endtask

  // Asserts a band's sample reset between two clk_core edges, placed by the
  // band's next clk_smp edge. With same_cycle set that edge comes before the
  // next clk_core edge, otherwise in the clk_core cycle after it. The edge is
  // kept a tenth of a clk_core period from either clk_core edge.
  task automatic smp_reset_near_edge(input int band, input bit same_cycle);
    real start, core_period, smp_period, smp_next, lead, low, high;
    @(posedge clk_core);
    start = $realtime;
    @(posedge clk_core);
    core_period = $realtime - start;
    smp_edge(band);
    start = $realtime;
    smp_edge(band);
    smp_period = $realtime - start;
    low = (same_cycle ? 0.1 : 1.1) * core_period;
    high = (same_cycle ? 0.9 : 1.9) * core_period;
    forever begin
      smp_next = $realtime + smp_period;
      @(posedge clk_core);
      lead = smp_next - $realtime;
      while (lead > high) begin
        @(posedge clk_core);
        lead = smp_next - $realtime;
      end
      if (lead >= low) break;
      smp_edge(band);
    end
    #((lead - (same_cycle ? 0.0 : core_period)) / 2.0);
    src_reset(band);
  endtask

  // ------------------------------------------------------------------
  // Dump stream
  // ------------------------------------------------------------------

  logic [383:0] got_rec [0:MAX_DUMPS-1];
  real          got_time [0:MAX_DUMPS-1];
  int           got_count = 0;
  logic [383:0] exp_rec [0:MAX_DUMPS-1];
  int           exp_count = 0;
  logic [127:0] beat0, beat1;
  int           beat_index = 0;
  logic         dump_valid_q = 1'b0, dump_ready_q = 1'b0;
  logic [127:0] dump_data_q;

  // Stream signals as they were just before each clk_core edge
  logic         dump_valid_s = 1'b0, dump_ready_s = 1'b0;
  logic [127:0] dump_data_s;

  always @(negedge clk_core) begin
    dump_valid_s = dump_valid;
    dump_ready_s = dump_ready;
    dump_data_s = dump_data;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_index = 0;
      dump_valid_q = 1'b0;
    end else begin
      if (dump_valid_q && !dump_ready_q && (!dump_valid_s || dump_data_s !== dump_data_q))
        fail($sformatf("dump beat changed before it was taken: %h then valid %b data %h", dump_data_q, dump_valid_s, dump_data_s));
      if (dump_valid_s && dump_ready_s) begin
        case (beat_index)
          0: begin
            if (dump_data_s[127:124] != 4'h1) fail($sformatf("dump record starts with beat %h", dump_data_s));
            beat0 = dump_data_s;
            beat_index = 1;
          end
          1: begin
            beat1 = dump_data_s;
            beat_index = 2;
          end
          default: begin
            if (got_count < MAX_DUMPS) begin
              got_rec[got_count] = {beat0, beat1, dump_data_s};
              got_time[got_count] = $realtime;
            end
            got_count++;
            beat_index = 0;
          end
        endcase
      end
      dump_valid_q = dump_valid_s;
      dump_ready_q = dump_ready_s;
      dump_data_q = dump_data_s;
    end
  end

  function automatic int rec_band(input logic [383:0] rec);
    return int'(rec[379:378]);
  endfunction

  function automatic int rec_channel(input logic [383:0] rec);
    return int'(rec[377:372]);
  endfunction

  function automatic int rec_period(input logic [383:0] rec);
    return int'(rec[371:356]);
  endfunction

  function automatic string rec_text(input logic [383:0] rec);
    return $sformatf("band %0d channel %0d period %0d del %h dst %h | %h | %h",
                     rec_band(rec), rec_channel(rec), rec_period(rec), rec[355:340], rec[339:292],
                     rec[255:128], rec[127:0]);
  endfunction

  // Compares, per band and channel, the records received with the ones
  // expected. With drops allowed a received record must equal an expected
  // one of the same period count further on, and the skipped ones are
  // returned as the gap count.
  task automatic run_check_dumps(input bit allow_drops, output int gaps);
    int ei, gi, checked, reported;
    gaps = 0;
    checked = 0;
    reported = 0;
    if (got_count > MAX_DUMPS) fail($sformatf("%0d dump records received, more than the bench keeps", got_count));
    for (int band = 0; band < 4; band++) begin
      for (int ch = 0; ch < 48; ch++) begin
        ei = 0;
        for (gi = 0; gi < got_count && gi < MAX_DUMPS; gi++) begin
          if (rec_band(got_rec[gi]) != band || rec_channel(got_rec[gi]) != ch) continue;
          while (ei < exp_count && (rec_band(exp_rec[ei]) != band || rec_channel(exp_rec[ei]) != ch)) ei++;
          if (allow_drops) begin
            while (ei < exp_count && (rec_band(exp_rec[ei]) != band || rec_channel(exp_rec[ei]) != ch ||
                                      rec_period(exp_rec[ei]) != rec_period(got_rec[gi]))) begin
              if (rec_band(exp_rec[ei]) == band && rec_channel(exp_rec[ei]) == ch) gaps++;
              ei++;
            end
          end
          if (ei >= exp_count) begin
            if (++reported <= 4)
              fail($sformatf("extra dump record at %0.1f ns: %s", got_time[gi], rec_text(got_rec[gi])));
          end else if (got_rec[gi] !== exp_rec[ei]) begin
            if (++reported <= 4)
              fail($sformatf("dump record at %0.1f ns differs\n  expected %s\n  received %s",
                             got_time[gi], rec_text(exp_rec[ei]), rec_text(got_rec[gi])));
            ei++;
          end else begin
            checked++;
            ei++;
          end
        end
        for (; ei < exp_count; ei++) begin
          if (rec_band(exp_rec[ei]) != band || rec_channel(exp_rec[ei]) != ch) continue;
          if (allow_drops) gaps++;
          else if (++reported <= 4) fail($sformatf("missing dump record: %s", rec_text(exp_rec[ei])));
        end
      end
    end
    $display("dumps: %0d expected, %0d received, %0d equal, %0d gaps", exp_count, got_count, checked, gaps);
  endtask

  task automatic check_dumps_exact();
    int gaps;
    check_dumps(1'b0, gaps);
  endtask

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [51:0]  setup_mem [0:MAX_SETUP-1];
  logic [255:0] state_mem [0:MAX_STATES-1];
  logic [31:0]  case_mem [0:3];
  logic [383:0] dump_mem [0:MAX_DUMPS-1];
  int           case_blocks;
  int           case_mask;
  int           state_lines;
  string        case_dir;

  task automatic load_case(input string name);
    int n;
    case_dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++) case_mem[i] = 'x;
    $readmemh({case_dir, "case.hex"}, case_mem);
    if ($isunknown(case_mem[0]) || $isunknown(case_mem[1]) || $isunknown(case_mem[2]) ||
        case_mem[0] == 0 || case_mem[0] > 16 || case_mem[2][31:4] != 0 || case_mem[2] == 0) begin
      fail($sformatf("case %s: case.hex unreadable or out of range (%h %h %h)", name, case_mem[0], case_mem[1], case_mem[2]));
      finish_test();
    end
    case_blocks = case_mem[0];
    case_mask = case_mem[2];

    for (int i = 0; i < MAX_SETUP; i++) setup_mem[i] = '1;
    $readmemh({case_dir, "setup.hex"}, setup_mem);
    n = 0;
    while (n < MAX_SETUP && setup_mem[n] !== '1) n++;
    if (n == MAX_SETUP || n == 0) begin
      fail($sformatf("case %s: setup.hex has no end line or no writes", name));
      finish_test();
    end

    for (int i = 0; i < MAX_DUMPS; i++) dump_mem[i] = '1;
    $readmemh({case_dir, "dumps.hex"}, dump_mem);
    exp_count = 0;
    while (exp_count < MAX_DUMPS && dump_mem[exp_count] !== '1) begin
      exp_rec[exp_count] = dump_mem[exp_count];
      exp_count++;
    end
    if (exp_count == MAX_DUMPS || exp_count != int'(case_mem[1])) begin
      fail($sformatf("case %s: dumps.hex holds %0d records, case.hex says %0d", name, exp_count, case_mem[1]));
      finish_test();
    end

    for (int i = 0; i < MAX_STATES; i++) state_mem[i] = '1;
    $readmemh({case_dir, "blocks.hex"}, state_mem);
    state_lines = 0;
    while (state_lines < MAX_STATES && state_mem[state_lines] !== '1) state_lines++;

    for (int band = 0; band < 4; band++) begin
      if (case_mask[band]) src_load(band, $sformatf("%ssmp%0d.hex", case_dir, band), case_blocks);
      if (case_mask[band]) src_stop_at(band, case_blocks * 1024 + 16);
    end
    $display("case %s: %0d blocks, bands %b, %0d setup writes, %0d dump records, %0d state lines",
             name, case_blocks, case_mask[3:0], n, exp_count, state_lines);
  endtask

  task automatic apply_setup();
    for (int i = 0; i < MAX_SETUP && setup_mem[i] !== '1; i++) wr(setup_mem[i][51:32], setup_mem[i][31:0]);
  endtask

  task automatic start_streams(input int mask);
    fork
      if (mask[0]) src_release(0);
      if (mask[1]) src_release(1);
      if (mask[2]) src_release(2);
      if (mask[3]) src_release(3);
    join
  endtask

  task automatic read_blocks(input int band, output int blocks);
    logic [31:0] data;
    rd(band_addr(band, BLOCKS_WORD), data);
    blocks = int'(data);
  endtask

  task automatic wait_blocks(input int band, input int target);
    int blocks;
    real start;
    start = $realtime;
    forever begin
      read_blocks(band, blocks);
      if (blocks >= target) break;
      if ($realtime - start > 20000.0 * time_scale * (target + 2)) begin
        fail($sformatf("band %0d: BLOCKS is %0d, waiting for %0d", band, blocks, target));
        break;
      end
      wait_core(500);
    end
  endtask

  // Blocks, flags and drops after a case stream has ended
  task automatic check_case_end();
    int blocks;
    for (int band = 0; band < 4; band++)
      if (case_mask[band]) wait_blocks(band, case_blocks);
    wait_core(1500);
    for (int band = 0; band < 4; band++) begin
      read_blocks(band, blocks);
      if (blocks != (case_mask[band] ? case_blocks : 0))
        fail($sformatf("band %0d: BLOCKS %0d after the stream, expected %0d", band, blocks, case_mask[band] ? case_blocks : 0));
      rd_expect(band_addr(band, FLAGS_WORD), 32'h0, $sformatf("band %0d FLAGS after the stream", band));
    end
    rd_expect(DUMP_DROPS_ADDR, 32'h0, "DUMP_DROPS");
    check_dumps_exact();
  endtask

  // ------------------------------------------------------------------
  // Epochs and history
  // ------------------------------------------------------------------

  int epoch_mark_index [4];

  // Epochs taken since the core reset, counted from the pin: a rising edge
  // 16,384 or more clk_core cycles after the last epoch taken. A pin that is
  // already high when the reset ends gives no rising edge. The c-th epoch
  // taken lands in history slot c mod 5, kept here by its number.
  localparam int HOLDOFF = 16384;

  int   epochs_taken = 0;
  int   epoch_gap = HOLDOFF;
  logic epoch_pin_last = 1'b0;
  int   epoch_slot [256];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      epochs_taken = 0;
      epoch_gap = HOLDOFF;
      for (int n = 0; n < 256; n++) epoch_slot[n] = -1;
    end else begin
      if (epoch && !epoch_pin_last && epoch_gap >= HOLDOFF) begin
        epochs_taken++;
        epoch_slot[epochs_taken % 256] = epochs_taken % 5;
        epoch_gap = 0;
      end
      if (epoch_gap < HOLDOFF) epoch_gap++;
    end
    epoch_pin_last = epoch;
  end

  // Slot of the last epoch taken with this number, -1 if none was
  function automatic int history_slot(input int number);
    return epoch_slot[number % 256];
  endfunction

  function automatic int next_history_slot();
    return (epochs_taken + 1) % 5;
  endfunction

  // phase 0 and 1 start the strobe in the first or second clk_core cycle of
  // a clk_cfg period, -1 in whichever comes next
  task automatic pulse_epoch(input int phase = -1);
    if (phase < 0) after_edge();
    else begin
      @(posedge clk_cfg);
      if (phase == 1) @(posedge clk_core);
      #(core_ns / 4.0);
    end
    for (int band = 0; band < 4; band++) epoch_mark_index[band] = src_index(band);
    epoch = 1'b1;
    wait_core(3);
    #(core_ns / 4.0);
    epoch = 1'b0;
  endtask

  task automatic wait_last_epoch(input int band, input int number);
    logic [31:0] last, valid;
    real start;
    start = $realtime;
    forever begin
      rd(LAST_EPOCH_ADDR, last);
      rd(EPOCH_VALID_ADDR, valid);
      if (valid[band] && last[8 * band +: 8] == 8'(number)) break;
      if ($realtime - start > 40000.0 * time_scale) begin
        fail($sformatf("band %0d: LAST_EPOCH %0d valid %b, waiting for epoch %0d", band, last[8 * band +: 8], valid[band], number));
        break;
      end
      wait_core(40);
    end
  endtask

  task automatic read_history(input int band, input int entry, output logic [127:0] value);
    logic [31:0] word;
    for (int j = 0; j < 4; j++) begin
      rd(history_addr(band, entry, j), word);
      value[32 * j +: 32] = word;
    end
  endtask

  // Band entry of an epoch: number, skip bit and a sample counter at the
  // sample the bench presented a few clk_smp edges after the strobe
  task automatic check_band_entry(input int band, input int number, input bit skip, input int first, input int last,
                                  output int counter);
    logic [127:0] entry;
    int slot;
    slot = history_slot(number);
    if (slot < 0) begin
      fail($sformatf("band %0d epoch %0d: no such epoch taken since the core reset", band, number));
      counter = 0;
      return;
    end
    read_history(band, 240 + slot, entry);
    counter = int'(entry[31:0]);
    if (entry[127:120] != 8'(number) || entry[119] != skip || entry[118:32] != 0)
      fail($sformatf("band %0d epoch %0d band entry: expected number %0d skip %0b, received %h",
                     band, number, number, skip, entry));
    if (counter < first || counter > last)
      fail($sformatf("band %0d epoch %0d: sample counter %0d, expected %0d to %0d", band, number, counter, first, last));
    else
      $display("band %0d epoch %0d marked at sample %0d (window %0d to %0d)", band, number, counter, first, last);
  endtask

  function automatic logic [255:0] state_line(input int band, input int blk, input int ch);
    int rank, index;
    rank = 0;
    if (state_lines >= 4 * case_blocks * 48) rank = band;
    else for (int k = 0; k < band; k++) if (case_mask[k]) rank++;
    index = (rank * case_blocks + blk) * 48 + ch;
    return index < MAX_STATES ? state_mem[index] : 'x;
  endfunction

  // Channel entry expected from the state at the start of the epoch block
  function automatic logic [127:0] expected_entry(input logic [255:0] line, input int number, input int n);
    longint unsigned len, c, cf, kr, pc, cp, cr, total, chip;
    logic [127:0] entry;
    len = line[223:192];
    c = line[191:160];
    cf = line[159:128];
    kr = line[127:96];
    pc = line[95:64];
    cp = line[63:32];
    cr = line[31:0];
    if (!line[224]) n = 0;
    total = cf + longint'(n) * kr;
    chip = c + (total >> 32);
    if (len != 0) begin
      while (chip >= len) begin
        chip -= len;
        pc++;
      end
    end
    entry = '0;
    entry[127:120] = 8'(number);
    entry[119:104] = 16'(pc);
    entry[103:84] = 20'(chip);
    entry[83:52] = 32'(total);
    entry[51:20] = 32'(cp + longint'(n) * cr);
    return entry;
  endfunction

  task automatic run_check_entries(input int band, input int number, input int counter);
    logic [127:0] entry, expected;
    int blk, n, bad, slot;
    blk = counter / 1024;
    n = counter % 1024;
    bad = 0;
    slot = history_slot(number);
    if (slot < 0) begin
      fail($sformatf("band %0d epoch %0d: no such epoch taken since the core reset", band, number));
      return;
    end
    if (state_lines == 0 || blk >= case_blocks) begin
      fail($sformatf("band %0d epoch %0d: no state line for block %0d", band, number, blk));
      return;
    end
    for (int ch = 0; ch < 48; ch++) begin
      read_history(band, slot * 48 + ch, entry);
      expected = expected_entry(state_line(band, blk, ch), number, n);
      if (entry !== expected) bad++;
      if (entry !== expected && bad <= 3)
        fail($sformatf("band %0d epoch %0d channel %0d entry (block %0d sample %0d): expected %h, received %h",
                       band, number, ch, blk, n, expected, entry));
    end
  endtask

  task automatic check_epoch_case(input int band, input int number);
    int counter;
    wait_last_epoch(band, number);
    check_band_entry(band, number, 1'b0, epoch_mark_index[band] + 1, epoch_mark_index[band] + 6, counter);
    check_channel_entries(band, number, counter);
  endtask

  // ------------------------------------------------------------------
  // Bench model of its own channel programs
  // ------------------------------------------------------------------

  int          cos_table [16] = '{3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1, 1, 2, 2, 3};
  int          sin_table [16] = '{1, 2, 2, 3, 3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1};

  logic [26:0] sig_taps_a [4][4];
  logic [26:0] sig_taps_b [4][4];
  bit          sig_b_on [4][4];
  int          sig_len [4][4];
  bit          sig_mem [4][4];
  bit          sig_boc [4][4];
  int          sig_k [4][4];

  int          model_blocks [4];
  bit          ch_en [4][48];
  int          ch_type [4][48];
  int          ch_d [4][48];
  int          ch_a [4][48];
  int          ch_base [4][48];
  logic [26:0] ch_ra [4][48];
  logic [26:0] ch_rb [4][48];
  logic [31:0] ch_cp [4][48];
  logic [31:0] ch_cr [4][48];
  logic [31:0] ch_cf [4][48];
  logic [31:0] ch_kr [4][48];
  int          ch_c [4][48];
  logic [15:0] ch_pc [4][48];
  logic [31:0] ch_lfsr_a [4][48];
  logic [31:0] ch_lfsr_b [4][48];
  int          ch_acc [4][48][10];
  bit          ch_code [4][48][4096];
  logic [63:0] table_img [4][1024];

  function automatic logic [26:0] lfsr_step(input logic [26:0] s, input logic [26:0] taps);
    return (s >> 1) ^ (s[0] ? taps : 27'd0);
  endfunction

  // Chip x of a channel's code, x taken modulo the code length
  function automatic bit chip_bit(input int band, input int ch, input longint x);
    int t, len, bit_index;
    longint i;
    t = ch_type[band][ch];
    len = sig_len[band][t];
    i = x % len;
    if (i < 0) i += len;
    if (sig_mem[band][t]) begin
      bit_index = (ch_base[band][ch] & 1023) * 64 + int'(i);
      return table_img[ch_base[band][ch] >> 10][(bit_index / 64) % 1024][bit_index % 64];
    end
    return ch_code[band][ch][i];
  endfunction

  function automatic int replica(input int band, input int ch, input longint position);
    int v;
    v = chip_bit(band, ch, position >>> 6) ? -1 : 1;
    if (sig_boc[band][ch_type[band][ch]] && position[5]) v = -v;
    return v;
  endfunction

  function automatic int wrap24(input longint value);
    logic [23:0] v;
    v = value[23:0];
    return int'(signed'(v));
  endfunction

  function automatic logic [383:0] dump_record(input int band, input int ch);
    longint e, l, diff, q, dst;
    logic [15:0] del;
    logic [127:0] b0, b1, b2;
    int acc [10];
    for (int j = 0; j < 10; j++) acc[j] = ch_acc[band][ch][j];
    e = (acc[0] < 0 ? -acc[0] : acc[0]) + (acc[1] < 0 ? -acc[1] : acc[1]);
    l = (acc[4] < 0 ? -acc[4] : acc[4]) + (acc[5] < 0 ? -acc[5] : acc[5]);
    diff = e > l ? e - l : l - e;
    q = (e + l == 0) ? 0 : (diff * 32768) / (e + l);
    if (q > 32767) q = 32767;
    del = e >= l ? 16'(q) : 16'(-q);
    dst = longint'(acc[8]) * acc[2] + longint'(acc[9]) * acc[3];
    b0 = '0;
    b0[127:124] = 4'h1;
    b0[123:122] = 2'(band);
    b0[121:116] = 6'(ch);
    b0[115:100] = ch_pc[band][ch];
    b0[99:84] = del;
    b0[83:36] = 48'(dst);
    b1 = '0;
    b2 = '0;
    for (int j = 0; j < 5; j++) begin
      b1[24 * j +: 24] = 24'(acc[j]);
      b2[24 * j +: 24] = 24'(acc[j + 5]);
    end
    return {b0, b1, b2};
  endfunction

  // One channel through one block of the band's stream
  task automatic run_model_channel(input int band, input int ch, input int stream_block);
    int t, len, k, f, kk, wi, wq, si, sq, vp, vm, vn, strobe, sub;
    longint unsigned total;
    longint p, next_epoch, pos;
    logic [31:0] phase;
    logic [7:0] s;
    int rep [4];
    if (!ch_en[band][ch]) return;
    t = ch_type[band][ch];
    len = sig_len[band][t];
    k = sig_k[band][t];
    next_epoch = len;
    for (int n = 0; n < 1024; n++) begin
      total = longint'(ch_cf[band][ch]) + longint'(n) * longint'(ch_kr[band][ch]);
      p = longint'(ch_c[band][ch]) + longint'(total >> 32);
      f = int'(total[31:26]);
      if (p >= next_epoch) begin
        if (exp_count < MAX_DUMPS) exp_rec[exp_count] = dump_record(band, ch);
        exp_count++;
        for (int j = 0; j < 10; j++) ch_acc[band][ch][j] = 0;
        ch_pc[band][ch]++;
        next_epoch += len;
      end
      s = src_sample(band, stream_block * 1024 + n);
      si = int'(signed'(s[3:0]));
      sq = int'(signed'(s[7:4]));
      phase = ch_cp[band][ch] + 32'(n) * ch_cr[band][ch];
      kk = int'(phase[31:28]);
      wi = si * cos_table[kk] + sq * sin_table[kk];
      wq = sq * cos_table[kk] - si * sin_table[kk];
      pos = 64 * p + f;
      rep[0] = replica(band, ch, pos + ch_d[band][ch]);
      rep[1] = replica(band, ch, pos);
      rep[2] = replica(band, ch, pos - ch_d[band][ch]);
      rep[3] = replica(band, ch, pos + ch_a[band][ch]);
      strobe = 0;
      if (k != 0) begin
        vp = chip_bit(band, ch, p) ? -1 : 1;
        vm = chip_bit(band, ch, p - 1) ? -1 : 1;
        vn = chip_bit(band, ch, p + 1) ? -1 : 1;
        if (vp != vm && f < 3 * k) strobe = vp;
        else if (vp != vm && f < 5 * k) strobe = -vp;
        else if (vn != vp && f >= 64 - 3 * k) strobe = vn;
        sub = (sig_boc[band][t] && f >= 32) ? -1 : 1;
        strobe = strobe * sub;
      end
      for (int j = 0; j < 4; j++) begin
        ch_acc[band][ch][2 * j] += wi * rep[j];
        ch_acc[band][ch][2 * j + 1] += wq * rep[j];
      end
      ch_acc[band][ch][8] += wi * strobe;
      ch_acc[band][ch][9] += wq * strobe;
      for (int j = 0; j < 10; j++) ch_acc[band][ch][j] = wrap24(ch_acc[band][ch][j]);
    end
    total = longint'(ch_cf[band][ch]) + 1024 * longint'(ch_kr[band][ch]);
    p = longint'(ch_c[band][ch]) + longint'(total >> 32);
    ch_c[band][ch] = int'(p % len);
    ch_cf[band][ch] = total[31:0];
    ch_cp[band][ch] = ch_cp[band][ch] + 32'd1024 * ch_cr[band][ch];
  endtask

  task automatic run_model_block(input int band, input int stream_block);
    for (int ch = 0; ch < 48; ch++) run_model_channel(band, ch, stream_block);
  endtask

  // State words as the host reads them
  function automatic logic [31:0] state_word(input int band, input int ch, input int i);
    logic [26:0] a, b, taps_a, taps_b;
    logic [5:0] window;
    int t, len, steps;
    t = ch_type[band][ch];
    len = sig_len[band][t];
    case (i)
      0: return ch_cp[band][ch];
      1: return ch_cr[band][ch];
      2: return ch_cf[band][ch];
      3: return ch_kr[band][ch];
      4, 5: begin
        if (sig_mem[band][t]) return i == 4 ? ch_lfsr_a[band][ch] : ch_lfsr_b[band][ch];
        a = ch_ra[band][ch];
        b = ch_rb[band][ch];
        taps_a = sig_taps_a[band][t];
        taps_b = sig_taps_b[band][t];
        steps = (ch_c[band][ch] + 4) % len;
        for (int j = 0; j < steps; j++) begin
          a = lfsr_step(a, taps_a);
          b = lfsr_step(b, taps_b);
        end
        return i == 4 ? {5'd0, a} : {5'd0, b};
      end
      6: begin
        for (int j = 0; j < 6; j++) window[j] = chip_bit(band, ch, longint'(ch_c[band][ch]) - 2 + j);
        return {6'd0, window, 20'(ch_c[band][ch])};
      end
      default: return {16'd0, ch_pc[band][ch]};
    endcase
  endfunction

  function automatic logic [31:0] static_word(input int band, input int ch, input int i);
    case (i)
      0: return {3'd0, 12'(ch_base[band][ch]), 8'(ch_a[band][ch]), 6'(ch_d[band][ch]), 2'(ch_type[band][ch]), ch_en[band][ch]};
      1: return {5'd0, ch_ra[band][ch]};
      default: return {5'd0, ch_rb[band][ch]};
    endcase
  endfunction

  function automatic logic [31:0] accum_word(input int band, input int ch, input int i);
    logic [255:0] entry;
    entry = '0;
    for (int j = 0; j < 10; j++) entry[24 * j +: 24] = 24'(ch_acc[band][ch][j]);
    return entry[32 * i +: 32];
  endfunction

  task automatic program_signal(input int band, input int t);
    wr(signal_addr(band, t, 0), {3'(sig_k[band][t]), sig_boc[band][t], sig_mem[band][t], sig_taps_a[band][t]});
    wr(signal_addr(band, t, 1), {4'd0, sig_b_on[band][t], sig_taps_b[band][t]});
    wr(signal_addr(band, t, 2), 32'(sig_len[band][t]));
  endtask

  // LFSR codes get their chip list here, so the model and the state words
  // written agree
  task automatic run_program_channel(input int band, input int ch);
    int t, len;
    logic [26:0] a, b;
    t = ch_type[band][ch];
    len = sig_len[band][t];
    if (!sig_mem[band][t]) begin
      a = ch_ra[band][ch];
      b = ch_rb[band][ch];
      for (int i = 0; i < len && i < 4096; i++) begin
        ch_code[band][ch][i] = a[0] ^ (sig_b_on[band][t] ? b[0] : 1'b0);
        a = lfsr_step(a, sig_taps_a[band][t]);
        b = lfsr_step(b, sig_taps_b[band][t]);
      end
    end else begin
      ch_lfsr_a[band][ch] = 32'h0;
      ch_lfsr_b[band][ch] = 32'h0;
    end
    for (int j = 0; j < 10; j++) ch_acc[band][ch][j] = 0;
    for (int i = 0; i < 3; i++) wr(static_addr(band, ch, i), static_word(band, ch, i));
    for (int i = 0; i < 8; i++) wr(state_addr(band, ch, i), state_word(band, ch, i));
  endtask

  task automatic run_clear_model(input int band);
    for (int ch = 0; ch < 48; ch++) begin
      ch_en[band][ch] = 1'b0;
      ch_type[band][ch] = 0;
      ch_d[band][ch] = 0;
      ch_a[band][ch] = 0;
      ch_base[band][ch] = 0;
      ch_ra[band][ch] = 0;
      ch_rb[band][ch] = 0;
      ch_cp[band][ch] = 0;
      ch_cr[band][ch] = 0;
      ch_cf[band][ch] = 0;
      ch_kr[band][ch] = 0;
      ch_c[band][ch] = 0;
      ch_pc[band][ch] = 0;
      ch_lfsr_a[band][ch] = 0;
      ch_lfsr_b[band][ch] = 0;
      for (int j = 0; j < 10; j++) ch_acc[band][ch][j] = 0;
    end
  endtask

  task automatic clear_band(input int band);
    wr(band_addr(band, CLEAR_WORD), 32'h1);
    clear_model_band(band);
  endtask

  // An LFSR signal type and a channel on it, with a chosen start chip
  task automatic lfsr_channel(input int band, input int ch, input int t, input int start_chip, input logic [31:0] rate,
                              input int seed);
    ch_en[band][ch] = 1'b1;
    ch_type[band][ch] = t;
    ch_d[band][ch] = 8 + (seed % 40);
    ch_a[band][ch] = (seed * 37) % 200 - 100;
    ch_base[band][ch] = 0;
    ch_ra[band][ch] = 27'h1 + 27'(seed * 7919);
    ch_rb[band][ch] = 27'h2 + 27'(seed * 104729);
    ch_cp[band][ch] = 32'(seed) * 32'h1357_9BDF;
    ch_cr[band][ch] = 32'h0040_0000 + 32'(seed) * 32'h0001_3579;
    ch_cf[band][ch] = 32'(seed) * 32'h0246_8ACE;
    ch_kr[band][ch] = rate;
    ch_c[band][ch] = start_chip;
    ch_pc[band][ch] = 16'(seed * 3);
    program_channel(band, ch);
  endtask

  task automatic lfsr_signal(input int band, input int t, input int len);
    sig_taps_a[band][t] = 27'h0000_204 ^ 27'(t * 27'h10_0000);
    sig_taps_b[band][t] = 27'h03A_C9F1;
    sig_b_on[band][t] = 1'b1;
    sig_len[band][t] = len;
    sig_mem[band][t] = 1'b0;
    sig_boc[band][t] = 1'b0;
    sig_k[band][t] = 0;
    program_signal(band, t);
  endtask

  task automatic run_check_state(input int band, input int ch, input string what);
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      rd(state_addr(band, ch, i), data);
      if (data !== state_word(band, ch, i))
        fail($sformatf("%s: band %0d channel %0d state word %0d: expected %h, received %h",
                       what, band, ch, i, state_word(band, ch, i), data));
    end
  endtask

  task automatic run_check_accum(input int band, input int ch, input string what);
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      rd(accum_addr(band, ch, i), data);
      if (data !== accum_word(band, ch, i))
        fail($sformatf("%s: band %0d channel %0d accumulator word %0d: expected %h, received %h",
                       what, band, ch, i, accum_word(band, ch, i), data));
    end
  endtask

  // History entries of the bench's own channel programs. The state at the
  // start of the epoch block is the model's state after the blocks before
  // it, in the layout of the case files' block states, so that the channel
  // entries follow from it as in the model-case runs. The entries are worked
  // out when the epoch is known, and read back when the run has time.
  logic [127:0] model_entry [4][5][48];
  int           model_entry_number [4][5];
  int           model_entry_block [4][5];
  int           model_entry_sample [4][5];

  function automatic logic [255:0] model_state_line(input int band, input int ch);
    logic [255:0] line;
    line = '0;
    line[224] = ch_en[band][ch];
    line[223:192] = 32'(sig_len[band][ch_type[band][ch]]);
    line[191:160] = 32'(ch_c[band][ch]);
    line[159:128] = ch_cf[band][ch];
    line[127:96] = ch_kr[band][ch];
    line[95:64] = {16'd0, ch_pc[band][ch]};
    line[63:32] = ch_cp[band][ch];
    line[31:0] = ch_cr[band][ch];
    return line;
  endfunction

  // Brings the model to the start of the epoch block and keeps the 48
  // channel entries that the epoch must leave in its slot
  task automatic run_expect_model_entries(input int band, input int number, input int counter);
    int blk, n, slot;
    blk = counter / 1024;
    n = counter % 1024;
    slot = history_slot(number);
    if (slot < 0) begin
      fail($sformatf("band %0d epoch %0d: no such epoch taken since the core reset", band, number));
      return;
    end
    if (model_blocks[band] > blk) begin
      fail($sformatf("band %0d epoch %0d: the bench model is at block %0d, past the epoch block %0d",
                     band, number, model_blocks[band], blk));
      return;
    end
    while (model_blocks[band] < blk) begin
      run_model_block(band, model_blocks[band]);
      model_blocks[band]++;
    end
    for (int ch = 0; ch < 48; ch++)
      model_entry[band][slot][ch] = expected_entry(model_state_line(band, ch), number, n);
    model_entry_number[band][slot] = number;
    model_entry_block[band][slot] = blk;
    model_entry_sample[band][slot] = n;
  endtask

  task automatic run_check_model_entries(input int band, input int number);
    logic [127:0] entry, expected;
    int slot, bad;
    slot = history_slot(number);
    bad = 0;
    if (slot < 0 || model_entry_number[band][slot] != number) begin
      fail($sformatf("band %0d epoch %0d: the bench worked out no entries for it", band, number));
      return;
    end
    for (int ch = 0; ch < 48; ch++) begin
      read_history(band, slot * 48 + ch, entry);
      expected = model_entry[band][slot][ch];
      if (entry !== expected) bad++;
      if (entry !== expected && bad <= 3)
        fail($sformatf("band %0d epoch %0d channel %0d entry (stream block %0d sample %0d, bench model): expected %h, received %h",
                       band, number, ch, model_entry_block[band][slot], model_entry_sample[band][slot], expected, entry));
    end
    if (bad == 0)
      $display("band %0d epoch %0d: 48 channel entries equal the bench model (stream block %0d sample %0d)",
               band, number, model_entry_block[band][slot], model_entry_sample[band][slot]);
  endtask

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  // With epoch_high the epoch pin is high through the reset and falls 150
  // cycles after it, which is no rising edge and must not be taken.
  task automatic reset_all(input bit epoch_high = 1'b0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    epoch = epoch_high;
    for (int band = 0; band < 4; band++) src_reset(band);
    wait_core(24);
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    if (epoch_high) begin
      fork
        begin
          wait_core(150);
          #(core_ns / 4.0);
          epoch = 1'b0;
        end
      join_none
    end
    wait_core(8);
    check_outputs_known("after reset");
    rd_expect(ID_ADDR, 32'h4E43_0002, "ID");
    rd_expect(CONFIG_ADDR, {20'd0, 8'd48, 4'd8}, "CONFIG");
    rd_expect(EPOCH_ADDR, 32'h0, "EPOCH after reset");
    rd_expect(EPOCH_DROPS_ADDR, 32'h0, "EPOCH_DROPS after reset");
    rd_expect(DUMP_DROPS_ADDR, 32'h0, "DUMP_DROPS after reset");
    rd_expect(EPOCH_VALID_ADDR, 32'h0, "EPOCH_VALID after reset");
    for (int band = 0; band < 4; band++)
      rd_expect(band_addr(band, FLAGS_WORD), 32'h0, $sformatf("band %0d FLAGS after reset", band));
    if (epoch_high) wait (epoch == 1'b0);
  endtask

  task automatic check_outputs_known(input string when);
    assert (!$isunknown({dump_valid, awready, wready, bvalid, arready, rvalid})) else
      fail($sformatf("%s: unknown control output: dump_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                     when, dump_valid, awready, wready, bvalid, arready, rvalid));
    if (dump_valid !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)
      fail($sformatf("%s: dump_valid %b bvalid %b rvalid %b, expected all low", when, dump_valid, bvalid, rvalid));
  endtask

  // ------------------------------------------------------------------
  // Runs on the model's cases
  // ------------------------------------------------------------------

  task automatic read_perf(output int busy, output int switch_cycles);
    logic [31:0] data;
    busy = 0;
    switch_cycles = 0;
    for (int band = 0; band < 4; band++) begin
      if (!case_mask[band]) continue;
      rd(band_addr(band, PERF_WORD), data);
      $display("band %0d PERF: block_busy_cycles %0d switch_cycles %0d", band, data[12:0], data[19:16]);
      if (data[12:0] == 0 || data[19:16] == 0)
        fail($sformatf("band %0d PERF %h: a figure is zero after %0d blocks", band, data, case_blocks));
      if (int'(data[12:0]) > busy) busy = int'(data[12:0]);
      if (int'(data[19:16]) > switch_cycles) switch_cycles = int'(data[19:16]);
    end
  endtask

  task automatic test_workload();
    int busy, switch_cycles;
    watchdog_us = 300.0;
    load_case("workload");
    if (case_mask != 4'hF) fail($sformatf("workload uses bands %b, expected all four", case_mask[3:0]));
    apply_setup();
    start_streams(case_mask);
    check_case_end();
    read_perf(busy, switch_cycles);
    $display("FIGURE block_busy_cycles %0d", busy);
    $display("FIGURE switch_cycles %0d", switch_cycles);
    if (busy > BUSY_GOAL) fail($sformatf("block_busy_cycles %0d above the goal %0d", busy, BUSY_GOAL));
    if (switch_cycles > SWITCH_GOAL) fail($sformatf("switch_cycles %0d above the goal %0d", switch_cycles, SWITCH_GOAL));
  endtask

  // Random dump_ready
  bit dump_throttle = 1'b0;

  always @(posedge clk_core) begin
    if (dump_throttle) begin
      #(core_ns / 4.0);
      dump_ready = 1'($urandom_range(1));
    end
  end

  // Code table words of the case, and host rows next to them
  localparam int MAX_TABLE_WORDS = 1024;
  localparam int SCRATCH_ROW = 200;

  logic [19:0] table_word_addr [MAX_TABLE_WORDS];
  logic [31:0] table_word_data [MAX_TABLE_WORDS];
  int          table_words;

  task automatic collect_table_words();
    table_words = 0;
    for (int i = 0; i < MAX_SETUP && setup_mem[i] !== '1; i++) begin
      if (setup_mem[i][51:32] < 20'h40000 || setup_mem[i][51:32] >= 20'h60000) continue;
      if (table_words == MAX_TABLE_WORDS) break;
      table_word_addr[table_words] = setup_mem[i][51:32];
      table_word_data[table_words] = setup_mem[i][31:0];
      table_words++;
    end
    if (table_words == 0) fail("the case writes no code table word");
  endtask

  // Host rows written and read back while the partitions fetch from the same
  // tables. The rows are above every code of the case. Word patterns cycle
  // through a walking one, a walking zero, all ones and random data.
  task automatic table_traffic(input int band, input int until_index, inout int passes);
    logic [31:0] row [8];
    int tab, r, k;
    while (src_index(band) < until_index) begin
      tab = passes % 4;
      r = SCRATCH_ROW + (passes / 4) % 48;
      for (int j = 0; j < 8; j++) begin
        case ((passes / 4 + j) % 4)
          0: row[j] = 32'h1 << ((passes + 3 * j) % 32);
          1: row[j] = ~(32'h1 << ((passes + 5 * j) % 32));
          2: row[j] = 32'hFFFF_FFFF;
          default: row[j] = $urandom;
        endcase
        wr(table_addr(tab, r, j), row[j]);
      end
      for (int j = 0; j < 8; j++)
        rd_expect(table_addr(tab, r, j), row[j], $sformatf("table %0d row %0d word %0d written during fetches", tab, r, j));
      k = $urandom_range(table_words - 1);
      rd_expect(table_word_addr[k], table_word_data[k], "code table word of the case during fetches");
      passes++;
    end
  endtask

  // A case run with one epoch in block 1, checked in every band in use. The
  // dump stream takes beats on random cycles, so beats are pushed into a
  // part-full output FIFO while others leave it.
  task automatic test_case(input string name);
    int first_band, passes, busy, switch_cycles;
    bit traffic;
    watchdog_us = 200.0;
    load_case(name);
    apply_setup();
    traffic = name == "memcode";
    if (traffic) begin
      collect_table_words();
      host.random_timing = 1'b1;
      host.seed = 5;
    end
    passes = 0;
    dump_throttle = 1'b1;
    start_streams(case_mask);
    first_band = 0;
    while (!case_mask[first_band]) first_band++;
    if (traffic) table_traffic(first_band, 1024 + 200, passes);
    if (case_blocks >= 2) begin
      wait_sample(first_band, 1024 + 300);
      pulse_epoch();
      for (int band = 0; band < 4; band++)
        if (case_mask[band]) check_epoch_case(band, 1);
    end
    if (traffic) begin
      table_traffic(first_band, (case_blocks - 1) * 1024 + 500, passes);
      $display("%0d host table rows written during fetches", passes);
      host.random_timing = 1'b0;
    end
    check_case_end();
    read_perf(busy, switch_cycles);
    if (busy > BUSY_GOAL) fail($sformatf("block_busy_cycles %0d above the goal %0d", busy, BUSY_GOAL));
    if (switch_cycles > SWITCH_GOAL) fail($sformatf("switch_cycles %0d above the goal %0d", switch_cycles, SWITCH_GOAL));
    dump_throttle = 1'b0;
    after_edge();
    dump_ready = 1'b1;
    rd_expect(EPOCH_ADDR, case_blocks >= 2 ? 32'd1 : 32'd0, "EPOCH");
  endtask

  // History case: epochs in blocks 0, 2 and 4, a strobe dropped after each
  // of the first two, and reads that race the history writer. The entries
  // are checked after the last epoch, since each epoch has its own slot.
  task automatic test_history();
    logic [127:0] old_entry [48];
    logic [127:0] race_entry [64];
    int race_channel [64];
    int marks [4][4];
    logic [127:0] expected;
    logic [31:0] data;
    int counter, races, ch, race_slot;
    watchdog_us = 250.0;
    load_case("history");
    apply_setup();
    start_streams(case_mask);

    wait_sample(0, 300);
    pulse_epoch();
    for (int band = 0; band < 4; band++) marks[1][band] = epoch_mark_index[band];

    // Second strobe within two blocks
    wait_core(5000);
    pulse_epoch(0);
    wait_core(200);
    rd_expect(EPOCH_ADDR, 32'd1, "EPOCH after a strobe within two blocks");
    rd_expect(EPOCH_DROPS_ADDR, 32'd1, "EPOCH_DROPS after a strobe within two blocks");

    // Epoch 2, with history reads while the block is written
    race_slot = next_history_slot();
    for (int i = 0; i < 48; i++) read_history(0, race_slot * 48 + i, old_entry[i]);
    if (src_index(0) > 2 * 1024 + 400) fail($sformatf("history run late: band 0 at sample %0d before epoch 2", src_index(0)));
    wait_sample(0, 2 * 1024 + 400);
    pulse_epoch();
    for (int band = 0; band < 4; band++) marks[2][band] = epoch_mark_index[band];
    races = 0;
    while (src_index(0) < 3 * 1024 + 900 && races < 64) begin
      race_channel[races] = $urandom_range(47);
      read_history(0, race_slot * 48 + race_channel[races], race_entry[races]);
      races++;
    end

    // A second dropped strobe, on the other clk_core phase
    wait_sample(0, 3 * 1024 + 950);
    pulse_epoch(1);
    wait_core(200);
    rd_expect(EPOCH_ADDR, 32'd2, "EPOCH after a second strobe within two blocks");
    rd_expect(EPOCH_DROPS_ADDR, 32'd2, "EPOCH_DROPS after a second strobe within two blocks");

    // Epoch 3, then every entry of the three epochs
    wait_sample(0, 4 * 1024 + 500);
    pulse_epoch();
    for (int band = 0; band < 4; band++) marks[3][band] = epoch_mark_index[band];
    for (int band = 0; band < 4; band++) begin
      if (!case_mask[band]) continue;
      wait_last_epoch(band, 3);
      for (int number = 1; number <= 3; number++) begin
        check_band_entry(band, number, 1'b0, marks[number][band] + 1, marks[number][band] + 6, counter);
        check_channel_entries(band, number, counter);
        if (band == 0 && number == 2) begin
          for (int i = 0; i < races; i++) begin
            ch = race_channel[i];
            expected = expected_entry(state_line(0, counter / 1024, ch), 2, counter % 1024);
            if (race_entry[i] !== old_entry[ch] && race_entry[i] !== expected)
              fail($sformatf("history entry of channel %0d read during the epoch block is torn: before %h, after %h, received %h",
                             ch, old_entry[ch], expected, race_entry[i]));
          end
        end
      end
    end
    $display("%0d history reads raced the epoch block", races);

    check_case_end();
    rd_expect(EPOCH_ADDR, 32'd3, "EPOCH at the end");
    rd_expect(EPOCH_DROPS_ADDR, 32'd2, "EPOCH_DROPS at the end");
    rd(EPOCH_VALID_ADDR, data);
    if (data[3:0] !== 4'(case_mask)) fail($sformatf("EPOCH_VALID %h, expected %h", data, case_mask));
    rd(LAST_EPOCH_ADDR, data);
    for (int band = 0; band < 4; band++)
      if (case_mask[band] && data[8 * band +: 8] != 8'd3)
        fail($sformatf("LAST_EPOCH %h: band %0d is not 3", data, band));
  endtask

  // Epochs 1 to 6 come while the setup is written and every ingress is held
  // in sample reset, so they are numbered but marked nowhere. Epochs 7 and 8
  // then come in blocks 2 and 4, so the epoch number that each band receives
  // passes from 7 to 8, where bit 3 of its Gray code first rises. A long dump
  // stall covers the second: whole records dropped, the gaps equal
  // DUMP_DROPS, and every history entry of both epochs still written.
  task automatic test_dump_stall();
    int gaps, counter;
    int marks [2][4];
    real last_pulse;
    logic [31:0] drops, data;
    watchdog_us = 300.0;
    load_case("workload");

    // The epoch pin was high through the reset and has fallen since. The
    // first strobe comes within the hold-off of the reset and is taken.
    rd_expect(EPOCH_ADDR, 32'h0, "EPOCH after a reset with the epoch pin high, before the first strobe");
    fork
      apply_setup();
      for (int number = 1; number <= 6; number++) begin
        if (number > 1) wait_core(holdoff_gap(16400, 2050));
        pulse_epoch(number % 2);
        last_pulse = $realtime;
        if (number == 1) begin
          rd_expect(EPOCH_ADDR, 32'd1, "EPOCH after the first strobe since a reset with the epoch pin high");
          rd_expect(EPOCH_DROPS_ADDR, 32'd0, "EPOCH_DROPS after the first strobe since a reset with the epoch pin high");
        end
      end
    join
    wait_core(20);
    rd_expect(EPOCH_ADDR, 32'd6, "EPOCH after six strobes with the ingresses in reset");
    rd_expect(EPOCH_DROPS_ADDR, 32'd0, "EPOCH_DROPS after six strobes two blocks apart");
    rd_expect(EPOCH_VALID_ADDR, 32'h0, "EPOCH_VALID after epochs that no band marked");
    rd_expect(LAST_EPOCH_ADDR, 32'h0, "LAST_EPOCH after epochs that no band marked");
    start_streams(case_mask);

    // Epoch 7 in block 2, at least two blocks after epoch 6
    wait_sample(0, 2 * 1024 + 100);
    while ($realtime < last_pulse + holdoff_gap(16400, 2050) * core_ns) @(posedge clk_core);
    pulse_epoch();
    for (int band = 0; band < 4; band++) marks[0][band] = epoch_mark_index[band];

    // Epoch 8 in block 4 under the dump stall, while the entries of epoch 7
    // are read
    fork
      begin
        wait_sample(0, 2 * 1024 + 400);
        after_edge();
        dump_ready = 1'b0;
        wait_sample(0, 4 * 1024 + 200);
        pulse_epoch();
        for (int band = 0; band < 4; band++) marks[1][band] = epoch_mark_index[band];
      end
      for (int band = 0; band < 4; band++) begin
        wait_last_epoch(band, 7);
        check_band_entry(band, 7, 1'b0, marks[0][band] + 1, marks[0][band] + 6, counter);
        check_channel_entries(band, 7, counter);
      end
    join
    for (int band = 0; band < 4; band++) wait_last_epoch(band, 8);
    after_edge();
    dump_ready = 1'b1;
    rd_expect(EPOCH_ADDR, 32'd8, "EPOCH after epoch 8");
    rd_expect(EPOCH_VALID_ADDR, 32'hF, "EPOCH_VALID after epoch 8");
    rd_expect(LAST_EPOCH_ADDR, 32'h0808_0808, "LAST_EPOCH after epoch 8");
    for (int band = 0; band < 4; band++) begin
      check_band_entry(band, 8, 1'b0, marks[1][band] + 1, marks[1][band] + 6, counter);
      check_channel_entries(band, 8, counter);
    end
    for (int band = 0; band < 4; band++) wait_blocks(band, case_blocks);
    wait_core(1500);
    check_dumps(1'b1, gaps);
    rd(DUMP_DROPS_ADDR, drops);
    if (gaps == 0) fail("the dump stall dropped no record, so the test does not reach its case");
    if (int'(drops) != gaps) fail($sformatf("DUMP_DROPS %0d, gaps in the period counts %0d", drops, gaps));
    rd(EPOCH_ADDR, data);
    if (data !== 32'd8) fail($sformatf("EPOCH %0d at the end, expected 8", data));
  endtask

  // ------------------------------------------------------------------
  // Host interface (R2, R6)
  // ------------------------------------------------------------------

  logic [31:0] shadow [64];
  logic [19:0] shadow_addr [64];
  logic [31:0] shadow_mask [64];
  int          shadow_count;

  task automatic build_shadow();
    logic [31:0] data;
    shadow_count = 0;
    for (int band = 0; band < 4; band++) begin
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < 3; i++) begin
          shadow_addr[shadow_count] = signal_addr(band, t, i);
          shadow_mask[shadow_count] = i == 0 ? 32'hFFFF_FFFF : (i == 1 ? 32'h0FFF_FFFF : 32'h000F_FFFF);
          shadow_count++;
        end
      end
    end
    for (int i = 0; i < shadow_count; i++) begin
      rd(shadow_addr[i], data);
      if ((data & ~shadow_mask[i]) != 0) fail($sformatf("reserved bits of %h read %h", shadow_addr[i], data));
      shadow[i] = data;
    end
  endtask

  task automatic axi_traffic(input int count);
    logic [31:0] data, value;
    logic [1:0] resp_w, resp_r;
    int i, j, op;
    for (int n = 0; n < count; n++) begin
      op = $urandom_range(5);
      i = $urandom_range(shadow_count - 1);
      value = $urandom;
      case (op)
        0, 1: begin
          wr(shadow_addr[i], value);
          shadow[i] = value & shadow_mask[i];
        end
        2, 3: rd_expect(shadow_addr[i], shadow[i], "band register read back");
        4: begin
          host.random_timing = 1'b0;
          host.mid_phase = 1'($urandom_range(1));
          fork
            host.write(shadow_addr[i], value, resp_w);
            host.read(shadow_addr[i], data, resp_r);
          join
          host.random_timing = 1'b1;
          shadow[i] = value & shadow_mask[i];
          if (resp_w !== OKAY || resp_r !== OKAY || data !== shadow[i])
            fail($sformatf("write and read of %h in one cycle: responses %b %b, read %h, expected %h (write first)",
                           shadow_addr[i], resp_w, resp_r, data, shadow[i]));
        end
        default: begin
          j = $urandom_range(shadow_count - 1);
          fork
            wr(shadow_addr[i], value);
            rd_expect(ID_ADDR, 32'h4E43_0002, "ID between band writes");
          join
          shadow[i] = value & shadow_mask[i];
          rd_expect(shadow_addr[j], shadow[j], "band register after a concurrent ID read");
        end
      endcase
    end
  endtask

  task automatic check_shadow(input string what);
    for (int i = 0; i < shadow_count; i++) rd_expect(shadow_addr[i], shadow[i], what);
  endtask

  task automatic test_axi();
    logic [31:0] data, value;
    logic [31:0] row [8];
    logic [1:0] resp;
    int issued, done_count;
    logic [31:0] burst_value [16];
    logic [1:0] burst_resp [16];
    real reset_end, response_time;
    watchdog_us = 250.0;

    // Back-to-back traffic on both clk_core phases
    host.random_timing = 1'b1;
    host.seed = 7;
    build_shadow();
    axi_traffic(300);
    check_shadow("band register after back-to-back traffic");

    // Code table rows through the staging register
    for (int r = 0; r < 6; r++) begin
      for (int j = 0; j < 8; j++) begin
        row[j] = $urandom;
        wr(table_addr(r % 4, 40 + r, j), row[j]);
      end
      for (int j = 0; j < 8; j++) rd_expect(table_addr(r % 4, 40 + r, j), row[j], "code table word");
    end

    // Refused accesses
    wr_expect_resp(signal_addr(2, 1, 0), 32'h1234_5678, SLVERR, "write with WSTRB 4'h7", 4'h7);
    rd_expect(signal_addr(2, 1, 0), shadow[2 * 12 + 1 * 3 + 0], "SIGNAL after a refused write");
    wr_expect_resp(20'h00040, 32'h1, SLVERR, "write outside the map");
    rd_expect_resp(20'h00040, SLVERR, "read outside the map", data);
    if (data !== 32'h0) fail($sformatf("read outside the map returned %h, expected 0", data));
    wr_expect_resp(state_addr(0, 48, 0), 32'h1, SLVERR, "write to channel 48");
    wr_expect_resp(history_addr(1, 3, 0), 32'h1, SLVERR, "write to a history bank");
    wr_expect_resp(ID_ADDR, 32'h1, SLVERR, "write to ID");
    host.random_timing = 1'b0;

    // rst_cfg_n alone during a write burst
    issued = 0;
    fork
      begin
        for (int n = 0; n < 16; n++) begin
          burst_value[n] = $urandom & shadow_mask[n];
          issued = n + 1;
          host.write(shadow_addr[n], burst_value[n], burst_resp[n]);
          if (!rst_cfg_n || host.aborted) break;
        end
      end
      begin
        wait_core(140);
        @(negedge clk_core);
        rst_cfg_n = 1'b0;
        // The reset reaches the slave through a two-stage synchronizer, so it
        // takes effect within three clk_cfg cycles
        wait_core(6);
        @(negedge clk_core);
        if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)
          fail($sformatf("AXI outputs in clk_cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         awready, wready, arready, bvalid, rvalid));
        wait_core(14);
        after_cfg_edge();
        rst_cfg_n = 1'b1;
      end
    join
    host.aborted = 1'b0;
    // The first cycle after the reset ends
    rd(shadow_addr[0], data);
    done_count = 0;
    for (int n = 0; n < issued; n++) begin
      if (burst_resp[n] === OKAY) begin
        shadow[n] = burst_value[n];
        done_count++;
      end else if (n == issued - 1) begin
        rd(shadow_addr[n], value);
        if (value === burst_value[n]) shadow[n] = value;
      end
    end
    if (done_count == 0 || done_count >= 16) fail($sformatf("the clk_cfg reset did not fall inside the burst (%0d writes done)", done_count));
    if (shadow[0] !== data) fail($sformatf("read in the first cycle after the clk_cfg reset: expected %h, received %h", shadow[0], data));
    check_shadow("band register after a clk_cfg reset in a write burst");

    // rst_core_n alone with a host read pending
    clear_band(0);
    wr(state_addr(0, 5, 1), 32'hAAAA_5555);
    wr(state_addr(0, 6, 1), 32'h1234_5678);
    src_random(0, 11, 65536);
    start_streams(4'b0001);
    wait_sample(0, 1024 + 40);
    fork
      begin
        host.read(state_addr(0, 5, 1), data, resp);
        response_time = $realtime;
      end
      begin
        wait_core(1500);
        rst_core_n = 1'b0;
        wait_core(20);
        rst_core_n = 1'b1;
        reset_end = $realtime;
        if (dump_valid !== 1'b0) fail("dump_valid high right after the core reset");
      end
    join
    if (resp !== SLVERR) fail($sformatf("read pending over a core reset: response %b, expected SLVERR", resp));
    if (response_time < reset_end) fail($sformatf("read pending over a core reset answered at %0.1f ns, before the reset ended at %0.1f ns",
                                                  response_time, reset_end));

    // Core reset with the epoch pin high, then accesses in the first cycle
    // after it ends. The pin rose before the reset and is still high when it
    // ends, which is no rising edge.
    after_edge();
    epoch = 1'b1;
    rd_expect(EPOCH_ADDR, 32'd1, "EPOCH after the epoch pin rose");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(10);
    after_cfg_edge();
    rst_core_n = 1'b1;
    reset_end = $realtime;
    fork
      rd_expect(band_addr(0, BLOCKS_WORD), 32'h0, "BLOCKS read in the first cycle after a core reset");
      begin
        @(posedge clk_cfg);
        wr(signal_addr(3, 2, 2), 32'h0000_0ABC);
      end
    join
    rd_expect(signal_addr(3, 2, 2), 32'h0000_0ABC, "SIGNAL written in the first cycles after a core reset");
    rd_expect(EPOCH_ADDR, 32'h0, "EPOCH after a core reset");
    rd_expect(EPOCH_VALID_ADDR, 32'h0, "EPOCH_VALID after a core reset");
    rd_expect(DUMP_DROPS_ADDR, 32'h0, "DUMP_DROPS after a core reset");

    // Still no epoch while the pin stays high, and its next rising edge is
    // taken as epoch 1
    while ($realtime < reset_end + 150.0 * core_ns) @(posedge clk_core);
    rd_expect(EPOCH_ADDR, 32'h0, "EPOCH 150 cycles after a core reset released with the epoch pin high");
    after_edge();
    epoch = 1'b0;
    wait_core(4);
    pulse_epoch();
    rd_expect(EPOCH_ADDR, 32'd1, "EPOCH after the first rising edge since the core reset");
    rd_expect(EPOCH_DROPS_ADDR, 32'd0, "EPOCH_DROPS after the first rising edge since the core reset");

    // rst_cfg_n while a band command waits for the idle part: the next
    // read gets its own data
    clear_band(0);
    wr(state_addr(0, 5, 1), 32'hAAAA_5555);
    wr(state_addr(0, 6, 1), 32'h1234_5678);
    wait_sample(0, 2 * 1024 + 20);
    fork
      host.read(state_addr(0, 5, 1), data, resp);
      begin
        wait_core(400);
        @(negedge clk_core);
        rst_cfg_n = 1'b0;
        wait_core(12);
        after_cfg_edge();
        rst_cfg_n = 1'b1;
      end
    join
    host.aborted = 1'b0;
    rd_expect(state_addr(0, 6, 1), 32'h1234_5678, "read after a clk_cfg reset that dropped a waiting band read");
    rd_expect(signal_addr(3, 2, 2), 32'h0000_0ABC, "band register after the dropped band read");
    rd_expect(state_addr(0, 5, 1), 32'hAAAA_5555, "state word of the dropped band read");
    src_stop(0);
  endtask

  // ------------------------------------------------------------------
  // Host writes around the nearly-full mark (R1, R8 state words)
  // ------------------------------------------------------------------

  // Writes a carrier rate and records the first block that uses it
  task automatic rate_write(input int band, input int ch, input logic [31:0] rate, input int first_block,
                            input int latest_index, input string when);
    while (model_blocks[band] < first_block) begin
      model_block(band, model_blocks[band]);
      model_blocks[band]++;
    end
    wr(state_addr(band, ch, 1), rate);
    ch_cr[band][ch] = rate;
    if (src_index(band) > latest_index)
      fail($sformatf("%s: write to channel %0d answered at sample %0d, after sample %0d", when, ch, src_index(band), latest_index));
  endtask

  // PERF fields of a band, either both 0 after a write or the figures of
  // the blocks since
  task automatic expect_perf_cleared(input int band, input string when);
    logic [31:0] data;
    rd(band_addr(band, PERF_WORD), data);
    if (data[12:0] != 0 || data[19:16] != 0)
      fail($sformatf("band %0d PERF %h %s: busy %0d, switch %0d, expected both 0",
                     band, data, when, data[12:0], data[19:16]));
  endtask

  task automatic expect_perf_figures(input int band, input string when);
    logic [31:0] data;
    rd(band_addr(band, PERF_WORD), data);
    if (data[12:0] == 0 || data[12:0] > BUSY_GOAL || data[19:16] == 0 || data[19:16] > SWITCH_GOAL)
      fail($sformatf("band %0d PERF %h %s: busy %0d, switch %0d", band, data, when, data[12:0], data[19:16]));
  endtask

  task automatic test_host_writes();
    logic [31:0] words [8];
    real channel_done, perf_issued, perf_done;
    logic [31:0] mask [8] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                              32'h07FF_FFFF, 32'h07FF_FFFF, 32'h03FF_FFFF, 32'h0000_FFFF};
    watchdog_us = 200.0;

    // One state word written, the other seven kept
    clear_band(1);
    for (int i = 0; i < 8; i++) begin
      words[i] = $urandom & mask[i];
      wr(state_addr(1, 20, i), words[i]);
    end
    for (int w = 0; w < 8; w++) begin
      words[w] = $urandom & mask[w];
      wr(state_addr(1, 20, w), words[w]);
      for (int i = 0; i < 8; i++)
        rd_expect(state_addr(1, 20, i), words[i], $sformatf("state word %0d after a write of word %0d", i, w));
    end
    wr(static_addr(1, 20, 1), 32'h0123_4567);
    rd_expect(static_addr(1, 20, 0), 32'h0, "static word 0 after a write of word 1");
    rd_expect(static_addr(1, 20, 1), 32'h0123_4567 & 32'h07FF_FFFF, "static word 1");
    rd_expect(state_addr(1, 20, 3), words[3], "state word 3 after a static write");

    // Channels 0 and 47 of band 0, with dumps in blocks 1 and 3
    clear_band(0);
    lfsr_signal(0, 0, 1023);
    lfsr_signal(0, 2, 511);
    lfsr_channel(0, 0, 0, 1023 - 150, 32'h1F80_0000, 3);
    lfsr_channel(0, 47, 2, 511 - 380, 32'h1E00_0000, 5);
    lfsr_channel(0, 30, 0, 1023 - 260, 32'h1A00_0000, 13);
    lfsr_channel(0, 31, 0, 200, 32'h0800_0000, 9);
    src_random(0, 21, 65536);
    src_stop_at(0, 6 * 1024 + 16);
    model_blocks[0] = 0;
    start_streams(4'b0001);

    // Idle part after block 0: both writes land before block 1
    wait_sample(0, 1024 + 850);
    rate_write(0, 0, 32'h0123_4567, 1, 1024 + 903, "idle part after block 0");
    rate_write(0, 47, 32'hFEDC_BA98, 1, 1024 + 903, "idle part after block 0");

    // PERF read, written and read again in the same idle part
    expect_perf_figures(0, "after block 0");
    wr_expect_resp(band_addr(0, PERF_WORD), 32'hFFFF_FFFF, OKAY, "PERF write in the idle part");
    expect_perf_cleared(0, "after a write in the idle part");
    if (src_index(0) >= 2 * 1024)
      fail($sformatf("PERF read after its write answered at sample %0d, after block 1 started", src_index(0)));

    // Block 1 alone in PERF
    wait_sample(0, 2 * 1024 + 880);
    expect_perf_figures(0, "after block 1, the first block since the write");

    // Just after the mark of bank 2: the writes wait for the idle part
    // after block 2 and are first used by block 3
    wait_sample(0, 2 * 1024 + 908);
    rate_write(0, 0, 32'h0070_0000, 3, 4 * 1024, "after the mark of bank 2");
    if (src_index(0) < 3 * 1024 + samples_in(6320))
      fail($sformatf("write after the mark of bank 2 answered at sample %0d, before block 2 ended", src_index(0)));
    wait_sample(0, 3 * 1024 + 908);
    rate_write(0, 47, 32'h0003_0000, 4, 5 * 1024, "after the mark of bank 3");
    if (src_index(0) < 4 * 1024 + samples_in(6320))
      fail($sformatf("write after the mark of bank 3 answered at sample %0d, before block 3 ended", src_index(0)));

    // PERF write behind a channel read that waits for the idle part after
    // block 4. The slave takes one access at a time, so the write must be
    // answered after the read.
    wait_sample(0, 5 * 1024 + 300);
    fork
      begin
        rd_expect(static_addr(0, 47, 0), static_word(0, 47, 0), "channel 47 static word read in the busy part");
        channel_done = $realtime;
      end
      begin
        wait_core(40);
        perf_issued = $realtime;
        wr_expect_resp(band_addr(0, PERF_WORD), 32'h000F_1FFF, OKAY, "PERF write behind a waiting channel read");
        perf_done = $realtime;
      end
    join
    if (channel_done < perf_issued)
      fail("channel read answered before the PERF write was issued, so the write never waited behind it");
    if (perf_done <= channel_done)
      fail($sformatf("PERF write answered at %0.1f ns, not after the channel read it waited behind (%0.1f ns)",
                     perf_done, channel_done));
    expect_perf_cleared(0, "after a write behind a channel read");
    if (src_index(0) >= 6 * 1024)
      fail($sformatf("PERF read after its write answered at sample %0d, after block 5 started", src_index(0)));

    // Rate offsets for channel 31, written in the idle part after block 4
    // and added at its switch-in in block 5
    wait_sample(0, 5 * 1024 + 840);
    while (model_blocks[0] < 5) begin
      model_block(0, model_blocks[0]);
      model_blocks[0]++;
    end
    rd_expect(band_addr(0, OFFSET_WORD), 32'h0, "OFFSET_CTRL before use");
    wr(band_addr(0, OFFSET_WORD + 1), 32'h0010_0000);
    wr(band_addr(0, OFFSET_WORD + 2), 32'hFFFE_0000);
    wr(band_addr(0, OFFSET_WORD), 32'd31);
    rd_expect(band_addr(0, OFFSET_WORD), 32'h8000_001F, "OFFSET_CTRL right after the write");
    wr_expect_resp(band_addr(0, OFFSET_WORD + 1), 32'h0700_0000, SLVERR, "CODE_OFFSET write while pending");
    wr_expect_resp(band_addr(0, OFFSET_WORD), 32'd5, SLVERR, "OFFSET_CTRL write while pending");
    rd_expect(band_addr(0, OFFSET_WORD + 1), 32'h0010_0000, "CODE_OFFSET after a refused write");
    ch_kr[0][31] = ch_kr[0][31] + 32'h0010_0000;
    ch_cr[0][31] = ch_cr[0][31] + 32'hFFFE_0000;

    while (model_blocks[0] < 6) begin
      model_block(0, model_blocks[0]);
      model_blocks[0]++;
    end
    wait_blocks(0, 6);
    wait_core(1000);
    rd_expect(band_addr(0, BLOCKS_WORD), 32'd6, "BLOCKS at the end");
    expect_perf_figures(0, "after block 5, the first block since the second write");
    rd_expect(band_addr(0, OFFSET_WORD), 32'h0000_001F, "OFFSET_CTRL after the switch-in");

    // Channel 30 is written back in the switch that adds channel 31's
    // offsets and loads it, the window between its final state capture and
    // its write-back
    check_channel_state(0, 30, "channel 30, written back as channel 31 takes its offsets");
    check_channel_state(0, 0, "channel 0 after the host writes");
    check_channel_state(0, 47, "channel 47 after the host writes");
    check_channel_state(0, 31, "channel 31, not written");
    check_channel_accum(0, 0, "channel 0 accumulators");
    check_channel_accum(0, 47, "channel 47 accumulators");
    check_dumps_exact();
  endtask

  // ------------------------------------------------------------------
  // A full-length memory code over AXI (R8)
  // ------------------------------------------------------------------

  task automatic load_table_rows(input int tab, input int first_row, input int rows);
    logic [255:0] row;
    for (int r = first_row; r < first_row + rows; r++) begin
      row = {table_img[tab][4 * r + 3], table_img[tab][4 * r + 2], table_img[tab][4 * r + 1], table_img[tab][4 * r]};
      for (int j = 0; j < 8; j++) wr(table_addr(tab, r, j), row[32 * j +: 32]);
    end
  endtask

  task automatic test_full_code();
    localparam int LEN = 4092;
    localparam int TAB = 2;
    localparam int BASE_WORD = 8;
    logic [255:0] row;
    bit code [4220];
    int start;
    watchdog_us = 250.0;

    for (int w = 0; w < 1024; w++) table_img[TAB][w] = '0;
    for (int i = 0; i < LEN; i++) code[i] = 1'($urandom);
    for (int i = 0; i < 128; i++) code[LEN + i] = code[i];
    for (int i = 0; i < LEN + 128; i++) table_img[TAB][BASE_WORD + i / 64][i % 64] = code[i];
    load_table_rows(TAB, BASE_WORD / 4, (BASE_WORD + (LEN + 128 + 63) / 64 + 3) / 4 - BASE_WORD / 4);
    for (int r = BASE_WORD / 4; r < (BASE_WORD + (LEN + 128 + 63) / 64 + 3) / 4; r++) begin
      row = {table_img[TAB][4 * r + 3], table_img[TAB][4 * r + 2], table_img[TAB][4 * r + 1], table_img[TAB][4 * r]};
      for (int j = 0; j < 8; j++) rd_expect(table_addr(TAB, r, j), row[32 * j +: 32], $sformatf("code table row %0d", r));
    end

    clear_band(0);
    sig_taps_a[0][1] = 0;
    sig_taps_b[0][1] = 0;
    sig_b_on[0][1] = 1'b0;
    sig_len[0][1] = LEN;
    sig_mem[0][1] = 1'b1;
    sig_boc[0][1] = 1'b1;
    sig_k[0][1] = 0;
    program_signal(0, 1);
    // Rates up to 7.2 Mchip/s, the most that the two fetched words carry a
    // slot, so each channel covers about 115 chips in two blocks and the 48
    // channels together cover the whole code
    for (int ch = 0; ch < 48; ch++) begin
      start = (ch * LEN) / 48 + (ch % 5);
      if (ch == 47) start = LEN - 70;
      ch_en[0][ch] = 1'b1;
      ch_type[0][ch] = 1;
      ch_d[0][ch] = 1 + (ch * 13) % 63;
      ch_a[0][ch] = (ch * 41) % 256 - 128;
      ch_base[0][ch] = TAB * 1024 + BASE_WORD;
      ch_ra[0][ch] = 0;
      ch_rb[0][ch] = 0;
      ch_cp[0][ch] = $urandom;
      ch_cr[0][ch] = 32'($urandom_range(32'h0100_0000)) - 32'h0080_0000;
      ch_cf[0][ch] = $urandom;
      ch_kr[0][ch] = 32'h0E00_0000 + 32'($urandom_range(32'h00AF_FFFF));
      ch_c[0][ch] = start;
      ch_pc[0][ch] = 16'(ch);
      program_channel(0, ch);
    end
    src_random(0, 33, 65536);
    src_stop_at(0, 2 * 1024 + 16);
    start_streams(4'b0001);
    model_block(0, 0);
    model_block(0, 1);
    wait_blocks(0, 2);
    wait_core(1000);
    for (int ch = 0; ch < 48; ch++) begin
      check_channel_accum(0, ch, "full-length code");
      rd_expect(state_addr(0, ch, 6), state_word(0, ch, 6), $sformatf("channel %0d chip index and window", ch));
    end
    check_channel_state(0, 47, "channel 47 past the end of the code");
    check_dumps_exact();
  endtask

  // ------------------------------------------------------------------
  // Resets (R5)
  // ------------------------------------------------------------------

  int stream_base [4];

  // Advance the model to the band's BLOCKS count
  task automatic model_to_blocks(input int band);
    int blocks;
    read_blocks(band, blocks);
    while (model_blocks[band] < blocks - stream_base[band]) begin
      model_block(band, model_blocks[band]);
      model_blocks[band]++;
    end
  endtask

  task automatic program_reset_bands();
    for (int band = 0; band < 4; band++) begin
      clear_band(band);
      lfsr_signal(band, 1, 1023);
      lfsr_channel(band, 0, 1, 1023 - 60 - 40 * band, 32'h1FC0_0000, 11 + band);
      lfsr_channel(band, 17, 1, 300, 32'h0C00_0000, 21 + band);
      lfsr_channel(band, 47, 1, 1023 - 230, 32'h1E80_0000, 31 + band);
      model_blocks[band] = 0;
      stream_base[band] = 0;
    end
  endtask

  task automatic test_resets();
    logic [31:0] data, flags;
    logic [31:0] cp_before [48];
    int blocks, base, counter, processed, skipped;
    watchdog_us = 350.0;

    program_reset_bands();
    for (int band = 0; band < 4; band++) src_random(band, 100 + band, 65536);
    start_streams(4'b1111);

    // Epoch 1 in every band before the resets. Its channel entries are
    // worked out now and read back while the ADC clocks are stopped below.
    wait_sample(0, 600);
    pulse_epoch();
    for (int band = 0; band < 4; band++) begin
      wait_last_epoch(band, 1);
      check_band_entry(band, 1, 1'b0, epoch_mark_index[band] + 1, epoch_mark_index[band] + 6, counter);
      expect_model_entries(band, 1, counter);
    end

    // rst_smp1_n alone in the idle part, after block 1
    wait_sample(1, 2 * 1024 + 862);
    model_to_blocks(1);
    read_blocks(1, blocks);
    src_reset(1);
    wait_core(20);
    src_release(1);
    read_blocks(1, base);
    if (base != blocks) fail($sformatf("band 1: BLOCKS %0d after a sample reset in the idle part, %0d before", base, blocks));
    stream_base[1] = base;
    model_blocks[1] = 0;

    // rst_smp2_n alone in the busy part: channels before the slot keep
    // their new state, the rest keep the old one, none is mixed
    wait_sample(2, 3 * 1024 + 300);
    model_to_blocks(2);
    for (int ch = 0; ch < 48; ch++) cp_before[ch] = ch_cp[2][ch];
    src_reset(2);
    wait_core(20);
    src_release(2);
    skipped = 0;
    processed = 1;
    for (int ch = 0; ch < 48; ch++) begin
      if (!ch_en[2][ch]) continue;
      rd(state_addr(2, ch, 0), data);
      if (data === cp_before[ch] + 32'd1024 * ch_cr[2][ch]) begin
        if (!processed) fail($sformatf("band 2: channel %0d was processed after an earlier channel was not", ch));
        model_channel(2, ch, model_blocks[2]);
        check_channel_state(2, ch, "processed channel of an abandoned block");
      end else if (data === cp_before[ch]) begin
        processed = 0;
        skipped++;
        check_channel_state(2, ch, "unprocessed channel of an abandoned block");
      end else begin
        fail($sformatf("band 2 channel %0d: carrier phase %h after the abandoned block, expected %h or %h",
                       ch, data, cp_before[ch], cp_before[ch] + 32'd1024 * ch_cr[2][ch]));
      end
    end
    $display("band 2: sample reset in the busy part left %0d of 3 channels unprocessed", skipped);
    read_blocks(2, base);
    stream_base[2] = base;
    model_blocks[2] = 0;
    wait_sample(2, 1000);
    rd_expect(band_addr(2, BLOCKS_WORD), 32'(base), "band 2 BLOCKS before a new bank has filled");

    // rst_smp0_n pulsed while clk_smp0 is stopped
    wait_sample(0, 4 * 1024 + 300);
    src_stop(0);
    wait_core(7000);
    model_to_blocks(0);
    read_blocks(0, blocks);
    src_reset(0);
    wait_core(20);
    src_release(0);
    wait_core(3000);
    rd_expect(band_addr(0, BLOCKS_WORD), 32'(blocks), "band 0 BLOCKS after a sample reset with the clock stopped");
    src_start(0);
    stream_base[0] = blocks;
    model_blocks[0] = 0;
    wait_sample(0, 1000);
    rd_expect(band_addr(0, BLOCKS_WORD), 32'(blocks), "band 0 BLOCKS before a new bank has filled");

    // No false epoch and no epoch_skip after the sample resets
    wait_sample(0, 1024 + 100);
    for (int band = 0; band < 3; band++) begin
      rd(band_addr(band, FLAGS_WORD), flags);
      if (flags[2]) fail($sformatf("band %0d: epoch_skip set after a sample reset (FLAGS %h)", band, flags));
    end
    rd_expect(LAST_EPOCH_ADDR, 32'h0101_0101, "LAST_EPOCH after the sample resets");
    pulse_epoch();
    for (int band = 0; band < 4; band++) begin
      wait_last_epoch(band, 2);
      check_band_entry(band, 2, 1'b0, epoch_mark_index[band] + 1, epoch_mark_index[band] + 6, counter);
      expect_model_entries(band, 2, counter);
      rd(band_addr(band, FLAGS_WORD), flags);
      if (flags !== 32'h0) fail($sformatf("band %0d: FLAGS %h after epoch 2, expected 0", band, flags));
    end

    // Dumps, state and history entries of every band so far, with the ADC
    // clocks stopped so that no block runs between the reads
    for (int band = 0; band < 4; band++) src_stop(band);
    fork
      for (int band = 0; band < 4; band++) begin
        check_model_entries(band, 1);
        check_model_entries(band, 2);
      end
      wait_core(9000);
    join
    for (int band = 0; band < 4; band++) begin
      model_to_blocks(band);
      for (int ch = 0; ch < 48; ch++)
        if (ch_en[band][ch]) check_channel_state(band, ch, "before the core reset");
    end
    check_dumps_exact();
    got_count = 0;
    exp_count = 0;
    for (int band = 0; band < 4; band++) src_start(band);
    wait_core(100);

    // A 4 ns rst_core_n pulse between two clk_smp3 edges
    @(posedge clk_smp[3]);
    #(1.0);
    rst_core_n = 1'b0;
    #(4.0);
    rst_core_n = 1'b1;
    wait_core(4);
    check_outputs_known("after a 4 ns core reset");
    for (int band = 0; band < 4; band++) rd_expect(band_addr(band, BLOCKS_WORD), 32'h0, "BLOCKS after a core reset");
    rd_expect(EPOCH_VALID_ADDR, 32'h0, "EPOCH_VALID after a core reset");
    rd_expect(EPOCH_ADDR, 32'h0, "EPOCH after a core reset");
    for (int band = 0; band < 4; band++) clear_band(band);
    lfsr_signal(0, 1, 1023);
    lfsr_channel(0, 5, 1, 1023 - 100, 32'h1FC0_0000, 41);
    for (int band = 0; band < 4; band++) begin
      stream_base[band] = 0;
      model_blocks[band] = 0;
    end
    wait_sample(3, 1000);
    for (int band = 0; band < 4; band++) rd_expect(band_addr(band, BLOCKS_WORD), 32'h0, "BLOCKS before a new bank has filled");
    for (int band = 0; band < 4; band++) src_stop_at(band, 1024 + 16);
    for (int band = 0; band < 4; band++) wait_blocks(band, 1);
    wait_core(9000);
    for (int band = 0; band < 4; band++) begin
      read_blocks(band, blocks);
      if (blocks != 1) fail($sformatf("band %0d: BLOCKS %0d after one bank since the core reset, expected 1", band, blocks));
      model_to_blocks(band);
      rd(band_addr(band, FLAGS_WORD), flags);
      if (flags[0]) fail($sformatf("band %0d: overrun after the core reset (FLAGS %h)", band, flags));
    end
    check_channel_state(0, 5, "channel 5 after the core reset");
    check_dumps_exact();

    // PERF restarted with the core reset and holds the one block since
    for (int band = 0; band < 4; band++) begin
      rd(band_addr(band, PERF_WORD), data);
      if (data[12:0] == 0 || data[12:0] > BUSY_GOAL || data[19:16] == 0 || data[19:16] > SWITCH_GOAL)
        fail($sformatf("band %0d PERF %h after one block since the core reset: busy %0d, switch %0d",
                       band, data, data[12:0], data[19:16]));
    end
  endtask

  // ------------------------------------------------------------------
  // A stopped ADC clock after the nearly-full mark (review case, R7)
  // ------------------------------------------------------------------

  task automatic test_adc_stop();
    logic [31:0] data, flags;
    logic [127:0] entry;
    int blocks_before [4], blocks_after [4], stall_index [4], counter, stop_index, blocks;
    int marks [3][4];
    watchdog_us = 300.0;

    for (int band = 0; band < 4; band++) begin
      clear_band(band);
      lfsr_signal(band, 0, 1023);
      lfsr_channel(band, 3, 0, 1023 - 90, 32'h1F00_0000, 51 + band);
      src_random(band, 200 + band, 65536);
      model_blocks[band] = 0;
      stream_base[band] = 0;
    end
    start_streams(4'b1111);

    // Stop band 2 just after the mark of bank 1
    wait_sample(2, 1024 + 910);
    src_stop(2);
    stop_index = src_index(2);
    for (int band = 0; band < 4; band++) read_blocks(band, blocks_before[band]);
    wait_core(3000);
    rd(band_addr(2, FLAGS_WORD), flags);
    if (flags[1] !== 1'b1) fail($sformatf("band 2: FLAGS %h, stall not set 3,000 cycles after a stop past the mark", flags));
    rd_expect(state_addr(2, 3, 1), ch_cr[2][3], "band 2 command while its ADC clock is stopped");

    // Two epochs while the clock is stopped. The other bands mark both; their
    // channel entries are worked out now and read back at the end.
    pulse_epoch();
    for (int band = 0; band < 4; band++) marks[1][band] = epoch_mark_index[band];
    wait_core(holdoff_gap(17000, 2125));
    pulse_epoch();
    for (int band = 0; band < 4; band++) marks[2][band] = epoch_mark_index[band];
    for (int band = 0; band < 4; band++) begin
      if (band == 2) continue;
      wait_last_epoch(band, 2);
      for (int number = 1; number <= 2; number++) begin
        check_band_entry(band, number, 1'b0, marks[number][band] + 1, marks[number][band] + 6, counter);
        expect_model_entries(band, number, counter);
      end
    end
    for (int band = 0; band < 4; band++) read_blocks(band, blocks_after[band]);
    for (int band = 0; band < 4; band++) begin
      if (band == 2 && blocks_after[band] != blocks_before[band])
        fail($sformatf("band 2: BLOCKS went from %0d to %0d with its clock stopped", blocks_before[band], blocks_after[band]));
      if (band != 2 && blocks_after[band] < blocks_before[band] + 2)
        fail($sformatf("band %0d: BLOCKS went from %0d to %0d while band 2 was stopped", band, blocks_before[band], blocks_after[band]));
      rd(band_addr(band, FLAGS_WORD), flags);
      if (band != 2 && flags !== 32'h0) fail($sformatf("band %0d: FLAGS %h while band 2 was stopped", band, flags));
    end
    rd(LAST_EPOCH_ADDR, data);
    if (data[23:16] !== 8'h00) fail($sformatf("band 2: LAST_EPOCH %h with its clock stopped", data));

    // Restart: epoch 2 is marked with epoch_skip, epoch 1 leaves no entry
    epoch_mark_index[2] = src_index(2);
    src_start(2);
    wait_last_epoch(2, 2);
    check_band_entry(2, 2, 1'b1, stop_index, stop_index + 8, counter);
    expect_model_entries(2, 2, counter);
    read_history(2, 240 + history_slot(1), entry);
    if (entry[127:120] == 8'd1 && entry[118:32] == 0)
      fail($sformatf("band 2 has a band entry for epoch 1, which came while its clock was stopped: %h", entry));
    rd(band_addr(2, FLAGS_WORD), flags);
    if (flags[2] !== 1'b1) fail($sformatf("band 2: FLAGS %h, epoch_skip not set after two epochs in a stop", flags));
    wr(band_addr(2, FLAGS_WORD), 32'h7);
    rd_expect(band_addr(2, FLAGS_WORD), 32'h0, "band 2 FLAGS after write 1 to clear");
    rd_expect(EPOCH_VALID_ADDR, 32'hF, "EPOCH_VALID");
    rd_expect(LAST_EPOCH_ADDR, 32'h0202_0202, "LAST_EPOCH");

    // Two sample resets of band 2 in its nearly-full wait, before bank 0
    // fills again: the first asserted in the clk_core cycle in which its
    // next clk_smp edge comes, the second one clk_core cycle earlier. No
    // epoch has come since the clear, so FLAGS stays 0 after each.
    if (src_index(2) > 3000) fail($sformatf("adc_stop run late: band 2 at sample %0d before its sample resets", src_index(2)));
    wait_sample(2, 3000);
    model_to_blocks(2);
    read_blocks(2, blocks);
    for (int moment = 0; moment < 2; moment++) begin
      string when;
      when = moment == 0 ? "in the clk_core cycle of a clk_smp edge" : "one clk_core cycle before a clk_smp edge";
      smp_reset_near_edge(2, moment == 0);
      wait_core(200);
      src_release(2);
      wait_core(50);
      rd(band_addr(2, FLAGS_WORD), flags);
      if (flags !== 32'h0) begin
        fail($sformatf("band 2: FLAGS %h after a sample reset %s, expected 0 since the clear", flags, when));
        wr(band_addr(2, FLAGS_WORD), flags);
      end
    end
    rd_expect(band_addr(2, BLOCKS_WORD), 32'(blocks), "band 2 BLOCKS after its sample resets");
    stream_base[2] = blocks;
    model_blocks[2] = 0;

    // Every band stops past its mark and stalls. FLAGS is write 1 to clear,
    // bit by bit.
    for (int band = 0; band < 4; band++) begin
      stop_index = src_index(band) + 16;
      stop_index += (940 - stop_index % 1024 + 1024) % 1024;
      src_stop_at(band, stop_index);
      stall_index[band] = stop_index;
    end
    for (int band = 0; band < 4; band++) wait_sample(band, stall_index[band]);
    fork
      for (int band = 0; band < 4; band++)
        for (int number = band == 2 ? 2 : 1; number <= 2; number++) check_model_entries(band, number);
      wait_core(3000);
    join
    for (int band = 0; band < 4; band++) begin
      rd_expect(band_addr(band, FLAGS_WORD), 32'h2, $sformatf("band %0d FLAGS after a stop past the mark", band));
      wr(band_addr(band, FLAGS_WORD), 32'h0);
      rd_expect(band_addr(band, FLAGS_WORD), 32'h2, $sformatf("band %0d FLAGS after writing 0", band));
      wr(band_addr(band, FLAGS_WORD), 32'h5);
      rd_expect(band_addr(band, FLAGS_WORD), 32'h2, $sformatf("band %0d FLAGS after writing 1 to the other flags", band));
      wr(band_addr(band, FLAGS_WORD), 32'h2);
      rd_expect(band_addr(band, FLAGS_WORD), 32'h0, $sformatf("band %0d FLAGS after writing 1 to stall", band));
    end
    for (int band = 0; band < 4; band++) begin
      model_to_blocks(band);
      check_channel_state(band, 3, "channel 3 at the end");
    end
    check_dumps_exact();
  endtask


  // ------------------------------------------------------------------
  // Service process
  // ------------------------------------------------------------------

  // The long checks and the model run in this one process and the tasks
  // below only pass it their arguments. Verilator elaborates a task once
  // for every place that calls it, and the bench calls these from many
  // places.
  typedef enum int {
    SERVICE_CHECK_DUMPS, SERVICE_MODEL_CHANNEL, SERVICE_MODEL_BLOCK, SERVICE_CLEAR_MODEL,
    SERVICE_PROGRAM_CHANNEL, SERVICE_CHECK_STATE, SERVICE_CHECK_ACCUM, SERVICE_CHECK_ENTRIES,
    SERVICE_EXPECT_MODEL_ENTRIES, SERVICE_CHECK_MODEL_ENTRIES
  } service_t;

  service_t service_op;
  int       service_arg [3];
  string    service_text;
  int       service_result;
  bit       service_pending = 1'b0;

  initial forever begin
    wait (service_pending);
    case (service_op)
      SERVICE_CHECK_DUMPS:     run_check_dumps(service_arg[0] != 0, service_result);
      SERVICE_MODEL_CHANNEL:   run_model_channel(service_arg[0], service_arg[1], service_arg[2]);
      SERVICE_MODEL_BLOCK:     run_model_block(service_arg[0], service_arg[1]);
      SERVICE_CLEAR_MODEL:     run_clear_model(service_arg[0]);
      SERVICE_PROGRAM_CHANNEL: run_program_channel(service_arg[0], service_arg[1]);
      SERVICE_CHECK_STATE:     run_check_state(service_arg[0], service_arg[1], service_text);
      SERVICE_CHECK_ACCUM:     run_check_accum(service_arg[0], service_arg[1], service_text);
      SERVICE_EXPECT_MODEL_ENTRIES: run_expect_model_entries(service_arg[0], service_arg[1], service_arg[2]);
      SERVICE_CHECK_MODEL_ENTRIES:  run_check_model_entries(service_arg[0], service_arg[1]);
      default:                 run_check_entries(service_arg[0], service_arg[1], service_arg[2]);
    endcase
    service_pending = 1'b0;
  end

  task automatic service(input service_t op, input int arg0, input int arg1 = 0, input int arg2 = 0,
                         input string text = "");
    wait (!service_pending);
    service_op = op;
    service_arg[0] = arg0;
    service_arg[1] = arg1;
    service_arg[2] = arg2;
    service_text = text;
    service_pending = 1'b1;
    wait (!service_pending);
  endtask

  task automatic check_dumps(input bit allow_drops, output int gaps);
    service(SERVICE_CHECK_DUMPS, int'(allow_drops));
    gaps = service_result;
  endtask

  task automatic model_channel(input int band, input int ch, input int stream_block);
    service(SERVICE_MODEL_CHANNEL, band, ch, stream_block);
  endtask

  task automatic model_block(input int band, input int stream_block);
    service(SERVICE_MODEL_BLOCK, band, stream_block);
  endtask

  task automatic clear_model_band(input int band);
    service(SERVICE_CLEAR_MODEL, band);
  endtask

  task automatic program_channel(input int band, input int ch);
    service(SERVICE_PROGRAM_CHANNEL, band, ch);
  endtask

  task automatic check_channel_state(input int band, input int ch, input string what);
    service(SERVICE_CHECK_STATE, band, ch, 0, what);
  endtask

  task automatic check_channel_accum(input int band, input int ch, input string what);
    service(SERVICE_CHECK_ACCUM, band, ch, 0, what);
  endtask

  task automatic check_channel_entries(input int band, input int number, input int counter);
    service(SERVICE_CHECK_ENTRIES, band, number, counter);
  endtask

  task automatic expect_model_entries(input int band, input int number, input int counter);
    service(SERVICE_EXPECT_MODEL_ENTRIES, band, number, counter);
  endtask

  task automatic check_model_entries(input int band, input int number);
    service(SERVICE_CHECK_MODEL_ENTRIES, band, number);
  endtask

  // ------------------------------------------------------------------
  // Test selection
  // ------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, clk_core %0.3f ns, clk_smp %0.3f ns", test_name, core_ns, smp_ns);
    reset_all(test_name == "dump_stall");
    case (test_name)
      "workload":    test_workload();
      "smoke":       test_case("smoke");
      "memcode":     test_case("memcode");
      "lfsr_wrap":   test_case("lfsr_wrap");
      "offsets":     test_case("offsets");
      "history":     test_history();
      "dump_stall":  test_dump_stall();
      "axi":         test_axi();
      "host_writes": test_host_writes();
      "full_code":   test_full_code();
      "resets":      test_resets();
      "adc_stop":    test_adc_stop();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    finish_test();
  end
endmodule
