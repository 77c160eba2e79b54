// ===========================================================================
// xbar_tb.sv : self-checking crossbar testbench
// ===========================================================================

module xbar_tb #(
  parameter int CAP = 32
);

  import tie_pkg::*;

  localparam int HOLD       = 8192;
  localparam int DRAIN_IDLE = 20000;
  localparam int GRANT_WAIT = 7 * 420;

  // ---- clock and reset -----------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // ---- device under test ---------------------------------------------------
  logic [7:0][17:0]  entry;
  logic [7:0]        entry_valid;
  logic [7:0]        admit_valid, admit_ok;
  desc_t [7:0]       desc;
  logic [7:0]        desc_valid, desc_ready;
  logic [7:0][15:0]  cfg_quantum;
  logic [7:0][15:0]  eg_data;
  logic [7:0]        eg_sof, eg_eof, eg_odd, eg_err, eg_valid, eg_ready;
  logic [4:0]        stat_addr;
  logic [31:0]       stat_data;

  xbar #(.CAP_PAGES(CAP), .HOLD_CYCLES(HOLD)) dut (
    .clk         (clk),
    .rst         (rst),
    .entry       (entry),
    .entry_valid (entry_valid),
    .admit_valid (admit_valid),
    .admit_ok    (admit_ok),
    .desc        (desc),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .cfg_quantum (cfg_quantum),
    .eg_data     (eg_data),
    .eg_sof      (eg_sof),
    .eg_eof      (eg_eof),
    .eg_odd      (eg_odd),
    .eg_err      (eg_err),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready),
    .stat_addr   (stat_addr),
    .stat_data   (stat_data)
  );

  // Port roles, taken into each frame's record at its START as the core's
  // snapshot does. The crossbar no longer reads them, and every copy must
  // carry its own frame's.
  logic [7:0]        cfg_uplink;

  // ---- frame records -------------------------------------------------------
  typedef struct {
    int       port;
    int       length;
    int       tenant;
    logic [7:0] mask;
    int       reason;
    bit       masked;
    int       cut;
    int       gap;
    int       delay;
    bit       early;
    bit       admitted;
    bit       seen_admit;
    bit       forwarded;
    longint   start_cycle;
    longint   end_cycle;
    longint   desc_cycle;
    longint   out_cycle;
    int       copies_out;
    bit       uplink_in;
    logic [7:0] roles;
    logic [7:0] insert;
  } frame_t;

  frame_t frames [$];
  int     send_queue [8][$];

  longint cycle;
  int     errors;
  string  test_name;

  function automatic byte payload(int serial, int port, int index);
    int mixed;
    case (index)
      0: return byte'(port);
      1: return byte'(serial >> 24);
      2: return byte'(serial >> 16);
      3: return byte'(serial >> 8);
      4: return byte'(serial);
      default: begin
        mixed = serial * 1103515245 + index * 12345 + port * 7919;
        return byte'(mixed >> 11);
      end
    endcase
  endfunction

  function automatic void add_frame(int port, int length, logic [7:0] mask, int tenant,
                                    int reason, int gap, int delay, bit early);
    frame_t f;
    f.port        = port;
    f.length      = length;
    f.tenant      = tenant;
    f.mask        = mask;
    f.reason      = reason;
    f.masked      = 1'b0;
    f.cut         = -1;
    f.gap         = gap;
    f.delay       = delay;
    f.early       = early;
    f.admitted    = 1'b0;
    f.seen_admit  = 1'b0;
    f.forwarded   = 1'b0;
    f.start_cycle = 0;
    f.end_cycle   = 0;
    f.desc_cycle  = 0;
    f.out_cycle   = 0;
    f.copies_out  = 0;
    f.uplink_in   = 1'b0;
    f.roles       = 8'd0;
    f.insert      = 8'd0;
    frames.push_back(f);
    send_queue[port].push_back(frames.size() - 1);
  endfunction

  // A dropped frame whose descriptor still carries its egress mask.
  function automatic void add_masked_drop(int port, int length, logic [7:0] mask, int tenant,
                                          int reason, int gap, int delay, bit early);
    add_frame(port, length, mask, tenant, reason, gap, delay, early);
    frames[frames.size() - 1].masked = 1'b1;
  endfunction

  // A frame cut short by the next START after the given number of bytes.
  function automatic void add_cut_frame(int port, int length, int cut, logic [7:0] mask,
                                        int tenant, int reason, int gap, int delay, bit early);
    add_masked_drop(port, length, mask, tenant, reason, gap, delay, early);
    frames[frames.size() - 1].cut = cut;
  endfunction

  // The buffer stores at most 13 pages of a frame and never forwards an
  // empty, cut-short or longer frame, whatever its descriptor says.
  function automatic bit forwardable(frame_t f);
    return f.length > 0 && f.length <= 13 * 128 && f.cut < 0;
  endfunction

  // Idle bytes that hold a stream of this frame size to the given share of
  // line rate, with 20 bytes of preamble and gap per frame.
  function automatic int gap_for(int length, real share);
    return int'((length + 20) * (1.0 / share - 1.0));
  endfunction

  // ---- receive drivers -----------------------------------------------------
  // Credit is kept in thirds of a byte time: 125 MHz bytes against a
  // 93.75 MHz core clock gives four thirds per cycle.
  typedef enum int {D_IDLE, D_GAP, D_DATA, D_END} drive_t;

  drive_t drive_state [8];
  int     drive_frame [8];
  int     drive_cut [8];
  int     drive_index [8];
  int     drive_credit [8];
  int     drive_wait [8];
  bit     traffic_on;

  // ---- descriptor model ----------------------------------------------------
  bit  hold_descriptors [8];
  int  admit_wait [8][$];
  int  desc_wait [8][$];
  int  expect_copies [8][8][$];
  int  expected [8][8];
  int  delivered [8][8];
  longint delivered_bytes [8][8];
  longint announced_bytes [8][8];
  int  missing [8][8];
  int  cap_seen [8][8];
  int  hold_seen [8][8];
  int  not_admitted [8];
  longint hold_times [8][$];

  // ---- floods --------------------------------------------------------------
  // A flooding port is kept two frames ahead at line rate until its flag
  // is cleared.
  bit          flooding [8];
  logic [7:0]  flood_mask [8];

  task automatic top_up_floods();
    for (int n = 0; n < 8; n++)
      if (flooding[n] && send_queue[n].size() < 2)
        add_frame(n, random_length(), flood_mask[n], 20 + n, 0, 0, $urandom_range(0, 100), 1'b0);
  endtask

  // ---- egress sinks --------------------------------------------------------
  typedef enum int {K_FULL, K_LINE, K_STALL} sink_t;

  sink_t  sink_mode [8];
  int     sink_credit [8];
  int     sink_word [8];
  byte    sink_bytes [8][$];
  logic [31:0] sink_header [8];
  longint window_start, window_end;
  longint window_bytes [8][8];

  // ---- per-cycle model -----------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      entry_valid <= '0;
      desc_valid  <= '0;
      eg_ready    <= '0;
    end else begin
      if (traffic_on) top_up_floods();
      for (int n = 0; n < 8; n++) drive_port(n);
      for (int n = 0; n < 8; n++) descriptor_port(n);
      for (int m = 0; m < 8; m++) begin
        sink_port(m);
        case (sink_mode[m])
          K_FULL:  eg_ready[m] <= 1'b1;
          K_STALL: eg_ready[m] <= 1'b0;
          default: eg_ready[m] <= sink_credit[m] >= 6 || sink_word[m] < 2;
        endcase
      end
      watch_drops();
    end
  end

  task automatic drive_port(int n);
    frame_t f;
    entry_valid[n] <= 1'b0;
    drive_credit[n] += 4;
    case (drive_state[n])
      D_IDLE: begin
        drive_credit[n] = 0;
        if (traffic_on && send_queue[n].size() != 0) begin
          drive_frame[n] = send_queue[n].pop_front();
          drive_wait[n]  = (frames[drive_frame[n]].gap + 8) * 3;
          drive_state[n] = D_GAP;
        end
      end
      D_GAP: begin
        if (drive_credit[n] >= drive_wait[n]) begin
          drive_credit[n] -= drive_wait[n];
          entry[n]       <= {RX_START, 16'(cycle)};
          entry_valid[n] <= 1'b1;
          frames[drive_frame[n]].start_cycle = cycle;
          frames[drive_frame[n]].uplink_in   = cfg_uplink[n];
          frames[drive_frame[n]].roles       = cfg_uplink;
          if (drive_cut[n] >= 0) frames[drive_cut[n]].end_cycle = cycle;
          drive_cut[n] = -1;
          admit_wait[n].push_back(drive_frame[n]);
          drive_index[n] = 0;
          drive_state[n] = (frames[drive_frame[n]].length == 0) ? D_END : D_DATA;
        end
      end
      D_DATA: begin
        f = frames[drive_frame[n]];
        // The next START closes a cut frame, so its descriptor is due from
        // then on.
        if (f.cut >= 0 && drive_index[n] >= f.cut && send_queue[n].size() == 0) begin
          $display("ERROR %s: frame %0d on port %0d is cut but no frame follows", test_name,
                   drive_frame[n], n);
          errors++;
          drive_state[n] = D_END;
        end else if (f.cut >= 0 && drive_index[n] >= f.cut) begin
          drive_cut[n]    = drive_frame[n];
          drive_credit[n] = 0;
          drive_frame[n]  = send_queue[n].pop_front();
          drive_wait[n]   = (frames[drive_frame[n]].gap + 20) * 3;
          drive_state[n]  = D_GAP;
        end else if (drive_credit[n] >= 6) begin
          drive_credit[n] -= 6;
          entry[n] <= {RX_DATA, payload(drive_frame[n], n, drive_index[n]),
                       (drive_index[n] + 1 < f.length)
                         ? payload(drive_frame[n], n, drive_index[n] + 1) : 8'h00};
          entry_valid[n] <= 1'b1;
          drive_index[n] += 2;
          if (drive_index[n] >= f.length) drive_state[n] = D_END;
        end
      end
      D_END: begin
        f = frames[drive_frame[n]];
        entry[n]       <= {RX_END, 5'd0, 11'(f.length)};
        entry_valid[n] <= 1'b1;
        frames[drive_frame[n]].end_cycle = cycle;
        drive_credit[n] = 0;
        if (send_queue[n].size() != 0) begin
          drive_frame[n] = send_queue[n].pop_front();
          drive_wait[n]  = (frames[drive_frame[n]].gap + 20) * 3;
          drive_state[n] = D_GAP;
        end else begin
          drive_state[n] = D_IDLE;
        end
      end
      default: drive_state[n] = D_IDLE;
    endcase
  endtask

  task automatic descriptor_port(int n);
    int     index;
    frame_t f;
    longint due;
    desc_t  d;

    if (admit_valid[n]) begin
      if (admit_wait[n].size() == 0) begin
        $display("ERROR %s: admission bit on port %0d without a START", test_name, n);
        errors++;
      end else begin
        index = admit_wait[n].pop_front();
        frames[index].admitted   = admit_ok[n];
        frames[index].seen_admit = 1'b1;
        if (!admit_ok[n]) not_admitted[n]++;
        desc_wait[n].push_back(index);
      end
    end

    if (desc_valid[n]) begin
      if (desc_ready[n]) begin
        desc_wait[n].delete(0);
        desc_valid[n] <= 1'b0;
      end
      return;
    end
    if (desc_wait[n].size() == 0 || hold_descriptors[n]) return;

    index = desc_wait[n][0];
    f = frames[index];
    if (f.early && f.end_cycle == 0) due = f.start_cycle + f.delay;
    else if (f.end_cycle == 0) return;
    else due = f.end_cycle + f.delay;
    if (cycle < due) return;

    d = '0;
    d.tenant = 7'(f.tenant);
    d.length = 11'(f.length);
    d.reason = f.admitted ? reason_t'(f.reason) : R_BUFFER_FULL;
    if (f.masked || d.reason == R_NONE) d.egress = f.mask;
    d.uplink_in = f.uplink_in;
    d.insert    = f.uplink_in ? 8'd0 : d.egress & f.roles;
    frames[index].insert = d.insert;
    if (d.reason == R_NONE && forwardable(f)) begin
      frames[index].forwarded = 1'b1;
      for (int m = 0; m < 8; m++) begin
        if (f.mask[m]) begin
          expect_copies[n][m].push_back(index);
          expected[n][m]++;
          announced_bytes[n][m] += f.length;
        end
      end
    end
    frames[index].desc_cycle = cycle;
    desc[n]       <= d;
    desc_valid[n] <= 1'b1;
  endtask

  // A line-rate sink spends six thirds of a byte time per data word and 60
  // per frame for preamble and gap, and earns four thirds per cycle.
  task automatic sink_port(int m);
    bit   fire;
    int   serial, port, length;
    logic [31:0] header;

    fire = eg_valid[m] && eg_ready[m];
    if (fire && sink_mode[m] == K_LINE && sink_word[m] >= 2 && !eg_sof[m]) sink_credit[m] -= 6;
    if (fire && sink_mode[m] == K_LINE && eg_eof[m]) sink_credit[m] -= 60;
    if (sink_credit[m] < 12) sink_credit[m] += 4;
    if (!fire) return;

    if (eg_err[m]) begin
      $display("ERROR %s: err flag on egress %0d", test_name, m);
      errors++;
    end
    if (eg_sof[m]) begin
      if (sink_word[m] != 0) begin
        $display("ERROR %s: sof inside a frame on egress %0d", test_name, m);
        errors++;
      end
      sink_word[m] = 0;
      sink_bytes[m].delete();
    end else if (sink_word[m] == 0) begin
      $display("ERROR %s: word before sof on egress %0d", test_name, m);
      errors++;
      return;
    end

    if (sink_word[m] == 0) sink_header[m][31:16] = eg_data[m];
    else if (sink_word[m] == 1) sink_header[m][15:0] = eg_data[m];
    else begin
      sink_bytes[m].push_back(byte'(eg_data[m][15:8]));
      if (!(eg_eof[m] && eg_odd[m])) sink_bytes[m].push_back(byte'(eg_data[m][7:0]));
    end
    sink_word[m]++;

    if (eg_eof[m]) begin
      header = sink_header[m];
      sink_word[m] = 0;
      port   = int'(sink_bytes[m][0]);
      serial = {sink_bytes[m][1], sink_bytes[m][2], sink_bytes[m][3], sink_bytes[m][4]};
      length = sink_bytes[m].size();
      check_frame(m, port, serial, length, header);
    end
  endtask

  task automatic check_frame(int m, int port, int serial, int length, logic [31:0] header);
    frame_t f;
    int     found;

    if (port < 0 || port > 7 || serial < 0 || serial >= frames.size()) begin
      $display("ERROR %s: unknown frame on egress %0d", test_name, m);
      errors++;
      return;
    end
    f = frames[serial];
    if (f.port == port && !f.forwarded) begin
      $display("ERROR %s: frame %0d from port %0d left on egress %0d, its descriptor did not forward it",
               test_name, serial, port, m);
      errors++;
      return;
    end
    if (f.port != port || f.length != length) begin
      $display("ERROR %s: frame %0d on egress %0d has port %0d length %0d", test_name,
               serial, m, port, length);
      errors++;
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (sink_bytes[m][i] != payload(serial, port, i)) begin
        $display("ERROR %s: frame %0d byte %0d corrupted on egress %0d", test_name, serial, i, m);
        errors++;
        break;
      end
    end
    if (header[31:21] != 11'(length) || header[20:14] != 7'(f.tenant) ||
        header[13:11] != 3'(port) || header[10] != f.uplink_in || header[9] != f.insert[m] ||
        header[8:0] != 9'd0) begin
      $display("ERROR %s: frame %0d header %08h on egress %0d", test_name, serial, header, m);
      errors++;
    end

    found = 0;
    while (expect_copies[port][m].size() != 0) begin
      if (expect_copies[port][m][0] == serial) begin
        void'(expect_copies[port][m].pop_front());
        found = 1;
        break;
      end
      void'(expect_copies[port][m].pop_front());
      missing[port][m]++;
    end
    if (!found) begin
      $display("ERROR %s: frame %0d from port %0d on egress %0d out of order or duplicated",
               test_name, serial, port, m);
      errors++;
      return;
    end
    delivered[port][m]++;
    frames[serial].copies_out++;
    frames[serial].out_cycle = cycle;
    delivered_bytes[port][m] += length;
    if (cycle >= window_start && cycle < window_end) window_bytes[port][m] += length;
  endtask

  task automatic watch_drops();
    for (int n = 0; n < 8; n++)
      for (int m = 0; m < 8; m++)
        if (dut.cap_drop[n][m]) cap_seen[n][m]++;
    for (int m = 0; m < 8; m++) begin
      if (hold_pulse(m)) begin
        hold_seen[hold_port(m)][m]++;
        hold_times[m].push_back(cycle);
      end
    end
  endtask

  function automatic bit hold_pulse(int m);
    return dut.hold_drop[m];
  endfunction

  function automatic int hold_port(int m);
    return int'(dut.request_port[m]);
  endfunction

  // ---- test control --------------------------------------------------------
  int passed, failed;
  bit debug;
  string only;

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  task automatic clear_test(string name);
    test_name = name;
    errors    = 0;
    frames.delete();
    traffic_on = 1'b0;
    window_start = 0;
    window_end   = 0;
    for (int n = 0; n < 8; n++) begin
      send_queue[n].delete();
      admit_wait[n].delete();
      desc_wait[n].delete();
      hold_times[n].delete();
      drive_state[n]  = D_IDLE;
      drive_credit[n] = 0;
      drive_cut[n]    = -1;
      hold_descriptors[n] = 1'b0;
      flooding[n]     = 1'b0;
      flood_mask[n]   = 8'd0;
      sink_mode[n]    = K_LINE;
      sink_credit[n]  = 0;
      sink_word[n]    = 0;
      not_admitted[n] = 0;
      cfg_quantum[n]  = 16'd1536;
      cfg_uplink[n]   = 1'b0;
      for (int m = 0; m < 8; m++) begin
        expect_copies[n][m].delete();
        expected[n][m]        = 0;
        delivered[n][m]       = 0;
        delivered_bytes[n][m] = 0;
        announced_bytes[n][m] = 0;
        missing[n][m]         = 0;
        cap_seen[n][m]        = 0;
        hold_seen[n][m]       = 0;
        window_bytes[n][m]    = 0;
      end
    end
  endtask

  task automatic reset_dut();
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
  endtask

  function automatic bit sending();
    for (int n = 0; n < 8; n++)
      if (send_queue[n].size() != 0 || drive_state[n] != D_IDLE || desc_wait[n].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Runs the traffic, then waits until nothing has left an egress port for
  // a while, which covers the hold bound of a stalled port.
  task automatic run_traffic(longint limit);
    longint quiet;
    longint start;
    start = cycle;
    traffic_on = 1'b1;
    while (sending() && cycle - start < limit) @(posedge clk);
    quiet = 0;
    while (quiet < DRAIN_IDLE && cycle - start < limit) begin
      @(posedge clk);
      if (eg_valid != 8'd0 || dut_busy()) quiet = 0;
      else quiet++;
    end
    if (cycle - start >= limit) begin
      $display("ERROR %s: traffic did not finish within %0d cycles", test_name, limit);
      errors++;
    end
  endtask

  function automatic bit dut_busy();
    return dut.g_egress[0].u_egress.waiting != 8'd0 || dut.g_egress[1].u_egress.waiting != 8'd0 ||
           dut.g_egress[2].u_egress.waiting != 8'd0 || dut.g_egress[3].u_egress.waiting != 8'd0 ||
           dut.g_egress[4].u_egress.waiting != 8'd0 || dut.g_egress[5].u_egress.waiting != 8'd0 ||
           dut.g_egress[6].u_egress.waiting != 8'd0 || dut.g_egress[7].u_egress.waiting != 8'd0 ||
           dut.push_valid != '0;
  endfunction

  task automatic read_stat(int address, output int value);
    stat_addr <= 5'(address);
    repeat (3) @(posedge clk);
    #1 value = int'(stat_data);
  endtask

  // Every copy announced by a forwarding descriptor is delivered once or
  // counted once as a drop, and every page returns to its free list.
  task automatic check_accounting();
    int lost, value, sum;
    for (int n = 0; n < 8; n++) begin
      for (int m = 0; m < 8; m++) begin
        lost = missing[n][m] + expect_copies[n][m].size();
        if (lost != cap_seen[n][m] + hold_seen[n][m]) begin
          $display("ERROR %s: pair %0d->%0d lost %0d copies, counted %0d cap and %0d hold",
                   test_name, n, m, lost, cap_seen[n][m], hold_seen[n][m]);
          errors++;
        end
        if (delivered[n][m] + lost != expected[n][m]) begin
          $display("ERROR %s: pair %0d->%0d expected %0d, delivered %0d, lost %0d",
                   test_name, n, m, expected[n][m], delivered[n][m], lost);
          errors++;
        end
      end
    end

    for (int i = 0; i < 8; i++) begin
      read_stat(i, value);
      sum = 0;
      for (int m = 0; m < 8; m++) sum += cap_seen[i][m];
      if (value != sum) begin
        $display("ERROR %s: cap counter of ingress %0d reads %0d, expected %0d", test_name, i, value, sum);
        errors++;
      end
      read_stat(8 + i, value);
      sum = 0;
      for (int n = 0; n < 8; n++) sum += cap_seen[n][i];
      if (value != sum) begin
        $display("ERROR %s: cap counter of egress %0d reads %0d, expected %0d", test_name, i, value, sum);
        errors++;
      end
      read_stat(16 + i, value);
      sum = 0;
      for (int n = 0; n < 8; n++) sum += hold_seen[n][i];
      if (value != sum) begin
        $display("ERROR %s: hold counter of egress %0d reads %0d, expected %0d", test_name, i, value, sum);
        errors++;
      end
    end

    for (int n = 0; n < 8; n++) begin
      if (free_pages(n) != 64) begin
        $display("ERROR %s: ingress %0d holds %0d pages after draining", test_name, n, 64 - free_pages(n));
        errors++;
      end
    end
    for (int f = 0; f < frames.size(); f++) begin
      if (!frames[f].seen_admit) begin
        $display("ERROR %s: frame %0d never received an admission bit", test_name, f);
        errors++;
        break;
      end
    end
  endtask

  function automatic int free_pages(int n);
    case (n)
      0: return int'(dut.g_ingress[0].u_ingress.free_count);
      1: return int'(dut.g_ingress[1].u_ingress.free_count);
      2: return int'(dut.g_ingress[2].u_ingress.free_count);
      3: return int'(dut.g_ingress[3].u_ingress.free_count);
      4: return int'(dut.g_ingress[4].u_ingress.free_count);
      5: return int'(dut.g_ingress[5].u_ingress.free_count);
      6: return int'(dut.g_ingress[6].u_ingress.free_count);
      default: return int'(dut.g_ingress[7].u_ingress.free_count);
    endcase
  endfunction

  task automatic finish_test();
    check_accounting();
    if (debug) begin
      for (int n = 0; n < 8; n++)
        for (int m = 0; m < 8; m++)
          if (expected[n][m] != 0)
            $display("  %0d->%0d expected %0d delivered %0d cap %0d hold %0d", n, m, expected[n][m],
                     delivered[n][m], cap_seen[n][m], hold_seen[n][m]);
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  function automatic int total_lost();
    int sum;
    sum = 0;
    for (int n = 0; n < 8; n++)
      for (int m = 0; m < 8; m++) sum += cap_seen[n][m] + hold_seen[n][m];
    return sum;
  endfunction

  function automatic int total_not_admitted();
    int sum;
    sum = 0;
    for (int n = 0; n < 8; n++) sum += not_admitted[n];
    return sum;
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 3) return 64;
    if (pick < 5) return 1522;
    return int'($urandom_range(64, 1522));
  endfunction

  function automatic logic [7:0] random_mask(int port, bit multicast);
    logic [7:0] mask;
    if (!multicast) begin
      mask = 8'd1 << ((port + $urandom_range(1, 7)) % 8);
    end else begin
      mask = 8'($urandom_range(1, 255));
      mask[port] = 1'b0;
      if ($urandom_range(0, 3) == 0) mask = ~(8'd1 << port);
      if (mask == 8'd0) mask = 8'd1 << ((port + 1) % 8);
    end
    return mask;
  endfunction

  // ---- tests ---------------------------------------------------------------
  task automatic test_unicast_line_rate();
    clear_test("unicast_line_rate");
    reset_dut();
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 120; k++)
        add_frame(n, random_length(), 8'd1 << ((n + 3) % 8), n * 8 + k % 8, 0, 0,
                  $urandom_range(0, 400), $urandom_range(0, 4) == 0);
    run_traffic(2_000_000);
    if (total_lost() != 0 || total_not_admitted() != 0) begin
      $display("ERROR %s: %0d copies lost and %0d frames refused at line rate", test_name,
               total_lost(), total_not_admitted());
      errors++;
    end
    finish_test();
  endtask

  task automatic test_unicast_mixed();
    clear_test("unicast_mixed");
    reset_dut();
    for (int n = 0; n < 8; n++) sink_mode[n] = K_FULL;
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 150; k++)
        add_frame(n, random_length(), random_mask(n, 1'b0), k % 64,
                  ($urandom_range(0, 7) == 0) ? int'(R_POLICED) : 0,
                  int'($urandom_range(0, 600)), $urandom_range(0, 1500), $urandom_range(0, 3) == 0);
    run_traffic(3_000_000);
    finish_test();
  endtask

  task automatic test_multicast_full_rate();
    clear_test("multicast_full_rate");
    reset_dut();
    for (int n = 0; n < 8; n++) cfg_uplink[n] = (n == 7);
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 120; k++)
        add_frame(n, random_length(), random_mask(n, 1'b1), k % 64, 0, 0,
                  $urandom_range(0, 300), $urandom_range(0, 4) == 0);
    run_traffic(4_000_000);
    if (total_lost() == 0) begin
      $display("ERROR %s: overload produced no congestion drop", test_name);
      errors++;
    end
    finish_test();
  endtask

  // Ports 1 to 7 burst to a full egress 0 while tenant Y on port 1 sends at
  // 900 Mb/s to the idle egress 2. No copy to egress 2 may be lost.
  task automatic test_head_of_line(int y_length, string name);
    int burst_sent, length;
    int y_gap;
    clear_test(name);
    reset_dut();
    for (int n = 2; n < 8; n++) begin
      burst_sent = 0;
      while (burst_sent < 8600) begin
        length = random_length();
        add_frame(n, length, 8'h01, 10 + n, 0, 0, $urandom_range(0, 100), 1'b0);
        burst_sent += length;
      end
    end
    burst_sent = 0;
    for (int k = 0; k < 400; k++) begin
      length = (y_length == 0) ? random_length() : y_length;
      y_gap  = gap_for(length, 0.9);
      add_frame(1, length, 8'h04, 5, 0, 0, $urandom_range(0, 100), 1'b0);
      if (burst_sent < 8600 && k % 4 == 3) begin
        add_frame(1, 1522, 8'h01, 11, 0, 0, $urandom_range(0, 100), 1'b0);
        burst_sent += 1522;
      end else begin
        frames[frames.size() - 1].gap = y_gap;
      end
    end
    run_traffic(4_000_000);
    if (missing[1][2] + expect_copies[1][2].size() != 0 || not_admitted[1] != 0) begin
      $display("ERROR %s: tenant Y lost %0d copies (%0d at the cap, %0d at the hold bound) and %0d frames were refused",
               test_name, missing[1][2] + expect_copies[1][2].size(), cap_seen[1][2], hold_seen[1][2],
               not_admitted[1]);
      errors++;
    end
    if (cap_seen[2][0] + cap_seen[3][0] + cap_seen[4][0] == 0) begin
      $display("ERROR %s: egress 0 never filled", test_name);
      errors++;
    end
    finish_test();
  endtask

  // Egress 0 is stopped, so port 1 keeps its whole capped space for it while
  // tenant Y sends largest frames at 900 Mb/s to the idle egress 2.
  task automatic test_head_of_line_held();
    int most_pages;
    clear_test("head_of_line_held");
    reset_dut();
    sink_mode[0] = K_STALL;
    for (int n = 2; n < 8; n++)
      for (int k = 0; k < 6; k++)
        add_frame(n, 1500, 8'h01, 10 + n, 0, 0, 20, 1'b0);
    for (int k = 0; k < 6; k++)
      add_frame(1, 1000, 8'h01, 11, 0, (k == 0) ? 8000 : 0, 20, 1'b0);
    for (int k = 0; k < 150; k++)
      add_frame(1, 1522, 8'h04, 5, 0, gap_for(1522, 0.9), $urandom_range(0, 100), 1'b0);
    traffic_on = 1'b1;
    most_pages = 0;
    while (sending()) begin
      @(posedge clk);
      if (int'(dut.g_ingress[1].u_ingress.voq_pages[0]) > most_pages)
        most_pages = int'(dut.g_ingress[1].u_ingress.voq_pages[0]);
    end
    sink_mode[0] = K_LINE;
    run_traffic(2_000_000);
    if (most_pages != CAP) begin
      $display("ERROR %s: port 1 held at most %0d pages for egress 0, the cap is %0d", test_name,
               most_pages, CAP);
      errors++;
    end
    if (missing[1][2] + expect_copies[1][2].size() != 0 || not_admitted[1] != 0) begin
      $display("ERROR %s: tenant Y lost %0d copies and %0d frames were refused", test_name,
               missing[1][2] + expect_copies[1][2].size(), not_admitted[1]);
      errors++;
    end
    finish_test();
  endtask

  // Tenant A at 0.6 of line rate with six single-frame bursts to one uplink.
  task automatic test_review_r3();
    int length;
    clear_test("review_r3");
    reset_dut();
    cfg_uplink[7] = 1'b1;
    for (int k = 0; k < 600; k++) begin
      length = (k % 3 == 0) ? 64 : int'($urandom_range(64, 600));
      add_frame(0, length, 8'h80, 1, 0, gap_for(length, 0.6), $urandom_range(0, 200), 1'b0);
    end
    for (int n = 1; n < 7; n++) begin
      add_frame(n, 64, 8'h80, 2 + n, 0, 2000, 10, 1'b0);
      add_frame(n, 1522, 8'h80, 2 + n, 0, 0, $urandom_range(0, 50), 1'b0);
    end
    run_traffic(2_000_000);
    if (total_lost() != 0 || total_not_admitted() != 0) begin
      $display("ERROR %s: %0d copies lost and %0d frames refused", test_name,
               total_lost(), total_not_admitted());
      errors++;
    end
    finish_test();
  endtask

  // Four ports overload egress 4 with quanta in the ratio 1:2:3:4.
  task automatic test_dwrr_shares();
    longint total;
    real    share, want;
    int     quanta [4];
    quanta = '{500, 1000, 1500, 2000};
    clear_test("dwrr_shares");
    reset_dut();
    for (int n = 0; n < 4; n++) cfg_quantum[n] = 16'(quanta[n]);
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 500; k++)
        add_frame(n, int'($urandom_range(64, 1522)), 8'h10, n, 0, 0, $urandom_range(0, 100), 1'b0);
    window_start = cycle + 40000;
    window_end   = cycle + 260000;
    run_traffic(3_000_000);
    total = 0;
    for (int n = 0; n < 4; n++) total += window_bytes[n][4];
    for (int n = 0; n < 4; n++) begin
      share = real'(window_bytes[n][4]) / real'(total);
      want  = real'(quanta[n]) / 5000.0;
      $display("  ingress %0d quantum %0d share %0.3f", n, quanta[n], share);
      if (share < want - 0.03 || share > want + 0.03) begin
        $display("ERROR %s: ingress %0d share %0.3f, expected %0.3f", test_name, n, share, want);
        errors++;
      end
    end
    finish_test();
  endtask

  // Egress 5 stops with its queue full for less than the hold bound.
  task automatic test_held_and_released();
    bit    blocked;
    clear_test("held_and_released");
    reset_dut();
    sink_mode[5] = K_STALL;
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 5; k++)
        add_frame(n, 1400, 8'h20, n, 0, 0, 20, 1'b0);
    traffic_on = 1'b1;
    blocked = 1'b0;
    repeat (9000) begin
      @(posedge clk);
      if (dut.g_egress[5].u_egress.hold_timer != 0) blocked = 1'b1;
    end
    sink_mode[5] = K_LINE;
    run_traffic(1_000_000);
    if (!blocked) begin
      $display("ERROR %s: egress queue 5 never filled", test_name);
      errors++;
    end
    if (total_lost() != 0 || total_not_admitted() != 0) begin
      $display("ERROR %s: %0d copies lost and %0d frames refused", test_name,
               total_lost(), total_not_admitted());
      errors++;
    end
    finish_test();
  endtask

  // Egress 6 stops for several hold bounds. Its waiting copies are dropped
  // one per bound, and traffic from port 2 to egress 3 is untouched.
  task automatic test_hold_bound();
    longint blocked_since, gap, start;
    clear_test("hold_bound");
    reset_dut();
    sink_mode[6] = K_STALL;
    for (int n = 4; n < 6; n++)
      for (int k = 0; k < 12; k++)
        add_frame(n, 1522, 8'h40, n, 0, 0, 20, 1'b0);
    for (int k = 0; k < 300; k++) begin
      add_frame(2, 1000, 8'h40, 3, 0, 0, 20, 1'b0);
      add_frame(2, int'($urandom_range(64, 1522)), 8'h08, 4, 0, 0, 20, 1'b0);
    end
    traffic_on = 1'b1;
    blocked_since = 0;
    start = cycle;
    while (hold_times[6].size() < 6 && cycle - start < 10 * HOLD + 40000) begin
      @(posedge clk);
      if (blocked_since == 0 && dut.g_egress[6].u_egress.hold_timer != 0) blocked_since = cycle;
    end
    sink_mode[6] = K_LINE;
    run_traffic(2_000_000);
    if (hold_times[6].size() < 6) begin
      $display("ERROR %s: %0d hold drops while stalled", test_name, hold_times[6].size());
      errors++;
    end else begin
      gap = hold_times[6][0] - blocked_since;
      if (gap < HOLD - 2 || gap > HOLD + GRANT_WAIT) begin
        $display("ERROR %s: first hold drop %0d cycles after the queue filled", test_name, gap);
        errors++;
      end
      for (int i = 1; i < 6; i++) begin
        gap = hold_times[6][i] - hold_times[6][i - 1];
        if (gap < HOLD || gap > HOLD + GRANT_WAIT) begin
          $display("ERROR %s: hold drops %0d cycles apart", test_name, gap);
          errors++;
        end
      end
    end
    if (missing[2][3] + expect_copies[2][3].size() != 0 || not_admitted[2] != 0) begin
      $display("ERROR %s: traffic to egress 3 lost %0d copies, %0d frames refused", test_name,
               missing[2][3] + expect_copies[2][3].size(), not_admitted[2]);
      errors++;
    end
    finish_test();
  endtask

  // Seven ports send smallest frames to egress 0. While its queue fills, the
  // crossbar path alone sets the rate of transfers into it.
  task automatic test_egress_throughput();
    longint start, transfers, copies;
    real    per_transfer, per_copy;
    clear_test("egress_throughput");
    reset_dut();
    sink_mode[0] = K_FULL;
    for (int n = 1; n < 8; n++)
      for (int k = 0; k < 300; k++)
        add_frame(n, 64, 8'h01, n, 0, 0, 10, 1'b0);
    traffic_on = 1'b1;
    repeat (2000) @(posedge clk);
    start     = cycle;
    transfers = 0;
    window_start = cycle;
    window_end   = cycle + 5000;
    repeat (5000) begin
      @(posedge clk);
      if (dut.g_egress[0].in_last) transfers++;
    end
    run_traffic(1_000_000);
    copies = 0;
    for (int n = 1; n < 8; n++) copies += window_bytes[n][0] / 64;
    per_transfer = 5000.0 / real'(transfers);
    per_copy     = 5000.0 / real'(copies);
    $display("  smallest copy: %0.1f cycles per transfer, %0.1f cycles per copy leaving the queue",
             per_transfer, per_copy);
    if (per_transfer > 34.0) begin
      $display("ERROR %s: transfers slower than the egress stream", test_name);
      errors++;
    end
    finish_test();
  endtask

  // ---- page probe ----------------------------------------------------------
  // Descriptors are held back, so every admitted 64-byte frame keeps its one
  // page. A buffer with all its pages free admits exactly PAGES -
  // ADMIT_PAGES + 1 frames in a row and refuses the next one.
  localparam int PAGES       = 64;
  localparam int ADMIT_PAGES = 13;

  task automatic probe_pages();
    int     first [8];
    int     admitted, refused;
    longint start;

    for (int n = 0; n < 8; n++) begin
      hold_descriptors[n] = 1'b1;
      first[n] = frames.size();
      for (int k = 0; k < PAGES - ADMIT_PAGES + 2; k++)
        add_masked_drop(n, 64, ~(8'd1 << n), 127, int'(R_POLICED), 0, 0, 1'b0);
    end

    traffic_on = 1'b1;
    start = cycle;
    while (cycle - start < 100000 && !probe_seen(first)) @(posedge clk);

    for (int n = 0; n < 8; n++) begin
      admitted = 0;
      refused  = 0;
      for (int k = 0; k < PAGES - ADMIT_PAGES + 2; k++) begin
        if (!frames[first[n] + k].seen_admit) continue;
        if (frames[first[n] + k].admitted && refused == 0) admitted++;
        else refused++;
      end
      if (admitted != PAGES - ADMIT_PAGES + 1 || refused != 1) begin
        $display("ERROR %s: page probe on ingress %0d admitted %0d frames and refused %0d, expected %0d and 1",
                 test_name, n, admitted, refused, PAGES - ADMIT_PAGES + 1);
        errors++;
      end
      hold_descriptors[n] = 1'b0;
    end
    run_traffic(500_000);
  endtask

  function automatic bit probe_seen(int first [8]);
    for (int n = 0; n < 8; n++)
      if (!frames[first[n] + PAGES - ADMIT_PAGES + 1].seen_admit) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit no_loss_or_refusal();
    if (total_lost() == 0 && total_not_admitted() == 0) return 1'b1;
    $display("ERROR %s: %0d copies lost and %0d frames refused", test_name, total_lost(),
             total_not_admitted());
    return 1'b0;
  endfunction

  // Every second frame is dropped with a reason other than NONE but keeps a
  // nonzero egress mask. Forwarded frames go to one egress each, so no
  // egress is overloaded.
  task automatic test_drop_reason_mask();
    clear_test("drop_reason_mask");
    reset_dut();
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 160; k++) begin
        if (k % 2 == 0)
          add_frame(n, random_length(), 8'd1 << ((n + 3) % 8), n * 8 + k % 8, 0, 0,
                    $urandom_range(0, 400), $urandom_range(0, 4) == 0);
        else
          add_masked_drop(n, random_length(), 8'($urandom_range(1, 255)), n * 8 + k % 8,
                          int'($urandom_range(1, 15)), 0, $urandom_range(0, 400),
                          $urandom_range(0, 4) == 0);
      end
    run_traffic(3_000_000);
    if (!no_loss_or_refusal()) errors++;
    probe_pages();
    finish_test();
  endtask

  // Frames over 13 pages are cut at 1,664 bytes and never forwarded, with
  // descriptors of reason NONE or OVERSIZE that carry an egress mask. The
  // boundary lengths 1,663 and 1,664 are forwarded.
  task automatic test_oversize_frames();
    int boundary [6];
    int length, reason;
    logic [7:0] mask;
    boundary = '{1663, 1664, 1665, 1666, 1793, 2047};
    clear_test("oversize_frames");
    reset_dut();
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 180; k++) begin
        mask = 8'd1 << ((n + 3) % 8);
        case (k % 3)
          0:       length = random_length();
          1:       length = boundary[$urandom_range(0, 5)];
          default: length = int'($urandom_range(1665, 2047));
        endcase
        reason = (length > 1664 && $urandom_range(0, 1) == 0) ? int'(R_OVERSIZE) : 0;
        if (reason != 0) mask = 8'($urandom_range(1, 255));
        add_masked_drop(n, length, mask, n * 8 + k % 8, reason, 0, $urandom_range(0, 400),
                        $urandom_range(0, 4) == 0);
      end
    run_traffic(3_000_000);
    if (!no_loss_or_refusal()) errors++;
    probe_pages();
    finish_test();
  endtask

  // Every second frame is cut short by the next START, at page and word
  // boundaries and beyond 1,664 bytes, and some frames are empty. Their
  // descriptors carry NONE, STALLED, PORT_DOWN or RUNT with an egress mask.
  task automatic test_cut_short_frames();
    int cuts [16];
    int reasons [4];
    int cut, length;
    cuts    = '{0, 2, 4, 6, 62, 64, 66, 126, 128, 130, 1022, 1024, 1026, 1664, 1666, 2046};
    reasons = '{0, int'(R_STALLED), int'(R_PORT_DOWN), int'(R_RUNT)};
    clear_test("cut_short_frames");
    reset_dut();
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 180; k++) begin
        if (k % 2 == 0) begin
          add_frame(n, random_length(), 8'd1 << ((n + 3) % 8), n * 8 + k % 8, 0, 0,
                    $urandom_range(0, 400), $urandom_range(0, 4) == 0);
        end else if (k % 18 == 17) begin
          add_masked_drop(n, 0, 8'($urandom_range(1, 255)), n * 8 + k % 8, 0, 0,
                          $urandom_range(0, 400), 1'b0);
        end else begin
          cut    = (k % 4 == 1) ? cuts[$urandom_range(0, 15)] : 2 * int'($urandom_range(0, 1000));
          length = cut + int'($urandom_range(2, 600));
          if (length > 2047) length = 2047;
          add_cut_frame(n, length, cut, 8'($urandom_range(1, 255)), n * 8 + k % 8,
                        reasons[$urandom_range(0, 3)], 0, $urandom_range(0, 400),
                        $urandom_range(0, 4) == 0);
        end
      end
      add_frame(n, 64, 8'd1 << ((n + 3) % 8), n * 8, 0, 0, 20, 1'b0);
    end
    run_traffic(3_000_000);
    if (!no_loss_or_refusal()) errors++;
    probe_pages();
    finish_test();
  endtask

  // Seven ports fill the stopped egress 5 with copies whose queue words add
  // up to the queue's 6,144 words plus an offset. Words that were read ahead
  // towards the stopped sink count as free, so for one offset the queue
  // reaches exactly zero free words and for the next the last copy needs one
  // word more than is free. The offsets cover up to six words read ahead.
  localparam int QUEUE_WORDS = 6144;

  task automatic test_egress_queue_exact();
    int senders [7];
    int total, copies, base, words, length;
    senders = '{0, 1, 2, 3, 4, 6, 7};
    clear_test("egress_queue_exact");
    reset_dut();
    for (int offset = 0; offset < 8; offset++) begin
      total  = QUEUE_WORDS + offset;
      copies = 24 + int'($urandom_range(0, 4));
      base   = total / copies;
      for (int i = 0; i < copies; i++) begin
        words  = base + ((i < total % copies) ? 1 : 0);
        length = int'($urandom_range(4 * (words - 2) + 1, 4 * (words - 1)));
        add_frame(senders[i % 7], length, 8'h20, 40 + offset, 0, 0, $urandom_range(0, 100), 1'b0);
      end
      sink_mode[5] = K_STALL;
      traffic_on = 1'b1;
      while (sending()) @(posedge clk);
      repeat (8000) @(posedge clk);
      sink_mode[5] = K_FULL;
      run_traffic(1_000_000);
    end
    if (!no_loss_or_refusal()) errors++;
    finish_test();
  endtask

  // Ports 2 to 4 congest egress 0 and ports 5 to 7 congest egress 3. Port 1
  // has the smallest quantum and keeps copies waiting for both, while tenant
  // Y on port 1 sends 1,522-byte frames at 900 Mb/s to the idle egress 2.
  localparam int TENANT_Y = 5;

  task automatic test_r19_two_congested();
    longint port1_bytes, sent;
    int     first_y, last_y, refused_y, length;
    int     outstanding [2];
    int     fewest [2];
    int     most [2];
    int     congested [2];
    clear_test("r19_two_congested");
    reset_dut();
    cfg_quantum[1] = 16'd100;

    port1_bytes = 20000;
    for (int j = 0; j < 10; j++) begin
      add_frame(1, 1024, (j % 2 == 0) ? 8'h01 : 8'h08, 11, 0, (j == 0) ? 20000 : 0,
                $urandom_range(0, 100), 1'b0);
      port1_bytes += 1044;
    end
    first_y = frames.size();
    for (int k = 0; k < 200; k++) begin
      add_frame(1, 1522, 8'h04, TENANT_Y, 0, 61, $urandom_range(0, 100), 1'b0);
      port1_bytes += 1603;
      last_y = frames.size() - 1;
      if (k % 10 == 9) begin
        add_frame(1, 1024, ((k / 10) % 2 == 0) ? 8'h01 : 8'h08, 11, 0, 61,
                  $urandom_range(0, 100), 1'b0);
        port1_bytes += 1105;
      end
    end

    for (int n = 2; n < 8; n++) begin
      sent = 0;
      while (sent < port1_bytes + 20000) begin
        length = random_length();
        add_frame(n, length, (n < 5) ? 8'h01 : 8'h08, 10 + n, 0, 0, $urandom_range(0, 100), 1'b0);
        sent += length + 20;
      end
    end

    fewest = '{1000, 1000};
    most   = '{0, 0};
    traffic_on = 1'b1;
    while (sending()) begin
      @(posedge clk);
      if (frames[first_y + 5].start_cycle != 0 && frames[last_y].start_cycle == 0) begin
        outstanding[0] = expected[1][0] - delivered[1][0] - cap_seen[1][0] - hold_seen[1][0];
        outstanding[1] = expected[1][3] - delivered[1][3] - cap_seen[1][3] - hold_seen[1][3];
        for (int i = 0; i < 2; i++) begin
          if (outstanding[i] < fewest[i]) fewest[i] = outstanding[i];
          if (outstanding[i] > most[i]) most[i] = outstanding[i];
        end
      end
    end
    run_traffic(2_000_000);

    refused_y = 0;
    for (int i = first_y; i <= last_y; i++)
      if (frames[i].port == 1 && frames[i].tenant == TENANT_Y && !frames[i].admitted) refused_y++;
    $display("  port 1 copies waiting for egress 0: %0d to %0d, for egress 3: %0d to %0d",
             fewest[0], most[0], fewest[1], most[1]);
    if (refused_y + missing[1][2] + expect_copies[1][2].size() != 0) begin
      $display("ERROR %s: tenant Y had %0d frames refused and lost %0d copies", test_name,
               refused_y, missing[1][2] + expect_copies[1][2].size());
      errors++;
    end
    if (fewest[0] < 1 || fewest[1] < 1) begin
      $display("ERROR %s: port 1 did not keep copies waiting for both congested egress ports",
               test_name);
      errors++;
    end
    congested = '{0, 0};
    for (int n = 2; n < 8; n++)
      congested[n / 5] += not_admitted[n] + cap_seen[n][0] + cap_seen[n][3];
    if (congested[0] == 0 || congested[1] == 0) begin
      $display("ERROR %s: egress 0 or egress 3 never congested", test_name);
      errors++;
    end
    finish_test();
  endtask

  // Each port alternates a 1,522-byte broadcast, a dropped 1,522-byte frame
  // and eight 64-byte frames. The broadcast keeps the reader busy, so the
  // dropped frame waits to be freed and runs of small frames are refused.
  // Their descriptor delays are swept, so the descriptor of one refused
  // frame is often taken in the cycle in which the next frame is refused.
  task automatic test_refused_back_to_back();
    clear_test("refused_back_to_back");
    reset_dut();
    for (int n = 0; n < 8; n++) sink_mode[n] = K_FULL;
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 150; k++) begin
        add_frame(n, 1522, ~(8'd1 << n), n * 8, 0, 0, $urandom_range(0, 30), 1'b0);
        add_masked_drop(n, 1522, ~(8'd1 << n), n * 8 + 1, int'(R_POLICED), 0,
                        $urandom_range(0, 30), 1'b0);
        for (int j = 0; j < 8; j++)
          add_frame(n, 64, 8'd1 << ((n + 3) % 8), n * 8 + 2, 0, 0, (k + 3 * j + n) % 24, 1'b0);
      end
    run_traffic(4_000_000);
    $display("  %0d frames refused, %0d copies dropped", total_not_admitted(), total_lost());
    if (total_not_admitted() == 0) begin
      $display("ERROR %s: no frame was refused", test_name);
      errors++;
    end
    finish_test();
  endtask

  // ---- the reserve above the cap ---------------------------------------------
  // Ports 2 to 4 flood egress 0 with a quantum far above port 1's, so port
  // 1's copies for egress 0 wait until the flood stops and keep its cap
  // full. Pages are counted as 128-byte units of stored length.
  localparam int FLOOD_QUANTUM = 65535;
  localparam int CAP_HELD      = 32;

  task automatic flood_to(int low, int high, logic [7:0] mask, bit on);
    for (int n = low; n <= high; n++) begin
      cfg_quantum[n] = 16'(FLOOD_QUANTUM);
      flood_mask[n]  = mask;
      flooding[n]    = on;
    end
  endtask

  // Waits until every frame queued on the port has been sent and its
  // descriptor taken, and then for the frames dropped to be freed.
  task automatic settle_port(int n, longint limit);
    longint start;
    start = cycle;
    while ((send_queue[n].size() != 0 || drive_state[n] != D_IDLE || desc_wait[n].size() != 0)
           && cycle - start < limit) @(posedge clk);
    if (cycle - start >= limit) begin
      $display("ERROR %s: port %0d did not finish its frames within %0d cycles", test_name, n, limit);
      errors++;
    end
    repeat (400) @(posedge clk);
  endtask

  task automatic wait_delivered(int index, longint limit, string what);
    longint start;
    start = cycle;
    while (frames[index].copies_out == 0 && cycle - start < limit) @(posedge clk);
    if (frames[index].copies_out == 0) begin
      $display("ERROR %s: %s (frame %0d) not delivered within %0d cycles", test_name, what, index,
               limit);
      errors++;
    end
  endtask

  // With the port's descriptors held back, 64-byte frames take one page
  // each, so a buffer with F free pages admits F - 12 of them and refuses
  // the next.
  task automatic probe_free(int n, int pages, string when);
    int     first, count, admitted, refused;
    longint start;
    settle_port(n, 400000);
    hold_descriptors[n] = 1'b1;
    count = (pages >= ADMIT_PAGES) ? pages - ADMIT_PAGES + 2 : 1;
    first = frames.size();
    for (int k = 0; k < count; k++)
      add_masked_drop(n, 64, 8'd1 << ((n + 1) % 8), 126, int'(R_POLICED), 0, 0, 1'b0);
    start = cycle;
    while (!frames[first + count - 1].seen_admit && cycle - start < 100000) @(posedge clk);
    admitted = 0;
    refused  = 0;
    for (int k = 0; k < count; k++) begin
      if (!frames[first + k].seen_admit) continue;
      if (frames[first + k].admitted && refused == 0) admitted++;
      else refused++;
    end
    $display("  %s: port %0d admitted %0d probe frames and refused %0d", when, n, admitted, refused);
    if (admitted != count - 1 || refused != 1) begin
      $display("ERROR %s: %s, port %0d admitted %0d probe frames and refused %0d, expected %0d and 1 for %0d free pages",
               test_name, when, n, admitted, refused, count - 1, pages);
      errors++;
    end
    hold_descriptors[n] = 1'b0;
    settle_port(n, 400000);
  endtask

  // Every forwarded copy from the port that never left must show in the
  // port's own cap drop counter.
  task automatic expect_port_drops(int n);
    int lost, value;
    lost = 0;
    for (int f = 0; f < frames.size(); f++)
      if (frames[f].port == n && frames[f].forwarded)
        lost += $countones(frames[f].mask) - frames[f].copies_out;
    read_stat(n, value);
    $display("  port %0d: CAP_DROPS_IN %0d, forwarded copies that never left %0d", n, value, lost);
    expect_count($sformatf("CAP_DROPS_IN of port %0d against its copies that never left", n),
                 value, lost);
  endtask

  task automatic expect_count(string what, int seen, int wanted);
    if (seen != wanted) begin
      $display("ERROR %s: %s is %0d, expected %0d", test_name, what, seen, wanted);
      errors++;
    end
  endtask

  // Egress 0 and egress 3 are congested. Port 1 fills its cap with copies
  // for egress 0, then egress 3, holding nothing of port 1, takes the
  // reserve, and tenant Y's copies to the idle egress 2 are dropped until
  // egress 3 accepts its copies.
  task automatic test_reserve_congested();
    int first_zero, reserve_large, reserve_small, reserve_over, first_y, second_y;
    clear_test("reserve_congested");
    reset_dut();
    cfg_quantum[1] = 16'd100;
    flood_to(2, 4, 8'h01, 1'b1);
    flood_to(5, 7, 8'h08, 1'b1);

    // four 8-page copies fill the cap, the fifth is dropped
    first_zero = frames.size();
    for (int k = 0; k < 5; k++)
      add_frame(1, 1024, 8'h01, 11, 0, (k == 0) ? 30000 : 0, 20, 1'b0);

    // 12 and 1 pages bring egress 3 to 13 and the buffer to 45
    reserve_large = frames.size();
    add_frame(1, 1522, 8'h08, 12, 0, 0, 20, 1'b0);
    reserve_small = frames.size();
    add_frame(1, 64, 8'h08, 12, 0, 0, 20, 1'b0);
    reserve_over = frames.size();
    add_frame(1, 64, 8'h08, 12, 0, 0, 20, 1'b0);

    first_y = frames.size();
    for (int k = 0; k < 10; k++)
      add_frame(1, 1522, 8'h04, TENANT_Y, 0, gap_for(1522, 0.9), 20, 1'b0);

    traffic_on = 1'b1;
    settle_port(1, 400000);
    expect_count("copies from port 1 dropped at the cap for egress 0", cap_seen[1][0], 1);
    expect_count("copies from port 1 dropped at the cap for egress 3", cap_seen[1][3], 1);
    expect_count("copies of tenant Y dropped at the cap while egress 3 holds the reserve",
                 cap_seen[1][2], 10);
    expect_count("frames refused on port 1 while egress 3 holds the reserve", not_admitted[1], 0);
    probe_free(1, PAGES - CAP_HELD - ADMIT_PAGES, "reserve held by egress 3");

    flood_to(5, 7, 8'h08, 1'b0);
    wait_delivered(reserve_small, 600000, "the last copy in the reserve of egress 3");
    if (delivered[1][0] != 0) begin
      $display("ERROR %s: a copy for egress 0 left while it was flooded, so the cap was not held",
               test_name);
      errors++;
    end

    second_y = frames.size();
    for (int k = 0; k < 10; k++)
      add_frame(1, 1522, 8'h04, TENANT_Y, 0, gap_for(1522, 0.9), 20, 1'b0);
    settle_port(1, 400000);
    wait_delivered(second_y + 9, 100000, "the last frame of tenant Y after the reserve is free");
    expect_count("copies of tenant Y delivered after the reserve is free", delivered[1][2], 10);
    expect_count("frames refused on port 1 after the reserve is free", not_admitted[1], 1);
    probe_free(1, PAGES - CAP_HELD, "reserve free");

    flood_to(2, 4, 8'h01, 1'b0);
    run_traffic(3_000_000);
    expect_count("copies from port 1 delivered to egress 0", delivered[1][0], 4);
    expect_count("copies of the 1,522-byte frame in the reserve delivered",
                 frames[reserve_large].copies_out, 1);
    expect_count("copies of the 64-byte frame that brings egress 3 to 13 pages delivered",
                 frames[reserve_small].copies_out, 1);
    expect_count("copies of the 64-byte frame beyond 13 pages delivered",
                 frames[reserve_over].copies_out, 0);
    expect_count("copies of the fifth frame for egress 0 delivered", frames[first_zero + 4].copies_out, 0);
    for (int k = 0; k < 10; k++)
      expect_count("copies of a tenant Y frame sent while the reserve was held delivered",
                   frames[first_y + k].copies_out, 0);
    expect_count("frames refused on port 1", not_admitted[1], 2);
    expect_count("copies from port 1 dropped at the hold bound",
                 hold_seen[1][0] + hold_seen[1][2] + hold_seen[1][3], 0);
    expect_port_drops(1);
    finish_test();
  endtask

  // Port 1's cap is full with copies for the flooded egress 0. Frame A takes
  // the reserve for egress 2, which drains at line rate but is busy with
  // bursts from ports 5 to 7, so A's copy waits. B's descriptor comes late,
  // so when C starts, A and B hold 13 and 7 pages beyond the cap, 12 are
  // free and C is refused.
  task automatic test_reserve_two_frames();
    int frame_a, after_c;
    longint quiet, start;
    clear_test("reserve_two_frames");
    reset_dut();
    cfg_quantum[1] = 16'd100;
    flood_to(2, 4, 8'h01, 1'b1);

    for (int k = 0; k < 5; k++)
      add_frame(1, 1024, 8'h01, 11, 0, (k == 0) ? 30000 : 0, 20, 1'b0);
    frame_a = frames.size();
    add_frame(1, 1546, 8'h04, TENANT_Y, 0, 0, 20, 1'b0);
    add_frame(1, 800, 8'h04, TENANT_Y, 0, 0, 300, 1'b0);
    add_frame(1, 1546, 8'h04, TENANT_Y, 0, 0, 20, 1'b0);
    add_frame(1, 1546, 8'h04, TENANT_Y, 0, 0, 20, 1'b0);
    for (int n = 5; n < 8; n++)
      for (int k = 0; k < 12; k++)
        add_frame(n, 1522, 8'h04, 20 + n, 0, (k == 0) ? 28000 : 0, $urandom_range(0, 100), 1'b0);

    traffic_on = 1'b1;
    settle_port(1, 400000);
    if (frames[frame_a + 1].desc_cycle <= frames[frame_a + 2].start_cycle) begin
      $display("ERROR %s: the descriptor of B came before C started", test_name);
      errors++;
    end
    wait_delivered(frame_a, 600000, "frame A");
    if (frames[frame_a].copies_out != 0)
      $display("  B's descriptor %0d cycles after C started, A delivered %0d cycles after C started",
               frames[frame_a + 1].desc_cycle - frames[frame_a + 2].start_cycle,
               frames[frame_a].out_cycle - frames[frame_a + 2].start_cycle);

    // egress 2 idle again, then six largest frames at line rate
    start = cycle;
    quiet = 0;
    while (quiet < 3000 && cycle - start < 600000) begin
      @(posedge clk);
      if (eg_valid[2] || send_queue[5].size() + send_queue[6].size() + send_queue[7].size() != 0)
        quiet = 0;
      else
        quiet++;
    end
    after_c = frames.size();
    for (int k = 0; k < 6; k++)
      add_frame(1, 1546, 8'h04, TENANT_Y, 0, 0, $urandom_range(0, 100), 1'b0);
    settle_port(1, 400000);
    wait_delivered(after_c + 5, 100000, "the last frame after A left");

    if (delivered[1][0] != 0) begin
      $display("ERROR %s: a copy for egress 0 left while it was flooded, so the cap was not held",
               test_name);
      errors++;
    end
    flood_to(2, 4, 8'h01, 1'b0);
    run_traffic(3_000_000);

    expect_count("frame A admitted", frames[frame_a].admitted, 1);
    expect_count("frame B admitted", frames[frame_a + 1].admitted, 1);
    expect_count("frame C admitted", frames[frame_a + 2].admitted, 0);
    expect_count("frame D admitted", frames[frame_a + 3].admitted, 1);
    expect_count("frames refused on port 1", not_admitted[1], 1);
    expect_count("copies of A delivered", frames[frame_a].copies_out, 1);
    // B is dropped only while A still holds the reserve, which shows that
    // A held it when C started.
    expect_count("copies of B delivered", frames[frame_a + 1].copies_out, 0);
    for (int k = 0; k < 6; k++)
      expect_count("copies of a frame sent after A left delivered", frames[after_c + k].copies_out, 1);
    expect_count("copies from port 1 delivered to egress 0", delivered[1][0], 4);
    expect_count("copies from port 1 dropped at the cap for egress 0", cap_seen[1][0], 1);
    expect_count("copies from port 1 dropped at the hold bound", hold_seen[1][0] + hold_seen[1][2], 0);
    expect_port_drops(1);
    finish_test();
  endtask

  // ---- reader cycles per copy ------------------------------------------------
  // Port 0 sends every frame to the seven other ports at line rate, more
  // copies than its reader can move, so a request is always waiting. The
  // egress ports take far fewer cycles per copy than the reader, so the
  // copies leaving them over a window show the reader's cycles per copy.
  // The allowed cycles are (E + 20) / 3.53 for the edited length E of the
  // shortest copies of the specification's table.
  localparam int READER_WARMUP = 6000;
  localparam int READER_WINDOW = 60000;

  task automatic test_reader_cycles_per_copy();
    int     stored [4];
    real    allowed [4];
    int     first, count, words;
    longint copies;
    real    per_copy;
    stored  = '{64, 72, 88, 89};
    allowed = '{23.81, 23.81, 23.81, 24.09};
    clear_test("reader_cycles_per_copy");
    reset_dut();
    for (int m = 0; m < 8; m++) sink_mode[m] = K_FULL;

    for (int row = 0; row < 4; row++) begin
      for (int m = 0; m < 8; m++) window_bytes[0][m] = 0;
      count = (READER_WARMUP + READER_WINDOW) * 4 / ((stored[row] + 20) * 3) + 200;
      first = frames.size();
      for (int k = 0; k < count; k++)
        add_frame(0, stored[row], 8'hFE, 1, 0, 0, $urandom_range(0, 100), 1'b0);
      traffic_on = 1'b1;
      while (frames[first].start_cycle == 0) @(posedge clk);
      repeat (READER_WARMUP) @(posedge clk);
      window_start = cycle;
      window_end   = cycle + READER_WINDOW;
      repeat (READER_WINDOW) @(posedge clk);
      if (send_queue[0].size() == 0) begin
        $display("ERROR %s: port 0 ran out of %0d-byte frames inside the window", test_name,
                 stored[row]);
        errors++;
      end
      run_traffic(2_000_000);

      copies = 0;
      for (int m = 1; m < 8; m++) copies += window_bytes[0][m] / stored[row];
      words    = (stored[row] + 3) / 4;
      per_copy = (copies == 0) ? 0.0 : real'(READER_WINDOW) / real'(copies);
      $display("  %0d-byte copies: %0d words, %0.2f cycles per copy, %0.2f allowed", stored[row],
               words, per_copy, allowed[row]);
      if (copies == 0 || per_copy < real'(words)) begin
        $display("ERROR %s: %0d copies of %0d bytes in %0d cycles cannot be a reader's rate",
                 test_name, copies, stored[row], READER_WINDOW);
        errors++;
      end else if (per_copy > allowed[row]) begin
        $display("ERROR %s: %0d-byte copies take %0.2f cycles each, %0.2f allowed", test_name,
                 stored[row], per_copy, allowed[row]);
        errors++;
      end
    end
    finish_test();
  endtask

  // ---- registers formed a cycle ahead ----------------------------------------
  // Every flag that the RTL keeps in a register in place of a compare is
  // checked against that compare in every cycle, and any difference fails
  // the case that is running.
  longint ahead_compared = 0;
  longint ahead_differed = 0;

  task automatic ahead_check(bit same, string what, int unit_index);
    ahead_compared++;
    if (!same) begin
      ahead_differed++;
      errors++;
      if (ahead_differed <= 10)
        $display("ERROR %s: %s differs from its compare in unit %0d at cycle %0d", test_name, what,
                 unit_index, cycle);
    end
  endtask

  function automatic logic [2:0] reference_pick(logic [7:0] bits, logic [2:0] start);
    logic [7:0] upper;
    logic [2:0] pick;
    upper = bits & (8'hFF << start);
    pick  = '0;
    for (int i = 7; i >= 0; i--) if (bits[i]) pick = 3'(i);
    for (int i = 7; i >= 0; i--) if (upper[i]) pick = 3'(i);
    return pick;
  endfunction

  for (genvar n = 0; n < 8; n++) begin : g_ingress_ahead
    always @(negedge clk) begin
      if (!dut.g_ingress[n].u_ingress.rst) begin
        ahead_check(dut.g_ingress[n].u_ingress.admit ==
                    (dut.g_ingress[n].u_ingress.free_count >= 7'd13), "admit", n);
        ahead_check(dut.g_ingress[n].u_ingress.pend_empty ==
                    (dut.g_ingress[n].u_ingress.pend_after - 7'd1 == dut.g_ingress[n].u_ingress.pend_tail),
                    "pend_empty", n);
        ahead_check(dut.g_ingress[n].u_ingress.pend_after[5:0] ==
                    dut.g_ingress[n].u_ingress.pend_head + 6'd1, "pend_after", n);
        if (dut.g_ingress[n].u_ingress.open) begin
          ahead_check(dut.g_ingress[n].u_ingress.page_filled ==
                      (dut.g_ingress[n].u_ingress.open_words[4:0] == 5'd0 &&
                       dut.g_ingress[n].u_ingress.open_words != 9'd0), "page_filled", n);
          ahead_check(dut.g_ingress[n].u_ingress.last_page ==
                      (dut.g_ingress[n].u_ingress.open_pages == 4'd13), "last_page", n);
        end
      end
    end
  end

  // The offer round robin is checked against the encoded round robin it
  // replaced, which starts one above the port it picked last.
  for (genvar m = 0; m < 8; m++) begin : g_egress_ahead
    logic [2:0] start;
    logic [7:0] expect_taken;
    bit         expect_known;

    always @(negedge clk) begin
      logic [7:0] offer;
      logic [2:0] pick;
      if (dut.g_egress[m].u_egress.rst) begin
        start        = '0;
        expect_known = 1'b0;
      end else begin
        for (int n = 0; n < 8; n++)
          ahead_check(dut.g_egress[m].u_egress.waiting[n] ==
                      (dut.g_egress[m].u_egress.wr_ptr[n] != dut.g_egress[m].u_egress.rd_ptr[n]),
                      "waiting", m);
        if (dut.g_egress[m].u_egress.in_decide)
          ahead_check(dut.g_egress[m].u_egress.hold_due ==
                      (dut.g_egress[m].u_egress.hold_timer == 14'(HOLD - 1)), "hold_due", m);
        ahead_check(dut.g_egress[m].u_egress.used_any == (dut.g_egress[m].u_egress.used != 13'd0),
                    "used_any", m);
        ahead_check(3'(dut.g_egress[m].u_egress.ahead) ==
                    3'(dut.g_egress[m].u_egress.fetch_wr - dut.g_egress[m].u_egress.fetch_rd) +
                    3'(dut.g_egress[m].u_egress.inflight) + 3'(dut.g_egress[m].u_egress.arriving),
                    "ahead", m);
        if (expect_known)
          ahead_check(dut.g_egress[m].u_egress.push_taken == expect_taken, "push_taken", m);
        ahead_check(dut.g_egress[m].u_egress.offer_above ==
                    ((start == 3'd0) ? 8'h00 : 8'hFF << start), "offer_above", m);
        offer = dut.g_egress[m].u_egress.offer_seen & ~dut.g_egress[m].u_egress.push_taken &
                ~dut.g_egress[m].u_egress.taken_before;
        pick  = reference_pick(offer, start);
        expect_taken = (offer != 8'd0) ? 8'd1 << pick : 8'd0;
        expect_known = 1'b1;
        if (offer != 8'd0) start = pick + 3'd1;
      end
    end
  end

  // Port roles change while copies are queued and in flight. Egress 6 and 7
  // are stopped until every frame has its descriptor, so their copies wait
  // in the crossbar across several changes, and every copy must leave with
  // the ingress role and insert flag of its own descriptor. Descriptors come
  // late and in bursts, so several wait in a port's queue under different
  // roles.
  task automatic test_roles_changed_in_flight();
    int changes, kinds;
    logic [7:0] seen_insert;
    clear_test("roles_changed_in_flight");
    reset_dut();
    sink_mode[6] = K_STALL;
    sink_mode[7] = K_STALL;
    for (int n = 0; n < 6; n++)
      for (int k = 0; k < 12; k++)
        add_frame(n, int'($urandom_range(64, 128)), 8'hC0 | random_mask(n, 1'b1) & 8'h3F & ~(8'd1 << n),
                  n * 16 + k, 0, int'($urandom_range(0, 100)), $urandom_range(100, 600), 1'b0);
    traffic_on = 1'b1;
    changes = 0;
    while (sending()) begin
      repeat (40) @(posedge clk);
      cfg_uplink = 8'($urandom_range(0, 255));
      changes++;
    end
    cfg_uplink = 8'h00;
    sink_mode[6] = K_LINE;
    sink_mode[7] = K_LINE;
    run_traffic(2_000_000);

    // The roles must really have differed between frames of one port and
    // between the copies of one frame.
    kinds = 0;
    seen_insert = 8'd0;
    for (int f = 0; f < frames.size(); f++) begin
      if (frames[f].uplink_in) kinds |= 1;
      else kinds |= 2;
      seen_insert |= frames[f].insert;
    end
    if (changes < 4 || kinds != 3 || seen_insert[7:6] != 2'b11) begin
      $display("ERROR %s: %0d changes, roles %0d, insert flags %02h do not cover the case",
               test_name, changes, kinds, seen_insert);
      errors++;
    end
    if (total_lost() != 0 || total_not_admitted() != 0) begin
      $display("ERROR %s: %0d copies lost and %0d frames refused", test_name,
               total_lost(), total_not_admitted());
      errors++;
    end
    finish_test();
  endtask

  initial begin
    int seed;
    cycle  = 0;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    entry       = '0;
    entry_valid = '0;
    desc        = '0;
    desc_valid  = '0;
    eg_ready    = '0;
    stat_addr   = '0;
    clear_test("setup");

    debug = $test$plusargs("debug");
    if (!$value$plusargs("only=%s", only)) only = "";

    if (selected("unicast_line_rate"))   test_unicast_line_rate();
    if (selected("unicast_mixed"))       test_unicast_mixed();
    if (selected("multicast_full_rate")) test_multicast_full_rate();
    if (selected("head_of_line_mixed"))  test_head_of_line(0, "head_of_line_mixed");
    if (selected("head_of_line_small"))  test_head_of_line(64, "head_of_line_small");
    if (selected("head_of_line_held"))   test_head_of_line_held();
    if (selected("review_r3"))           test_review_r3();
    if (selected("dwrr_shares"))         test_dwrr_shares();
    if (selected("held_and_released"))   test_held_and_released();
    if (selected("hold_bound"))          test_hold_bound();
    if (selected("egress_throughput"))   test_egress_throughput();
    if (selected("drop_reason_mask"))    test_drop_reason_mask();
    if (selected("egress_queue_exact"))  test_egress_queue_exact();
    if (selected("oversize_frames"))     test_oversize_frames();
    if (selected("cut_short_frames"))    test_cut_short_frames();
    if (selected("r19_two_congested"))   test_r19_two_congested();
    if (selected("refused_back_to_back")) test_refused_back_to_back();
    if (selected("reserve_congested"))   test_reserve_congested();
    if (selected("reserve_two_frames"))  test_reserve_two_frames();
    if (selected("reader_cycles_per_copy")) test_reader_cycles_per_copy();
    if (selected("roles_changed_in_flight")) test_roles_changed_in_flight();

    $display("registers formed a cycle ahead: %0d compared, %0d differed", ahead_compared,
             ahead_differed);
    if (ahead_compared == 0 || ahead_differed != 0) begin
      $display("FAIL ahead_registers");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
