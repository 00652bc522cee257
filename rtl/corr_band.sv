// One band's correlator partition
module corr_band #(
  parameter int LANES = 8,
  parameter int CHANNELS = 6 * LANES
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  // Samples
  input  logic [7:0]  smp_data,

  // Epoch number
  input  logic [7:0]  epoch,

  // Code fetch
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [11:0] fetch_req_addr,
  input  logic        fetch_rsp_valid,
  input  logic [63:0] fetch_rsp_data,

  // Results
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  // Host commands
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [10:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_rsp_valid,
  output logic [31:0] cmd_rsp_rdata,
  output logic        cmd_rsp_err,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Core reset
  logic rst_n;

  cdc_sync #(.WIDTH(1)) u_core_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (rst_n)
  );

  // Ingress and sample banks
  logic [1:0]       bank_wr_en;
  logic [6:0]       bank_wr_addr;
  logic [63:0]      bank_wr_data;
  logic             running;
  logic             nearly_full_toggle;
  logic             full_toggle;
  logic             released_toggle;
  logic             overrun_toggle;
  logic             skip_toggle;
  logic [7:0]       epoch_gray;
  logic [1:0]       mark_valid;
  logic [1:0][9:0]  mark_index;
  logic [1:0][7:0]  mark_number;
  logic [1:0][31:0] mark_counter;
  logic [1:0]       mark_skip;
  logic             block_bank;
  logic             run;
  logic [6:0]       bank_addr;
  logic [63:0]      bank0_rdata;
  logic [63:0]      bank1_rdata;
  logic [63:0]      bank_rdata;

  smp_ingress u_ingress (
    .clk_smp            (clk_smp),
    .rst_smp_n          (rst_smp_n),
    .rst_core_n         (rst_core_n),
    .smp_data           (smp_data),
    .bank_wr_en         (bank_wr_en),
    .bank_wr_addr       (bank_wr_addr),
    .bank_wr_data       (bank_wr_data),
    .running            (running),
    .nearly_full_toggle (nearly_full_toggle),
    .full_toggle        (full_toggle),
    .released_toggle    (released_toggle),
    .overrun_toggle     (overrun_toggle),
    .skip_toggle        (skip_toggle),
    .epoch_gray         (epoch_gray),
    .mark_valid         (mark_valid),
    .mark_index         (mark_index),
    .mark_number        (mark_number),
    .mark_counter       (mark_counter),
    .mark_skip          (mark_skip)
  );

  smp_bank u_bank0 (
    .clk_smp     (clk_smp),
    .clk_core    (clk_core),
    .test_enable (scan_en),
    .wr_en       (bank_wr_en[0]),
    .wr_addr     (bank_wr_addr),
    .wr_data     (bank_wr_data),
    .rd_en       (run & ~block_bank),
    .rd_addr     (bank_addr),
    .rd_data     (bank0_rdata)
  );

  smp_bank u_bank1 (
    .clk_smp     (clk_smp),
    .clk_core    (clk_core),
    .test_enable (scan_en),
    .wr_en       (bank_wr_en[1]),
    .wr_addr     (bank_wr_addr),
    .wr_data     (bank_wr_data),
    .rd_en       (run & block_bank),
    .rd_addr     (bank_addr),
    .rd_data     (bank1_rdata)
  );

  assign bank_rdata = block_bank ? bank1_rdata : bank0_rdata;

  // Bank handshake in clk_core
  logic        band_rst_n;
  logic        nearly_full;
  logic        ready_edge;
  logic        ready_pending;
  logic        block_start;
  logic        bank_release;
  logic        overrun;
  logic        epoch_skip;
  logic        ep_valid;
  logic [9:0]  ep_index;
  logic [7:0]  ep_number;
  logic [31:0] ep_counter;
  logic        ep_skip;

  bank_tracker u_tracker (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .epoch              (epoch),
    .epoch_gray         (epoch_gray),
    .running            (running),
    .nearly_full_toggle (nearly_full_toggle),
    .full_toggle        (full_toggle),
    .overrun_toggle     (overrun_toggle),
    .skip_toggle        (skip_toggle),
    .mark_valid         (mark_valid),
    .mark_index         (mark_index),
    .mark_number        (mark_number),
    .mark_counter       (mark_counter),
    .mark_skip          (mark_skip),
    .released_toggle    (released_toggle),
    .band_rst_n         (band_rst_n),
    .nearly_full        (nearly_full),
    .ready_edge         (ready_edge),
    .ready_pending      (ready_pending),
    .block_start        (block_start),
    .bank_release       (bank_release),
    .overrun            (overrun),
    .epoch_skip         (epoch_skip),
    .block_bank         (block_bank),
    .ep_valid           (ep_valid),
    .ep_index           (ep_index),
    .ep_number          (ep_number),
    .ep_counter         (ep_counter),
    .ep_skip            (ep_skip)
  );

  // Band registers and host commands
  logic            reg_access;
  logic            reg_write;
  logic [4:0]      reg_addr;
  logic [31:0]     reg_wdata;
  logic [31:0]     reg_rdata;
  logic            reg_err;
  logic            host_req;
  logic            host_write;
  logic [1:0]      host_target;
  logic [5:0]      host_channel;
  logic [2:0]      host_word;
  logic [31:0]     host_wdata;
  logic            host_done;
  logic [31:0]     host_rdata;
  logic            stall;
  logic            busy_valid;
  logic [12:0]     busy_cycles;
  logic            switch_valid;
  logic [3:0]      switch_cycles;
  logic            block_done;
  logic [3:0][31:0] signal_word0;
  logic [3:0][27:0] signal_word1;
  logic [3:0][19:0] signal_code_len;
  logic            offset_pending;
  logic [5:0]      offset_channel;
  logic [31:0]     code_offset;
  logic [31:0]     carrier_offset;
  logic            offset_taken;

  cmd_port #(.CHANNELS(CHANNELS)) u_cmd (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .cmd_rsp_valid (cmd_rsp_valid),
    .cmd_rsp_rdata (cmd_rsp_rdata),
    .cmd_rsp_err   (cmd_rsp_err),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_target   (host_target),
    .host_channel  (host_channel),
    .host_word     (host_word),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_rdata    (host_rdata)
  );

  band_regs #(.CHANNELS(CHANNELS)) u_regs (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .access          (reg_access),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata),
    .err             (reg_err),
    .overrun         (overrun),
    .stall           (stall),
    .epoch_skip      (epoch_skip),
    .busy_valid      (busy_valid),
    .busy_cycles     (busy_cycles),
    .switch_valid    (switch_valid),
    .switch_cycles   (switch_cycles),
    .block_done      (block_done),
    .signal_word0    (signal_word0),
    .signal_word1    (signal_word1),
    .signal_code_len (signal_code_len),
    .offset_pending  (offset_pending),
    .offset_channel  (offset_channel),
    .code_offset     (code_offset),
    .carrier_offset  (carrier_offset),
    .offset_taken    (offset_taken)
  );

  // Channel macros
  logic         state_ce;
  logic         state_we;
  logic [5:0]   state_addr;
  logic [255:0] state_wdata;
  logic [255:0] state_rdata;
  logic         accum_ce;
  logic         accum_we;
  logic [5:0]   accum_addr;
  logic [255:0] accum_wdata;
  logic [255:0] accum_rdata;

  chan_state u_state (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (state_ce),
    .we          (state_we),
    .addr        (state_addr),
    .wdata       (state_wdata),
    .rdata       (state_rdata)
  );

  chan_accum u_accum (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (accum_ce),
    .we          (accum_we),
    .addr        (accum_addr),
    .wdata       (accum_wdata),
    .rdata       (accum_rdata)
  );

  // Prefetch and code fetch
  logic         prefetch_start;
  logic [5:0]   prefetch_channel;
  logic         prefetch_invalidate;
  logic         offset_low;
  logic         offset_high;
  logic         entry_capture;
  logic         entry_from_accum;
  logic         prefetch_busy;
  logic         prefetch_valid;
  logic         prefetch_state_read;
  logic         prefetch_accum_read;
  logic [5:0]   prefetch_read_addr;
  logic         fetch_start;
  logic         fetch_memory_code;
  logic [11:0]  fetch_addr;
  logic         fetch_done;
  logic [5:0]   ld_channel;
  logic [255:0] ld_state;
  logic [239:0] ld_accum;
  logic [127:0] ld_static;
  logic [26:0]  ld_taps_a;
  logic [26:0]  ld_taps_b;
  logic         ld_b_on;
  logic [19:0]  ld_code_len;
  logic         ld_mem_code;
  logic         ld_boc;
  logic [2:0]   ld_strobe_k;
  logic [127:0] ld_code;

  chan_prefetch u_prefetch (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .start             (prefetch_start),
    .start_channel     (prefetch_channel),
    .invalidate        (prefetch_invalidate),
    .offset_low        (offset_low),
    .offset_high       (offset_high),
    .entry_capture     (entry_capture),
    .entry_from_accum  (entry_from_accum),
    .busy              (prefetch_busy),
    .valid             (prefetch_valid),
    .state_read        (prefetch_state_read),
    .accum_read        (prefetch_accum_read),
    .read_addr         (prefetch_read_addr),
    .state_rdata       (state_rdata),
    .accum_rdata       (accum_rdata),
    .signal_word0      (signal_word0),
    .signal_word1      (signal_word1),
    .signal_code_len   (signal_code_len),
    .offset_pending    (offset_pending),
    .offset_channel    (offset_channel),
    .code_offset       (code_offset),
    .carrier_offset    (carrier_offset),
    .offset_taken      (offset_taken),
    .fetch_start       (fetch_start),
    .fetch_memory_code (fetch_memory_code),
    .fetch_addr        (fetch_addr),
    .fetch_done        (fetch_done),
    .channel           (ld_channel),
    .state             (ld_state),
    .accum             (ld_accum),
    .static_half       (ld_static),
    .taps_a            (ld_taps_a),
    .taps_b            (ld_taps_b),
    .b_on              (ld_b_on),
    .code_len          (ld_code_len),
    .memory_code       (ld_mem_code),
    .boc               (ld_boc),
    .strobe_k          (ld_strobe_k)
  );

  fetch_port u_fetch (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .start           (fetch_start),
    .memory_code     (fetch_memory_code),
    .addr            (fetch_addr),
    .done            (fetch_done),
    .code            (ld_code),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data)
  );

  // Sequencer
  logic         ld;
  logic         done;
  logic [255:0] done_state;
  logic [239:0] done_accum;

  chan_sequencer #(.LANES(LANES), .CHANNELS(CHANNELS)) u_sequencer (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .band_rst_n          (band_rst_n),
    .nearly_full         (nearly_full),
    .ready_edge          (ready_edge),
    .ready_pending       (ready_pending),
    .block_start         (block_start),
    .bank_release        (bank_release),
    .prefetch_start      (prefetch_start),
    .prefetch_channel    (prefetch_channel),
    .prefetch_invalidate (prefetch_invalidate),
    .offset_low          (offset_low),
    .offset_high         (offset_high),
    .entry_capture       (entry_capture),
    .entry_from_accum    (entry_from_accum),
    .entry               (ld_state),
    .prefetch_busy       (prefetch_busy),
    .prefetch_valid      (prefetch_valid),
    .prefetch_state_read (prefetch_state_read),
    .prefetch_accum_read (prefetch_accum_read),
    .prefetch_read_addr  (prefetch_read_addr),
    .state_ce            (state_ce),
    .state_we            (state_we),
    .state_addr          (state_addr),
    .state_wdata         (state_wdata),
    .accum_ce            (accum_ce),
    .accum_we            (accum_we),
    .accum_addr          (accum_addr),
    .accum_wdata         (accum_wdata),
    .ld                  (ld),
    .run                 (run),
    .bank_addr           (bank_addr),
    .done                (done),
    .done_state          (done_state),
    .done_accum          (done_accum),
    .host_req            (host_req),
    .host_write          (host_write),
    .host_target         (host_target),
    .host_channel        (host_channel),
    .host_word           (host_word),
    .host_wdata          (host_wdata),
    .host_done           (host_done),
    .host_rdata          (host_rdata),
    .stall               (stall),
    .busy_valid          (busy_valid),
    .busy_cycles         (busy_cycles),
    .switch_valid        (switch_valid),
    .switch_cycles       (switch_cycles),
    .block_done          (block_done)
  );

  // Correlation pipeline
  logic         dump_valid;
  logic [5:0]   dump_channel;
  logic [15:0]  dump_period;
  logic [239:0] dump_accum;
  logic         ep_rec_valid;
  logic [5:0]   ep_rec_channel;
  logic [7:0]   ep_rec_epoch;
  logic [15:0]  ep_rec_period;
  logic [19:0]  ep_rec_chip;
  logic [31:0]  ep_rec_frac;
  logic [31:0]  ep_rec_phase;

  chan_datapath #(.LANES(LANES)) u_datapath (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .ld             (ld),
    .ld_channel     (ld_channel),
    .ld_state       (ld_state),
    .ld_accum       (ld_accum),
    .ld_static      (ld_static),
    .ld_taps_a      (ld_taps_a),
    .ld_taps_b      (ld_taps_b),
    .ld_b_on        (ld_b_on),
    .ld_code_len    (ld_code_len),
    .ld_mem_code    (ld_mem_code),
    .ld_boc         (ld_boc),
    .ld_strobe_k    (ld_strobe_k),
    .ld_code        (ld_code),
    .run            (run),
    .bank_rdata     (bank_rdata),
    .ep_valid       (ep_valid),
    .ep_index       (ep_index),
    .ep_number      (ep_number),
    .done           (done),
    .done_state     (done_state),
    .done_accum     (done_accum),
    .dump_valid     (dump_valid),
    .dump_channel   (dump_channel),
    .dump_period    (dump_period),
    .dump_accum     (dump_accum),
    .ep_rec_valid   (ep_rec_valid),
    .ep_rec_channel (ep_rec_channel),
    .ep_rec_epoch   (ep_rec_epoch),
    .ep_rec_period  (ep_rec_period),
    .ep_rec_chip    (ep_rec_chip),
    .ep_rec_frac    (ep_rec_frac),
    .ep_rec_phase   (ep_rec_phase)
  );

  // Results
  result_port #(.CHANNELS(CHANNELS)) u_result (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .dump_valid     (dump_valid),
    .dump_channel   (dump_channel),
    .dump_period    (dump_period),
    .dump_accum     (dump_accum),
    .ep_rec_valid   (ep_rec_valid),
    .ep_rec_channel (ep_rec_channel),
    .ep_rec_epoch   (ep_rec_epoch),
    .ep_rec_period  (ep_rec_period),
    .ep_rec_chip    (ep_rec_chip),
    .ep_rec_frac    (ep_rec_frac),
    .ep_rec_phase   (ep_rec_phase),
    .block_start    (block_start),
    .ep_valid       (ep_valid),
    .ep_number      (ep_number),
    .ep_skip        (ep_skip),
    .ep_counter     (ep_counter),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last)
  );

  // Scan is stitched after placement
  assign scan_out = '0;

endmodule
