// Carries host accesses from clk_cfg to the core-side targets in clk_core.
// The clocks are edge-aligned with clk_cfg at half rate, so a clk_cfg flop
// that toggles every cycle, sampled in clk_core, marks the core cycle that
// ends on a clk_cfg edge. The core side takes a request only in a marked cycle
// and holds its response until the end of one, so each is seen exactly once.
// The core side then serves the global registers, the band commands, the code
// tables and the history banks with its shared holding register. The sources
// lie far apart, so every response is registered beside its source before it
// is gathered, and a history read takes two more cycles for that. A core reset
// during an access is seen by the cfg side, which answers SLVERR once the core
// is out of reset. After a cfg reset the core side still finishes its access,
// and the cfg side discards the response and waits until the core is idle.
module cfg_bridge (
  // Host side
  input  logic                 clk_cfg,
  input  logic                 cfg_rst_n,
  input  logic                 req_valid,
  input  logic                 req_write,
  input  logic [1:0]           req_region,
  input  logic [14:0]          req_addr,
  input  logic [31:0]          req_wdata,
  output logic                 rsp_valid,
  output logic [31:0]          rsp_rdata,
  output logic                 rsp_error,
  output logic                 empty,

  // Core side
  input  logic                 clk_core,
  input  logic                 core_rst_n,

  // Global registers
  input  logic [7:0]           epoch_number,
  input  logic [15:0]          epoch_drops,
  input  logic [31:0]          dump_drops,
  input  logic [31:0]          last_epoch,
  input  logic [3:0]           epoch_seen,

  // Band commands
  output logic [3:0]           cmd_valid,
  input  logic [3:0]           cmd_ready,
  output logic                 cmd_write,
  output logic [10:0]          cmd_addr,
  output logic [31:0]          cmd_wdata,
  input  logic [3:0]           cmd_rsp_valid,
  input  logic [3:0][31:0]     cmd_rsp_rdata,
  input  logic [3:0]           cmd_rsp_err,

  // Code tables
  output logic [3:0]           table_valid,
  output logic                 table_write,
  output logic [7:0]           table_row,
  output logic [2:0]           table_word,
  output logic [31:0]          table_wdata,
  input  logic [3:0]           table_rsp_valid,
  input  logic [3:0][31:0]     table_rsp_rdata,

  // History banks
  output logic [3:0]           hist_valid,
  input  logic [3:0]           hist_ready,
  output logic [7:0]           hist_entry,
  input  logic [3:0][127:0]    hist_rdata
);

  // Core regions
  localparam logic [1:0] GLOBAL = 2'd0;
  localparam logic [1:0] BAND = 2'd1;
  localparam logic [1:0] TABLE = 2'd2;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_ISSUE,
    HOST_WAIT
  } host_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DISPATCH,
    CORE_BAND,
    CORE_TABLE,
    CORE_HISTORY,
    CORE_GATHER,
    CORE_COLLECT,
    CORE_RESPONSE
  } core_state_t;

  // Host side
  host_state_t          host_state;
  logic                 phase;
  logic                 request;
  logic                 lost;

  // Phase mark
  logic                 phase_seen;
  logic                 phase_live;
  logic                 mark;

  // Core side
  core_state_t          core_state;
  logic                 core_ready;
  logic                 core_busy;
  logic                 core_rsp_valid;
  logic                 take;
  logic                 core_write;
  logic [1:0]           core_region;
  logic [10:0]          core_addr;
  logic [31:0]          core_wdata;
  logic [31:0]          core_rdata;
  logic                 core_error;
  logic [1:0]           req_target;
  logic [1:0]           target;
  logic [127:0]         hold;
  logic [3:0]           hist_read;
  logic [3:0][127:0]    hist_capture;
  logic [3:0]           band_rsp_valid;
  logic [3:0][31:0]     band_rsp_rdata;
  logic [3:0]           band_rsp_err;

  // Response gather
  logic [3:0]           pick_band;
  logic [3:0]           pick_table;
  logic [31:0]          band_gather;
  logic                 band_gather_err;
  logic [31:0]          table_gather;
  logic [127:0]         hist_gather;

  // Phase toggle
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Host side: issue when the core is up and idle, then wait
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      host_state <= HOST_IDLE;
      request <= 1'b0;
      lost <= 1'b0;
      rsp_valid <= 1'b0;
      empty <= 1'b0;
    end else begin
      request <= 1'b0;
      rsp_valid <= 1'b0;
      empty <= !core_busy;
      case (host_state)
        HOST_IDLE: begin
          if (req_valid) begin
            host_state <= HOST_ISSUE;
          end
        end
        HOST_ISSUE: begin
          if (core_ready & !core_busy) begin
            request <= 1'b1;
            lost <= 1'b0;
            host_state <= HOST_WAIT;
          end
        end
        default: begin
          if (!core_ready) begin
            lost <= 1'b1;
          end else if (lost) begin
            rsp_valid <= 1'b1;
            host_state <= HOST_IDLE;
          end else if (core_rsp_valid) begin
            rsp_valid <= 1'b1;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (host_state == HOST_WAIT) begin
      if (lost) begin
        rsp_rdata <= '0;
        rsp_error <= 1'b1;
      end else begin
        rsp_rdata <= core_rdata;
        rsp_error <= core_error;
      end
    end
  end

  // Phase mark: high in the core cycle that ends on a clk_cfg edge
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      phase_seen <= 1'b0;
      phase_live <= 1'b0;
      mark <= 1'b0;
    end else begin
      phase_seen <= phase;
      phase_live <= 1'b1;
      mark <= phase_live & (phase != phase_seen);
    end
  end

  // The core is up once a clk_cfg edge has seen it in reset
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (mark) begin
      core_ready <= 1'b1;
    end
  end

  assign take = mark & request & core_ready & (core_state == CORE_IDLE);
  assign core_busy = (core_state != CORE_IDLE);
  assign core_rsp_valid = (core_state == CORE_RESPONSE);

  // Band, table or history bank number, decoded as the request is taken
  always_comb begin
    case (req_region)
      BAND: begin
        req_target = req_addr[12:11];
      end
      TABLE: begin
        req_target = req_addr[14:13];
      end
      default: begin
        req_target = req_addr[13:12];
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      core_write <= req_write;
      core_region <= req_region;
      core_addr <= req_addr[10:0];
      core_wdata <= req_wdata;
      target <= req_target;
    end
  end

  assign cmd_write = core_write;
  assign cmd_addr = core_addr[10:0];
  assign cmd_wdata = core_wdata;
  assign table_write = core_write;
  assign table_row = core_addr[10:3];
  assign table_word = core_addr[2:0];
  assign table_wdata = core_wdata;
  assign hist_entry = core_addr[9:2];

  // Band command responses, registered at the hub edge
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      band_rsp_valid <= '0;
    end else begin
      band_rsp_valid <= cmd_rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (cmd_rsp_valid[b]) begin
        band_rsp_rdata[b] <= cmd_rsp_rdata[b];
        band_rsp_err[b] <= cmd_rsp_err[b];
      end
    end
  end

  // History bank read data, captured beside each macro
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      hist_read <= '0;
    end else begin
      hist_read <= hist_valid & hist_ready;
    end
  end

  // Every capture is cleared at dispatch, so only the bank that is read holds
  // data and the banks are gathered by a plain OR. A pick, as for the bands
  // and tables, would have to travel to each bank and back within one cycle.
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (core_state == CORE_DISPATCH) begin
        hist_capture[b] <= '0;
      end else if (hist_read[b]) begin
        hist_capture[b] <= hist_rdata[b];
      end
    end
  end

  // One-hot picks of the bands and tables, set at dispatch. A pick is kept
  // per source so that no select signal has to reach all eight of them.
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_DISPATCH) begin
      pick_band <= '0;
      pick_table <= '0;
      case (core_region)
        BAND: begin
          pick_band[target] <= 1'b1;
        end
        TABLE: begin
          pick_table[target] <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Gather per kind
  always_comb begin
    band_gather = '0;
    band_gather_err = 1'b0;
    table_gather = '0;
    hist_gather = '0;
    for (int b = 0; b < 4; b++) begin
      if (pick_band[b]) begin
        band_gather = band_gather | band_rsp_rdata[b];
        band_gather_err = band_gather_err | band_rsp_err[b];
      end
      if (pick_table[b]) begin
        table_gather = table_gather | table_rsp_rdata[b];
      end
      hist_gather = hist_gather | hist_capture[b];
    end
  end

  // Core-side access
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      cmd_valid <= '0;
      table_valid <= '0;
      hist_valid <= '0;
    end else begin
      table_valid <= '0;
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            core_state <= CORE_DISPATCH;
          end
        end
        CORE_DISPATCH: begin
          case (core_region)
            GLOBAL: begin
              core_state <= CORE_RESPONSE;
            end
            BAND: begin
              cmd_valid[target] <= 1'b1;
              core_state <= CORE_BAND;
            end
            TABLE: begin
              table_valid[target] <= 1'b1;
              core_state <= CORE_TABLE;
            end
            default: begin
              if (core_addr[1:0] == 2'd0) begin
                hist_valid[target] <= 1'b1;
                core_state <= CORE_HISTORY;
              end else begin
                core_state <= CORE_RESPONSE;
              end
            end
          endcase
        end
        CORE_BAND: begin
          cmd_valid <= cmd_valid & ~cmd_ready;
          if (|(band_rsp_valid & pick_band)) begin
            core_state <= CORE_RESPONSE;
          end
        end
        CORE_TABLE: begin
          if (|(table_rsp_valid & pick_table)) begin
            core_state <= CORE_RESPONSE;
          end
        end
        CORE_HISTORY: begin
          hist_valid <= hist_valid & ~hist_ready;
          if (|hist_read) begin
            core_state <= CORE_GATHER;
          end
        end
        CORE_GATHER: begin
          core_state <= CORE_COLLECT;
        end
        CORE_COLLECT: begin
          core_state <= CORE_RESPONSE;
        end
        default: begin
          if (mark) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Response data
  always_ff @(posedge clk_core) begin
    case (core_state)
      CORE_DISPATCH: begin
        core_error <= 1'b0;
        if (core_region == GLOBAL) begin
          case (core_addr[2:0])
            3'd2: begin
              core_rdata <= {24'd0, epoch_number};
            end
            3'd3: begin
              core_rdata <= {16'd0, epoch_drops};
            end
            3'd4: begin
              core_rdata <= dump_drops;
            end
            3'd5: begin
              core_rdata <= last_epoch;
            end
            default: begin
              core_rdata <= {28'd0, epoch_seen};
            end
          endcase
        end else begin
          core_rdata <= hold[32*core_addr[1:0] +: 32];
        end
      end
      CORE_BAND: begin
        core_rdata <= band_gather;
        core_error <= band_gather_err;
      end
      CORE_TABLE: begin
        core_rdata <= table_gather;
      end
      CORE_COLLECT: begin
        core_rdata <= hold[31:0];
      end
      default: begin
      end
    endcase
  end

  // Holding register shared by the four banks
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_GATHER) begin
      hold <= hist_gather;
    end
  end

endmodule
