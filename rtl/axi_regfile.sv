// AXI4-Lite slave of the host registers, one access at a time. Address, data
// and read address are each held in a register as they arrive; a complete
// write goes first, so a read taken in the same cycle follows it. ID and
// CONFIG are answered here, as is every SLVERR the address or WSTRB decides.
// Other accesses go to the bridge, and the ready outputs stay low until it is
// empty, which also covers the drain after a cfg reset.
module axi_regfile (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic [19:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [19:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Core-side access through the bridge
  output logic        core_valid,
  output logic        core_write,
  output logic [1:0]  core_region,
  output logic [14:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        bridge_empty
);

  localparam logic [31:0] ID = 32'h4E43_0002;
  localparam logic [31:0] CONFIG = {20'd0, 8'd48, 4'd8};

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Core regions
  localparam logic [1:0] GLOBAL = 2'd0;
  localparam logic [1:0] BAND = 2'd1;
  localparam logic [1:0] TABLE = 2'd2;
  localparam logic [1:0] HISTORY = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [17:0] aw_addr;
  logic [17:0] ar_addr;
  logic [3:0]  w_strb;
  logic        ready;
  logic        write_go;
  logic        read_go;
  logic [17:0] addr;

  // Decode
  logic        in_global;
  logic        in_band;
  logic        in_table;
  logic        in_history;
  logic        local_read;
  logic [31:0] local_data;
  logic        to_core;
  logic [1:0]  region;

  // Readies
  assign ready = (state == IDLE) & bridge_empty;
  assign s_axi_awready = ready & !aw_held;
  assign s_axi_wready = ready & !w_held;
  assign s_axi_arready = ready & !ar_held;

  always_ff @(posedge clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      aw_addr <= s_axi_awaddr;
    end
    if (s_axi_wvalid & s_axi_wready) begin
      core_wdata <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid & s_axi_arready) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // Write first
  assign write_go = ready & aw_held & w_held;
  assign read_go = ready & ar_held & !aw_held;

  always_comb begin
    if (aw_held) begin
      addr = aw_addr;
    end else begin
      addr = ar_addr;
    end
  end

  // Word address map: global 0x00-0x1C, band 0x20000, table 0x40000, history 0x80000
  assign in_global = (addr[17:3] == '0);
  assign in_band = (addr[17:13] == 5'b00100);
  assign in_table = (addr[17:15] == 3'b010) & (addr[12:11] == 2'b00);
  assign in_history = (addr[17:14] == 4'b1000) & (addr[11:10] == 2'b00);

  always_comb begin
    local_read = 1'b0;
    local_data = '0;
    to_core = 1'b0;
    region = GLOBAL;
    if (in_global) begin
      case (addr[2:0])
        3'd0: begin
          local_read = 1'b1;
          local_data = ID;
        end
        3'd1: begin
          local_read = 1'b1;
          local_data = CONFIG;
        end
        3'd7: begin
          to_core = 1'b0;
        end
        default: begin
          to_core = !aw_held;
        end
      endcase
    end else if (in_band) begin
      to_core = 1'b1;
      region = BAND;
    end else if (in_table) begin
      to_core = 1'b1;
      region = TABLE;
    end else if (in_history) begin
      to_core = !aw_held;
      region = HISTORY;
    end
    if (aw_held & (w_strb != 4'hF)) begin
      to_core = 1'b0;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      core_valid <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      core_valid <= 1'b0;
      if (s_axi_awvalid & s_axi_awready) begin
        aw_held <= 1'b1;
      end
      if (s_axi_wvalid & s_axi_wready) begin
        w_held <= 1'b1;
      end
      if (s_axi_arvalid & s_axi_arready) begin
        ar_held <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (write_go) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            if (to_core) begin
              core_valid <= 1'b1;
              state <= CORE;
            end else begin
              s_axi_bvalid <= 1'b1;
              state <= WRITE_RESPONSE;
            end
          end else if (read_go) begin
            ar_held <= 1'b0;
            if (to_core) begin
              core_valid <= 1'b1;
              state <= CORE;
            end else begin
              s_axi_rvalid <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end
        CORE: begin
          if (core_done) begin
            if (core_write) begin
              s_axi_bvalid <= 1'b1;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Operation and response
  always_ff @(posedge clk) begin
    if (state == IDLE && (write_go || read_go)) begin
      core_write <= write_go;
      core_region <= region;
      core_addr <= addr[14:0];
      if (to_core) begin
        s_axi_bresp <= OKAY;
        s_axi_rresp <= OKAY;
      end else if (local_read & read_go) begin
        s_axi_rresp <= OKAY;
      end else begin
        s_axi_bresp <= SLVERR;
        s_axi_rresp <= SLVERR;
      end
      s_axi_rdata <= (local_read & read_go) ? local_data : 32'd0;
    end else if (state == CORE && core_done) begin
      s_axi_bresp <= core_error ? SLVERR : OKAY;
      s_axi_rresp <= core_error ? SLVERR : OKAY;
      s_axi_rdata <= core_error ? 32'd0 : core_rdata;
    end
  end

endmodule
