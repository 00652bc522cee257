// Result records of the four partitions. Each band's beats pass a two-beat
// skid and are split by record kind: epoch records go straight to the band's
// history writer, which never stalls, and dump records fill the band's record
// buffer. Complete records are handed in turn to two discriminator units, in
// the order in which their first beat was taken, lowest band first on a tie,
// and come back from the units in that same order. Each record then leaves as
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

  typedef enum logic [1:0] {
    IDLE,
    BEAT0,
    BEAT1,
    BEAT2
  } state_t;

  // Least number of cycles from one serve to the next
  localparam int SERVE_SPACING = 12;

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

  // Discriminator units
  logic                   load_unit;
  logic [3:0]             serve_wait;
  logic [1:0]             unit_busy;
  logic [1:0]             unit_ready;
  logic [1:0]             disc_start;
  logic [1:0]             disc_done;
  logic [1:0][1:0]        work_band;
  logic [1:0][5:0]        work_channel;
  logic [1:0][15:0]       work_period;
  logic [1:0][239:0]      work_accum;
  logic [1:0][15:0]       del;
  logic [1:0][47:0]       dst;

  // Record leaving
  state_t                 state;
  logic                   out_unit;
  logic                   handoff;
  logic [1:0]             out_band;
  logic [5:0]             out_channel;
  logic [15:0]            out_period;
  logic [15:0]            out_del;
  logic [47:0]            out_dst;
  logic [239:0]           out_accum;
  logic                   drops_low_full;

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

  // A record is served only to a free unit. Back to back, the two units would
  // take records a cycle apart and then leave a gap of almost a whole unit
  // period, so serves are spaced to keep the units half a period out of step.
  assign serve = (!unit_busy[load_unit] && serve_wait == '0) ? (first & complete) : 4'b0000;

  // Units in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_unit <= 1'b0;
      serve_wait <= '0;
      disc_start <= 2'b00;
    end else begin
      disc_start <= 2'b00;
      if (|serve) begin
        load_unit <= !load_unit;
        serve_wait <= 4'(SERVE_SPACING - 1);
        disc_start[load_unit] <= 1'b1;
      end else if (serve_wait != '0) begin
        serve_wait <= serve_wait - 4'd1;
      end
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_unit

    // Busy from serve to hand-off, ready from done to hand-off
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_busy[u] <= 1'b0;
        unit_ready[u] <= 1'b0;
      end else if (handoff && out_unit == 1'(u)) begin
        unit_busy[u] <= 1'b0;
        unit_ready[u] <= 1'b0;
      end else begin
        if (|serve && load_unit == 1'(u)) begin
          unit_busy[u] <= 1'b1;
        end
        if (disc_done[u]) begin
          unit_ready[u] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        if (serve[b] && load_unit == 1'(u)) begin
          work_band[u] <= 2'(b);
          work_channel[u] <= buffer_channel[b];
          work_period[u] <= buffer_period[b];
          work_accum[u] <= buffer_accum[b];
        end
      end
    end

    discriminator u_discriminator (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (disc_start[u]),
      .early_i  (work_accum[u][23:0]),
      .early_q  (work_accum[u][47:24]),
      .prompt_i (work_accum[u][71:48]),
      .prompt_q (work_accum[u][95:72]),
      .late_i   (work_accum[u][119:96]),
      .late_q   (work_accum[u][143:120]),
      .strobe_i (work_accum[u][215:192]),
      .strobe_q (work_accum[u][239:216]),
      .done     (disc_done[u]),
      .del      (del[u]),
      .dst      (dst[u])
    );

  end

  // Hand-off to the output, in the order the units were loaded
  assign handoff = unit_ready[out_unit] & ((state == IDLE) | (state == BEAT2));

  always_ff @(posedge clk) begin
    if (handoff) begin
      out_band <= work_band[out_unit];
      out_channel <= work_channel[out_unit];
      out_period <= work_period[out_unit];
      out_del <= del[out_unit];
      out_dst <= dst[out_unit];
      out_accum <= work_accum[out_unit];
    end
  end

  // Output sequence. The drop counter counts in two halves, and drops_low_full
  // marks a low half of all ones so that the upper half does not wait for the
  // low carry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      out_unit <= 1'b0;
      dump_drops <= '0;
      drops_low_full <= 1'b0;
    end else begin
      if (handoff) begin
        out_unit <= !out_unit;
      end
      case (state)
        IDLE: begin
          if (handoff) begin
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
          if (handoff) begin
            state <= BEAT0;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Beat assembly
  assign push = ((state == BEAT0) & !nearly_full) | (state == BEAT1) | (state == BEAT2);

  always_comb begin
    case (state)
      BEAT0: begin
        push_data = {4'h1, out_band, out_channel, out_period, out_del, out_dst, 36'd0};
      end
      BEAT1: begin
        push_data = {8'd0, out_accum[119:0]};
      end
      default: begin
        push_data = {8'd0, out_accum[239:120]};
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
