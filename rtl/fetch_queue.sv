// Hub edge of one partition's fetch port: request queue and response register
module fetch_queue (
  input  logic             clk,
  input  logic             rst_n,

  // Partition
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [11:0]      req_addr,
  output logic             rsp_valid,
  output logic [63:0]      rsp_data,

  // Arbiters
  output logic             head_valid,
  output logic [11:0]      head_addr,
  input  logic             head_pop,
  input  logic [3:0]       table_rsp_valid,
  input  logic [3:0][63:0] table_rsp_data
);

  logic [11:0] tail_addr;
  logic        tail_valid;
  logic        tail_next;
  logic        push;
  logic        pop;
  logic [63:0] merged;

  // Request queue
  assign push = req_valid & req_ready;
  assign pop = head_valid & head_pop;

  always_comb begin
    tail_next = tail_valid;
    if (pop) begin
      tail_next = tail_valid & push;
    end else if (push) begin
      tail_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      tail_valid <= tail_next;
      req_ready <= !tail_next;
      if (pop) begin
        head_valid <= tail_valid | push;
      end else if (push) begin
        head_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (tail_valid) begin
        head_addr <= tail_addr;
      end else begin
        head_addr <= req_addr;
      end
      if (tail_valid & push) begin
        tail_addr <= req_addr;
      end
    end else if (push) begin
      if (head_valid) begin
        tail_addr <= req_addr;
      end else begin
        head_addr <= req_addr;
      end
    end
  end

  // One table at most answers this band in a cycle
  always_comb begin
    merged = '0;
    for (int t = 0; t < 4; t++) begin
      if (table_rsp_valid[t]) begin
        merged = merged | table_rsp_data[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= |table_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|table_rsp_valid) begin
      rsp_data <= merged;
    end
  end

endmodule
