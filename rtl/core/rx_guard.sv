// ===========================================================================
// rx_guard.sv : keeps every received frame well formed
// ===========================================================================

module rx_guard
  import tie_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [17:0] rx_entry,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic        port_down,

  output logic [17:0] entry,
  output logic        valid
);

  localparam int QUIET_W = $clog2(STALL_TIMEOUT);

  logic               in_frame;
  logic [QUIET_W-1:0] quiet;
  logic [10:0]        length;
  logic               held;
  logic [15:0]        held_stamp;

  logic       take;
  logic [1:0] kind;

  // A START inside a frame needs an extra slot for the synthetic END, so it
  // is held for one cycle with rx_ready low. A correct MAC never does this.
  assign rx_ready = !rst && !held;
  assign take     = rx_valid && rx_ready;
  assign kind     = rx_entry[17:16];

  localparam logic [15:0] PORT_DOWN_FLAG = 16'd1 << ST_PORT_DOWN;
  localparam logic [15:0] STALLED_FLAG   = 16'd1 << ST_STALLED;

  function automatic logic [17:0] cut_end(logic [15:0] flag, logic [10:0] bytes);
    return {RX_END, flag | {5'd0, bytes}};
  endfunction

  // Only the frame state and the valid bits are reset. The data registers
  // follow the same decisions and are read only behind them.
  always_ff @(posedge clk) begin
    valid <= 1'b0;

    if (held) begin
      // ---- replay the held START
      entry    <= {RX_START, held_stamp};
      valid    <= 1'b1;
      held     <= 1'b0;
      in_frame <= 1'b1;
      quiet    <= '0;
      length   <= '0;

    end else if (in_frame) begin
      if (port_down) begin
        // ---- port taken down
        entry    <= cut_end(PORT_DOWN_FLAG, length);
        valid    <= 1'b1;
        in_frame <= 1'b0;
        if (take && kind == RX_START) begin
          held       <= 1'b1;
          held_stamp <= rx_entry[15:0];
        end

      end else if (take && kind == RX_START) begin
        // ---- START without END
        entry      <= cut_end(STALLED_FLAG, length);
        valid      <= 1'b1;
        in_frame   <= 1'b0;
        held       <= 1'b1;
        held_stamp <= rx_entry[15:0];

      end else if (take && kind == RX_DATA) begin
        entry  <= rx_entry;
        valid  <= 1'b1;
        quiet  <= '0;
        length <= (length > 11'd2045) ? 11'd2047 : length + 11'd2;

      end else if (take && kind == RX_END) begin
        entry    <= rx_entry;
        valid    <= 1'b1;
        in_frame <= 1'b0;

      end else if (quiet == QUIET_W'(STALL_TIMEOUT - 1)) begin
        // ---- stall timeout
        entry    <= cut_end(STALLED_FLAG, length);
        valid    <= 1'b1;
        in_frame <= 1'b0;

      end else begin
        quiet <= quiet + 1'b1;
      end

    end else if (take) begin
      // ---- between frames
      if (kind == RX_START) begin
        entry    <= rx_entry;
        valid    <= 1'b1;
        in_frame <= 1'b1;
        quiet    <= '0;
        length   <= '0;
      end else if (kind == RX_IDLE) begin
        entry <= rx_entry;
        valid <= 1'b1;
      end
    end

    if (rst) begin
      in_frame <= 1'b0;
      held     <= 1'b0;
      valid    <= 1'b0;
    end
  end

endmodule
