// Result records of the four partitions. Each band's beats pass a two-beat
// skid and are split by record kind: epoch records go straight to the band's
// history writer, which never stalls, and dump records fill the band's record
// buffer. Complete records go to the discriminator in the order in which their
// first beat was taken, lowest band first on a tie. Each record then leaves as
// three 128-bit beats, or is dropped whole and counted when the output FIFO has
// fewer than three free places as its first beat is assembled.
module dump_collector (
  input  logic                 clk,
  input  logic                 rst_n,

  // Partition result ports
  input  logic [3:0]           res_valid,
  output logic [3:0]           res_ready,
  input  logic [3:0][63:0]     res_data,
  input  logic [3:0]           res_last,

  // Epoch records to the history writers
  output logic [3:0]           epoch_valid,
  output logic [3:0][63:0]     epoch_data,
  output logic [3:0]           epoch_last,

  // Dump stream
  output logic                 dump_valid,
  input  logic                 dump_ready,
  output logic [127:0]         dump_data,

  output logic [31:0]          dump_drops
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DISCRIMINATE,
    BEAT0,
    BEAT1,
    BEAT2
  } state_t;

  // Skid heads
  logic [3:0]             head_valid;
  logic [3:0][64:0]       head;
  logic [3:0]             head_pop;
  logic [3:0]             head_dump;

  // Record position and kind
  logic [3:0]             in_record;
  logic [3:0]             in_dump;

  // Band record buffers
  logic [3:0]             pending;
  logic [3:0]             complete;
  logic [3:0][2:0]        beat;
  logic [3:0][5:0]        buffer_channel;
  logic [3:0][15:0]       buffer_period;
  logic [3:0][239:0]      buffer_accum;
  logic [3:0]             take;
  logic [3:0]             start;

  // Arrival order
  logic [3:0][3:0]        older;
  logic [3:0]             first;
  logic [3:0]             serve;

  // Record in work
  state_t                 state;
  logic [1:0]             work_band;
  logic [5:0]             work_channel;
  logic [15:0]            work_period;
  logic [239:0]           work_accum;
  logic                   drops_low_full;
  logic                   disc_start;
  logic                   disc_done;
  logic [15:0]            del;
  logic [47:0]            dst;

  // Output
  logic                   push;
  logic [127:0]           push_data;
  logic                   nearly_full;

  for (genvar b = 0; b < 4; b++) begin : g_band

    result_skid u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (res_valid[b]),
      .in_ready  (res_ready[b]),
      .in_data   ({res_last[b], res_data[b]}),
      .out_valid (head_valid[b]),
      .out_ready (head_pop[b]),
      .out_data  (head[b])
    );

    // Split by kind
    assign head_dump[b] = in_record[b] ? in_dump[b] : (head[b][63:60] == 4'd1);
    assign take[b] = head_valid[b] & head_dump[b] & !complete[b];
    assign head_pop[b] = take[b] | (head_valid[b] & !head_dump[b]);
    assign start[b] = take[b] & !in_record[b];

    assign epoch_valid[b] = head_valid[b] & !head_dump[b];
    assign epoch_data[b] = head[b][63:0];
    assign epoch_last[b] = head[b][64];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_record[b] <= 1'b0;
        in_dump[b] <= 1'b0;
      end else if (head_pop[b]) begin
        in_record[b] <= !head[b][64];
        if (!in_record[b]) begin
          in_dump[b] <= head_dump[b];
        end
      end
    end

    // Record buffer, freed when the record moves to work
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[b] <= 1'b0;
        complete[b] <= 1'b0;
        beat[b] <= '0;
      end else if (serve[b]) begin
        pending[b] <= 1'b0;
        complete[b] <= 1'b0;
        beat[b] <= '0;
      end else if (take[b]) begin
        pending[b] <= 1'b1;
        complete[b] <= head[b][64];
        beat[b] <= beat[b] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (take[b]) begin
        case (beat[b])
          3'd0: begin
            buffer_channel[b] <= head[b][59:54];
            buffer_period[b] <= head[b][53:38];
          end
          3'd1: begin
            buffer_accum[b][63:0] <= head[b][63:0];
          end
          3'd2: begin
            buffer_accum[b][127:64] <= head[b][63:0];
          end
          3'd3: begin
            buffer_accum[b][191:128] <= head[b][63:0];
          end
          default: begin
            buffer_accum[b][239:192] <= head[b][47:0];
          end
        endcase
      end
    end

  end

  // A band that starts a record becomes younger than every other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j) begin
            if (start[i] & start[j]) begin
              older[i][j] <= (i < j);
            end else if (start[j]) begin
              older[i][j] <= 1'b1;
            end else if (start[i]) begin
              older[i][j] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first[i] = pending[i];
      for (int j = 0; j < 4; j++) begin
        if (i != j && pending[j] && older[j][i]) begin
          first[i] = 1'b0;
        end
      end
    end
  end

  assign serve = (state == IDLE) ? (first & complete) : 4'b0000;

  // Work sequence. The drop counter counts in two halves, and drops_low_full
  // marks a low half of all ones so that the upper half does not wait for the
  // low carry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      disc_start <= 1'b0;
      dump_drops <= '0;
      drops_low_full <= 1'b0;
    end else begin
      disc_start <= 1'b0;
      case (state)
        IDLE: begin
          if (|serve) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          disc_start <= 1'b1;
          state <= DISCRIMINATE;
        end
        DISCRIMINATE: begin
          if (disc_done) begin
            state <= BEAT0;
          end
        end
        BEAT0: begin
          if (nearly_full) begin
            dump_drops[15:0] <= dump_drops[15:0] + 16'd1;
            drops_low_full <= (dump_drops[15:0] == 16'hFFFE);
            if (drops_low_full) begin
              dump_drops[31:16] <= dump_drops[31:16] + 16'd1;
            end
            state <= IDLE;
          end else begin
            state <= BEAT1;
          end
        end
        BEAT1: begin
          state <= BEAT2;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (serve[b]) begin
        work_band <= 2'(b);
        work_channel <= buffer_channel[b];
        work_period <= buffer_period[b];
        work_accum <= buffer_accum[b];
      end
    end
  end

  discriminator u_discriminator (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (disc_start),
    .early_i  (work_accum[23:0]),
    .early_q  (work_accum[47:24]),
    .prompt_i (work_accum[71:48]),
    .prompt_q (work_accum[95:72]),
    .late_i   (work_accum[119:96]),
    .late_q   (work_accum[143:120]),
    .strobe_i (work_accum[215:192]),
    .strobe_q (work_accum[239:216]),
    .done     (disc_done),
    .del      (del),
    .dst      (dst)
  );

  // Beat assembly
  assign push = ((state == BEAT0) & !nearly_full) | (state == BEAT1) | (state == BEAT2);

  always_comb begin
    case (state)
      BEAT0: begin
        push_data = {4'h1, work_band, work_channel, work_period, del, dst, 36'd0};
      end
      BEAT1: begin
        push_data = {8'd0, work_accum[119:0]};
      end
      default: begin
        push_data = {8'd0, work_accum[239:120]};
      end
    endcase
  end

  dump_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (push),
    .push_data   (push_data),
    .nearly_full (nearly_full),
    .out_valid   (dump_valid),
    .out_ready   (dump_ready),
    .out_data    (dump_data)
  );

endmodule
