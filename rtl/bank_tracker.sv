// Core side of the bank handshake.
// The ingress toggles are synchronized and turned into one-cycle events. The
// receivers give no event and the bank pointer stays in reset until the
// running level of the ingress has been seen, so a stopped sample clock cannot
// fake a full bank. A full bank is held as ready with its epoch sample until
// the sequencer starts the block, which then keeps its own copy.
module bank_tracker (
  input  logic             clk,
  input  logic             rst_n,

  // Epoch number
  input  logic [7:0]       epoch,
  output logic [7:0]       epoch_gray,

  // From the ingress
  input  logic             running,
  input  logic             nearly_full_toggle,
  input  logic             full_toggle,
  input  logic             overrun_toggle,
  input  logic             skip_toggle,
  input  logic [1:0]       mark_valid,
  input  logic [1:0][9:0]  mark_index,
  input  logic [1:0][7:0]  mark_number,
  input  logic [1:0][31:0] mark_counter,
  input  logic [1:0]       mark_skip,
  output logic             released_toggle,

  // Band state seen by the sequencer
  output logic             band_rst_n,
  output logic             nearly_full,
  output logic             ready_edge,
  output logic             ready_pending,
  input  logic             block_start,
  input  logic             bank_release,
  output logic             overrun,
  output logic             epoch_skip,

  // Current block
  output logic             block_bank,
  output logic             ep_valid,
  output logic [9:0]       ep_index,
  output logic [7:0]       ep_number,
  output logic [31:0]      ep_counter,
  output logic             ep_skip
);

  logic [7:0]  epoch_q;
  logic        running_sync;
  logic [3:0]  toggle_sync;
  logic [3:0]  toggle_seen;
  logic [3:0]  toggle_edge;
  logic        bank_pointer;
  logic        ready_bank;
  logic        ready_valid;
  logic [9:0]  ready_index;
  logic [7:0]  ready_number;
  logic [31:0] ready_counter;
  logic        ready_skip;
  logic        drop;

  // Epoch number to Gray code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= '0;
      epoch_gray <= '0;
    end else begin
      epoch_q <= epoch;
      epoch_gray <= epoch_q ^ (epoch_q >> 1);
    end
  end

  // Receivers
  cdc_sync #(.WIDTH(1)) u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (running),
    .q     (running_sync)
  );

  assign band_rst_n = rst_n & running_sync;

  // The toggles and the released toggle are reset by the core reset alone,
  // as in the ingress, and the receivers follow their inputs through a band
  // reset. A band reset then never turns a toggle into an event.
  cdc_sync #(.WIDTH(4)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({skip_toggle, overrun_toggle, full_toggle, nearly_full_toggle}),
    .q     (toggle_sync)
  );

  assign toggle_edge = (toggle_sync ^ toggle_seen) & {4{band_rst_n}};
  assign nearly_full = toggle_edge[0];
  assign ready_edge = toggle_edge[1];
  assign overrun = toggle_edge[2];
  assign epoch_skip = toggle_edge[3];

  // A second full bank before the first one started replaces it, and the
  // replaced bank is handed back at once so the ingress count stays right.
  assign drop = ready_edge & ready_pending & ~block_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= '0;
      released_toggle <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      if (band_rst_n && (bank_release ^ drop)) begin
        released_toggle <= ~released_toggle;
      end
    end
  end

  // Ready bank and its epoch sample
  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      bank_pointer <= 1'b0;
      ready_pending <= 1'b0;
      ready_bank <= 1'b0;
      ready_valid <= 1'b0;
      ready_index <= '0;
      ready_number <= '0;
      ready_counter <= '0;
      ready_skip <= 1'b0;
    end else begin
      if (ready_edge) begin
        bank_pointer <= ~bank_pointer;
        ready_bank <= bank_pointer;
        ready_valid <= mark_valid[bank_pointer];
        ready_index <= mark_index[bank_pointer];
        ready_number <= mark_number[bank_pointer];
        ready_counter <= mark_counter[bank_pointer];
        ready_skip <= mark_skip[bank_pointer];
      end
      if (ready_edge) begin
        ready_pending <= ready_pending | ~block_start;
      end else if (block_start) begin
        ready_pending <= 1'b0;
      end
    end
  end

  // Block copy, taken straight from the ingress when the block starts in the
  // cycle the bank becomes ready
  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      block_bank <= 1'b0;
      ep_valid <= 1'b0;
      ep_index <= '0;
      ep_number <= '0;
      ep_counter <= '0;
      ep_skip <= 1'b0;
    end else if (block_start) begin
      if (ready_pending) begin
        block_bank <= ready_bank;
        ep_valid <= ready_valid;
        ep_index <= ready_index;
        ep_number <= ready_number;
        ep_counter <= ready_counter;
        ep_skip <= ready_skip;
      end else begin
        block_bank <= bank_pointer;
        ep_valid <= mark_valid[bank_pointer];
        ep_index <= mark_index[bank_pointer];
        ep_number <= mark_number[bank_pointer];
        ep_counter <= mark_counter[bank_pointer];
        ep_skip <= mark_skip[bank_pointer];
      end
    end
  end

endmodule
