// ===========================================================================
// mac_tx_fifo.sv : TX FIFO with frame-ready count into tx_clk
// ===========================================================================

module mac_tx_fifo
  import tie_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [17:0] tx_entry,
  input  logic        tx_valid,
  output logic        tx_ready,

  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic        fifo_hold,
  output logic        frame_ready,
  input  logic        frame_start,
  output logic        entry_valid,
  output logic [17:0] entry,
  input  logic        entry_take
);

  localparam int DEPTH_LOG2  = 10;
  localparam int DEPTH       = 1 << DEPTH_LOG2;
  localparam int START_WORDS = 32;
  localparam int COUNT_W     = 11;

  // ---- reset replicas ------------------------------------------------------
  // These follow the FIFO's own whole-FIFO reset. The core side is also held
  // until the transmit side has left its hold (fifo_hold), so no frame is
  // counted while the transmit side follows the count.
  logic core_reset, tx_at_core, core_hold, core_at_tx, tx_hold;

  reset_sync u_core_reset (.clk(core_clk), .rst_in(core_rst), .rst_out(core_reset));
  reset_sync u_tx_at_core (.clk(core_clk), .rst_in(tx_rst), .rst_out(tx_at_core));
  reset_sync u_core_hold  (.clk(core_clk), .rst_in(core_rst | tx_at_core | fifo_hold), .rst_out(core_hold));
  reset_sync u_core_at_tx (.clk(tx_clk), .rst_in(core_rst), .rst_out(core_at_tx));
  reset_sync u_fifo_hold  (.clk(tx_clk), .rst_in(tx_rst | core_at_tx), .rst_out(tx_hold));

  // The core reads tx_ready without being held by a transmit reset, so
  // tx_ready and the frame tracking below take the hold through a copy made
  // on the core_clk edge and change only on edges.
  logic hold_q;

  always_ff @(posedge core_clk) hold_q <= core_hold;

  // ---- write stage ---------------------------------------------------------
  logic                  wr_valid, wr_ready, accept, entry_last;
  logic [17:0]           wr_data;
  logic [DEPTH_LOG2:0]   wr_used;
  logic                  in_frame, drop_rest;

  assign accept     = tx_valid && tx_ready;
  assign entry_last = (tx_entry[17:16] == TX_LAST2) || (tx_entry[17:16] == TX_LAST1);

  // tx_ready leaves four entries of margin, so the write one cycle later
  // always finds room.
  always_ff @(posedge core_clk) begin
    if (hold_q) tx_ready <= 1'b0;
    else        tx_ready <= wr_ready && (wr_used < (DEPTH_LOG2 + 1)'(DEPTH - 4));
  end

  // A transmit reset inside a frame flushes its head, so the rest of that
  // frame is taken from the core and dropped. The frame is inside when it
  // goes on past this edge, so a last entry taken as the hold is seen ends
  // the frame and sets nothing.
  logic in_frame_next;

  assign in_frame_next = accept ? !entry_last : in_frame;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      in_frame  <= 1'b0;
      drop_rest <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      if (hold_q && in_frame_next)   drop_rest <= 1'b1;
      else if (accept && entry_last) drop_rest <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or posedge core_hold) begin
    if (core_hold) begin
      wr_valid <= 1'b0;
      wr_data  <= '0;
    end else begin
      wr_valid <= accept && !drop_rest;
      if (accept) wr_data <= tx_entry;
    end
  end

  // ---- frame-ready count ---------------------------------------------------
  // A frame counts once, at its 32nd entry or at its last, whichever is first.
  logic [5:0]         words;
  logic               wr_last;

  assign wr_last = (wr_data[17:16] == TX_LAST2) || (wr_data[17:16] == TX_LAST1);

  // The ready count is never cleared: a reset that cleared it between edges
  // could reach the transmit side's synchroniser before the hold does and
  // read as a frame ready. Through every hold the transmit side copies the
  // count into its own, so the two are equal when the hold ends, and the core
  // side, held until then, adds nothing meanwhile. The count is kept in Gray
  // code only, so each frame changes one bit, and an enable that core_hold
  // cuts between edges (wr_valid) leaves the old count or the new one.
  // The initial value is the configured value of the flip-flops.
  /* verilator lint_off PROCASSINIT */
  logic [COUNT_W-1:0] ready_gray = '0;
  /* verilator lint_on PROCASSINIT */
  logic [COUNT_W-1:0] ready_bin, ready_next;
  logic               count_frame;

  always_comb begin
    for (int k = 0; k < COUNT_W; k++) ready_bin[k] = ^(ready_gray >> k);
    ready_next = (ready_bin + 1'b1) ^ ((ready_bin + 1'b1) >> 1);
  end

  assign count_frame = wr_valid && words < 6'(START_WORDS) && (wr_last || words == 6'(START_WORDS - 1));

  always_ff @(posedge core_clk or posedge core_hold) begin
    if (core_hold) begin
      words <= '0;
    end else if (wr_valid) begin
      if (wr_last)                      words <= '0;
      else if (words != 6'(START_WORDS)) words <= words + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (count_frame) ready_gray <= ready_next;
  end

  // ---- FIFO ----------------------------------------------------------------
  logic        rd_valid, rd_ready;
  logic [17:0] rd_data;

  async_fifo #(.WIDTH(18), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
    .wr_data(wr_data), .wr_used(wr_used),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
    .rd_data(rd_data));

  // ---- transmit side -------------------------------------------------------
  logic [COUNT_W-1:0] ready_at_tx, started, started_gray;

  // The transmitter is not held by a core reset, so the registers that it
  // reads take the hold through fifo_hold, a copy made on the tx_clk edge.
  // The ready count crosses without a reset, and while fifo_hold is set the
  // started count follows it, so frame_ready compares two counts that no
  // reset changes between edges and that are equal when the hold ends.
  always_ff @(posedge tx_clk) fifo_hold <= tx_hold;

  sync_bits #(.WIDTH(COUNT_W)) u_ready_sync (
    .clk(tx_clk), .rst(1'b0), .d(ready_gray), .q(ready_at_tx));

  logic [COUNT_W-1:0] ready_at_tx_bin;

  always_comb begin
    for (int k = 0; k < COUNT_W; k++) ready_at_tx_bin[k] = ^(ready_at_tx >> k);
  end

  always_ff @(posedge tx_clk) begin
    if (fifo_hold) begin
      started      <= ready_at_tx_bin;
      started_gray <= ready_at_tx;
      frame_ready  <= 1'b0;
    end else begin
      if (frame_start) begin
        started      <= started + 1'b1;
        started_gray <= (started + 1'b1) ^ ((started + 1'b1) >> 1);
      end
      frame_ready <= !frame_start && (ready_at_tx != started_gray);
    end
  end

  // One-entry prefetch off the block RAM output. entry takes rd_data
  // whether or not rd_valid is set, because a FIFO reset clears rd_valid
  // between edges and as an enable it could load part of the word.
  assign rd_ready = !entry_valid || entry_take;

  always_ff @(posedge tx_clk) begin
    if (fifo_hold) begin
      entry_valid <= 1'b0;
      entry       <= '0;
    end else if (rd_ready) begin
      entry_valid <= rd_valid;
      entry       <= rd_data;
    end
  end

endmodule
