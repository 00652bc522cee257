// Epoch strobe to history bank across the wrap of the epoch number
module epoch_history_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int HOLDOFF = 16384;
  localparam int EPOCHS = 262;
  localparam int CHANNELS = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic epoch = 1'b0;

  always #0.5 clk = ~clk;

  // Design: the top's epoch_dist and one band's writer and bank
  logic [7:0]   number;
  logic [2:0]   slot;
  logic [15:0]  drops;
  logic         rec_valid = 1'b0;
  logic [63:0]  rec_data = '0;
  logic         rec_last = 1'b0;
  logic         wr_valid;
  logic [7:0]   wr_entry;
  logic [127:0] wr_data;
  logic [7:0]   last_epoch;
  logic         epoch_seen;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [7:0]   rd_entry = '0;
  logic [127:0] rd_data;

  epoch_dist u_epoch (
    .clk    (clk),
    .rst_n  (rst_n),
    .epoch  (epoch),
    .number (number),
    .slot   (slot),
    .drops  (drops)
  );

  history_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .epoch_number (number),
    .epoch_slot   (slot),
    .epoch_valid  (rec_valid),
    .epoch_data   (rec_data),
    .epoch_last   (rec_last),
    .wr_valid     (wr_valid),
    .wr_entry     (wr_entry),
    .wr_data      (wr_data),
    .last_epoch   (last_epoch),
    .epoch_seen   (epoch_seen)
  );

  history_bank u_bank (
    .clk         (clk),
    .test_enable (1'b0),
    .wr_valid    (wr_valid),
    .wr_entry    (wr_entry),
    .wr_data     (wr_data),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_entry    (rd_entry),
    .rd_data     (rd_data)
  );

  // Failure reporting
  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("%0.1f ns: %s", $realtime, msg);
    $display("BENCH FAIL");
    $error("%s", msg);
  endtask

  task automatic after_edge();
    @(posedge clk);
    #0.25;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Record fields, a function of the epoch count and the channel
  function automatic logic [31:0] field(input int count, input int ch, input int salt);
    logic [31:0] x;
    x = 32'(count) * 32'h9E37_79B9 ^ 32'(ch) * 32'h85EB_CA6B ^ 32'(salt) * 32'hC2B2_AE35;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    return x;
  endfunction

  function automatic logic [127:0] channel_entry(input int count, input int ch);
    logic [31:0] a, b, c, d;
    a = field(count, ch, 1);
    b = field(count, ch, 2);
    c = field(count, ch, 3);
    d = field(count, ch, 4);
    return {8'(count), a[15:0], b[19:0], c, d, 20'd0};
  endfunction

  function automatic logic [127:0] band_entry(input int count);
    logic [31:0] a;
    a = field(count, 63, 5);
    return {8'(count), 1'(count % 7 == 0), 87'd0, a};
  endfunction

  // Partition side: beats of one epoch's records, channels first, the band
  // record after channel 47, with gaps of up to two cycles from a generator
  // of its own, so every simulator sends the same beats
  logic [31:0] gap_state = 32'h1234_5678;

  task automatic send_beat(input logic [63:0] data, input bit last);
    rec_valid = 1'b1;
    rec_data = data;
    rec_last = last;
    after_edge();
    rec_valid = 1'b0;
    gap_state ^= gap_state << 13;
    gap_state ^= gap_state >> 17;
    gap_state ^= gap_state << 5;
    repeat (gap_state[1:0] == 2'd3 ? 2 : int'(gap_state[0])) after_edge();
  endtask

  task automatic send_channels(input int count, input int first, input int last);
    logic [127:0] entry;
    for (int ch = first; ch <= last; ch++) begin
      entry = channel_entry(count, ch);
      send_beat({4'd2, 6'(ch), entry[127:120], entry[119:104], entry[103:84], 10'd0}, 1'b0);
      send_beat(entry[83:20], 1'b1);
    end
  endtask

  task automatic send_band(input int count);
    logic [127:0] entry;
    entry = band_entry(count);
    send_beat({4'd3, entry[127:120], entry[119], 19'd0, entry[31:0]}, 1'b1);
  endtask

  // Bank image: what every entry must hold. The c-th epoch taken since reset
  // goes to slot c mod 5.
  logic [127:0] image [256];
  logic [127:0] bank [256];

  task automatic expect_channels(input int count, input int first, input int last);
    for (int ch = first; ch <= last; ch++) image[(count % 5) * CHANNELS + ch] = channel_entry(count, ch);
  endtask

  // One entry a cycle, while no record is sent
  task automatic read_bank();
    after_edge();
    for (int e = 0; e < 256; e++) begin
      rd_valid = 1'b1;
      rd_entry = 8'(e);
      if (rd_ready !== 1'b1) fail($sformatf("bank read of entry %0d while the writer writes", e));
      after_edge();
      bank[e] = rd_data;
    end
    rd_valid = 1'b0;
  endtask

  // The last five complete epochs each in their own slot, and every entry as
  // the image has it. Where part of the next epoch's records is in, the
  // oldest of the five has lost those entries to it.
  task automatic check_bank(input int complete, input int taken, input bit partial);
    int bad, first;
    bad = 0;
    wait_core(4);
    read_bank();
    first = complete - 4 + int'(partial);
    if (first < 1) first = 1;
    for (int count = first; count <= complete; count++) begin
      if (bank[240 + count % 5] !== band_entry(count)) begin
        bad++;
        $display("epoch %0d (epoch %0d taken): band entry %0d holds epoch %0d, %h",
                 count % 256, count, 240 + count % 5, bank[240 + count % 5][127:120], bank[240 + count % 5]);
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (bank[(count % 5) * CHANNELS + ch] !== channel_entry(count, ch)) begin
          bad++;
          if (bad <= 8)
            $display("epoch %0d (epoch %0d taken): channel %0d entry %0d holds epoch %0d, %h",
                     count % 256, count, ch, (count % 5) * CHANNELS + ch,
                     bank[(count % 5) * CHANNELS + ch][127:120], bank[(count % 5) * CHANNELS + ch]);
        end
      end
    end
    for (int e = 0; e < 256; e++) begin
      if (bank[e] !== image[e]) begin
        bad++;
        if (bad <= 12) $display("entry %0d: expected %h, holds %h", e, image[e], bank[e]);
      end
    end
    if (bad != 0)
      fail($sformatf("after epoch %0d (epoch %0d taken, records of %0d complete): %0d entries wrong",
                     taken % 256, taken, complete, bad));
  endtask

  task automatic pulse();
    epoch = 1'b1;
    repeat (3) after_edge();
    epoch = 1'b0;
  endtask

  task automatic check_counters(input int taken, input int dropped, input string when);
    wait_core(4);
    #0.25;
    if (number !== 8'(taken) || drops !== 16'(dropped))
      fail($sformatf("%s: number %0d drops %0d, expected %0d and %0d", when, number, drops, 8'(taken), dropped));
  endtask

  // Records of epoch c go out on time, all after epoch c + 1 is taken, or
  // half before and half after it
  function automatic int lateness(input int count);
    return count % 4 == 2 ? 2 : (count % 4 == 3 ? 1 : 0);
  endfunction

  initial begin
    int dropped, complete, late_count, late_from;
    real period_start;
    wait_core(4);
    after_edge();
    rst_n = 1'b1;
    wait_core(4);
    read_bank();
    for (int e = 0; e < 256; e++) image[e] = bank[e];
    if (number !== 8'd0 || slot !== 3'd0 || drops !== 16'd0 || epoch_seen !== 1'b0)
      fail($sformatf("after reset: number %0d slot %0d drops %0d epoch_seen %b", number, slot, drops, epoch_seen));

    dropped = 0;
    complete = 0;
    late_count = 0;
    late_from = 0;
    period_start = 0;
    for (int taken = 1; taken <= EPOCHS; taken++) begin
      // Strobe 16,385 to 16,387 cycles after the last one
      if (taken > 1) while ($realtime < period_start + HOLDOFF + taken % 3) @(posedge clk);
      #0.25;
      period_start = $realtime;
      pulse();
      check_counters(taken, dropped, $sformatf("epoch %0d taken", taken % 256));

      // Records held back from the epoch before
      if (late_count != 0) begin
        send_channels(late_count, late_from, CHANNELS - 1);
        send_band(late_count);
        expect_channels(late_count, late_from, CHANNELS - 1);
        image[240 + late_count % 5] = band_entry(late_count);
        complete = late_count;
        late_count = 0;
      end

      // This epoch's records
      case (lateness(taken))
        0: begin
          send_channels(taken, 0, CHANNELS - 1);
          send_band(taken);
          expect_channels(taken, 0, CHANNELS - 1);
          image[240 + taken % 5] = band_entry(taken);
          complete = taken;
        end
        1: begin
          send_channels(taken, 0, CHANNELS / 2 - 1);
          expect_channels(taken, 0, CHANNELS / 2 - 1);
          late_count = taken;
          late_from = CHANNELS / 2;
        end
        default: begin
          late_count = taken;
          late_from = 0;
        end
      endcase
      check_bank(complete, taken, late_count != 0 && late_from != 0);
      if (epoch_seen !== 1'b1 || last_epoch !== 8'(complete))
        fail($sformatf("after epoch %0d: last complete epoch %0d (seen %b), expected %0d",
                       taken % 256, last_epoch, epoch_seen, 8'(complete)));

      // A strobe in the hold-off now and then, which must not step the slot
      if (taken % 37 == 0 || (taken >= 253 && taken <= 257)) begin
        wait_core(2000);
        after_edge();
        pulse();
        dropped++;
        check_counters(taken, dropped, $sformatf("strobe in the hold-off after epoch %0d", taken % 256));
      end
      $display("epoch %0d taken (%0d since reset), slot %0d, records complete to %0d", taken % 256, taken, taken % 5, complete);
    end

    // The last held-back records
    if (late_count != 0) begin
      wait_core(HOLDOFF / 2);
      after_edge();
      send_channels(late_count, late_from, CHANNELS - 1);
      send_band(late_count);
      expect_channels(late_count, late_from, CHANNELS - 1);
      image[240 + late_count % 5] = band_entry(late_count);
      check_bank(late_count, EPOCHS, 1'b0);
    end

    wait_core(10);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog: 262 epochs of about 16,400 cycles
  initial begin
    #(EPOCHS * 17000.0 + 50000.0);
    fail("watchdog");
    $finish;
  end
endmodule
