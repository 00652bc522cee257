// Writes one band's epoch records into its history bank. A channel record's
// first beat is held until its second beat arrives, and the entry is then
// written at slot * 48 + channel. A band record is written at 240 + slot and
// marks the band's epoch complete. Epochs take the five slots in turn, so the
// slot of a record is found from how many epochs ago its number was taken,
// counted back from the current number and slot.
module history_writer (
  input  logic         clk,
  input  logic         rst_n,

  // Current epoch and its slot
  input  logic [7:0]   epoch_number,
  input  logic [2:0]   epoch_slot,

  // Epoch record beats
  input  logic         epoch_valid,
  input  logic [63:0]  epoch_data,
  input  logic         epoch_last,

  // Bank write, which has priority over host reads
  output logic         wr_valid,
  output logic [7:0]   wr_entry,
  output logic [127:0] wr_data,

  // Last complete epoch
  output logic [7:0]   last_epoch,
  output logic         epoch_seen
);

  logic        second;
  logic [3:0]  kind;
  logic [7:0]  number;
  logic [2:0]  slot;
  logic [2:0]  band_age;
  logic [2:0]  channel_age;
  logic [2:0]  age;
  logic [3:0]  slot_sum;
  logic [5:0]  held_channel;
  logic [7:0]  held_number;
  logic [15:0] held_period;
  logic [19:0] held_chip;
  logic [2:0]  held_slot;
  logic [7:0]  slot_base;

  assign kind = epoch_data[63:60];

  // 16 is 1 modulo 5, so the two nibbles are added before the small modulo
  function automatic logic [2:0] modulo5(input logic [7:0] value);
    logic [4:0] folded;
    folded = {1'b0, value[7:4]} + {1'b0, value[3:0]};
    return 3'(folded % 5'd5);
  endfunction

  // Channel records carry the number at 53:46, band records at 59:52
  always_comb begin
    if (kind == 4'd3) begin
      number = epoch_data[59:52];
    end else begin
      number = epoch_data[53:46];
    end
  end

  // Slot of the record's epoch, counted back from the current one. Both ages
  // are formed before the kind is known.
  assign band_age = modulo5(epoch_number - epoch_data[59:52]);
  assign channel_age = modulo5(epoch_number - epoch_data[53:46]);
  assign age = (kind == 4'd3) ? band_age : channel_age;
  assign slot_sum = {1'b0, epoch_slot} + 4'd5 - {1'b0, age};
  assign slot = (slot_sum >= 4'd5) ? 3'(slot_sum - 4'd5) : slot_sum[2:0];
  assign slot_base = {held_slot, 5'd0} + {1'b0, held_slot, 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      wr_valid <= 1'b0;
      last_epoch <= '0;
      epoch_seen <= 1'b0;
    end else begin
      wr_valid <= 1'b0;
      if (epoch_valid) begin
        if (second) begin
          second <= 1'b0;
          wr_valid <= 1'b1;
        end else if (kind == 4'd2) begin
          second <= !epoch_last;
        end else if (kind == 4'd3) begin
          wr_valid <= 1'b1;
          last_epoch <= number;
          epoch_seen <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_valid & !second) begin
      held_channel <= epoch_data[59:54];
      held_number <= number;
      held_period <= epoch_data[45:30];
      held_chip <= epoch_data[29:10];
      held_slot <= slot;
    end
  end

  // Entry
  always_ff @(posedge clk) begin
    if (epoch_valid) begin
      if (second) begin
        wr_entry <= slot_base + {2'd0, held_channel};
        wr_data <= {held_number, held_period, held_chip, epoch_data, 20'd0};
      end else begin
        wr_entry <= {5'b11110, slot};
        wr_data <= {number, epoch_data[51], 87'd0, epoch_data[31:0]};
      end
    end
  end

endmodule
