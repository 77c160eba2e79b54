// ===========================================================================
// rgmii_tx.sv : transmit framing, gap and underrun handling
// ===========================================================================

module rgmii_tx
  import tie_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_rst,

  // TX FIFO read side
  input  logic        frame_ready,
  output logic        frame_start,
  input  logic        entry_valid,
  input  logic [17:0] entry,
  output logic        entry_take,
  input  logic        fifo_hold,

  // byte stream to the DDR output
  output logic        tx_en,
  output logic        tx_er,
  output logic [7:0]  tx_byte,

  // counter events
  output logic        frame_event,
  output logic [15:0] frame_length,
  output logic        underrun_event
);

  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    PREAMBLE = 3'd1,
    HIGH     = 3'd2,
    LOW      = 3'd3,
    GAP      = 3'd4
  } state_t;

  state_t      state;
  logic [3:0]  count;
  logic [7:0]  low_byte;
  logic        last_word, discard, cut;
  logic [15:0] length;

  logic entry_last, start_now, take_data, take_discard;

  // No frame starts once fifo_hold is seen, because the FIFO's entries are
  // cleared on that edge.
  assign entry_last   = (entry[17:16] == TX_LAST2) || (entry[17:16] == TX_LAST1);
  assign start_now    = frame_ready && !discard && !fifo_hold &&
                        (state == IDLE || (state == GAP && count == 4'(GAP_BYTES - 1)));
  assign take_data    = (state == HIGH) && entry_valid;
  assign take_discard = discard && entry_valid;
  assign entry_take   = take_data || take_discard;
  assign frame_start  = start_now;

  // ---- discard after an underrun -------------------------------------------
  // The rest of an underrun frame is dropped up to its last entry. A FIFO
  // reset empties the FIFO, so it also ends the discard. fifo_hold is a
  // register of tx_clk, so the clear is taken on the edge.
  always_ff @(posedge tx_clk) begin
    if (fifo_hold) begin
      discard <= 1'b0;
    end else if (state == HIGH && !entry_valid && !cut) begin
      discard <= 1'b1;
    end else if (take_discard && entry_last) begin
      discard <= 1'b0;
    end
  end

  // ---- framing -------------------------------------------------------------
  // A frame that meets fifo_hold is cut: the hold has flushed the rest of
  // it, so its underrun sets no discard, also when the hold ends before the
  // frame's first data byte is due.
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      cut            <= 1'b0;
      state          <= GAP;
      count          <= '0;
      low_byte       <= '0;
      last_word      <= 1'b0;
      length         <= '0;
      tx_en          <= 1'b0;
      tx_er          <= 1'b0;
      tx_byte        <= '0;
      frame_event    <= 1'b0;
      frame_length   <= '0;
      underrun_event <= 1'b0;
    end else begin
      frame_event    <= 1'b0;
      underrun_event <= 1'b0;
      cut            <= (state == PREAMBLE || state == HIGH || state == LOW) && (cut || fifo_hold);
      tx_en          <= 1'b0;
      tx_er          <= 1'b0;
      tx_byte        <= 8'h00;

      case (state)
        IDLE, GAP: begin
          if (state == GAP && count != 4'(GAP_BYTES - 1)) count <= count + 1'b1;
          else if (state == GAP)                         state <= IDLE;
          if (start_now) begin
            state <= PREAMBLE;
            count <= '0;
          end
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_byte <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count   <= count + 1'b1;
          length  <= '0;
          if (count == 4'd7) state <= HIGH;
        end

        HIGH: begin
          tx_en <= 1'b1;
          count <= '0;
          if (entry_valid) begin
            tx_byte   <= entry[15:8];
            low_byte  <= entry[7:0];
            last_word <= (entry[17:16] == TX_LAST2);
            length    <= length + 1'b1;
            if (entry[17:16] == TX_LAST1) begin
              state        <= GAP;
              frame_event  <= 1'b1;
              frame_length <= length + 1'b1;
            end else begin
              state <= LOW;
            end
          end else begin
            tx_er          <= 1'b1;
            state          <= GAP;
            underrun_event <= 1'b1;
          end
        end

        LOW: begin
          tx_en   <= 1'b1;
          tx_byte <= low_byte;
          length  <= length + 1'b1;
          if (last_word) begin
            state        <= GAP;
            frame_event  <= 1'b1;
            frame_length <= length + 1'b1;
          end else begin
            state <= HIGH;
          end
        end

        default: state <= GAP;
      endcase
    end
  end

endmodule
