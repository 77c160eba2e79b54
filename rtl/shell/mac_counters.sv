// ===========================================================================
// mac_counters.sv : MAC counters and their host read port
// ===========================================================================

module mac_counters (
  // receive counters
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_frame,
  input  logic [10:0] rx_length,
  input  logic        rx_bad,
  input  logic        rx_drop,

  // transmit counters
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_frame,
  input  logic [15:0] tx_length,
  input  logic        tx_underrun,

  // host read port
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        lost_event,
  input  logic [2:0]  cnt_sel,
  input  logic        cnt_start,
  output logic        cnt_busy,
  output logic        cnt_done,
  output logic        cnt_error,
  output logic [31:0] cnt_data
);

  // ---- receive counters ----------------------------------------------------
  logic [31:0] rx_frames, rx_bytes, rx_fcs_errors, rx_fifo_drops;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      rx_frames     <= '0;
      rx_bytes      <= '0;
      rx_fcs_errors <= '0;
      rx_fifo_drops <= '0;
    end else begin
      if (rx_frame)           rx_frames     <= rx_frames + 1'b1;
      if (rx_frame)           rx_bytes      <= rx_bytes + 32'(rx_length);
      if (rx_frame && rx_bad) rx_fcs_errors <= rx_fcs_errors + 1'b1;
      if (rx_drop)            rx_fifo_drops <= rx_fifo_drops + 1'b1;
    end
  end

  // ---- transmit counters ---------------------------------------------------
  logic [31:0] tx_frames, tx_bytes, tx_underruns;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      tx_frames    <= '0;
      tx_bytes     <= '0;
      tx_underruns <= '0;
    end else begin
      if (tx_frame)    tx_frames    <= tx_frames + 1'b1;
      if (tx_frame)    tx_bytes     <= tx_bytes + 32'(tx_length);
      if (tx_underrun) tx_underruns <= tx_underruns + 1'b1;
    end
  end

  // ---- lost-clock counter --------------------------------------------------
  logic [31:0] lost_clocks;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst)        lost_clocks <= '0;
    else if (lost_event) lost_clocks <= lost_clocks + 1'b1;
  end

  // ---- domain resets seen from host_clk ------------------------------------
  logic rx_down, tx_down, rx_link_rst, tx_link_rst;

  reset_sync u_rx_down (.clk(host_clk), .rst_in(rx_rst), .rst_out(rx_down));
  reset_sync u_tx_down (.clk(host_clk), .rst_in(tx_rst), .rst_out(tx_down));

  assign rx_link_rst = host_rst | rx_down;
  assign tx_link_rst = host_rst | tx_down;

  // ---- request and capture per domain --------------------------------------
  // The captured value is held from the acknowledge until the next request,
  // so host_clk samples it only after the acknowledge has crossed back.
  logic       rx_start, rx_done, rx_busy_unused, rx_pulse;
  logic       tx_start, tx_done, tx_busy_unused, tx_pulse;
  logic [1:0] rx_sel_at_rx, tx_sel_at_tx;
  logic [31:0] rx_capture, tx_capture;

  handshake #(.WIDTH(2)) u_rx_link (
    .src_clk(host_clk), .src_rst(rx_link_rst), .src_start(rx_start), .src_data(cnt_sel[1:0]),
    .src_busy(rx_busy_unused), .src_done(rx_done),
    .dst_clk(rx_clk), .dst_rst(rx_rst), .dst_pulse(rx_pulse), .dst_data(rx_sel_at_rx),
    .dst_ack(rx_pulse));

  handshake #(.WIDTH(2)) u_tx_link (
    .src_clk(host_clk), .src_rst(tx_link_rst), .src_start(tx_start), .src_data(cnt_sel[1:0]),
    .src_busy(tx_busy_unused), .src_done(tx_done),
    .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_pulse(tx_pulse), .dst_data(tx_sel_at_tx),
    .dst_ack(tx_pulse));

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      rx_capture <= '0;
    end else if (rx_pulse) begin
      case (rx_sel_at_rx)
        2'd0:    rx_capture <= rx_frames;
        2'd1:    rx_capture <= rx_bytes;
        2'd2:    rx_capture <= rx_fcs_errors;
        default: rx_capture <= rx_fifo_drops;
      endcase
    end
  end

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      tx_capture <= '0;
    end else if (tx_pulse) begin
      case (tx_sel_at_tx)
        2'd0:    tx_capture <= tx_frames;
        2'd1:    tx_capture <= tx_bytes;
        default: tx_capture <= tx_underruns;
      endcase
    end
  end

  // ---- host side -----------------------------------------------------------
  typedef enum logic [1:0] {
    READY   = 2'd0,
    WAIT_RX = 2'd1,
    WAIT_TX = 2'd2
  } read_t;

  read_t read_state;

  assign cnt_busy = (read_state != READY);
  assign rx_start = (read_state == READY) && cnt_start && !cnt_sel[2] && !rx_down;
  assign tx_start = (read_state == READY) && cnt_start && cnt_sel[2] && cnt_sel[1:0] != 2'd3 && !tx_down;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      read_state <= READY;
      cnt_done   <= 1'b0;
      cnt_error  <= 1'b0;
      cnt_data   <= '0;
    end else begin
      cnt_done <= 1'b0;
      case (read_state)
        READY: begin
          if (cnt_start) begin
            if (cnt_sel == 3'd7) begin
              cnt_done  <= 1'b1;
              cnt_error <= 1'b0;
              cnt_data  <= lost_clocks;
            end else if ((!cnt_sel[2] && rx_down) || (cnt_sel[2] && tx_down)) begin
              cnt_done  <= 1'b1;
              cnt_error <= 1'b1;
            end else if (cnt_sel[2]) begin
              read_state <= WAIT_TX;
            end else begin
              read_state <= WAIT_RX;
            end
          end
        end

        WAIT_RX: begin
          if (rx_down) begin
            read_state <= READY;
            cnt_done   <= 1'b1;
            cnt_error  <= 1'b1;
          end else if (rx_done) begin
            read_state <= READY;
            cnt_done   <= 1'b1;
            cnt_error  <= 1'b0;
            cnt_data   <= rx_capture;
          end
        end

        default: begin
          if (tx_down) begin
            read_state <= READY;
            cnt_done   <= 1'b1;
            cnt_error  <= 1'b1;
          end else if (tx_done) begin
            read_state <= READY;
            cnt_done   <= 1'b1;
            cnt_error  <= 1'b0;
            cnt_data   <= tx_capture;
          end
        end
      endcase
    end
  end

endmodule
