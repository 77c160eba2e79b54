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
  // The counters of each domain share one 32-bit adder and a LUT RAM.
  // An event marks its counters due. The index of a due counter is
  // registered, the word is read in the next cycle, and the sum is written
  // back in the cycle after, so a pick is made at most every second cycle
  // and never reads a word before its last write. A host read takes the
  // same registered index, so no select sits in front of the RAM. A word reads as zero until it is first written after a
  // reset, because the RAM itself is not cleared.
  //
  // The RAM is addressed with the 2-bit index repeated, so words 0, 5, 10
  // and 15 are used. The upper address pins then take the index instead of
  // the constant-zero net, which has no tie-off at a LUT RAM address.
  logic [31:0] rx_table [0:15];
  logic [3:0]  rx_due, rx_written;
  logic [10:0] rx_length_held;
  logic [1:0]  rx_pick, rx_read_index, rx_sel_at_rx, rx_index_q;
  logic        rx_pulse, rx_pick_now, rx_write_q, rx_read_pick, rx_read_capture;
  logic [31:0] rx_raw, rx_word, rx_raw_q;
  logic        rx_written_q;
  logic [10:0] rx_step_q;

  always_comb begin
    rx_pick = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (rx_due[k]) rx_pick = 2'(k);
  end

  assign rx_pick_now = |rx_due && !rx_pulse && !rx_read_pick;
  // The update takes the RAM word and its written bit apart, so the masked
  // word has the capture register as its one load.
  assign rx_raw      = rx_table[{rx_read_index, rx_read_index}];
  assign rx_word     = rx_written[rx_read_index] ? rx_raw : '0;

  always_ff @(posedge rx_clk) begin
    if (rx_write_q) rx_table[{rx_index_q, rx_index_q}] <= (rx_written_q ? rx_raw_q : 32'd0) + 32'(rx_step_q);
  end


  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      rx_due         <= '0;
      rx_written     <= '0;
      rx_length_held <= '0;
      rx_write_q     <= 1'b0;
      rx_read_pick   <= 1'b0;
      rx_read_capture <= 1'b0;
      rx_read_index  <= '0;
      rx_index_q     <= '0;
      rx_written_q   <= 1'b0;
      rx_raw_q       <= '0;
      rx_step_q      <= '0;
    end else begin
      rx_read_pick    <= rx_pick_now;
      rx_read_capture <= rx_pulse;
      rx_read_index   <= rx_pulse ? rx_sel_at_rx : rx_pick;
      rx_write_q      <= rx_read_pick;
      if (rx_pick_now) begin
        rx_due[rx_pick] <= 1'b0;
        rx_step_q       <= (rx_pick == 2'd1) ? rx_length_held : 11'd1;
      end
      if (rx_read_pick) begin
        rx_index_q <= rx_read_index;
        rx_written_q <= rx_written[rx_read_index];
        rx_raw_q     <= rx_raw;
      end
      if (rx_write_q) rx_written[rx_index_q] <= 1'b1;

      if (rx_frame) begin
        rx_due[0]      <= 1'b1;
        rx_due[1]      <= 1'b1;
        rx_length_held <= rx_length;
      end
      if (rx_frame && rx_bad) rx_due[2] <= 1'b1;
      if (rx_drop)            rx_due[3] <= 1'b1;
    end
  end

  // ---- transmit counters ---------------------------------------------------
  logic [31:0] tx_table [0:15];
  logic [3:0]  tx_due, tx_written;
  logic [15:0] tx_length_held;
  logic [1:0]  tx_pick, tx_read_index, tx_sel_at_tx, tx_index_q;
  logic        tx_pulse, tx_pick_now, tx_write_q, tx_read_pick, tx_read_capture;
  logic [31:0] tx_raw, tx_word, tx_raw_q;
  logic        tx_written_q;
  logic [15:0] tx_step_q;

  always_comb begin
    tx_pick = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (tx_due[k]) tx_pick = 2'(k);
  end

  assign tx_pick_now = |tx_due && !tx_pulse && !tx_read_pick;
  assign tx_raw      = tx_table[{tx_read_index, tx_read_index}];
  assign tx_word     = tx_written[tx_read_index] ? tx_raw : '0;

  always_ff @(posedge tx_clk) begin
    if (tx_write_q) tx_table[{tx_index_q, tx_index_q}] <= (tx_written_q ? tx_raw_q : 32'd0) + 32'(tx_step_q);
  end


  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      tx_due         <= '0;
      tx_written     <= '0;
      tx_length_held <= '0;
      tx_write_q     <= 1'b0;
      tx_read_pick   <= 1'b0;
      tx_read_capture <= 1'b0;
      tx_read_index  <= '0;
      tx_index_q     <= '0;
      tx_written_q   <= 1'b0;
      tx_raw_q       <= '0;
      tx_step_q      <= '0;
    end else begin
      tx_read_pick    <= tx_pick_now;
      tx_read_capture <= tx_pulse;
      tx_read_index   <= tx_pulse ? tx_sel_at_tx : tx_pick;
      tx_write_q      <= tx_read_pick;
      if (tx_pick_now) begin
        tx_due[tx_pick] <= 1'b0;
        tx_step_q       <= (tx_pick == 2'd1) ? tx_length_held : 16'd1;
      end
      if (tx_read_pick) begin
        tx_index_q <= tx_read_index;
        tx_written_q <= tx_written[tx_read_index];
        tx_raw_q     <= tx_raw;
      end
      if (tx_write_q) tx_written[tx_index_q] <= 1'b1;

      if (tx_frame) begin
        tx_due[0]      <= 1'b1;
        tx_due[1]      <= 1'b1;
        tx_length_held <= tx_length;
      end
      if (tx_underrun) tx_due[2] <= 1'b1;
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
  logic       rx_start, rx_done, rx_busy_unused;
  logic       tx_start, tx_done, tx_busy_unused;
  logic [31:0] rx_capture, tx_capture;

  handshake #(.WIDTH(2)) u_rx_link (
    .src_clk(host_clk), .src_rst(rx_link_rst), .src_start(rx_start), .src_data(cnt_sel[1:0]),
    .src_busy(rx_busy_unused), .src_done(rx_done),
    .dst_clk(rx_clk), .dst_rst(rx_rst), .dst_pulse(rx_pulse), .dst_data(rx_sel_at_rx),
    .dst_ack(rx_read_capture));

  handshake #(.WIDTH(2)) u_tx_link (
    .src_clk(host_clk), .src_rst(tx_link_rst), .src_start(tx_start), .src_data(cnt_sel[1:0]),
    .src_busy(tx_busy_unused), .src_done(tx_done),
    .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_pulse(tx_pulse), .dst_data(tx_sel_at_tx),
    .dst_ack(tx_read_capture));

  // rx_down, tx_down and the done pulses, which those resets clear, change
  // between host_clk edges when a domain enters reset. The read logic decides
  // from copies taken on the edge, so all of its registers see one value, and
  // takes the word under the copy of the done pulse, which no reset can cut.
  // A reset that cut the capture reaches the copy of rx_down or tx_down
  // before the acknowledge has crossed and been copied.
  logic rx_down_q, tx_down_q, rx_done_q, tx_done_q;

  always_ff @(posedge host_clk) begin
    rx_down_q <= rx_down;
    tx_down_q <= tx_down;
    rx_done_q <= rx_done;
    tx_done_q <= tx_done;
  end

  // The captured words have no reset, so a domain reset never clears the
  // word that a read is taking, and the acknowledge leaves on the capture
  // edge itself.
  always_ff @(posedge rx_clk) begin
    if (rx_read_capture) rx_capture <= rx_word;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_read_capture) tx_capture <= tx_word;
  end

  // ---- host side -----------------------------------------------------------
  typedef enum logic [1:0] {
    READY   = 2'd0,
    WAIT_RX = 2'd1,
    WAIT_TX = 2'd2
  } read_t;

  read_t read_state;

  assign cnt_busy = (read_state != READY);
  assign rx_start = (read_state == READY) && cnt_start && !cnt_sel[2] && !rx_down_q;
  assign tx_start = (read_state == READY) && cnt_start && cnt_sel[2] && cnt_sel[1:0] != 2'd3 && !tx_down_q;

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
            end else if ((!cnt_sel[2] && rx_down_q) || (cnt_sel[2] && tx_down_q)) begin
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
          if (rx_down_q) begin
            read_state <= READY;
            cnt_done   <= 1'b1;
            cnt_error  <= 1'b1;
          end else if (rx_done_q) begin
            read_state <= READY;
            cnt_done   <= 1'b1;
            cnt_error  <= 1'b0;
            cnt_data   <= rx_capture;
          end
        end

        default: begin
          if (tx_down_q) begin
            read_state <= READY;
            cnt_done   <= 1'b1;
            cnt_error  <= 1'b1;
          end else if (tx_done_q) begin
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
