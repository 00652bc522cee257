// AXI4-Lite host with protocol checks on the slave's responses
module axi_host (
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        rst_cfg_n,

  output logic [19:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [19:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  // clk_cfg cycles, 120 us at 1 ns and 8 ns samples
  int timeout_cycles;

  // Returned for a transfer that a reset cut short. The slave never gives
  // DECERR, and a two-state simulator would read an unknown as OKAY.
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  // Request timing, set by the tests
  bit mid_phase;
  bit random_timing;
  int seed;
  int errors;
  bit aborted;

  // Handshake counts for the response checks
  int aw_count, w_count, b_count, ar_count, r_count;

  // Slave outputs as they were just before each clk_cfg edge. A process
  // woken by the edge may run after the design has updated its outputs,
  // so the handshakes are judged on these copies, taken at the clk_core
  // falling edge before.
  logic        awready_s, wready_s, bvalid_s, arready_s, rvalid_s;
  logic [1:0]  bresp_s, rresp_s;
  logic [31:0] rdata_s;
  logic        awvalid_s, wvalid_s, bready_s, arvalid_s, rready_s;

  always @(negedge clk_core) begin
    awready_s = awready;
    wready_s = wready;
    bvalid_s = bvalid;
    bresp_s = bresp;
    arready_s = arready;
    rvalid_s = rvalid;
    rresp_s = rresp;
    rdata_s = rdata;
    awvalid_s = awvalid;
    wvalid_s = wvalid;
    bready_s = bready;
    arvalid_s = arvalid;
    rready_s = rready;
  end

  logic        bvalid_q, rvalid_q, bready_q, rready_q;
  logic [1:0]  bresp_q, rresp_q;
  logic [31:0] rdata_q;

  initial begin
    awaddr = '0; awprot = '0; awvalid = 1'b0;
    wdata = '0; wstrb = '0; wvalid = 1'b0; bready = 1'b0;
    araddr = '0; arprot = '0; arvalid = 1'b0; rready = 1'b0;
    mid_phase = 1'b0;
    random_timing = 1'b0;
    seed = 1;
    errors = 0;
    aborted = 1'b0;
  end

  function automatic int next_random(input int range);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7FFF_FFFF) % range;
  endfunction

  task automatic protocol_error(input string msg);
    errors++;
    $display("BENCH FAIL");
    $error("AXI protocol at %0.1f ns: %s", $realtime, msg);
  endtask

  // Slave-side rules: responses held until taken, payload stable, no
  // response without a request
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      aw_count <= 0; w_count <= 0; b_count <= 0; ar_count <= 0; r_count <= 0;
      bvalid_q <= 1'b0; rvalid_q <= 1'b0;
    end else begin
      if (bvalid_q && !bready_q && !bvalid_s) protocol_error("BVALID dropped before BREADY");
      if (bvalid_q && !bready_q && bvalid_s && bresp_s !== bresp_q) protocol_error("BRESP changed while BVALID waited");
      if (rvalid_q && !rready_q && !rvalid_s) protocol_error("RVALID dropped before RREADY");
      if (rvalid_q && !rready_q && rvalid_s && (rdata_s !== rdata_q || rresp_s !== rresp_q))
        protocol_error($sformatf("RDATA/RRESP changed while RVALID waited: %h/%h then %h/%h",
                                 rdata_q, rresp_q, rdata_s, rresp_s));
      if (awvalid_s && awready_s) aw_count <= aw_count + 1;
      if (wvalid_s && wready_s) w_count <= w_count + 1;
      if (arvalid_s && arready_s) ar_count <= ar_count + 1;
      if (bvalid_s && bready_s) begin
        b_count <= b_count + 1;
        if (b_count >= aw_count || b_count >= w_count)
          protocol_error($sformatf("write response %0d without a write (AW %0d, W %0d)", b_count + 1, aw_count, w_count));
      end
      if (rvalid_s && rready_s) begin
        r_count <= r_count + 1;
        if (r_count >= ar_count)
          protocol_error($sformatf("read response %0d without a read (AR %0d)", r_count + 1, ar_count));
      end
      bvalid_q <= bvalid_s; rvalid_q <= rvalid_s; bready_q <= bready_s; rready_q <= rready_s;
      bresp_q <= bresp_s; rresp_q <= rresp_s; rdata_q <= rdata_s;
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n) begin
      assert (!$isunknown({awready_s, wready_s, bvalid_s, arready_s, rvalid_s})) else
        protocol_error($sformatf("unknown ready/valid out of reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                                 awready_s, wready_s, bvalid_s, arready_s, rvalid_s));
    end
  end

  // Requests change a quarter clk_core period after a clk_cfg edge, or after
  // the clk_core edge in the middle of the clk_cfg cycle, which the slave
  // must not sample. Inputs that changed on the edge itself would race the
  // design's flip-flops in some simulators.
  real quarter_ns;

  initial begin
    real core_ns, smp_ns, scale;
    if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 1.0;
    if (!$value$plusargs("smp_ns=%f", smp_ns)) smp_ns = 8.0;
    quarter_ns = core_ns / 4.0;
    scale = core_ns > smp_ns / 8.0 ? core_ns : smp_ns / 8.0;
    timeout_cycles = int'($ceil(60000.0 * scale / core_ns));
  end

  task automatic start_edge();
    bit mid;
    @(posedge clk_cfg);
    mid = random_timing ? next_random(2) == 1 : mid_phase;
    if (mid) @(posedge clk_core);
    #(quarter_ns);
  endtask

  task automatic drop_all();
    #(quarter_ns);
    awvalid = 1'b0; wvalid = 1'b0; arvalid = 1'b0;
    bready = 1'b0; rready = 1'b0;
    aborted = 1'b1;
  endtask

  task automatic run_write(input logic [19:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb);
    bit aw_done, w_done, aw_take, w_take, b_take;
    int order, gap, wait_cycles;
    resp = NO_RESPONSE;
    order = random_timing ? next_random(3) : 0;
    gap = random_timing ? next_random(3) : 0;
    start_edge();
    if (!rst_cfg_n) begin drop_all(); return; end
    if (order != 2) begin awaddr = addr; awprot = 3'b000; awvalid = 1'b1; end
    if (order != 1) begin wdata = data; wstrb = strb; wvalid = 1'b1; end
    if (!random_timing) bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    wait_cycles = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      aw_take = awvalid && awready_s;
      w_take = wvalid && wready_s;
      #(quarter_ns);
      if (!rst_cfg_n) begin drop_all(); return; end
      if (aw_take) begin aw_done = 1'b1; awvalid = 1'b0; end
      if (w_take) begin w_done = 1'b1; wvalid = 1'b0; end
      if (!aw_done && !awvalid && wait_cycles >= gap) begin awaddr = addr; awprot = 3'b000; awvalid = 1'b1; end
      if (!w_done && !wvalid && wait_cycles >= gap) begin wdata = data; wstrb = strb; wvalid = 1'b1; end
      if (++wait_cycles > timeout_cycles) begin
        protocol_error($sformatf("write to %h not accepted in %0d cycles", addr, timeout_cycles));
        drop_all();
        return;
      end
    end
    wait_cycles = 0;
    forever begin
      if (random_timing && !bready && next_random(3) != 0) bready = 1'b1;
      @(posedge clk_cfg);
      b_take = bvalid_s && bready;
      resp = bresp_s;
      #(quarter_ns);
      if (!rst_cfg_n) begin resp = NO_RESPONSE; drop_all(); return; end
      if (b_take) begin
        bready = 1'b0;
        break;
      end
      if (++wait_cycles > timeout_cycles) begin
        protocol_error($sformatf("no write response for %h in %0d cycles", addr, timeout_cycles));
        drop_all();
        return;
      end
    end
  endtask

  task automatic run_read(input logic [19:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int wait_cycles;
    bit ar_take, r_take;
    data = 'x;
    resp = NO_RESPONSE;
    start_edge();
    if (!rst_cfg_n) begin drop_all(); return; end
    araddr = addr;
    arprot = 3'b000;
    arvalid = 1'b1;
    if (!random_timing) rready = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge clk_cfg);
      ar_take = arvalid && arready_s;
      #(quarter_ns);
      if (!rst_cfg_n) begin drop_all(); return; end
      if (ar_take) begin arvalid = 1'b0; break; end
      if (++wait_cycles > timeout_cycles) begin
        protocol_error($sformatf("read of %h not accepted in %0d cycles", addr, timeout_cycles));
        drop_all();
        return;
      end
    end
    wait_cycles = 0;
    forever begin
      if (random_timing && !rready && next_random(3) != 0) rready = 1'b1;
      @(posedge clk_cfg);
      r_take = rvalid_s && rready;
      data = rdata_s;
      resp = rresp_s;
      #(quarter_ns);
      if (!rst_cfg_n) begin data = 'x; resp = NO_RESPONSE; drop_all(); return; end
      if (r_take) begin
        rready = 1'b0;
        break;
      end
      if (++wait_cycles > timeout_cycles) begin
        protocol_error($sformatf("no read response for %h in %0d cycles", addr, timeout_cycles));
        drop_all();
        return;
      end
    end
  endtask

  // One process for each direction runs the transfers, so the transfer
  // code is elaborated once however many places call write and read.
  logic [19:0] write_addr, read_addr;
  logic [31:0] write_data, read_data;
  logic [3:0]  write_strb;
  logic [1:0]  write_resp, read_resp;
  bit          write_pending = 1'b0;
  bit          read_pending = 1'b0;

  initial forever begin
    wait (write_pending);
    run_write(write_addr, write_data, write_resp, write_strb);
    write_pending = 1'b0;
  end

  initial forever begin
    wait (read_pending);
    run_read(read_addr, read_data, read_resp);
    read_pending = 1'b0;
  end

  task automatic write(input logic [19:0] addr, input logic [31:0] data, output logic [1:0] resp,
                       input logic [3:0] strb = 4'hF);
    wait (!write_pending);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_pending = 1'b1;
    wait (!write_pending);
    resp = write_resp;
  endtask

  task automatic read(input logic [19:0] addr, output logic [31:0] data, output logic [1:0] resp);
    wait (!read_pending);
    read_addr = addr;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_data;
    resp = read_resp;
  endtask
endmodule
