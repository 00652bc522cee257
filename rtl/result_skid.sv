// Two-beat skid for one partition's result port, with a registered ready
module result_skid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [64:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [64:0] out_data
);

  logic [64:0] head;
  logic [64:0] tail;
  logic        head_valid;
  logic        tail_valid;
  logic        push;
  logic        pop;
  logic        tail_next;

  assign push = in_valid & in_ready;
  assign pop = head_valid & out_ready;
  assign out_valid = head_valid;
  assign out_data = head;

  // Ready stays high only while a second entry is free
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
      in_ready <= 1'b0;
    end else begin
      tail_valid <= tail_next;
      in_ready <= !tail_next;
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
        head <= tail;
      end else begin
        head <= in_data;
      end
      if (tail_valid & push) begin
        tail <= in_data;
      end
    end else if (push) begin
      if (head_valid) begin
        tail <= in_data;
      end else begin
        head <= in_data;
      end
    end
  end

endmodule
