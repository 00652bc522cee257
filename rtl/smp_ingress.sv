// Sample ingress of one band, in clk_smp.
// Samples are packed eight to a word and written to bank 0 and bank 1 in turn.
// Words 112 and 127 of a bank toggle the nearly-full and full handshakes, and a
// bank-released toggle from the core frees a bank again. The first sample
// written after the synchronized epoch number steps is recorded with its bank.
// The toggles and the released receiver are reset by the core reset alone, so
// a sample reset never shows the core a toggle change.
module smp_ingress (
  input  logic             clk_smp,
  input  logic             rst_smp_n,
  input  logic             rst_core_n,
  input  logic [7:0]       smp_data,

  // Bank write port
  output logic [1:0]       bank_wr_en,
  output logic [6:0]       bank_wr_addr,
  output logic [63:0]      bank_wr_data,

  // Handshakes with clk_core
  output logic             running,
  output logic             nearly_full_toggle,
  output logic             full_toggle,
  input  logic             released_toggle,
  output logic             overrun_toggle,
  output logic             skip_toggle,

  // Epoch number from clk_core, Gray coded
  input  logic [7:0]       epoch_gray,

  // Epoch sample of each bank, stable from its full toggle
  output logic [1:0]       mark_valid,
  output logic [1:0][9:0]  mark_index,
  output logic [1:0][7:0]  mark_number,
  output logic [1:0][31:0] mark_counter,
  output logic [1:0]       mark_skip
);

  logic        rst_n;
  logic        toggle_rst_n;
  logic [63:0] word;
  logic        write_pending;
  logic [6:0]  write_addr;
  logic        write_bank;
  logic [31:0] sample_counter;

  logic        released_sync;
  logic        released_seen;
  logic        released_edge;
  logic [1:0]  outstanding;
  logic        bank_done;

  logic [7:0]  epoch_sync;
  logic [7:0]  epoch_number;
  logic [7:0]  epoch_last;
  logic [7:0]  epoch_step;
  logic [2:0]  settle;
  logic        epoch_loaded;
  logic        mark_now;

  // Ingress reset, cleared by either reset
  reset_sync u_reset (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n & rst_core_n),
    .rst_out_n (rst_n)
  );

  // Toggle reset, cleared by the core reset only
  reset_sync u_toggle_reset (
    .clk       (clk_smp),
    .rst_in_n  (rst_core_n),
    .rst_out_n (toggle_rst_n)
  );

  assign running = rst_n;

  // Packing
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      word <= '0;
      write_pending <= 1'b0;
      write_addr <= '0;
      write_bank <= 1'b0;
      sample_counter <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (sample_counter[2:0] == lane[2:0]) begin
          word[8*lane +: 8] <= smp_data;
        end
      end
      write_pending <= (sample_counter[2:0] == 3'd7);
      write_addr <= sample_counter[9:3];
      write_bank <= sample_counter[10];
      sample_counter <= sample_counter + 32'd1;
    end
  end

  assign bank_wr_en = {write_pending & write_bank, write_pending & ~write_bank};
  assign bank_wr_addr = write_addr;
  assign bank_wr_data = word;

  // Bank handshakes
  cdc_sync #(.WIDTH(1)) u_released_sync (
    .clk   (clk_smp),
    .rst_n (toggle_rst_n),
    .d     (released_toggle),
    .q     (released_sync)
  );

  assign released_edge = released_sync ^ released_seen;
  assign bank_done = write_pending & (write_addr == 7'd127);

  // Toggles, which a sample reset leaves as they are. The ingress's own
  // logic is in reset then, so none of them changes.
  always_ff @(posedge clk_smp) begin
    if (!toggle_rst_n) begin
      nearly_full_toggle <= 1'b0;
      full_toggle <= 1'b0;
      released_seen <= 1'b0;
      overrun_toggle <= 1'b0;
    end else begin
      released_seen <= released_sync;
      if (rst_n) begin
        if (write_pending && write_addr == 7'd112) begin
          nearly_full_toggle <= ~nearly_full_toggle;
        end
        if (bank_done) begin
          full_toggle <= ~full_toggle;
        end

        // A bank that starts while the one before the last is still held
        if (sample_counter[9:0] == 10'd0 && outstanding > {1'b0, released_edge}) begin
          overrun_toggle <= ~overrun_toggle;
        end
      end
    end
  end

  // Filled banks not yet released by the core
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      if (bank_done && !released_edge && outstanding != 2'd3) begin
        outstanding <= outstanding + 2'd1;
      end else if (!bank_done && released_edge && outstanding != 2'd0) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  // Epoch number
  cdc_sync #(.WIDTH(8)) u_epoch_sync (
    .clk   (clk_smp),
    .rst_n (rst_n),
    .d     (epoch_gray),
    .q     (epoch_sync)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      epoch_number[i] = ^(epoch_sync >> i);
    end
  end

  assign epoch_step = epoch_number - epoch_last;
  assign mark_now = epoch_loaded & (epoch_step != 8'd0);

  // The synchronizer shows the true number only after it has been clocked
  // twice out of reset, so the first value is taken silently a little later.
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      settle <= '0;
      epoch_loaded <= 1'b0;
      epoch_last <= '0;
    end else begin
      if (!epoch_loaded) begin
        settle <= settle + 3'd1;
        if (settle == 3'd3) begin
          epoch_loaded <= 1'b1;
          epoch_last <= epoch_number;
        end
      end else if (mark_now) begin
        epoch_last <= epoch_number;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (!toggle_rst_n) begin
      skip_toggle <= 1'b0;
    end else if (rst_n && mark_now && epoch_step != 8'd1) begin
      skip_toggle <= ~skip_toggle;
    end
  end

  // Epoch sample of each bank
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      mark_valid <= '0;
      mark_index <= '0;
      mark_number <= '0;
      mark_counter <= '0;
      mark_skip <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (sample_counter[10] == bank[0]) begin
          if (mark_now) begin
            mark_valid[bank] <= 1'b1;
            mark_index[bank] <= sample_counter[9:0];
            mark_number[bank] <= epoch_number;
            mark_counter[bank] <= sample_counter;
            mark_skip[bank] <= (epoch_step != 8'd1);
          end else if (sample_counter[9:0] == 10'd0) begin
            mark_valid[bank] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
