// One band's measurement history: 256x128 macro, writer first
module history_bank (
  input  logic         clk,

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

  assign rd_ready = !wr_valid;

  always_comb begin
    if (wr_valid) begin
      addr = wr_entry;
    end else begin
      addr = rd_entry;
    end
  end

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (wr_valid | rd_valid),
    .we_in   (wr_valid),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
