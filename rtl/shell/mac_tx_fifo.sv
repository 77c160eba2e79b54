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
  // These follow the FIFO's own whole-FIFO reset, so the frame counts on the
  // two sides restart together with the pointers.
  logic core_reset, tx_at_core, core_hold, core_at_tx, tx_hold;

  reset_sync u_core_reset (.clk(core_clk), .rst_in(core_rst), .rst_out(core_reset));
  reset_sync u_tx_at_core (.clk(core_clk), .rst_in(tx_rst), .rst_out(tx_at_core));
  reset_sync u_core_hold  (.clk(core_clk), .rst_in(core_rst | tx_at_core), .rst_out(core_hold));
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
  logic [COUNT_W-1:0] ready_count, ready_gray;
  logic               wr_last;

  assign wr_last = (wr_data[17:16] == TX_LAST2) || (wr_data[17:16] == TX_LAST1);

  always_ff @(posedge core_clk or posedge core_hold) begin
    if (core_hold) begin
      words       <= '0;
      ready_count <= '0;
      ready_gray  <= '0;
    end else if (wr_valid) begin
      if (wr_last)                      words <= '0;
      else if (words != 6'(START_WORDS)) words <= words + 1'b1;

      if (words < 6'(START_WORDS) && (wr_last || words == 6'(START_WORDS - 1))) begin
        ready_count <= ready_count + 1'b1;
        ready_gray  <= (ready_count + 1'b1) ^ ((ready_count + 1'b1) >> 1);
      end
    end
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
  // reads take the hold through fifo_hold, a copy made on the tx_clk edge,
  // and so does the ready count that frame_ready compares. The count is
  // cleared just after the edge that takes the copy, and frame_ready on the
  // next, so the compare never sees a cleared count beside a live one.
  always_ff @(posedge tx_clk) fifo_hold <= tx_hold;

  sync_bits #(.WIDTH(COUNT_W)) u_ready_sync (
    .clk(tx_clk), .rst(fifo_hold), .d(ready_gray), .q(ready_at_tx));

  always_ff @(posedge tx_clk) begin
    if (fifo_hold) begin
      started      <= '0;
      started_gray <= '0;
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
