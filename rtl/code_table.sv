// Memory-code table: 256x256 macro with the host row staging register
module code_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Host staging
  input  logic         stage_valid,
  input  logic [2:0]   stage_word,
  input  logic [31:0]  stage_data,

  // Access granted by the arbiter
  input  logic         mem_valid,
  input  logic         mem_write,
  input  logic [7:0]   mem_row,
  output logic [255:0] rd_data
);

  logic [255:0] staging;
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      for (int word = 0; word < 8; word++) begin
        if (stage_word == word[2:0]) begin
          staging[32*word +: 32] <= stage_data;
        end
      end
    end
  end

  // Macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= mem_valid;
      mem_we <= mem_valid & mem_write;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_valid) begin
      mem_addr <= mem_row;
    end
  end

  logic ram_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (mem_ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (staging),
    .rd_out  (rd_data)
  );

endmodule
