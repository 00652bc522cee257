// Correlator channel bank: four band partitions and the hub
module naryn_corr (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // Samples
  input  logic         clk_smp0,
  input  logic         clk_smp1,
  input  logic         clk_smp2,
  input  logic         clk_smp3,
  input  logic         rst_smp0_n,
  input  logic         rst_smp1_n,
  input  logic         rst_smp2_n,
  input  logic         rst_smp3_n,
  input  logic [7:0]   smp0_data,
  input  logic [7:0]   smp1_data,
  input  logic [7:0]   smp2_data,
  input  logic [7:0]   smp3_data,

  // Epoch strobe
  input  logic         epoch,

  // Dump stream
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [127:0] dump_data,

  // Host
  input  logic [19:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [19:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;

  cdc_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_rst_n)
  );

  cdc_sync u_cfg_reset (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (rst_cfg_n),
    .q     (cfg_rst_n)
  );

  // Partition ports
  logic [3:0]            band_clk_smp;
  logic [3:0]            band_rst_smp_n;
  logic [3:0][7:0]       band_smp_data;
  logic [3:0]            fetch_req_valid;
  logic [3:0]            fetch_req_ready;
  logic [3:0][11:0]      fetch_req_addr;
  logic [3:0]            fetch_rsp_valid;
  logic [3:0][63:0]      fetch_rsp_data;
  logic [3:0]            res_valid;
  logic [3:0]            res_ready;
  logic [3:0][63:0]      res_data;
  logic [3:0]            res_last;
  logic [3:0]            cmd_valid;
  logic [3:0]            cmd_ready;
  logic                  cmd_write;
  logic [10:0]           cmd_addr;
  logic [31:0]           cmd_wdata;
  logic [3:0]            cmd_rsp_valid;
  logic [3:0][31:0]      cmd_rsp_rdata;
  logic [3:0]            cmd_rsp_err;
  logic [7:0]            epoch_number;

  assign band_clk_smp = {clk_smp3, clk_smp2, clk_smp1, clk_smp0};
  assign band_rst_smp_n = {rst_smp3_n, rst_smp2_n, rst_smp1_n, rst_smp0_n};
  assign band_smp_data = {smp3_data, smp2_data, smp1_data, smp0_data};

  // Band partitions
  corr_band u_band0 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_smp         (band_clk_smp[0]),
    .rst_smp_n       (band_rst_smp_n[0]),
    .smp_data        (band_smp_data[0]),
    .epoch           (epoch_number),
    .fetch_req_valid (fetch_req_valid[0]),
    .fetch_req_ready (fetch_req_ready[0]),
    .fetch_req_addr  (fetch_req_addr[0]),
    .fetch_rsp_valid (fetch_rsp_valid[0]),
    .fetch_rsp_data  (fetch_rsp_data[0]),
    .res_valid       (res_valid[0]),
    .res_ready       (res_ready[0]),
    .res_data        (res_data[0]),
    .res_last        (res_last[0]),
    .cmd_valid       (cmd_valid[0]),
    .cmd_ready       (cmd_ready[0]),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_rsp_valid   (cmd_rsp_valid[0]),
    .cmd_rsp_rdata   (cmd_rsp_rdata[0]),
    .cmd_rsp_err     (cmd_rsp_err[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[4:0]),
    .scan_out        (scan_out[4:0])
  );

  corr_band u_band1 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_smp         (band_clk_smp[1]),
    .rst_smp_n       (band_rst_smp_n[1]),
    .smp_data        (band_smp_data[1]),
    .epoch           (epoch_number),
    .fetch_req_valid (fetch_req_valid[1]),
    .fetch_req_ready (fetch_req_ready[1]),
    .fetch_req_addr  (fetch_req_addr[1]),
    .fetch_rsp_valid (fetch_rsp_valid[1]),
    .fetch_rsp_data  (fetch_rsp_data[1]),
    .res_valid       (res_valid[1]),
    .res_ready       (res_ready[1]),
    .res_data        (res_data[1]),
    .res_last        (res_last[1]),
    .cmd_valid       (cmd_valid[1]),
    .cmd_ready       (cmd_ready[1]),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_rsp_valid   (cmd_rsp_valid[1]),
    .cmd_rsp_rdata   (cmd_rsp_rdata[1]),
    .cmd_rsp_err     (cmd_rsp_err[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[9:5]),
    .scan_out        (scan_out[9:5])
  );

  corr_band u_band2 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_smp         (band_clk_smp[2]),
    .rst_smp_n       (band_rst_smp_n[2]),
    .smp_data        (band_smp_data[2]),
    .epoch           (epoch_number),
    .fetch_req_valid (fetch_req_valid[2]),
    .fetch_req_ready (fetch_req_ready[2]),
    .fetch_req_addr  (fetch_req_addr[2]),
    .fetch_rsp_valid (fetch_rsp_valid[2]),
    .fetch_rsp_data  (fetch_rsp_data[2]),
    .res_valid       (res_valid[2]),
    .res_ready       (res_ready[2]),
    .res_data        (res_data[2]),
    .res_last        (res_last[2]),
    .cmd_valid       (cmd_valid[2]),
    .cmd_ready       (cmd_ready[2]),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_rsp_valid   (cmd_rsp_valid[2]),
    .cmd_rsp_rdata   (cmd_rsp_rdata[2]),
    .cmd_rsp_err     (cmd_rsp_err[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[14:10]),
    .scan_out        (scan_out[14:10])
  );

  corr_band u_band3 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_smp         (band_clk_smp[3]),
    .rst_smp_n       (band_rst_smp_n[3]),
    .smp_data        (band_smp_data[3]),
    .epoch           (epoch_number),
    .fetch_req_valid (fetch_req_valid[3]),
    .fetch_req_ready (fetch_req_ready[3]),
    .fetch_req_addr  (fetch_req_addr[3]),
    .fetch_rsp_valid (fetch_rsp_valid[3]),
    .fetch_rsp_data  (fetch_rsp_data[3]),
    .res_valid       (res_valid[3]),
    .res_ready       (res_ready[3]),
    .res_data        (res_data[3]),
    .res_last        (res_last[3]),
    .cmd_valid       (cmd_valid[3]),
    .cmd_ready       (cmd_ready[3]),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_rsp_valid   (cmd_rsp_valid[3]),
    .cmd_rsp_rdata   (cmd_rsp_rdata[3]),
    .cmd_rsp_err     (cmd_rsp_err[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[19:15]),
    .scan_out        (scan_out[19:15])
  );

  // The hub's own chains are stitched after placement
  assign scan_out[22:20] = 3'b000;

  logic unused_scan;

  assign unused_scan = ^scan_in[22:20];

  // Epochs
  logic [2:0]  epoch_slot;
  logic [15:0] epoch_drops;

  epoch_dist u_epoch (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .epoch  (epoch),
    .number (epoch_number),
    .slot   (epoch_slot),
    .drops  (epoch_drops)
  );

  // Host interface
  logic        host_valid;
  logic        host_write;
  logic [1:0]  host_region;
  logic [14:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_error;
  logic        bridge_empty;
  logic        unused_axi;

  // AXI protection and byte offsets carry nothing for this slave
  assign unused_axi = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  axi_regfile u_axi (
    .clk           (clk_cfg),
    .rst_n         (cfg_rst_n),
    .s_axi_awaddr  (s_axi_awaddr[19:2]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr[19:2]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_valid    (host_valid),
    .core_write    (host_write),
    .core_region   (host_region),
    .core_addr     (host_addr),
    .core_wdata    (host_wdata),
    .core_done     (host_done),
    .core_rdata    (host_rdata),
    .core_error    (host_error),
    .bridge_empty  (bridge_empty)
  );

  // Core-side targets
  logic [3:0]        table_valid;
  logic              table_write;
  logic [7:0]        table_row;
  logic [2:0]        table_word;
  logic [31:0]       table_wdata;
  logic [3:0]        table_rsp_valid;
  logic [3:0][31:0]  table_rsp_rdata;
  logic [3:0]        hist_valid;
  logic [3:0]        hist_ready;
  logic [7:0]        hist_entry;
  logic [3:0][127:0] hist_rdata;
  logic [31:0]       dump_drops;
  logic [31:0]       last_epoch;
  logic [3:0]        epoch_seen;

  cfg_bridge u_bridge (
    .clk_cfg         (clk_cfg),
    .cfg_rst_n       (cfg_rst_n),
    .req_valid       (host_valid),
    .req_write       (host_write),
    .req_region      (host_region),
    .req_addr        (host_addr),
    .req_wdata       (host_wdata),
    .rsp_valid       (host_done),
    .rsp_rdata       (host_rdata),
    .rsp_error       (host_error),
    .empty           (bridge_empty),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .epoch_number    (epoch_number),
    .epoch_drops     (epoch_drops),
    .dump_drops      (dump_drops),
    .last_epoch      (last_epoch),
    .epoch_seen      (epoch_seen),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_rsp_valid   (cmd_rsp_valid),
    .cmd_rsp_rdata   (cmd_rsp_rdata),
    .cmd_rsp_err     (cmd_rsp_err),
    .table_valid     (table_valid),
    .table_write     (table_write),
    .table_row       (table_row),
    .table_word      (table_word),
    .table_wdata     (table_wdata),
    .table_rsp_valid (table_rsp_valid),
    .table_rsp_rdata (table_rsp_rdata),
    .hist_valid      (hist_valid),
    .hist_ready      (hist_ready),
    .hist_entry      (hist_entry),
    .hist_rdata      (hist_rdata)
  );

  // Code fetch: band queues at the hub edge, one arbiter a table
  logic [3:0]            head_valid;
  logic [3:0][11:0]      head_addr;
  logic [3:0]            head_pop;
  logic [3:0][3:0]       table_request;
  logic [3:0][3:0][9:0]  table_request_word;
  logic [3:0][3:0]       table_grant;
  logic [3:0][3:0]       table_band_valid;
  logic [3:0][63:0]      table_band_data;
  logic [3:0][3:0]       band_table_valid;
  logic [3:0]            mem_valid;
  logic [3:0]            mem_write;
  logic [3:0][7:0]       mem_row;
  logic [3:0][255:0]     mem_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_fetch

    fetch_queue u_queue (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .req_valid       (fetch_req_valid[b]),
      .req_ready       (fetch_req_ready[b]),
      .req_addr        (fetch_req_addr[b]),
      .rsp_valid       (fetch_rsp_valid[b]),
      .rsp_data        (fetch_rsp_data[b]),
      .head_valid      (head_valid[b]),
      .head_addr       (head_addr[b]),
      .head_pop        (head_pop[b]),
      .table_rsp_valid (band_table_valid[b]),
      .table_rsp_data  (table_band_data)
    );

    for (genvar t = 0; t < 4; t++) begin : g_route
      assign table_request[t][b] = head_valid[b] & (head_addr[b][11:10] == 2'(t));
      assign table_request_word[t][b] = head_addr[b][9:0];
      assign band_table_valid[b][t] = table_band_valid[t][b];
    end

    assign head_pop[b] = table_grant[0][b] | table_grant[1][b] | table_grant[2][b] | table_grant[3][b];

  end

  for (genvar t = 0; t < 4; t++) begin : g_table

    fetch_arbiter u_arbiter (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .req_valid      (table_request[t]),
      .req_word       (table_request_word[t]),
      .req_grant      (table_grant[t]),
      .host_valid     (table_valid[t]),
      .host_write     (table_write),
      .host_row       (table_row),
      .host_word      (table_word),
      .host_rsp_valid (table_rsp_valid[t]),
      .host_rsp_rdata (table_rsp_rdata[t]),
      .mem_valid      (mem_valid[t]),
      .mem_write      (mem_write[t]),
      .mem_row        (mem_row[t]),
      .rd_data        (mem_rdata[t]),
      .rsp_valid      (table_band_valid[t]),
      .rsp_data       (table_band_data[t])
    );

    code_table u_table (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .stage_valid (table_valid[t] & table_write),
      .stage_word  (table_word),
      .stage_data  (table_wdata),
      .mem_valid   (mem_valid[t]),
      .mem_write   (mem_write[t]),
      .mem_row     (mem_row[t]),
      .rd_data     (mem_rdata[t])
    );

  end

  // Results: dumps to the stream, epoch records to the history banks
  logic [3:0]       epoch_valid;
  logic [3:0][63:0] epoch_data;
  logic [3:0]       epoch_last;

  dump_collector u_dump (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .epoch_valid (epoch_valid),
    .epoch_data  (epoch_data),
    .epoch_last  (epoch_last),
    .dump_valid  (dump_valid),
    .dump_ready  (dump_ready),
    .dump_data   (dump_data),
    .dump_drops  (dump_drops)
  );

  for (genvar b = 0; b < 4; b++) begin : g_history

    logic         wr_valid;
    logic [7:0]   wr_entry;
    logic [127:0] wr_data;

    history_writer u_writer (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .epoch_number (epoch_number),
      .epoch_slot   (epoch_slot),
      .epoch_valid  (epoch_valid[b]),
      .epoch_data   (epoch_data[b]),
      .epoch_last   (epoch_last[b]),
      .wr_valid     (wr_valid),
      .wr_entry     (wr_entry),
      .wr_data      (wr_data),
      .last_epoch   (last_epoch[8*b +: 8]),
      .epoch_seen   (epoch_seen[b])
    );

    history_bank u_bank (
      .clk         (clk_core),
      .test_enable (scan_en),
      .wr_valid    (wr_valid),
      .wr_entry    (wr_entry),
      .wr_data     (wr_data),
      .rd_valid    (hist_valid[b]),
      .rd_ready    (hist_ready[b]),
      .rd_entry    (hist_entry),
      .rd_data     (hist_rdata[b])
    );

  end

endmodule
