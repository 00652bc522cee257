// Code word fetch: two table words for the channel being prepared
module fetch_port (
  input  logic          clk,
  input  logic          rst_n,

  // From the prefetch
  input  logic          start,
  input  logic          memory_code,
  input  logic [11:0]   addr,
  output logic          done,
  output logic [127:0]  code,

  // To the top
  output logic          fetch_req_valid,
  input  logic          fetch_req_ready,
  output logic [11:0]   fetch_req_addr,
  input  logic          fetch_rsp_valid,
  input  logic [63:0]   fetch_rsp_data
);

  logic second_request;
  logic second_response;

  // Requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
      fetch_req_addr <= '0;
      second_request <= 1'b0;
    end else if (start && memory_code) begin
      fetch_req_valid <= 1'b1;
      fetch_req_addr <= addr;
      second_request <= 1'b0;
    end else if (fetch_req_valid && fetch_req_ready) begin
      fetch_req_addr <= fetch_req_addr + 12'd1;
      second_request <= 1'b1;
      fetch_req_valid <= ~second_request;
    end
  end

  // Responses, first word in the low half; LFSR codes get zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      code <= '0;
      second_response <= 1'b0;
    end else if (start) begin
      done <= ~memory_code;
      second_response <= 1'b0;
      if (!memory_code) begin
        code <= '0;
      end
    end else if (fetch_rsp_valid) begin
      second_response <= ~second_response;
      if (second_response) begin
        code[127:64] <= fetch_rsp_data;
        done <= 1'b1;
      end else begin
        code[63:0] <= fetch_rsp_data;
      end
    end
  end

endmodule
