// Sixteen-beat output FIFO of the dump stream. Entries shift towards entry 0,
// which drives the port directly, and a thermometer of valid bits tracks the
// fill. The writer must check nearly_full (fewer than three free places) before
// it starts a three-beat record, so a push never finds the FIFO full.
module dump_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [127:0] push_data,
  output logic         nearly_full,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0][127:0] entry;
  logic                    pop;
  logic [DEPTH:0]          above;

  assign pop = valid[0] & out_ready;
  assign above = {1'b0, valid};
  assign out_valid = valid[0];
  assign out_data = entry[0];
  assign nearly_full = valid[DEPTH-3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop) begin
          valid[i] <= above[i+1] | (push & valid[i]);
        end else begin
          valid[i] <= valid[i] | (push & (i == 0 || valid[i-1]));
        end
      end
    end
  end

  // Shift on a pop, and write the first free place
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (above[i+1]) begin
          entry[i] <= entry[i+1];
        end else if (push & valid[i]) begin
          entry[i] <= push_data;
        end
      end else if (push & !valid[i] & (i == 0 || valid[i-1])) begin
        entry[i] <= push_data;
      end
    end
  end

endmodule
