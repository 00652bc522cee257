// Result port.
// Dump, channel epoch and band epoch records each have a one-record buffer, and
// a small queue keeps the order in which they arrived. The head record is sent
// beat by beat on a registered valid/ready stream with res_last on its last
// beat. A record that finds its buffer still full is dropped whole.
module result_port #(
  parameter int CHANNELS = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  // Dump
  input  logic         dump_valid,
  input  logic [5:0]   dump_channel,
  input  logic [15:0]  dump_period,
  input  logic [239:0] dump_accum,

  // Channel epoch
  input  logic         ep_rec_valid,
  input  logic [5:0]   ep_rec_channel,
  input  logic [7:0]   ep_rec_epoch,
  input  logic [15:0]  ep_rec_period,
  input  logic [19:0]  ep_rec_chip,
  input  logic [31:0]  ep_rec_frac,
  input  logic [31:0]  ep_rec_phase,

  // Band epoch of the current block
  input  logic         block_start,
  input  logic         ep_valid,
  input  logic [7:0]   ep_number,
  input  logic         ep_skip,
  input  logic [31:0]  ep_counter,

  // To the top
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last
);

  localparam logic [1:0] KIND_DUMP = 2'd0;
  localparam logic [1:0] KIND_EPOCH = 2'd1;
  localparam logic [1:0] KIND_BAND = 2'd2;

  logic         dump_full;
  logic [5:0]   dump_channel_q;
  logic [15:0]  dump_period_q;
  logic [239:0] dump_accum_q;
  logic [255:0] dump_beats;
  logic         epoch_full;
  logic [49:0]  epoch_fields;
  logic [63:0]  epoch_position;
  logic         band_full;
  logic [40:0]  band_fields;
  logic [5:0]   epoch_count;
  logic         band_now;

  logic [2:0][1:0] queue;
  logic [1:0]   queue_count;
  logic         push_dump;
  logic         push_epoch;
  logic         push_band;
  logic         advance;
  logic         pop;
  logic [1:0]   pop_if;
  logic [1:0][2:0][1:0] order_queue;
  logic [1:0][1:0]      order_count;
  logic [2:0]   beat;
  logic [63:0]  beat_data;
  logic         beat_last;

  // The band record follows the last channel's epoch record of the block
  assign band_now = ep_rec_valid & (epoch_count == 6'(CHANNELS - 1)) & ep_valid;

  assign push_dump = dump_valid & ~dump_full;
  assign push_epoch = ep_rec_valid & ~epoch_full;
  assign push_band = band_now & ~band_full;

  // Record buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_full <= 1'b0;
      dump_channel_q <= '0;
      dump_period_q <= '0;
      dump_accum_q <= '0;
      epoch_full <= 1'b0;
      epoch_fields <= '0;
      epoch_position <= '0;
      band_full <= 1'b0;
      band_fields <= '0;
      epoch_count <= '0;
    end else begin
      if (block_start) begin
        epoch_count <= '0;
      end else if (ep_rec_valid) begin
        epoch_count <= epoch_count + 6'd1;
      end

      if (pop && queue[0] == KIND_DUMP) begin
        dump_full <= 1'b0;
      end
      if (pop && queue[0] == KIND_EPOCH) begin
        epoch_full <= 1'b0;
      end
      if (pop && queue[0] == KIND_BAND) begin
        band_full <= 1'b0;
      end

      if (push_dump) begin
        dump_full <= 1'b1;
        dump_channel_q <= dump_channel;
        dump_period_q <= dump_period;
        dump_accum_q <= dump_accum;
      end
      if (push_epoch) begin
        epoch_full <= 1'b1;
        epoch_fields <= {ep_rec_channel, ep_rec_epoch, ep_rec_period, ep_rec_chip};
        epoch_position <= {ep_rec_frac, ep_rec_phase};
      end
      if (push_band) begin
        band_full <= 1'b1;
        band_fields <= {ep_number, ep_skip, ep_counter};
      end
    end
  end

  // Arrival order, with a dump first and the band record last within a cycle.
  // The next order is formed for both values of res_ready, which arrives late
  // from the top, and res_ready only selects between them at the registers.
  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      order_queue[ready] = queue;
      order_count[ready] = queue_count;
      if (pop_if[ready]) begin
        order_queue[ready][0] = queue[1];
        order_queue[ready][1] = queue[2];
        order_count[ready] = order_count[ready] - 2'd1;
      end
      if (push_dump) begin
        order_queue[ready][order_count[ready]] = KIND_DUMP;
        order_count[ready] = order_count[ready] + 2'd1;
      end
      if (push_epoch) begin
        order_queue[ready][order_count[ready]] = KIND_EPOCH;
        order_count[ready] = order_count[ready] + 2'd1;
      end
      if (push_band) begin
        order_queue[ready][order_count[ready]] = KIND_BAND;
        order_count[ready] = order_count[ready] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      queue <= order_queue[res_ready];
      queue_count <= order_count[res_ready];
    end
  end

  // Beat of the head record
  assign dump_beats = {16'd0, dump_accum_q};

  always_comb begin
    beat_data = '0;
    beat_last = 1'b0;
    case (queue[0])
      KIND_DUMP: begin
        case (beat)
          3'd0: beat_data = {4'h1, dump_channel_q, dump_period_q, 38'd0};
          3'd1: beat_data = dump_beats[63:0];
          3'd2: beat_data = dump_beats[127:64];
          3'd3: beat_data = dump_beats[191:128];
          default: beat_data = dump_beats[255:192];
        endcase
        beat_last = (beat == 3'd4);
      end
      KIND_EPOCH: begin
        beat_data = beat[0] ? epoch_position : {4'h2, epoch_fields, 10'd0};
        beat_last = beat[0];
      end
      default: begin
        beat_data = {4'h3, band_fields[40:32], 19'd0, band_fields[31:0]};
        beat_last = 1'b1;
      end
    endcase
  end

  assign pop_if[0] = (queue_count != 2'd0) & ~res_valid & beat_last;
  assign pop_if[1] = (queue_count != 2'd0) & beat_last;
  assign advance = (queue_count != 2'd0) & (~res_valid | res_ready);
  assign pop = advance & beat_last;

  // Output stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
      res_last <= 1'b0;
    end else begin
      if (advance) begin
        res_valid <= 1'b1;
        res_data <= beat_data;
        res_last <= beat_last;
        beat <= beat_last ? 3'd0 : beat + 3'd1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule
