// ===========================================================================
// tb_mac.sv : unit testbench of rgmii_mac and lost_clock
// ===========================================================================

`timescale 1ns / 1ps

module tb_mac;

  import tie_pkg::*;

  // ---- clocks --------------------------------------------------------------
  // Receive runs 100 ppm fast and transmit 100 ppm slow.
  localparam real RX_HALF   = 4.0 * (1.0 - 100.0e-6);
  localparam real TX_HALF   = 4.0 * (1.0 + 100.0e-6);
  localparam real CORE_HALF = 16.0 / 3.0;
  localparam real HOST_HALF = 10.0;

  logic rxc = 1'b0, tx_clk = 1'b0, core_clk = 1'b0, host_clk = 1'b0;
  logic rx_clock_on = 1'b1;

  always begin
    #(RX_HALF);
    rxc = rx_clock_on ? !rxc : 1'b0;
  end
  always #(TX_HALF)   tx_clk   = !tx_clk;
  always #(CORE_HALF) core_clk = !core_clk;
  always #(HOST_HALF) host_clk = !host_clk;

  // ---- resets and controls -------------------------------------------------
  logic tb_rx_rst = 1'b1, tx_rst = 1'b1, core_rst = 1'b1, host_rst = 1'b1;
  logic enable = 1'b1;
  logic [6:0] rx_delay = 7'd0;
  logic rx_ready = 1'b1;

  // ---- device under test ---------------------------------------------------
  logic       rx_ctl = 1'b0;
  logic [3:0] rxd = 4'h0;
  logic       txc, tx_ctl;
  logic [3:0] txd;
  logic       rx_clk_out, rx_alive;
  logic [17:0] rx_entry, tx_entry;
  logic        rx_valid, tx_valid, tx_ready;
  logic [2:0]  cnt_sel = 3'd0;
  logic        cnt_start = 1'b0, cnt_busy, cnt_done, cnt_error;
  logic [31:0] cnt_data;
  logic        rx_hold, lost_event;

  rgmii_mac dut (
    .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
    .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd), .rx_clk_out(rx_clk_out),
    .rx_rst(tb_rx_rst | rx_hold), .tx_clk(tx_clk), .tx_rst(tx_rst),
    .core_clk(core_clk), .core_rst(core_rst), .host_clk(host_clk), .host_rst(host_rst),
    .rx_delay(rx_delay), .enable(enable),
    .rx_entry(rx_entry), .rx_valid(rx_valid), .rx_ready(rx_ready),
    .tx_entry(tx_entry), .tx_valid(tx_valid), .tx_ready(tx_ready),
    .rx_alive(rx_alive),
    .cnt_sel(cnt_sel), .cnt_start(cnt_start), .cnt_busy(cnt_busy), .cnt_done(cnt_done),
    .cnt_error(cnt_error), .cnt_data(cnt_data), .lost_event(lost_event));

  lost_clock #(.PORTS(1)) supervisor (
    .host_clk(host_clk), .host_rst(host_rst), .rx_alive(rx_alive),
    .rx_hold(rx_hold), .lost_event(lost_event));

  // ---- results -------------------------------------------------------------
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, name);
    end
  endtask

  // ---- CRC-32 --------------------------------------------------------------
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    for (int i = 0; i < 8; i++) begin
      if (crc[0] ^ data[i]) crc = (crc >> 1) ^ 32'hEDB8_8320;
      else                  crc = crc >> 1;
    end
    return crc;
  endfunction

  // ---- frame buffer --------------------------------------------------------
  localparam int MAX_BYTES = 2200;

  logic [7:0] frame [MAX_BYTES];
  int         frame_len;

  // payload of n bytes with a seed, then a correct FCS
  task automatic build_frame(input int n, input int seed);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < n - 4; i++) begin
      frame[i] = 8'((seed * 37 + i * 13 + (i >> 3)) & 8'hFF);
      crc = crc_step(crc, frame[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame[n - 4 + i] = crc[8*i +: 8];
    frame_len = n;
  endtask

  // ---- receive symbol stream -----------------------------------------------
  // One symbol per rx_clk cycle. The driver sets each nibble a quarter cycle
  // before the edge that samples it, which centres the clock in the eye.
  localparam int SYMBOLS = 1 << 16;

  logic [9:0] symbol [SYMBOLS];
  int         sym_head = 0, sym_tail = 0;
  logic [9:0] current = '0;

  task automatic push_symbol(input logic dv, input logic er, input logic [7:0] data);
    symbol[sym_tail % SYMBOLS] = {dv, er, data};
    sym_tail++;
  endtask

  always @(negedge rxc) begin
    if (sym_head != sym_tail) begin
      current = symbol[sym_head % SYMBOLS];
      sym_head++;
    end else begin
      current = '0;
    end
    #(RX_HALF / 2.0);
    rx_ctl = current[9];
    rxd    = current[3:0];
  end

  always @(posedge rxc) begin
    #(RX_HALF / 2.0);
    rx_ctl = current[9] ^ current[8];
    rxd    = current[7:4];
  end

  // ---- expected receive frames ---------------------------------------------
  localparam int MAX_FRAMES = 48;

  logic [7:0]  expect_bytes [MAX_FRAMES][MAX_BYTES];
  logic [15:0] expect_status [MAX_FRAMES];
  int          expect_symbol [MAX_FRAMES];
  int          expect_count = 0;

  // Sends the frame buffer with a preamble, an optional RX_ER byte and gap.
  // A frame expected in the FIFO is recorded with its status.
  task automatic send_frame(input int preamble, input int error_at, input bit expected,
                            input logic [15:0] status, input int gap);
    int stored;
    for (int i = 0; i < preamble; i++) push_symbol(1'b1, 1'b0, 8'h55);
    if (expected) expect_symbol[expect_count] = sym_tail;
    push_symbol(1'b1, 1'b0, 8'hD5);
    for (int i = 0; i < frame_len; i++) push_symbol(1'b1, i == error_at, frame[i]);
    for (int i = 0; i < gap; i++) push_symbol(1'b0, 1'b0, 8'h00);
    if (expected) begin
      stored = (frame_len > 2047) ? 2047 : frame_len;
      for (int i = 0; i < stored; i++) expect_bytes[expect_count][i] = frame[i];
      expect_status[expect_count] = status | 16'(stored);
      expect_count++;
    end
  endtask

  task automatic wait_symbols_sent();
    wait (sym_head == sym_tail);
    repeat (4) @(posedge core_clk);
  endtask

  // ---- receive monitor -----------------------------------------------------
  logic [7:0]  got_bytes [MAX_FRAMES][MAX_BYTES];
  logic [15:0] got_status [MAX_FRAMES];
  logic [15:0] got_stamp [MAX_FRAMES];
  bit          got_ended [MAX_FRAMES];
  int          got_len [MAX_FRAMES];
  int          got_count = 0;
  bit          in_frame = 1'b0;
  int          idle_count = 0, idle_bad = 0, order_bad = 0;
  logic [15:0] last_stamp = '0;
  bit          have_stamp = 1'b0;

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      case (rx_entry[17:16])
        RX_START: begin
          if (in_frame) got_ended[got_count - 1] = 1'b0;
          got_stamp[got_count] = rx_entry[15:0];
          got_len[got_count]   = 0;
          got_ended[got_count] = 1'b0;
          got_count++;
          in_frame = 1'b1;
          if (have_stamp && (rx_entry[15:0] - last_stamp) > 16'd32768) order_bad++;
          last_stamp = rx_entry[15:0];
          have_stamp = 1'b1;
        end
        RX_DATA: begin
          if (in_frame) begin
            got_bytes[got_count - 1][got_len[got_count - 1]]     = rx_entry[15:8];
            got_bytes[got_count - 1][got_len[got_count - 1] + 1] = rx_entry[7:0];
            got_len[got_count - 1] += 2;
          end
        end
        RX_END: begin
          if (in_frame) begin
            got_status[got_count - 1] = rx_entry;
            got_ended[got_count - 1]  = 1'b1;
          end
          in_frame = 1'b0;
        end
        default: begin
          idle_count++;
          if (in_frame || rx_entry[7:0] != 8'h00) idle_bad++;
          if (have_stamp && (rx_entry[15:0] - last_stamp) > 16'd32768) order_bad++;
          last_stamp = rx_entry[15:0];
          have_stamp = 1'b1;
        end
      endcase
    end
  end

  // Compares received frames from first_got with expected ones from
  // first_expect, count of them, including stamps against symbol spacing.
  task automatic compare_frames(input int first_got, input int first_expect, input int count,
                                input string name);
    int g, e, bytes, mismatches;
    bit stamps_ok;
    mismatches = 0;
    stamps_ok  = 1'b1;
    for (int k = 0; k < count; k++) begin
      g = first_got + k;
      e = first_expect + k;
      if (g >= got_count || !got_ended[g] || got_status[g] != expect_status[e]) begin
        mismatches++;
        if (g < got_count)
          $display("  frame %0d: status %h expected %h ended %0d", g, got_status[g],
                   expect_status[e], got_ended[g]);
        continue;
      end
      bytes = expect_status[e][10:0];
      if (got_len[g] != bytes + (bytes % 2)) mismatches++;
      for (int i = 0; i < bytes; i++) if (got_bytes[g][i] !== expect_bytes[e][i]) mismatches++;
      if (bytes % 2 == 1 && got_bytes[g][bytes] !== 8'h00) mismatches++;
      if (k > 0 && (got_stamp[g] - got_stamp[g - 1]) !=
                   16'(expect_symbol[e] - expect_symbol[e - 1])) stamps_ok = 1'b0;
    end
    check(mismatches == 0, {name, ": frames, bytes and status"});
    check(stamps_ok, {name, ": START stamps follow byte times"});
  endtask

  // ---- counter reads -------------------------------------------------------
  // Stimulus changes on falling edges, away from the sampling edge.
  int read_cycles_max = 0;

  task automatic read_counter(input int index, output logic [31:0] value, output logic error);
    int cycles;
    @(negedge host_clk);
    cnt_sel   = 3'(index);
    cnt_start = 1'b1;
    @(negedge host_clk);
    cnt_start = 1'b0;
    cycles    = 1;
    while (!cnt_done) begin
      @(negedge host_clk);
      cycles++;
    end
    if (!cnt_error && cycles > read_cycles_max) read_cycles_max = cycles;
    value = cnt_data;
    error = cnt_error;
  endtask

  task automatic expect_counter(input int index, input logic [31:0] want, input string name);
    logic [31:0] value;
    logic        error;
    read_counter(index, value, error);
    check(!error && value == want, name);
    if (error || value != want) $display("  counter %0d = %0d error %0d, expected %0d",
                                         index, value, error, want);
  endtask

  // ---- counter reads against a late synchroniser reset ---------------------
  // late_counters is mac_counters as generated by late_sync.sh, so its domain
  // resets can reach u_rx_down and u_tx_down SYNC_LATE after the rest of the
  // module, as a longer route would deliver them. Its counter clocks are
  // exactly 8 ns against the 20 ns host_clk, so every read started at a
  // multiple of 40 ns meets the same clock phases and the done edge of a read
  // without reset marks the done edge of every other.
  localparam real SYNC_LATE = 2.0;

  logic        late_rx_clk = 1'b0, late_tx_clk = 1'b0;
  logic        late_rx_rst = 1'b1, late_tx_rst = 1'b1;
  logic        late_rx_rst_at_sync, late_tx_rst_at_sync;
  logic        late_rx_frame = 1'b0, late_tx_frame = 1'b0;
  logic [2:0]  late_sel = 3'd0;
  logic        late_start = 1'b0, late_busy, late_done, late_error;
  logic [31:0] late_data;

  initial begin
    #0.5;
    forever #4.0 late_rx_clk = !late_rx_clk;
  end
  initial begin
    #2.7;
    forever #4.0 late_tx_clk = !late_tx_clk;
  end

  assign #(SYNC_LATE) late_rx_rst_at_sync = late_rx_rst;
  assign #(SYNC_LATE) late_tx_rst_at_sync = late_tx_rst;

  mac_counters_late_sync late_counters (
    .rx_rst_at_sync(late_rx_rst_at_sync), .tx_rst_at_sync(late_tx_rst_at_sync),
    .rx_clk(late_rx_clk), .rx_rst(late_rx_rst), .rx_frame(late_rx_frame), .rx_length(11'd64),
    .rx_bad(1'b0), .rx_drop(1'b0),
    .tx_clk(late_tx_clk), .tx_rst(late_tx_rst), .tx_frame(late_tx_frame), .tx_length(16'd64),
    .tx_underrun(1'b0),
    .host_clk(host_clk), .host_rst(host_rst), .lost_event(1'b0),
    .cnt_sel(late_sel), .cnt_start(late_start), .cnt_busy(late_busy), .cnt_done(late_done),
    .cnt_error(late_error), .cnt_data(late_data));

  // done edge, the host_clk edge that samples the handshake's done pulse high
  realtime late_done_edge = 0.0;

  always @(posedge host_clk)
    if (late_counters.rx_done === 1'b1 || late_counters.tx_done === 1'b1)
      late_done_edge = $realtime;

  task automatic late_clock_edges(input bit transmit, input int n);
    if (transmit) repeat (n) @(negedge late_tx_clk);
    else          repeat (n) @(negedge late_rx_clk);
  endtask

  // five frames after a domain reset
  task automatic late_count_five(input bit transmit);
    if (transmit) late_tx_rst = 1'b1;
    else          late_rx_rst = 1'b1;
    repeat (4) @(posedge host_clk);
    late_clock_edges(transmit, 1);
    if (transmit) late_tx_rst = 1'b0;
    else          late_rx_rst = 1'b0;
    repeat (6) @(posedge host_clk);

    for (int k = 0; k < 5; k++) begin
      late_clock_edges(transmit, 1);
      if (transmit) late_tx_frame = 1'b1;
      else          late_rx_frame = 1'b1;
      late_clock_edges(transmit, 1);
      late_tx_frame = 1'b0;
      late_rx_frame = 1'b0;
      late_clock_edges(transmit, 4);
    end
    late_clock_edges(transmit, 8);
  endtask

  // RX_FRAMES or TX_FRAMES, with the domain reset asserted reset_after ns
  // after the start, or never when reset_after is negative
  task automatic late_read(input bit transmit, input real reset_after, output realtime start,
                           output logic [31:0] value, output logic error, output int cycles);
    do @(negedge host_clk); while ($time % 40 != 0);
    start      = $realtime;
    late_sel   = transmit ? 3'd4 : 3'd0;
    late_start = 1'b1;
    fork
      if (reset_after >= 0.0) begin
        #(reset_after);
        if (transmit) late_tx_rst = 1'b1;
        else          late_rx_rst = 1'b1;
      end
      begin
        @(negedge host_clk);
        late_start = 1'b0;
        cycles     = 1;
        while (late_done !== 1'b1 && cycles < 40) begin
          @(negedge host_clk);
          cycles++;
        end
        value = late_data;
        error = late_error;
      end
    join
  endtask

  // The reset is swept in steps of 0.1 ns from 3 ns after to 3 ns before the
  // done edge, and in steps of 1 ns from three host cycles after that edge
  // back to the start of the read.
  task automatic late_sweep(input bit transmit, input string side);
    realtime     start, done_at;
    real         lead;
    logic [31:0] value;
    logic        error;
    int          cycles, reads, errors, wholes, bad, longest;
    bit          ended_well;

    late_count_five(transmit);
    late_done_edge = 0.0;
    late_read(transmit, -1.0, start, value, error, cycles);
    done_at = late_done_edge - start;
    check(error === 1'b0 && value === 32'd5 && cycles <= 10 && done_at > 0.0,
          {side, " read of the late-synchroniser copy without reset returns 5"});

    reads   = 0;
    errors  = 0;
    wholes  = 0;
    bad     = 0;
    longest = 0;
    for (int tenths = -600; tenths <= 10 * done_at; tenths += (tenths >= -30 && tenths < 30) ? 1 : 10) begin
      lead = tenths / 10.0;
      late_count_five(transmit);
      late_read(transmit, done_at - lead, start, value, error, cycles);
      reads++;
      ended_well = error === 1'b1 || (error === 1'b0 && value === 32'd5);
      if (cycles > longest) longest = cycles;
      if (error === 1'b1) errors++;
      if (error === 1'b0 && value === 32'd5) wholes++;
      if (!ended_well) bad++;
      if (cycles > 10 || !ended_well)
        $display("  %s reset %.1f ns before the done edge: error %b, value %0d, %0d host cycles, counter held 5",
                 side, lead, error, value, cycles);
    end

    check(bad == 0, {side, " read meeting a late synchroniser reset ends with the error bit or the whole value"});
    check(longest <= 10, {side, " reads meeting a late synchroniser reset complete within 10 host cycles"});
    $display("%s reads against a late synchroniser reset: %0d, %0d with the error bit, %0d with the whole value, longest %0d host cycles",
             side, reads, errors, wholes, longest);
  endtask

  // beside the main sequence
  bit late_finished = 1'b0;

  initial begin
    wait (host_rst === 1'b0);
    late_sweep(1'b0, "receive");
    late_sweep(1'b1, "transmit");
    late_finished = 1'b1;
  end

  // ---- transmit driver -----------------------------------------------------
  localparam int TX_ENTRIES = 8192;

  logic [17:0] tx_queue [TX_ENTRIES];
  int          tx_pause [TX_ENTRIES];
  int          tx_head = 0, tx_tail = 0;

  // the frame buffer as TX FIFO entries, pausing before entry pause_at
  task automatic queue_tx_frame(input int pause_at, input int pause_cycles);
    int words;
    @(negedge core_clk);
    words = (frame_len + 1) / 2;
    for (int w = 0; w < words; w++) begin
      if (w == words - 1)
        tx_queue[tx_tail % TX_ENTRIES] = (frame_len % 2) ? {TX_LAST1, frame[2*w], 8'h00}
                                                        : {TX_LAST2, frame[2*w], frame[2*w+1]};
      else
        tx_queue[tx_tail % TX_ENTRIES] = {TX_DATA, frame[2*w], frame[2*w+1]};
      tx_pause[tx_tail % TX_ENTRIES] = (w == pause_at) ? pause_cycles : 0;
      tx_tail++;
    end
  endtask

  assign tx_valid = (tx_head != tx_tail) && (tx_pause[tx_head % TX_ENTRIES] == 0);
  assign tx_entry = tx_queue[tx_head % TX_ENTRIES];

  always @(posedge core_clk) begin
    if (tx_head != tx_tail && tx_pause[tx_head % TX_ENTRIES] != 0) begin
      tx_pause[tx_head % TX_ENTRIES] <= tx_pause[tx_head % TX_ENTRIES] - 1;
    end else if (tx_valid && tx_ready) begin
      tx_head <= tx_head + 1;
    end
  end

  // ---- transmit monitor ----------------------------------------------------
  // The PHY adds the transmit clock delay, so the pins are sampled 2 ns after
  // each edge of the forwarded clock.
  logic [7:0] sent_bytes [MAX_FRAMES][MAX_BYTES];
  int         sent_len [MAX_FRAMES];
  bit         sent_error [MAX_FRAMES];
  bit         sent_preamble_ok [MAX_FRAMES];
  int         sent_gap [MAX_FRAMES];
  int         sent_count = 0;

  logic       rise_en;
  logic [3:0] rise_nibble;
  bit         tx_active = 1'b0;
  int         tx_index = 0, idle_times = 1000;

  always @(posedge txc) begin
    #2.0;
    rise_en     = tx_ctl;
    rise_nibble = txd;
  end

  always @(negedge txc) begin
    logic       error;
    logic [7:0] data;
    #2.0;
    error = rise_en ^ tx_ctl;
    data  = {txd, rise_nibble};
    if (rise_en) begin
      if (!tx_active) begin
        tx_active                    = 1'b1;
        tx_index                     = 0;
        sent_len[sent_count]         = 0;
        sent_error[sent_count]       = 1'b0;
        sent_preamble_ok[sent_count] = 1'b1;
        sent_gap[sent_count]         = idle_times;
        sent_count++;
      end
      if (error) sent_error[sent_count - 1] = 1'b1;
      if (tx_index < 7 && data != 8'h55)  sent_preamble_ok[sent_count - 1] = 1'b0;
      if (tx_index == 7 && data != 8'hD5) sent_preamble_ok[sent_count - 1] = 1'b0;
      if (tx_index >= 8) begin
        sent_bytes[sent_count - 1][tx_index - 8] = data;
        sent_len[sent_count - 1] = tx_index - 7;
      end
      tx_index++;
      idle_times = 0;
    end else begin
      tx_active = 1'b0;
      idle_times++;
    end
  end

  task automatic wait_tx_idle(input int byte_times);
    int quiet;
    quiet = 0;
    while (quiet < byte_times) begin
      @(posedge tx_clk);
      if (tx_head == tx_tail && !tx_active) quiet++;
      else quiet = 0;
    end
  endtask

  // sent frame s against the frame buffer
  task automatic check_sent(input int s, input string name);
    int mismatches;
    mismatches = 0;
    if (s >= sent_count) mismatches++;
    else begin
      if (sent_len[s] != frame_len || sent_error[s] || !sent_preamble_ok[s]) mismatches++;
      for (int i = 0; i < frame_len; i++) if (sent_bytes[s][i] !== frame[i]) mismatches++;
    end
    check(mismatches == 0, name);
  endtask

  // ---- helpers -------------------------------------------------------------
  task automatic host_cycles(input int n);
    repeat (n) @(posedge host_clk);
  endtask

  logic [31:0] rx_frames_base, rx_bytes_base, value;
  logic        error;

  // ---- test sequence -------------------------------------------------------
  initial begin
    int first_got, first_expect, s, bytes_sum, t0, t1;

    for (int i = 0; i < TX_ENTRIES; i++) tx_pause[i] = 0;

    // reset, then wait for the supervisor to see the receive clock
    host_cycles(5);
    host_rst = 1'b0;
    host_cycles(2);
    tx_rst   = 1'b0;
    core_rst = 1'b0;
    tb_rx_rst = 1'b0;
    check(rx_hold === 1'b1, "supervisor holds the port after host reset");
    wait (rx_hold === 1'b0);
    check($time > 19_000.0 && $time < 22_000.0, "port released after 20 us of clock");
    repeat (20) @(posedge rxc);

    // ---- line rate, minimum gap, sizes ----
    first_got    = got_count;
    first_expect = expect_count;
    for (int k = 0; k < 12; k++) begin
      build_frame(64 + (k % 3), k);
      send_frame(7, -1, 1'b1, 16'h0000, 12);
    end
    build_frame(1522, 20);
    send_frame(7, -1, 1'b1, 16'h0000, 12);
    build_frame(64, 21);
    send_frame(1, -1, 1'b1, 16'h0000, 12);
    wait_symbols_sent();
    repeat (40) @(posedge core_clk);
    compare_frames(first_got, first_expect, 14, "line rate");
    expect_counter(0, 14, "RX_FRAMES after line-rate frames");
    bytes_sum = 4 * 64 + 4 * 65 + 4 * 66 + 1522 + 64;
    expect_counter(1, bytes_sum, "RX_BYTES after line-rate frames");

    // ---- bad FCS, RX_ER, runt, too long ----
    first_got    = got_count;
    first_expect = expect_count;
    build_frame(100, 30);
    frame[50] = frame[50] ^ 8'h01;
    send_frame(7, -1, 1'b1, 16'h8000, 12);
    build_frame(100, 31);
    send_frame(7, 40, 1'b1, 16'h4000, 12);
    build_frame(20, 32);
    send_frame(7, -1, 1'b1, 16'h0000, 12);
    build_frame(2100, 33);
    send_frame(7, -1, 1'b1, 16'h2000, 12);
    build_frame(2047, 34);
    send_frame(7, -1, 1'b1, 16'h0000, 12);
    wait_symbols_sent();
    repeat (40) @(posedge core_clk);
    compare_frames(first_got, first_expect, 5, "errors and lengths");
    expect_counter(2, 2, "RX_FCS_ERRORS counts FCS and RX_ER frames");

    // ---- preamble faults: one bad byte, an empty frame ----
    first_got = got_count;
    build_frame(64, 40);
    for (int i = 0; i < 3; i++) push_symbol(1'b1, 1'b0, 8'h55);
    push_symbol(1'b1, 1'b0, 8'h5A);
    for (int i = 0; i < frame_len; i++) push_symbol(1'b1, 1'b0, frame[i]);
    for (int i = 0; i < 12; i++) push_symbol(1'b0, 1'b0, 8'h00);
    for (int i = 0; i < 7; i++) push_symbol(1'b1, 1'b0, 8'h55);
    push_symbol(1'b1, 1'b0, 8'hD5);
    for (int i = 0; i < 12; i++) push_symbol(1'b0, 1'b0, 8'h00);
    wait_symbols_sent();
    repeat (40) @(posedge core_clk);
    check(got_count == first_got, "bad preamble and empty frame write nothing");

    // ---- idle stamps ----
    t0 = idle_count;
    repeat (2600) @(posedge rxc);
    repeat (10) @(posedge core_clk);
    t1 = idle_count - t0;
    check(t1 >= 9 && t1 <= 11, "an IDLE_STAMP every 256 idle byte times");
    check(idle_bad == 0, "IDLE_STAMP low byte zero and outside frames");
    check(order_bad == 0, "stamps increase in FIFO order");

    // ---- disabled port ----
    read_counter(0, rx_frames_base, error);
    first_got = got_count;
    enable = 1'b0;
    host_cycles(8);
    build_frame(64, 50);
    send_frame(7, -1, 1'b0, 16'h0000, 12);
    wait_symbols_sent();
    repeat (40) @(posedge core_clk);
    check(got_count == first_got, "disabled port writes no frame");
    expect_counter(0, rx_frames_base, "disabled port counts no frame");
    expect_counter(3, 0, "disabled port counts no FIFO drop");
    enable = 1'b1;
    host_cycles(8);

    // ---- admission rule with the core not reading ----
    first_got    = got_count;
    first_expect = expect_count;
    @(negedge core_clk);
    rx_ready = 1'b0;
    for (int k = 0; k < 3; k++) begin
      build_frame(1000, 60 + k);
      send_frame(7, -1, 1'b1, 16'h0000, 12);
    end
    build_frame(1000, 63);
    send_frame(7, -1, 1'b0, 16'h0000, 12);
    wait_symbols_sent();
    repeat (20) @(negedge core_clk);
    rx_ready = 1'b1;
    repeat (3200) @(posedge core_clk);
    compare_frames(first_got, first_expect, 3, "admission");
    check(got_count == first_got + 3, "fourth frame refused below 800 free entries");
    expect_counter(3, 1, "RX_FIFO_DROPS counts the refused frame");

    // ---- receive delay stepping ----
    rx_delay = 7'd10;
    host_cycles(60);
    check(dut.g_rx_pin[0].u_delay.steps == 10 && dut.g_rx_pin[4].u_delay.steps == 10,
          "DELAYF stepped to the register setting");
    rx_delay = 7'd3;
    host_cycles(40);
    check(dut.g_rx_pin[2].u_delay.steps == 3, "DELAYF stepped back down");
    first_got    = got_count;
    first_expect = expect_count;
    build_frame(64, 70);
    send_frame(7, -1, 1'b1, 16'h0000, 12);
    wait_symbols_sent();
    repeat (40) @(posedge core_clk);
    compare_frames(first_got, first_expect, 1, "frame through 75 ps of delay");

    // ---- transmit at minimum gap ----
    s = sent_count;
    build_frame(64, 80);
    queue_tx_frame(-1, 0);
    build_frame(65, 81);
    queue_tx_frame(-1, 0);
    build_frame(1522, 82);
    queue_tx_frame(-1, 0);
    build_frame(64, 83);
    queue_tx_frame(-1, 0);
    wait_tx_idle(40);
    check(sent_count == s + 4, "four frames sent");
    build_frame(64, 80);   check_sent(s,     "64-byte frame on the pins");
    build_frame(65, 81);   check_sent(s + 1, "65-byte frame on the pins");
    build_frame(1522, 82); check_sent(s + 2, "1522-byte frame on the pins");
    build_frame(64, 83);   check_sent(s + 3, "64-byte frame after a long one");
    check(sent_gap[s + 1] == 12 && sent_gap[s + 3] == 12, "minimum gap is 12 byte times");
    expect_counter(4, 4, "TX_FRAMES");
    expect_counter(5, 64 + 65 + 1522 + 64, "TX_BYTES");

    // ---- transmit underrun ----
    s = sent_count;
    build_frame(200, 90);
    queue_tx_frame(60, 400);
    build_frame(64, 91);
    queue_tx_frame(-1, 0);
    wait_tx_idle(60);
    check(sent_count == s + 2 && sent_error[s] && sent_len[s] < 200, "underrun ends the frame with TX_ER");
    build_frame(64, 91);
    check_sent(s + 1, "frame after an underrun is whole");
    expect_counter(6, 1, "TX_UNDERRUNS");
    expect_counter(4, 5, "TX_FRAMES leaves out the underrun frame");

    // ---- transmit reset inside a frame ----
    s = sent_count;
    build_frame(600, 95);
    queue_tx_frame(100, 300);
    build_frame(64, 96);
    queue_tx_frame(-1, 0);
    repeat (100) @(posedge core_clk);
    tx_rst = 1'b1;
    repeat (20) @(posedge core_clk);
    check(tx_ready === 1'b0, "tx_ready low while the transmit domain is in reset");
    read_counter(4, value, error);
    check(error === 1'b1, "transmit counter read in reset completes with error");
    tx_rst = 1'b0;
    wait_tx_idle(200);
    build_frame(64, 96);
    check_sent(sent_count - 1, "frame after a transmit reset is whole");
    check(sent_count - s <= 2, "rest of the interrupted frame is not sent");
    expect_counter(4, 1, "transmit counters restart after their reset");

    // ---- core reset in mid-traffic, both directions ----
    s            = sent_count;
    first_got    = got_count;
    first_expect = expect_count;
    build_frame(1500, 100);
    queue_tx_frame(-1, 0);
    build_frame(1500, 101);
    send_frame(7, -1, 1'b0, 16'h0000, 12);
    wait (sent_count == s + 1);
    repeat (100) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b1;
    tx_head  = tx_tail;
    repeat (10) @(posedge core_clk);
    check(rx_valid === 1'b0 && tx_ready === 1'b0, "no transfer while the core is in reset");
    core_rst = 1'b0;
    @(negedge core_clk);
    while (!tx_ready) @(negedge core_clk);
    build_frame(64, 102);
    queue_tx_frame(-1, 0);
    wait_symbols_sent();
    build_frame(64, 103);
    send_frame(7, -1, 1'b1, 16'h0000, 12);
    wait_symbols_sent();
    wait_tx_idle(60);
    repeat (40) @(posedge core_clk);
    check(sent_error[s] && sent_len[s] < 1500, "core reset ends the frame on the wire with TX_ER");
    build_frame(64, 102);
    check_sent(s + 1, "first transmit frame after a core reset");
    compare_frames(got_count - 1, expect_count - 1, 1, "first receive frame after a core reset");

    // ---- receive reset alone, released inside a frame ----
    first_expect = expect_count;
    build_frame(300, 105);
    send_frame(7, -1, 1'b0, 16'h0000, 12);
    repeat (100) @(posedge rxc);
    tb_rx_rst = 1'b1;
    sym_head  = sym_tail;
    repeat (10) @(posedge core_clk);
    check(rx_valid === 1'b0, "no entry while the receive domain is in reset");
    build_frame(300, 106);
    send_frame(7, -1, 1'b0, 16'h0000, 12);
    repeat (50) @(posedge rxc);
    tb_rx_rst = 1'b0;
    build_frame(64, 107);
    send_frame(7, -1, 1'b1, 16'h0000, 12);
    wait_symbols_sent();
    repeat (40) @(posedge core_clk);
    compare_frames(got_count - 1, first_expect, 1, "frame after a receive reset");
    expect_counter(0, 1, "frame in progress at release is ignored");
    expect_counter(3, 0, "receive reset clears RX_FIFO_DROPS");

    // ---- receive clock lost and restored ----
    read_counter(7, value, error);
    check(!error && value == 0, "LOST_CLOCK zero before any loss");
    build_frame(400, 110);
    send_frame(7, -1, 1'b0, 16'h0000, 12);
    repeat (150) @(posedge rxc);
    rx_clock_on = 1'b0;
    t0 = $time;
    wait (rx_hold === 1'b1);
    t1 = $time;
    check(t1 - t0 < 34 * 20 + 100, "hold within 32 host cycles of the last toggle");
    sym_head = sym_tail;
    repeat (10) @(posedge core_clk);
    check(rx_valid === 1'b0, "no entry while the port is held");
    read_counter(0, value, error);
    check(error === 1'b1, "receive counter read while held completes with error");
    host_cycles(200);
    rx_clock_on = 1'b1;
    t0 = $time;
    wait (rx_hold === 1'b0);
    check($time - t0 > 20_000 && $time - t0 < 20_400, "port rejoins after 20 us of clock");
    expect_counter(7, 1, "LOST_CLOCK counts the loss");
    host_cycles(8);
    expect_counter(0, 0, "receive counters restart after the hold");
    first_expect = expect_count;
    build_frame(64, 111);
    send_frame(7, -1, 1'b1, 16'h0000, 12);
    wait_symbols_sent();
    repeat (40) @(posedge core_clk);
    compare_frames(got_count - 1, first_expect, 1, "first frame after the port rejoins");
    check(!got_ended[got_count - 2], "frame cut by the lost clock has no END");

    // ---- counter read with nothing happening ----
    read_counter(7, value, error);
    check(!error && value == 1, "LOST_CLOCK read twice is stable");
    check(read_cycles_max <= 10, "counter reads complete within 10 host cycles");
    $display("longest counter read %0d host cycles", read_cycles_max);

    wait (late_finished);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
