// One band's measurement history: 256x128 macro, writer first
module history_bank (
  input  logic         clk,
  input  logic         test_enable,

  // Writer
  input  logic         wr_valid,
  input  logic [7:0]   wr_entry,
  input  logic [127:0] wr_data,

  // Host read, taken when no write is due
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [7:0]   rd_entry,
  output logic [127:0] rd_data
);

  logic [7:0] addr;
  logic       ram_ce;
  logic       ram_clk;

  assign rd_ready = !wr_valid;
  assign ram_ce = wr_valid | rd_valid;

  always_comb begin
    if (wr_valid) begin
      addr = wr_entry;
    end else begin
      addr = rd_entry;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (wr_valid),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
