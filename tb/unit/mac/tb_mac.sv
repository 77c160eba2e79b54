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
  // resets can reach u_rx_down and u_tx_down sync_route ns after the rest of
  // the module, as a longer route would deliver them. Its counter clocks are
  // exactly 8 ns against the 20 ns host_clk, so every read started at a
  // multiple of 40 ns meets the same clock phases and the done edge of a read
  // without reset marks the done edge of every other.
  // 56 ns is the bound that flow/reset_budget.py holds the routed design to
  // (doc/clocks_resets.rst section 3.8); 80 ns lies beyond it.
  localparam int SYNC_ROUTES = 5;

  function automatic real sync_route_of(input int index);
    case (index)
      0:       return 2.0;
      1:       return 20.0;
      2:       return 40.0;
      3:       return 56.0;
      default: return 80.0;
    endcase
  endfunction

  logic        late_rx_clk = 1'b0, late_tx_clk = 1'b0;
  logic        late_rx_rst = 1'b1, late_tx_rst = 1'b1;
  logic        late_rx_rst_at_sync = 1'b1, late_tx_rst_at_sync = 1'b1;
  real         sync_route = 2.0;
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

  // A transport delay, because the route changes between sweeps and an
  // assign with a delay would be inertial.
  always @(late_rx_rst) late_rx_rst_at_sync <= #(sync_route) late_rx_rst;
  always @(late_tx_rst) late_tx_rst_at_sync <= #(sync_route) late_tx_rst;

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
  // after the start when reset is set. The start lies at least the route and
  // 40 ns ahead, so that a negative reset_after can put the reset before it.
  int late_ahead_bad = 0;

  task automatic late_read(input bit transmit, input bit reset, input real reset_after,
                           output realtime start, output logic [31:0] value, output logic error,
                           output int cycles);
    // A read of the byte counter (320) goes first, so that the acknowledge
    // toggle is 1 when the domain reset comes and a toggle cleared by it
    // would read as the acknowledge of the swept read.
    if (reset) begin
      do @(negedge host_clk); while ($time % 40 != 0);
      late_sel   = transmit ? 3'd5 : 3'd1;
      late_start = 1'b1;
      @(negedge host_clk);
      late_start = 1'b0;
      while (late_done !== 1'b1) @(negedge host_clk);
      if (late_data !== 32'd320 || late_error !== 1'b0) late_ahead_bad++;
      repeat (2) @(negedge host_clk);
    end
    start = 40.0 * $ceil(($realtime + sync_route + 40.0) / 40.0);
    fork
      if (reset) begin
        #(start + reset_after - $realtime);
        if (transmit) late_tx_rst = 1'b1;
        else          late_rx_rst = 1'b1;
      end
      begin
        do @(negedge host_clk); while ($realtime < start);
        late_sel   = transmit ? 3'd4 : 3'd0;
        late_start = 1'b1;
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

  // The reset is swept in steps of 0.1 ns within 3 ns of the done edge, both
  // at the counter domain and at the synchroniser, and in steps of 1 ns from
  // three host cycles after that edge back to one host cycle before the
  // synchroniser takes it at the start of the read.
  task automatic late_sweep(input bit transmit, input string side);
    realtime     start, done_at;
    real         lead, first_bad, last_bad;
    logic [31:0] value;
    logic        error;
    int          cycles, reads, errors, wholes, bad, shown, longest, route_tenths;
    bit          ended_well, fine;
    string       name;

    name = $sformatf("%s, synchroniser reset %0.0f ns late", side, sync_route);
    late_count_five(transmit);
    late_done_edge = 0.0;
    late_read(transmit, 1'b0, 0.0, start, value, error, cycles);
    done_at = late_done_edge - start;
    check(error === 1'b0 && value === 32'd5 && cycles <= 10 && done_at > 0.0,
          {name, ": read without reset returns 5"});

    reads        = 0;
    errors       = 0;
    wholes       = 0;
    bad          = 0;
    shown        = 0;
    longest      = 0;
    first_bad    = 0.0;
    last_bad     = 0.0;
    route_tenths = 10 * int'(sync_route);
    for (int tenths = -600; tenths <= 10 * (done_at + sync_route + 20.0); tenths += fine ? 1 : 10) begin
      fine = (tenths >= -30 && tenths < 30) ||
             (tenths >= route_tenths - 30 && tenths < route_tenths + 30);
      lead = tenths / 10.0;
      late_count_five(transmit);
      late_read(transmit, 1'b1, done_at - lead, start, value, error, cycles);
      reads++;
      ended_well = error === 1'b1 || (error === 1'b0 && value === 32'd5);
      if (cycles > longest) longest = cycles;
      if (error === 1'b1) errors++;
      if (error === 1'b0 && value === 32'd5) wholes++;
      if (!ended_well) begin
        if (bad == 0) first_bad = lead;
        last_bad = lead;
        bad++;
      end
      if ((cycles > 10 || !ended_well) && shown < 8) begin
        shown++;
        $display("  %s, reset %.1f ns before the done edge: error %b, value %0d, %0d host cycles, counter held 5",
                 name, lead, error, value, cycles);
      end
    end

    check(bad == 0, {name, ": a read meeting it ends with the error bit or the whole value"});
    check(late_ahead_bad == 0, {name, ": every byte counter read ahead of a swept read returns 320"});
    late_ahead_bad = 0;
    check(longest <= 10, {name, ": reads meeting it complete within 10 host cycles"});
    $display("%s: %0d reads, %0d with the error bit, %0d with the whole value, %0d with neither, longest %0d host cycles",
             name, reads, errors, wholes, bad, longest);
    if (bad > 0)
      $display("  %s: reads with neither from %.1f to %.1f ns before the done edge", name, last_bad, first_bad);
  endtask

  // beside the main sequence
  bit late_finished = 1'b0;

  initial begin
    wait (host_rst === 1'b0);
    for (int route = 0; route < SYNC_ROUTES; route++) begin
      sync_route = sync_route_of(route);
      late_sweep(1'b0, "receive");
      late_sweep(1'b1, "transmit");
    end
    late_finished = 1'b1;
  end

  // ---- core reset against the frame-ready crossing -------------------------
  // sweep_mac is a second port on tx_clk and host_clk with a core clock of its
  // own. The port registers core_rst on core_clk (core_rst_near), so the hold
  // always starts at a core edge and moving the assertion inside a core cycle
  // changes nothing. The core clock is therefore restarted at a new phase of
  // tx_clk while the port is in reset, in SWEEP_PHASES steps over one tx_clk
  // period, and the reset is asserted 0 to 3 core cycles after the edge that
  // counts the frame ready. The hold then falls from 16 ns before to 24 ns
  // after the tx_clk edge at which the count reaches the transmit side.
  localparam int  SWEEP_WORDS  = 16;
  localparam real SWEEP_STEP   = 0.2;
  localparam int  SWEEP_PHASES = 40;
  localparam int  SWEEP_HOLD   = 12;

  logic        sweep_core_clk = 1'b0, sweep_core_run = 1'b0;
  logic        sweep_core_rst = 1'b1, sweep_tx_rst = 1'b1;
  logic [17:0] sweep_tx_entry = '0;
  logic        sweep_tx_valid = 1'b0, sweep_tx_ready;
  logic        sweep_txc, sweep_tx_ctl;
  logic [3:0]  sweep_txd;
  logic [2:0]  sweep_sel = 3'd0;
  logic        sweep_start = 1'b0, sweep_busy, sweep_done, sweep_error;
  logic [31:0] sweep_data;

  // The clock stops low once sweep_core_run falls and restarts half a
  // period after it rises.
  always begin
    wait (sweep_core_run);
    #(CORE_HALF);
    if (sweep_core_run) sweep_core_clk = !sweep_core_clk;
    else                sweep_core_clk = 1'b0;
  end

  rgmii_mac sweep_mac (
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .rgmii_txc(sweep_txc), .rgmii_tx_ctl(sweep_tx_ctl), .rgmii_txd(sweep_txd), .rx_clk_out(),
    .rx_rst(1'b1), .tx_clk(tx_clk), .tx_rst(sweep_tx_rst),
    .core_clk(sweep_core_clk), .core_rst(sweep_core_rst), .host_clk(host_clk), .host_rst(host_rst),
    .rx_delay(7'd0), .enable(1'b0),
    .rx_entry(), .rx_valid(), .rx_ready(1'b1),
    .tx_entry(sweep_tx_entry), .tx_valid(sweep_tx_valid), .tx_ready(sweep_tx_ready),
    .rx_alive(),
    .cnt_sel(sweep_sel), .cnt_start(sweep_start), .cnt_busy(sweep_busy), .cnt_done(sweep_done),
    .cnt_error(sweep_error), .cnt_data(sweep_data), .lost_event(1'b0));

  function automatic logic [7:0] sweep_byte(input int seed, input int i);
    return 8'((seed * 29 + i * 7 + 3) & 8'hFF);
  endfunction

  // ---- sweep probes ----
  // Taken at each tx_clk edge before the edge updates them. Stage 0 is the
  // core reset of the idle port between runs. Stage 1 runs from the frame
  // write to the hold edge, the edge at which fifo_hold takes the hold, stage
  // 2 to the release, stage 3 is a quiet wait and stage 4 the frame written
  // after the release.
  int      sweep_stage = 0;
  int      sweep_idle = 0, sweep_early = 0, sweep_late = 0, sweep_stray = 0, sweep_new = 0;
  bit      sweep_window = 1'b0, sweep_seen_count = 1'b0, sweep_count_next = 1'b0;
  realtime sweep_hold_edge, sweep_count_edge, sweep_early_edge, sweep_new_edge;

  always @(posedge tx_clk) begin
    if (sweep_count_next) sweep_count_edge = $realtime;
    sweep_count_next = sweep_stage == 1 && !sweep_seen_count && sweep_mac.u_tx_fifo.ready_gray != '0;
    if (sweep_count_next) sweep_seen_count = 1'b1;
    if (sweep_stage == 2 && sweep_early == 0 && sweep_mac.tx_fifo_hold && sweep_mac.tx_frame_ready)
      sweep_window = 1'b1;

    if (sweep_mac.tx_frame_start) begin
      if (sweep_stage == 0) begin
        sweep_idle++;
      end else if (sweep_stage == 1) begin
        sweep_early++;
        sweep_early_edge = $realtime;
      end else if (sweep_mac.tx_fifo_hold) begin
        sweep_late++;
      end else if (sweep_stage == 4) begin
        sweep_new++;
        sweep_new_edge = $realtime;
      end else begin
        sweep_stray++;
      end
    end

    if (sweep_stage == 1 && sweep_mac.u_tx_fifo.tx_hold && !sweep_mac.tx_fifo_hold) begin
      sweep_hold_edge = $realtime;
      sweep_stage     = 2;
    end
  end

  // ---- sweep pin monitor ----
  localparam int SWEEP_FRAMES = 8;

  logic       sweep_rise_en;
  logic [3:0] sweep_rise_nibble;
  bit         sweep_active = 1'b0;
  int         sweep_index = 0, sweep_pins = 0;
  realtime    sweep_pin_start [SWEEP_FRAMES];
  bit         sweep_pin_error [SWEEP_FRAMES];
  bit         sweep_pin_preamble_ok [SWEEP_FRAMES];
  int         sweep_pin_len [SWEEP_FRAMES];
  logic [7:0] sweep_pin_bytes [SWEEP_FRAMES][2 * SWEEP_WORDS];

  always @(posedge sweep_txc) begin
    #2.0;
    sweep_rise_en     = sweep_tx_ctl;
    sweep_rise_nibble = sweep_txd;
  end

  always @(negedge sweep_txc) begin
    logic [7:0] data;
    int         f;
    #2.0;
    data = {sweep_txd, sweep_rise_nibble};
    if (sweep_rise_en && (sweep_active || sweep_pins < SWEEP_FRAMES)) begin
      if (!sweep_active) begin
        sweep_pin_start[sweep_pins]       = $realtime;
        sweep_pin_error[sweep_pins]       = 1'b0;
        sweep_pin_preamble_ok[sweep_pins] = 1'b1;
        sweep_pin_len[sweep_pins]         = 0;
        sweep_index                       = 0;
        sweep_pins++;
      end
      sweep_active = 1'b1;
      f = (sweep_pins > 0) ? sweep_pins - 1 : 0;
      if (sweep_rise_en ^ sweep_tx_ctl) sweep_pin_error[f] = 1'b1;
      if (sweep_index < 7 && data != 8'h55)  sweep_pin_preamble_ok[f] = 1'b0;
      if (sweep_index == 7 && data != 8'hD5) sweep_pin_preamble_ok[f] = 1'b0;
      if (sweep_index >= 8 && sweep_index < 8 + 2 * SWEEP_WORDS) begin
        sweep_pin_bytes[f][sweep_index - 8] = data;
        sweep_pin_len[f] = sweep_index - 7;
      end
      if (sweep_index >= 8 + 2 * SWEEP_WORDS) sweep_pin_len[f] = sweep_index - 7;
      sweep_index++;
    end else if (!sweep_rise_en) begin
      sweep_active = 1'b0;
    end
  end

  // ---- sweep drivers ----
  // frame of SWEEP_WORDS entries. The task returns at the falling edge before
  // the core edge that counts the frame ready.
  task automatic sweep_write(input int seed);
    int w;
    w = 0;
    while (w < SWEEP_WORDS) begin
      @(negedge sweep_core_clk);
      sweep_tx_entry = {(w == SWEEP_WORDS - 1) ? TX_LAST2 : TX_DATA,
                        sweep_byte(seed, 2 * w), sweep_byte(seed, 2 * w + 1)};
      sweep_tx_valid = 1'b1;
      if (sweep_tx_ready) w++;
    end
    @(negedge sweep_core_clk);
    sweep_tx_valid = 1'b0;
  endtask

  task automatic sweep_read(input int index, output logic [31:0] value, output logic error);
    int cycles;
    @(negedge host_clk);
    sweep_sel   = 3'(index);
    sweep_start = 1'b1;
    @(negedge host_clk);
    sweep_start = 1'b0;
    cycles      = 1;
    while (sweep_done !== 1'b1 && cycles < 40) begin
      @(negedge host_clk);
      cycles++;
    end
    value = sweep_data;
    error = sweep_error !== 1'b0 || cycles >= 40;
  endtask

  task automatic sweep_wait_quiet(input int edges);
    int quiet;
    quiet = 0;
    while (quiet < edges) begin
      @(posedge tx_clk);
      quiet = sweep_active ? 0 : quiet + 1;
    end
  endtask

  // ---- sweep results ----
  int  sweep_runs = 0, sweep_windows = 0, sweep_started = 0, sweep_at_hold = 0, sweep_quiet = 0;
  int  sweep_late_runs = 0, sweep_pin_bad = 0, sweep_count_bad = 0, sweep_after_bad = 0;
  int  sweep_idle_bad = 0;
  logic [31:0] sweep_underruns_before = '0, sweep_frames_before = '0;
  real sweep_latency_min = 1.0e9, sweep_latency_max = -1.0e9;
  real sweep_offset_min = 1.0e9, sweep_offset_max = -1.0e9;

  // One run, the core clock restarted shift ns after a tx_clk edge and the
  // reset asserted delay core cycles after the edge that counts the frame.
  // The port is taken through a core reset alone between runs, so after the
  // first run that reset meets an idle port that has sent a frame.
  task automatic sweep_run(input real shift, input int delay, input int seed);
    realtime     reset_at;
    real         latency, offset;
    int          idle_pins, before_release;
    bit          pins_ok, count_ok, after_ok;
    logic [31:0] underruns, frames, underruns_added, frames_added;
    logic        underruns_error, frames_error;

    // idle port reset, core clock moved
    sweep_idle     = 0;
    sweep_pins     = 0;
    sweep_stage    = 0;
    sweep_core_rst = 1'b1;
    if (sweep_core_run) repeat (2) @(posedge sweep_core_clk);
    sweep_core_run = 1'b0;
    #(4.0 * CORE_HALF);
    @(posedge tx_clk);
    #(shift);
    sweep_core_run = 1'b1;
    repeat (4) @(posedge sweep_core_clk);
    @(negedge sweep_core_clk);
    sweep_tx_rst   = 1'b0;
    sweep_core_rst = 1'b0;
    while (sweep_tx_ready !== 1'b1 || sweep_mac.tx_fifo_hold !== 1'b0) @(negedge sweep_core_clk);
    sweep_wait_quiet(16);
    idle_pins = sweep_pins;

    // frame, then the core reset
    sweep_early      = 0;
    sweep_late       = 0;
    sweep_stray      = 0;
    sweep_new        = 0;
    sweep_window     = 1'b0;
    sweep_seen_count = 1'b0;
    sweep_pins       = 0;
    sweep_stage      = 1;
    sweep_write(seed);
    repeat (delay) @(negedge sweep_core_clk);
    sweep_core_rst = 1'b1;
    @(posedge sweep_core_clk);
    reset_at = $realtime;
    repeat (SWEEP_HOLD) @(negedge sweep_core_clk);
    sweep_core_rst = 1'b0;

    // release, a quiet wait, then a new frame
    wait (sweep_stage == 2);
    while (sweep_tx_ready !== 1'b1 || sweep_mac.tx_fifo_hold !== 1'b0) @(negedge sweep_core_clk);
    sweep_stage = 3;
    sweep_wait_quiet(40);
    before_release = sweep_pins;
    sweep_stage    = 4;
    sweep_write(seed + 1);
    repeat (2 * SWEEP_WORDS + 40) @(posedge tx_clk);
    sweep_wait_quiet(16);
    sweep_stage = 0;
    sweep_read(6, underruns, underruns_error);
    sweep_read(4, frames, frames_error);

    // pins against the probes. The pin latency comes from the new frame.
    latency = (sweep_new == 1 && sweep_pins == before_release + 1)
              ? sweep_pin_start[before_release] - sweep_new_edge : 0.0;
    if (latency < sweep_latency_min) sweep_latency_min = latency;
    if (latency > sweep_latency_max) sweep_latency_max = latency;

    pins_ok = before_release == sweep_early;
    for (int f = 0; f < before_release && f < SWEEP_FRAMES; f++)
      if (!sweep_pin_error[f] || sweep_pin_start[f] - latency > sweep_hold_edge + 1.0) pins_ok = 1'b0;
    underruns_added        = underruns - sweep_underruns_before;
    frames_added           = frames - sweep_frames_before;
    sweep_underruns_before = underruns;
    sweep_frames_before    = frames;

    count_ok = !underruns_error && underruns_added == 32'(sweep_early) && sweep_early <= 1;
    after_ok = sweep_new == 1 && sweep_stray == 0 && sweep_pins == before_release + 1 &&
               !frames_error && frames_added == 32'd1;
    if (after_ok) begin
      after_ok = !sweep_pin_error[before_release] && sweep_pin_preamble_ok[before_release] &&
                 sweep_pin_len[before_release] == 2 * SWEEP_WORDS;
      for (int i = 0; i < 2 * SWEEP_WORDS; i++)
        if (sweep_pin_bytes[before_release][i] !== sweep_byte(seed + 1, i)) after_ok = 1'b0;
    end

    offset = reset_at - sweep_count_edge;
    if (sweep_seen_count && offset < sweep_offset_min) sweep_offset_min = offset;
    if (sweep_seen_count && offset > sweep_offset_max) sweep_offset_max = offset;

    sweep_runs++;
    if (sweep_idle > 0 || idle_pins > 0) sweep_idle_bad++;
    if (sweep_window) sweep_windows++;
    if (sweep_early > 0) sweep_started++;
    if (sweep_early > 0 && sweep_early_edge == sweep_hold_edge) sweep_at_hold++;
    if (sweep_early == 0 && sweep_late == 0) sweep_quiet++;
    if (sweep_late > 0) sweep_late_runs++;
    if (!pins_ok) sweep_pin_bad++;
    if (!count_ok) sweep_count_bad++;
    if (!after_ok) sweep_after_bad++;

    if (sweep_idle > 0 || idle_pins > 0 || sweep_late > 0 || !pins_ok || !count_ok || !after_ok) begin
      if (sweep_seen_count)
        $display("  shift %.1f ns, reset %0d core cycles after the count, hold %.1f ns after the count reached tx_clk:",
                 shift, delay, offset);
      else
        $display("  shift %.1f ns, reset %0d core cycles after the count, hold before the count reached tx_clk:",
                 shift, delay);
      $display("    idle reset: %0d starts, %0d pin frames", sweep_idle, idle_pins);
      $display("    starts by the hold edge %0d, after it %0d, stray %0d, new %0d; pin frames %0d before the new one, %0d in all",
               sweep_early, sweep_late, sweep_stray, sweep_new, before_release, sweep_pins);
      for (int f = 0; f < sweep_pins && f < SWEEP_FRAMES; f++)
        $display("    pin frame %0d: %0d bytes, TX_ER %0d, started %.1f ns after the hold edge", f,
                 sweep_pin_len[f], sweep_pin_error[f], sweep_pin_start[f] - latency - sweep_hold_edge);
      $display("    TX_UNDERRUNS +%0d error %0d, TX_FRAMES +%0d error %0d, frame_ready high with fifo_hold %0d",
               underruns_added, underruns_error, frames_added, frames_error, sweep_window);
    end
  endtask

  bit sweep_finished = 1'b0;

  initial begin
    int seed;
    wait (host_rst === 1'b0);
    seed = 1;
    for (int delay = 0; delay <= 3; delay++) begin
      for (int step = 0; step < SWEEP_PHASES; step++) begin
        sweep_run(step * SWEEP_STEP, delay, seed);
        seed += 2;
      end
    end
    sweep_core_run = 1'b0;

    check(sweep_idle_bad == 0, "a core reset of an idle port after traffic sends nothing");
    check(sweep_late_runs == 0, "no frame starts after the transmit side takes the core reset");
    check(sweep_pin_bad == 0, "a frame on the pins at a core reset started by the hold edge and ends with TX_ER");
    check(sweep_count_bad == 0, "TX_UNDERRUNS counts a frame started by the hold edge once");
    check(sweep_after_bad == 0, "after a core reset only the new frame is sent, whole");
    check(sweep_latency_max - sweep_latency_min < 0.01 && sweep_latency_min > 0.0,
          "pin latency of a frame start is the same in every run");
    check(sweep_windows > 0, "the sweep meets frame_ready high as fifo_hold rises");
    $display("core reset against the frame-ready crossing: %0d runs, hold %.1f to %.1f ns from the count at tx_clk, %0d with frame_ready high as fifo_hold rose",
             sweep_runs, sweep_offset_min, sweep_offset_max, sweep_windows);
    $display("  %0d with a frame started by the hold edge (%0d at it), %0d with nothing sent, %0d with a start after it, pin latency %.3f ns",
             sweep_started, sweep_at_hold, sweep_quiet, sweep_late_runs, sweep_latency_min);
    sweep_finished = 1'b1;
  end

  // ---- core reset over a late route to the transmit hold -------------------
  // hold_mac is a third port, built from the copies that late_hold.sh makes.
  // Its u_core_at_tx takes core_rst_near hold_route ns late on both edges, as
  // a long route from that register to the transmit side's hold would deliver
  // it. The TX FIFO's own synchronisers take the reset on time, so a frame in
  // flight runs dry before fifo_hold is set. Each route is met at
  // HOLD_PHASES phases of the core clock against tx_clk, moved as in the
  // sweep above, by three resets: one that moves the clock and one at the new
  // phase, both of an idle port that has sent a frame, and one with a long
  // frame on the pins. After each the port must send only the frame that the
  // core offers from the first cycle after the release.
  // Each step of the sweep is a route and a reset length. The first seven
  // hold the core reset 12 core cycles; the last three hold it 6, the
  // shortest core reset of the device (three host cycles, 60 ns,
  // doc/clocks_resets.rst section 3.8), at routes up to 64 ns, inside the
  // routed check's bound of 67.33 ns.
  localparam int  HOLD_ROUTES = 10;
  localparam int  HOLD_PHASES = 8;
  localparam real HOLD_STEP   = 1.0;
  localparam int  HOLD_SHORT  = 64;
  localparam int  HOLD_LONG   = 600;
  localparam int  HOLD_CUT_AT = 100;
  localparam int  HOLD_FRAMES = 4;

  function automatic real hold_route_of(input int index);
    case (index)
      0, 7:    return 0.0;
      1:       return 8.0;
      2:       return 16.0;
      3:       return 24.0;
      4, 8:    return 32.0;
      5:       return 48.0;
      6:       return 80.0;
      default: return 64.0;
    endcase
  endfunction

  function automatic int hold_reset_of(input int index);
    return (index < 7) ? 12 : 6;
  endfunction

  int          hold_reset_cycles = 12;
  logic        hold_core_clk = 1'b0, hold_core_run = 1'b0;
  logic        hold_core_rst = 1'b1, hold_tx_rst = 1'b1, hold_rst_at_tx = 1'b1;
  real         hold_route = 0.0;
  logic [17:0] hold_tx_entry = '0;
  logic        hold_tx_valid = 1'b0, hold_tx_ready;
  logic        hold_txc, hold_tx_ctl;
  logic [3:0]  hold_txd;
  logic [2:0]  hold_sel = 3'd0;
  logic        hold_start = 1'b0, hold_busy, hold_done, hold_error;
  logic [31:0] hold_data;

  always begin
    wait (hold_core_run);
    #(CORE_HALF);
    if (hold_core_run) hold_core_clk = !hold_core_clk;
    else               hold_core_clk = 1'b0;
  end

  rgmii_mac_late_hold hold_mac (
    .core_rst_at_tx(hold_rst_at_tx),
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .rgmii_txc(hold_txc), .rgmii_tx_ctl(hold_tx_ctl), .rgmii_txd(hold_txd), .rx_clk_out(),
    .rx_rst(1'b1), .tx_clk(tx_clk), .tx_rst(hold_tx_rst),
    .core_clk(hold_core_clk), .core_rst(hold_core_rst), .host_clk(host_clk), .host_rst(host_rst),
    .rx_delay(7'd0), .enable(1'b0),
    .rx_entry(), .rx_valid(), .rx_ready(1'b1),
    .tx_entry(hold_tx_entry), .tx_valid(hold_tx_valid), .tx_ready(hold_tx_ready),
    .rx_alive(),
    .cnt_sel(hold_sel), .cnt_start(hold_start), .cnt_busy(hold_busy), .cnt_done(hold_done),
    .cnt_error(hold_error), .cnt_data(hold_data), .lost_event(1'b0));

  // late route, a transport delay
  always @(hold_mac.core_rst_near) hold_rst_at_tx <= #(hold_route) hold_mac.core_rst_near;

  // ---- late route probes ----
  realtime hold_tx_edge = 0.0, hold_reset_at = 0.0, hold_fifo_hold_at = 0.0;
  realtime hold_fifo_free_at = 0.0, hold_ready_at = 0.0;
  real     hold_phase = 0.0;

  always @(posedge tx_clk) hold_tx_edge = $realtime;

  always @(posedge hold_mac.core_rst_near) begin
    hold_reset_at = $realtime;
    hold_phase    = $realtime - hold_tx_edge;
  end

  always @(posedge hold_mac.tx_fifo_hold) hold_fifo_hold_at = $realtime;
  always @(negedge hold_mac.tx_fifo_hold) hold_fifo_free_at = $realtime;
  always @(posedge hold_tx_ready)         hold_ready_at     = $realtime;

  // ---- late route pin monitor ----
  // Frames are counted from zero before each reset. A byte time with TX_ER
  // and without TX_EN is counted apart.
  logic       hold_rise_en;
  logic [3:0] hold_rise_nibble;
  bit         hold_active = 1'b0;
  int         hold_index = 0, hold_pins = 0, hold_pin_stray = 0;
  realtime    hold_pin_start [HOLD_FRAMES];
  bit         hold_pin_preamble_ok [HOLD_FRAMES];
  bit         hold_pin_error_end [HOLD_FRAMES];
  int         hold_pin_errors [HOLD_FRAMES];
  int         hold_pin_len [HOLD_FRAMES];
  logic [7:0] hold_pin_bytes [HOLD_FRAMES][HOLD_LONG];

  always @(posedge hold_txc) begin
    #2.0;
    hold_rise_en     = hold_tx_ctl;
    hold_rise_nibble = hold_txd;
  end

  always @(negedge hold_txc) begin
    logic [7:0] data;
    logic       error;
    int         f;
    #2.0;
    data  = {hold_txd, hold_rise_nibble};
    error = hold_rise_en ^ hold_tx_ctl;
    if (hold_rise_en) begin
      if (!hold_active) begin
        if (hold_pins < HOLD_FRAMES) begin
          hold_pin_start[hold_pins]       = $realtime;
          hold_pin_preamble_ok[hold_pins] = 1'b1;
          hold_pin_errors[hold_pins]      = 0;
          hold_pin_len[hold_pins]         = 0;
        end
        hold_index = 0;
        hold_pins++;
      end
      hold_active = 1'b1;
      f = hold_pins - 1;
      if (f < HOLD_FRAMES) begin
        if (error) hold_pin_errors[f]++;
        hold_pin_error_end[f] = error;
        if (hold_index < 7 && data != 8'h55)  hold_pin_preamble_ok[f] = 1'b0;
        if (hold_index == 7 && data != 8'hD5) hold_pin_preamble_ok[f] = 1'b0;
        if (hold_index >= 8) begin
          if (hold_index < 8 + HOLD_LONG) hold_pin_bytes[f][hold_index - 8] = data;
          hold_pin_len[f] = hold_index - 7;
        end
      end
      hold_index++;
    end else begin
      hold_active = 1'b0;
      if (error) hold_pin_stray++;
    end
  end

  // ---- late route drivers ----
  logic [7:0] hold_frame [2][HOLD_LONG];
  int         hold_len [2];
  bit         hold_abort = 1'b0;

  // slot 0 holds the frame cut by a reset, slot 1 the frame after it
  task automatic hold_build(input int slot, input int n, input int seed);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < n - 4; i++) begin
      hold_frame[slot][i] = 8'((seed * 53 + i * 11 + (i >> 4)) & 8'hFF);
      crc = crc_step(crc, hold_frame[slot][i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) hold_frame[slot][n - 4 + i] = crc[8*i +: 8];
    hold_len[slot] = n;
  endtask

  // The entry stays valid while tx_ready is low, so the first one is taken
  // in the first cycle after a release. hold_abort ends the frame where it
  // is, as the core's own reset would.
  task automatic hold_write(input int slot);
    int w, words;
    words = hold_len[slot] / 2;
    w     = 0;
    while (w < words) begin
      @(negedge hold_core_clk);
      if (hold_abort) break;
      hold_tx_entry = {(w == words - 1) ? TX_LAST2 : TX_DATA,
                       hold_frame[slot][2 * w], hold_frame[slot][2 * w + 1]};
      hold_tx_valid = 1'b1;
      if (hold_tx_ready === 1'b1) w++;
    end
    if (!hold_abort) begin
      @(negedge hold_core_clk);
      hold_tx_valid = 1'b0;
    end
  endtask

  task automatic hold_read(input int index, output logic [31:0] value, output logic error);
    int cycles;
    @(negedge host_clk);
    hold_sel   = 3'(index);
    hold_start = 1'b1;
    @(negedge host_clk);
    hold_start = 1'b0;
    cycles     = 1;
    while (hold_done !== 1'b1 && cycles < 40) begin
      @(negedge host_clk);
      cycles++;
    end
    value = hold_data;
    error = hold_error !== 1'b0 || cycles >= 40;
  endtask

  task automatic hold_wait_quiet(input int edges);
    int quiet;
    quiet = 0;
    while (quiet < edges) begin
      @(posedge tx_clk);
      quiet = hold_active ? 0 : quiet + 1;
    end
  endtask

  // One core reset of hold_reset_cycles core cycles, the clock moved to shift ns
  // after a tx_clk edge when move is set, with the frame of slot 1 offered
  // from the reset on.
  task automatic hold_reset(input bit move, input real shift);
    @(negedge hold_core_clk);
    hold_abort    = 1'b1;
    hold_tx_valid = 1'b0;
    hold_core_rst = 1'b1;
    repeat (2) @(negedge hold_core_clk);
    hold_abort = 1'b0;
    if (move) begin
      hold_core_run = 1'b0;
      #(4.0 * CORE_HALF);
      @(posedge tx_clk);
      #(shift);
      hold_core_run = 1'b1;
    end
    fork
      hold_write(1);
      begin
        repeat (hold_reset_cycles - 2) @(negedge hold_core_clk);
        hold_core_rst = 1'b0;
      end
    join
  endtask

  // ---- late route results ----
  int          hold_resets = 0, hold_route_bad = 0, hold_quiet_bad = 0, hold_idle_count_bad = 0;
  int          hold_cut_bad = 0, hold_after_bad = 0, hold_shown = 0;
  logic [31:0] hold_underruns = '0, hold_frames = '0;
  real         hold_phase_min = 1.0e9, hold_phase_max = -1.0e9;
  real         hold_margin_min = 1.0e9, hold_margin_max = -1.0e9;

  // One reset of the idle port, or of the port sending a long frame when cut
  // is set, then the checks of the pins and counters. The frame after the
  // reset takes seed, the long one seed + 1.
  task automatic hold_step(input bit cut, input bit move, input real shift, input int seed);
    real         phase, lag, margin;
    int          edges;
    bit          route_ok, quiet_ok, count_ok, cut_ok, after_ok;
    logic [31:0] underruns, frames;
    logic        underruns_error, frames_error;
    int          after;

    hold_pins      = 0;
    hold_pin_stray = 0;
    hold_build(1, HOLD_SHORT, seed);
    if (cut) begin
      hold_build(0, HOLD_LONG, seed + 1);
      fork
        hold_write(0);
      join_none
      edges = 0;
      while (!(hold_pins == 1 && hold_index >= 8 + HOLD_CUT_AT) && edges < 1000) begin
        @(posedge tx_clk);
        edges++;
      end
    end
    hold_reset(move, shift);
    hold_wait_quiet(40);
    hold_read(6, underruns, underruns_error);
    hold_read(4, frames, frames_error);

    // the route in effect, the phase met and the core's release against
    // the end of fifo_hold
    lag      = hold_fifo_hold_at - hold_reset_at;
    route_ok = lag >= hold_route && lag <= hold_route + 2.0 * TX_HALF + 0.01;
    phase    = hold_phase;
    margin   = hold_ready_at - hold_fifo_free_at;
    if (phase < hold_phase_min)   hold_phase_min  = phase;
    if (phase > hold_phase_max)   hold_phase_max  = phase;
    if (margin < hold_margin_min) hold_margin_min = margin;
    if (margin > hold_margin_max) hold_margin_max = margin;

    // pins and counters. Nothing may start between the reset and the rise
    // of tx_ready that ends it.
    after    = cut ? 1 : 0;
    quiet_ok = hold_pin_stray == 0 && hold_pins <= after + 1;
    for (int f = 0; f < hold_pins && f < HOLD_FRAMES; f++)
      if (hold_pin_start[f] > hold_reset_at && hold_pin_start[f] < hold_ready_at) quiet_ok = 1'b0;
    underruns = underruns - hold_underruns;
    frames    = frames - hold_frames;
    count_ok  = !underruns_error && underruns == 32'(after);
    cut_ok    = 1'b1;
    if (cut) begin
      cut_ok = count_ok && hold_pins >= 1 && hold_pin_start[0] < hold_reset_at &&
               hold_pin_preamble_ok[0] && hold_pin_errors[0] == 1 && hold_pin_error_end[0] &&
               hold_pin_len[0] > HOLD_CUT_AT && hold_pin_len[0] < HOLD_LONG;
      if (cut_ok)
        for (int i = 0; i < hold_pin_len[0] - 1; i++)
          if (hold_pin_bytes[0][i] !== hold_frame[0][i]) cut_ok = 1'b0;
    end
    after_ok = hold_pins == after + 1 && !frames_error && frames == 32'd1;
    if (after_ok) begin
      after_ok = hold_pin_errors[after] == 0 && hold_pin_preamble_ok[after] &&
                 hold_pin_len[after] == HOLD_SHORT && hold_pin_start[after] > hold_ready_at;
      for (int i = 0; i < HOLD_SHORT; i++)
        if (hold_pin_bytes[after][i] !== hold_frame[1][i]) after_ok = 1'b0;
    end
    hold_underruns = hold_underruns + underruns;
    hold_frames    = hold_frames + frames;

    hold_resets++;
    if (!route_ok)         hold_route_bad++;
    if (!quiet_ok)         hold_quiet_bad++;
    if (!cut && !count_ok) hold_idle_count_bad++;
    if (!cut_ok)           hold_cut_bad++;
    if (!after_ok)         hold_after_bad++;

    if ((!route_ok || !quiet_ok || !count_ok || !cut_ok || !after_ok) && hold_shown < 12) begin
      hold_shown++;
      $display("  route %.0f ns, reset %.2f ns after a tx_clk edge, %s: fifo_hold %.1f ns after core_rst_near, tx_ready %.1f ns after fifo_hold fell",
               hold_route, phase, cut ? "frame in flight" : "idle port", lag, margin);
      $display("    %0d pin frames, %0d byte times with TX_ER alone, TX_UNDERRUNS +%0d error %0d, TX_FRAMES +%0d error %0d",
               hold_pins, hold_pin_stray, underruns, underruns_error, frames, frames_error);
      for (int f = 0; f < hold_pins && f < HOLD_FRAMES; f++)
        $display("    pin frame %0d: %0d bytes, %0d with TX_ER, last with TX_ER %0d, preamble %0d, started %.1f ns after the reset",
                 f, hold_pin_len[f], hold_pin_errors[f], hold_pin_error_end[f],
                 hold_pin_preamble_ok[f], hold_pin_start[f] - hold_reset_at);
    end
  endtask

  bit hold_finished = 1'b0;

  initial begin
    int   seed;
    logic error;
    wait (host_rst === 1'b0);

    // first frame, so that every reset meets a port that has sent one
    hold_core_run = 1'b1;
    repeat (4) @(posedge hold_core_clk);
    @(negedge hold_core_clk);
    hold_tx_rst   = 1'b0;
    hold_core_rst = 1'b0;
    seed = 500;
    hold_build(1, HOLD_SHORT, seed);
    hold_write(1);
    hold_wait_quiet(40);
    hold_read(6, hold_underruns, error);
    hold_read(4, hold_frames, error);
    check(hold_pins == 1 && hold_pin_len[0] == HOLD_SHORT && hold_pin_errors[0] == 0,
          "late route: first frame of the port sent");

    for (int route = 0; route < HOLD_ROUTES; route++) begin
      for (int step = 0; step < HOLD_PHASES; step++) begin
        hold_route        = hold_route_of(route);
        hold_reset_cycles = hold_reset_of(route);
        hold_step(1'b0, 1'b1, step * HOLD_STEP, seed + 2);
        hold_step(1'b0, 1'b0, 0.0, seed + 4);
        hold_step(1'b1, 1'b0, 0.0, seed + 6);
        seed += 8;
      end
    end
    hold_core_run = 1'b0;

    check(hold_route_bad == 0, "late route: fifo_hold rises within one tx_clk period after the route delivers core_rst_near");
    check(hold_quiet_bad == 0, "late route: no frame starts and no TX_ER from a core reset to its release");
    check(hold_idle_count_bad == 0, "late route: TX_UNDERRUNS of an idle port unchanged by a core reset");
    check(hold_cut_bad == 0, "late route: a frame in flight at a core reset ends with TX_ER once and is counted once");
    check(hold_after_bad == 0, "late route: the frame offered from the first cycle after the release is sent whole");
    $display("core reset over a late route: %0d resets, routes 0 to 80 ns with a 12-cycle reset and 0 to 64 ns with a 6-cycle reset, reset %.2f to %.2f ns after a tx_clk edge, tx_ready %.1f to %.1f ns after fifo_hold fell",
             hold_resets, hold_phase_min, hold_phase_max, hold_margin_min, hold_margin_max);
    hold_finished = 1'b1;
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
    wait (sweep_finished);
    wait (hold_finished);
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
