// Host command port.
// One command is taken at a time and decoded in the next cycle. Band registers
// answer at once; channel entries and CLEAR are handed to the sequencer, which
// serves them in the idle part of the block. Unlisted addresses, channels past
// the last one and refused register writes complete with SLVERR.
module cmd_port #(
  parameter int CHANNELS = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  // From the top
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [10:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_rsp_valid,
  output logic [31:0] cmd_rsp_rdata,
  output logic        cmd_rsp_err,

  // Band registers
  output logic        reg_access,
  output logic        reg_write,
  output logic [4:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err,

  // Channel entries, served by the sequencer
  output logic        host_req,
  output logic        host_write,
  output logic [1:0]  host_target,
  output logic [5:0]  host_channel,
  output logic [2:0]  host_word,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata
);

  localparam logic [1:0] TARGET_STATE = 2'd0;
  localparam logic [1:0] TARGET_ACCUM = 2'd1;
  localparam logic [1:0] TARGET_STATIC = 2'd2;
  localparam logic [1:0] TARGET_CLEAR = 2'd3;

  logic        decode;
  logic        write;
  logic [10:0] addr;
  logic [31:0] wdata;
  logic [5:0]  entry_channel;
  logic [5:0]  static_channel;
  logic        is_state;
  logic        is_accum;
  logic        is_static;
  logic        is_signal;
  logic        is_control;
  logic        is_clear;

  // Decode
  assign entry_channel = addr[8:3];
  assign static_channel = addr[7:2];
  assign is_state = (addr[10:9] == 2'd0) & (entry_channel < 6'(CHANNELS));
  assign is_accum = (addr[10:9] == 2'd1) & (entry_channel < 6'(CHANNELS));
  assign is_static = (addr[10:8] == 3'b100) & (static_channel < 6'(CHANNELS));
  assign is_signal = (addr[10:4] == 7'h60);
  assign is_control = (addr[10:3] == 8'he0) & (addr[2:0] != 3'd7);
  assign is_clear = is_control & (addr[2:0] == 3'd6) & write;

  // Channel entry of the held command
  assign host_write = write;
  assign host_wdata = wdata;
  assign host_channel = is_static ? static_channel : entry_channel;
  assign host_word = is_static ? {1'b0, addr[1:0]} : addr[2:0];

  always_comb begin
    if (is_clear) begin
      host_target = TARGET_CLEAR;
    end else if (is_static) begin
      host_target = TARGET_STATIC;
    end else if (is_accum) begin
      host_target = TARGET_ACCUM;
    end else begin
      host_target = TARGET_STATE;
    end
  end

  assign reg_access = decode & (is_signal | (is_control & ~is_clear));
  assign reg_write = write;
  assign reg_addr = {is_control, addr[3:0]};
  assign reg_wdata = wdata;

  // Command and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
      decode <= 1'b0;
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
      host_req <= 1'b0;
      cmd_rsp_valid <= 1'b0;
      cmd_rsp_rdata <= '0;
      cmd_rsp_err <= 1'b0;
    end else begin
      cmd_rsp_valid <= 1'b0;
      if (!decode && !host_req && !cmd_ready) begin
        cmd_ready <= 1'b1;
      end

      if (cmd_valid && cmd_ready) begin
        cmd_ready <= 1'b0;
        decode <= 1'b1;
        write <= cmd_write;
        addr <= cmd_addr;
        wdata <= cmd_wdata;
      end

      if (decode) begin
        decode <= 1'b0;
        if (is_state || is_accum || is_static || is_clear) begin
          host_req <= 1'b1;
        end else begin
          cmd_rsp_valid <= 1'b1;
          cmd_rsp_rdata <= reg_access ? reg_rdata : 32'd0;
          cmd_rsp_err <= ~reg_access | reg_err;
          cmd_ready <= 1'b1;
        end
      end

      if (host_req && host_done) begin
        host_req <= 1'b0;
        cmd_rsp_valid <= 1'b1;
        cmd_rsp_rdata <= host_rdata;
        cmd_rsp_err <= 1'b0;
        cmd_ready <= 1'b1;
      end
    end
  end

endmodule
