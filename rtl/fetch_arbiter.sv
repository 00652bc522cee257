// Round-robin access to one code table for the four partitions and the host.
// Each cycle one requester is granted, searching from the one after the last
// grant, so no requester waits more than four turns. The grant drives the
// table's registered macro pins, and the read word comes back three cycles
// later. The latency is fixed, so every partition sees its responses in
// request order. Host writes of words 0 to 6 only fill the staging register
// and are answered at once; word 7 and host reads take a grant.
module fetch_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // Partition requests aimed at this table
  input  logic [3:0]      req_valid,
  input  logic [3:0][9:0] req_word,
  output logic [3:0]      req_grant,

  // Host, held stable until its response
  input  logic            host_valid,
  input  logic            host_write,
  input  logic [7:0]      host_row,
  input  logic [2:0]      host_word,
  output logic            host_rsp_valid,
  output logic [31:0]     host_rsp_rdata,

  // Table
  output logic            mem_valid,
  output logic            mem_write,
  output logic [7:0]      mem_row,
  input  logic [255:0]    rd_data,

  // Partition responses
  output logic [3:0]      rsp_valid,
  output logic [63:0]     rsp_data
);

  logic       host_pending;
  logic       host_staged;
  logic [4:0] requests;
  logic [4:0] grant;
  logic [4:0] after_last;
  logic [4:0] after_next;
  logic [4:0] masked;
  logic       taken;
  logic       found;
  logic [1:0] granted_part;

  logic [3:0] s1_band;
  logic [1:0] s1_part;
  logic       s1_host_read;
  logic [3:0] s2_band;
  logic [1:0] s2_part;
  logic       s2_host_read;

  // Host request
  assign host_staged = host_valid & host_write & (host_word != 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (host_valid & !host_staged) begin
      host_pending <= 1'b1;
    end else if (grant[4]) begin
      host_pending <= 1'b0;
    end
  end

  // Round-robin grant. after_last marks the requesters numbered above the
  // last grant, which are searched first, lowest number first. Without one of
  // them the lowest requester wins.
  assign requests = {host_pending, req_valid};
  assign masked = requests & after_last;
  assign found = |requests;

  always_comb begin
    grant = '0;
    taken = 1'b0;
    for (int r = 0; r < 5; r++) begin
      if (!taken && masked[r]) begin
        grant[r] = 1'b1;
        taken = 1'b1;
      end
    end
    for (int r = 0; r < 5; r++) begin
      if (!taken && requests[r]) begin
        grant[r] = 1'b1;
        taken = 1'b1;
      end
    end
  end

  assign after_next = {|grant[3:0], |grant[2:0], |grant[1:0], grant[0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (found) begin
      after_last <= after_next;
    end
  end

  assign req_grant = grant[3:0];

  // Macro access
  assign mem_valid = found;
  assign mem_write = grant[4] & host_write;

  // The grant is one-hot, so the row and part are taken as an OR of the
  // granted words, which is shorter than encoding the band and selecting.
  always_comb begin
    mem_row = grant[4] ? host_row : 8'd0;
    granted_part = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (grant[b]) begin
        mem_row = mem_row | req_word[b][9:2];
        granted_part = granted_part | req_word[b][1:0];
      end
    end
  end

  // Read pipeline, aligned with the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_band <= '0;
      s1_host_read <= 1'b0;
      s2_band <= '0;
      s2_host_read <= 1'b0;
    end else begin
      s1_band <= grant[3:0];
      s1_host_read <= grant[4] & !host_write;
      s2_band <= s1_band;
      s2_host_read <= s1_host_read;
    end
  end

  always_ff @(posedge clk) begin
    s1_part <= granted_part;
    s2_part <= s1_part;
  end

  // Responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      host_rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s2_band;
      host_rsp_valid <= host_staged | (grant[4] & host_write) | s2_host_read;
    end
  end

  always_ff @(posedge clk) begin
    if (|s2_band) begin
      rsp_data <= rd_data[64*s2_part +: 64];
    end
    if (s2_host_read) begin
      host_rsp_rdata <= rd_data[32*host_word +: 32];
    end
  end

endmodule
