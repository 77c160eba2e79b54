// ===========================================================================
// rgmii_rx.sv : receive framing, FCS check and RX FIFO entries
// ===========================================================================

module rgmii_rx
  import tie_pkg::*;
#(
  parameter int FIFO_DEPTH = 2048
) (
  input  logic                          rx_clk,
  input  logic                          rx_rst,

  // byte stream from the DDR capture
  input  logic                          rx_dv,
  input  logic                          rx_er,
  input  logic [7:0]                    rx_byte,

  input  logic                          enable,

  // RX FIFO write side
  output logic                          wr_valid,
  output logic [17:0]                   wr_data,
  input  logic                          wr_ready,
  input  logic [$clog2(FIFO_DEPTH):0]   wr_used,

  // counter events
  output logic                          frame_event,
  output logic [10:0]                   frame_length,
  output logic                          frame_bad,
  output logic                          drop_event
);

  localparam int USED_W = $clog2(FIFO_DEPTH) + 1;
  localparam logic [USED_W-1:0] ADMIT_USED = USED_W'(FIFO_DEPTH - RX_ADMIT_FREE);
  localparam logic [USED_W-1:0] IDLE_USED  = USED_W'(FIFO_DEPTH - 2);
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [10:0] MAX_STORED  = 11'd2047;

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ 32'hEDB8_8320;
      else                   next = next >> 1;
    end
    return next;
  endfunction

  // ---- drop events ---------------------------------------------------------
  logic frame_dropped, end_refused;

  assign drop_event = frame_dropped || end_refused;

  // ---- stamp and FIFO room -------------------------------------------------
  logic [15:0] stamp;
  logic        admit_ok, idle_room;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      stamp     <= '0;
      admit_ok  <= 1'b0;
      idle_room <= 1'b0;
    end else begin
      stamp     <= stamp + 1'b1;
      admit_ok  <= wr_ready && (wr_used <= ADMIT_USED);
      idle_room <= wr_ready && (wr_used <= IDLE_USED);
    end
  end

  // ---- framing state -------------------------------------------------------
  typedef enum logic [1:0] {
    HUNT     = 2'd0,
    PREAMBLE = 2'd1,
    FRAME    = 2'd2,
    SKIP     = 2'd3
  } state_t;

  state_t      state;
  logic [15:0] start_stamp;
  logic        counted, admitted, start_due, cut, odd_due;
  logic        have_high, too_long, error_seen;
  logic [7:0]  high_byte;
  logic [10:0] length;
  logic [31:0] crc;

  logic        is_sfd, is_preamble, refused, stamp_due;
  logic        emit, emit_end;
  logic [17:0] emit_data;
  logic [15:0] end_status;

  assign is_sfd      = (rx_byte == 8'hD5);
  assign is_preamble = (rx_byte == 8'h55);
  assign refused     = wr_valid && !wr_ready;
  assign stamp_due   = (stamp[7:0] == 8'h00);
  assign end_status  = {crc != CRC_RESIDUE, error_seen, too_long, 2'b00, length};

  // ---- entry selection -----------------------------------------------------
  always_comb begin
    emit      = 1'b0;
    emit_end  = 1'b0;
    emit_data = '0;

    if (state == FRAME && admitted && !cut) begin
      if (rx_dv && length != MAX_STORED) begin
        if (start_due) begin
          emit      = 1'b1;
          emit_data = {RX_START, start_stamp};
        end else if (have_high) begin
          emit      = 1'b1;
          emit_data = {RX_DATA, high_byte, rx_byte};
        end
      end else if (!rx_dv && !start_due) begin
        emit      = 1'b1;
        emit_end  = !have_high;
        emit_data = have_high ? {RX_DATA, high_byte, 8'h00} : {RX_END, end_status};
      end
    end else if (odd_due && !cut) begin
      emit      = 1'b1;
      emit_end  = 1'b1;
      emit_data = {RX_END, end_status};
    end else if (state != FRAME && !odd_due && stamp_due && idle_room) begin
      emit      = 1'b1;
      emit_data = {RX_IDLE, stamp};
    end
  end

  // ---- framing -------------------------------------------------------------
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      state         <= SKIP;
      start_stamp   <= '0;
      counted       <= 1'b0;
      admitted      <= 1'b0;
      start_due     <= 1'b0;
      cut           <= 1'b0;
      odd_due       <= 1'b0;
      have_high     <= 1'b0;
      too_long      <= 1'b0;
      error_seen    <= 1'b0;
      high_byte     <= '0;
      length        <= '0;
      crc           <= '1;
      frame_dropped <= 1'b0;
    end else begin
      frame_dropped <= 1'b0;
      if (refused) cut <= 1'b1;

      // the odd last byte went out in the previous cycle
      if (odd_due) begin
        odd_due       <= 1'b0;
        frame_dropped <= cut;
      end

      case (state)
        HUNT, PREAMBLE: begin
          if (!rx_dv)                state <= HUNT;
          else if (is_sfd)           state <= FRAME;
          else if (is_preamble)      state <= PREAMBLE;
          else                       state <= SKIP;

          if (rx_dv && is_sfd) begin
            start_stamp <= stamp;
            counted     <= enable;
            admitted    <= enable && admit_ok;
            start_due   <= 1'b1;
            cut         <= 1'b0;
            have_high   <= 1'b0;
            too_long    <= 1'b0;
            error_seen  <= rx_er;
            length      <= '0;
            crc         <= '1;
          end
        end

        FRAME: begin
          if (rx_dv) begin
            crc        <= crc_byte(crc, rx_byte);
            error_seen <= error_seen || rx_er;
            start_due  <= 1'b0;
            if (length == MAX_STORED) begin
              too_long <= 1'b1;
            end else begin
              length    <= length + 1'b1;
              have_high <= !have_high;
              high_byte <= rx_byte;
            end
          end else begin
            state <= HUNT;
            if (!start_due) begin
              if (admitted && !cut && have_high) odd_due <= 1'b1;
              frame_dropped <= counted && !(admitted && !cut);
            end
          end
        end

        default: begin
          if (!rx_dv) state <= HUNT;
        end
      endcase
    end
  end

  // ---- FIFO write and frame counting ---------------------------------------
  logic end_pending;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      wr_valid     <= 1'b0;
      wr_data      <= '0;
      end_pending  <= 1'b0;
      frame_event  <= 1'b0;
      frame_length <= '0;
      frame_bad    <= 1'b0;
      end_refused  <= 1'b0;
    end else begin
      wr_valid    <= emit;
      end_pending <= emit && emit_end;
      if (emit) wr_data <= emit_data;

      frame_event  <= end_pending && wr_ready;
      end_refused  <= end_pending && !wr_ready;
      frame_length <= wr_data[10:0];
      frame_bad    <= wr_data[ST_FCS_BAD] || wr_data[ST_RX_ERROR];
    end
  end

endmodule
