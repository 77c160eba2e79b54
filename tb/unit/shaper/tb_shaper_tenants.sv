// ===========================================================================
// tb_shaper_tenants.sv : directed shaper cases at 128 tenants
// ===========================================================================

`timescale 1ns/1ps

// Internal signals the bench reads or holds, named once here.
`ifndef SHAPER_SWEEP_DUE
`define SHAPER_SWEEP_DUE dut.sweep_due
`endif
`ifndef SHAPER_SWEEP_INDEX
`define SHAPER_SWEEP_INDEX dut.sweep_index
`endif
`ifndef SHAPER_FIRST_TOUCH
`define SHAPER_FIRST_TOUCH (dut.fresh_write && dut.job_stale)
`endif

module tb_shaper_tenants;
  import tie_pkg::*;

  parameter int VARIANT = 0;

  localparam int     TENANTS = CORE_TENANTS;
  localparam int     PORT    = 2;
  localparam int     INS     = ins_bytes(VARIANT);
  localparam longint UNIT    = 65536;
  localparam int     FRAMES  = 4096;

  // sweep round and the longest verdict hold of the access check, in cycles
  localparam int ROUND = 6144;
  localparam int HOLD  = 2304;
  localparam int HALF_WRAP = 32768;

  // longest lag of a decision stamp behind the wire, in byte times
  localparam int LONGEST_LAG = 5234;

  // The elapsed time of every update stays below half the wrap, so the held
  // case takes the first stamp that can reach 32,766 and lands on 32,766 or
  // 32,767, because the stamp moves by one or two each cycle.
  localparam int HELD_ADVANCE = HALF_WRAP - 2;

  // Without the hold, the idle gap spans seven visits, the first ones below
  // the burst and the later ones capped.
  localparam int IDLE_GAP = 60000;

  // ---- design ---------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [17:0] entry = '0;
  logic        entry_valid = 1'b0;
  verdict_t    verdict = '0;
  logic        verdict_valid = 1'b0;
  logic        verdict_ready;
  logic        admit_valid = 1'b0;
  logic        admit_ok = 1'b0;
  logic [7:0]  cfg_uplink = 8'h80;
  logic        port_down = 1'b0;
  logic        host_valid = 1'b0;
  logic        host_write = 1'b0;
  logic [3:0]  host_unit = '0;
  logic [7:0]  host_register = '0;
  logic [6:0]  host_tenant = '0;
  logic [20:0] host_wdata = '0;
  logic        host_done;
  logic [35:0] host_rdata;
  desc_t       desc;
  logic        desc_valid;
  logic        desc_ready = 1'b1;
  logic        cutoff_event;

  always #5 clk = ~clk;

  shaper #(.VARIANT(VARIANT), .PORT(PORT), .TENANTS(TENANTS)) dut (
    .clk(clk), .rst(rst),
    .entry(entry), .entry_valid(entry_valid),
    .verdict(verdict), .verdict_valid(verdict_valid), .verdict_ready(verdict_ready),
    .admit_valid(admit_valid), .admit_ok(admit_ok),
    .cfg_uplink(cfg_uplink), .port_down(port_down),
    .host_valid(host_valid), .host_write(host_write), .host_unit(host_unit),
    .host_register(host_register), .host_tenant(host_tenant), .host_wdata(host_wdata),
    .host_done(host_done), .host_rdata(host_rdata),
    .desc(desc), .desc_valid(desc_valid), .desc_ready(desc_ready),
    .cutoff_event(cutoff_event));

  // ---- results --------------------------------------------------------------
  string case_name;
  int    passed = 0, failed = 0;

  task automatic check(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else    failed++;
    if (detail.len() == 0) $display("%s  %s: %s", ok ? "pass" : "FAIL", case_name, name);
    else $display("%s  %s: %s (%s)", ok ? "pass" : "FAIL", case_name, name, detail);
  endtask

  // Icarus mishandles the conditional operator on strings.
  function automatic string either(input bit condition, input string when_true,
                                   input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  // ---- time -----------------------------------------------------------------
  // The receive clock gives 4/3 byte times per core cycle. Byte times are
  // kept unwrapped; the port's stamp counts from its last receive reset.
  longint cycle = 0;
  longint thirds = 0;
  longint epoch = 0;

  always @(posedge clk) begin
    cycle  <= cycle + 1;
    thirds <= thirds + 4;
  end

  function automatic longint now();
    return thirds / 3 - epoch;
  endfunction

  function automatic logic [15:0] stamp_of(input longint time_value);
    return 16'(time_value % 65536);
  endfunction

  // unwrapped time of a 16-bit stamp that lies at or before now
  function automatic longint unwrap(input logic [15:0] value);
    return now() - longint'(16'(stamp_of(now()) - value));
  endfunction

  // ---- golden state ---------------------------------------------------------
  longint m_rate [TENANTS];
  longint m_burst [TENANTS];
  longint m_threshold [TENANTS];
  longint m_window [TENANTS];
  longint m_tokens [TENANTS];
  longint m_last [TENANTS];
  longint m_guard [TENANTS];
  longint m_guard_last [TENANTS];
  bit     m_cutoff [TENANTS];
  longint m_count [TENANTS * 8];
  longint m_port [16];
  int     m_events = 0;
  bit     m_time_error = 1'b0;

  task automatic model_clear_all();
    for (int t = 0; t < TENANTS; t++) begin
      m_rate[t] = 0; m_burst[t] = 0; m_threshold[t] = 0; m_window[t] = 0;
      m_tokens[t] = 0; m_last[t] = 0; m_guard[t] = 0; m_guard_last[t] = 0;
      m_cutoff[t] = 1'b0;
      for (int c = 0; c < 8; c++) m_count[t * 8 + c] = 0;
    end
    for (int r = 0; r < 16; r++) m_port[r] = 0;
  endtask

  task automatic model_rebase(input longint base);
    for (int t = 0; t < TENANTS; t++) begin
      m_tokens[t]     = m_burst[t] * UNIT;
      m_last[t]       = base;
      m_guard[t]      = m_threshold[t] * UNIT;
      m_guard_last[t] = base;
    end
  endtask

  task automatic model_tokens_to(input int t, input longint time_value);
    longint elapsed, filled;
    elapsed = time_value - m_last[t];
    if (elapsed < 0) m_time_error = 1'b1;
    filled = m_tokens[t] + elapsed * m_rate[t];
    m_tokens[t] = (filled > m_burst[t] * UNIT) ? m_burst[t] * UNIT : filled;
    m_last[t] = time_value;
  endtask

  task automatic model_guard_to(input int t, input longint time_value);
    longint elapsed, filled;
    elapsed = time_value - m_guard_last[t];
    if (elapsed < 0) m_time_error = 1'b1;
    filled = m_guard[t] + elapsed * (longint'(1) << (16 - m_window[t]));
    m_guard[t] = (filled > m_threshold[t] * UNIT) ? m_threshold[t] * UNIT : filled;
    m_guard_last[t] = time_value;
  endtask

  // ---- frames ---------------------------------------------------------------
  int          f_tenant [FRAMES];
  int          f_length [FRAMES];
  int          f_flags [FRAMES];
  bit          f_uplink [FRAMES];
  bit          f_known [FRAMES];
  reason_t     f_vreason [FRAMES];
  logic [7:0]  f_egress [FRAMES];
  logic [7:0]  f_egress_uplink [FRAMES];
  bit          f_gen [FRAMES];
  int          f_delay [FRAMES];
  longint      f_start [FRAMES];
  longint      f_end_cycle [FRAMES];

  reason_t     e_reason [FRAMES];
  int          e_tenant [FRAMES];
  logic [7:0]  e_egress [FRAMES];
  logic [7:0]  e_insert [FRAMES];

  desc_t       got_desc [FRAMES];
  longint      got_cycle [FRAMES];
  longint      verdict_shown [FRAMES];
  longint      verdict_taken [FRAMES];

  int frames_started = 0;
  int frames_ended = 0;
  int desc_count = 0;
  int desc_wrong = 0;
  string first_wrong = "";

  // Expected decision of frame `index`, taken when it starts. Scenarios
  // change settings only while no frame is pending, so the model sees every
  // decision, host write and re-basing in the order the shaper does.
  task automatic model_decide(input int index);
    int      t, length, minimum, maximum, charge, largest, total;
    bit      down, stalled, bad, too_long, known, charged, violation;
    reason_t reason;

    t        = f_tenant[index];
    length   = f_length[index];
    down     = f_flags[index][ST_PORT_DOWN];
    stalled  = f_flags[index][ST_STALLED];
    too_long = f_flags[index][ST_TOO_LONG];
    bad      = f_flags[index][ST_FCS_BAD] | f_flags[index][ST_RX_ERROR];
    known    = f_known[index] && t < TENANTS;
    minimum  = 64 + (f_uplink[index] ? INS : 0);
    maximum  = 1522 + (f_uplink[index] ? INS : 0);

    if (down)                                                    reason = R_PORT_DOWN;
    else if (stalled)                                            reason = R_STALLED;
    else if (bad)                                                reason = R_FCS;
    else if (length < minimum)                                   reason = R_RUNT;
    else if (too_long || length > maximum)                       reason = R_OVERSIZE;
    else if (f_vreason[index] != R_NONE && f_vreason[index] != R_NO_ROUTE)
                                                                 reason = f_vreason[index];
    else if (known && m_cutoff[t])                               reason = R_CUTOFF;
    else if (f_vreason[index] == R_NO_ROUTE)                     reason = R_NO_ROUTE;
    else if (!known)                                             reason = R_NO_TENANT;
    else                                                         reason = R_NONE;

    charged = known && (reason == R_STALLED || reason == R_FCS || reason == R_RUNT ||
                        reason == R_OVERSIZE || reason == R_CUTOFF || reason == R_NO_ROUTE ||
                        reason == R_POLICED || reason == R_NONE);
    if (reason == R_NONE) begin
      largest = 0;
      total   = 0;
      for (int port = 0; port < 8; port++) begin
        if (!f_egress[index][port]) continue;
        if (f_uplink[index])                  charge = length - INS + 20;
        else if (f_egress_uplink[index][port]) charge = length + INS + 20;
        else                                  charge = length + 20;
        if (charge > largest) largest = charge;
        total += charge;
      end
      model_tokens_to(t, f_start[index]);
      if (m_tokens[t] >= largest * UNIT) m_tokens[t] -= total * UNIT;
      else                               reason = R_POLICED;
    end

    if (charged) begin
      case (reason)
        R_NONE: begin
          m_count[t * 8 + 0]++;
          m_count[t * 8 + 1] += length;
        end
        R_POLICED:                          m_count[t * 8 + 2]++;
        R_NO_ROUTE:                         m_count[t * 8 + 3]++;
        R_FCS, R_RUNT, R_OVERSIZE, R_STALLED: m_count[t * 8 + 4]++;
        R_CUTOFF:                           m_count[t * 8 + 5]++;
        default: ;
      endcase
      violation = reason == R_RUNT || reason == R_OVERSIZE || reason == R_STALLED ||
                  reason == R_POLICED;
      if (violation) begin
        m_count[t * 8 + 6]++;
        model_guard_to(t, f_start[index]);
        m_guard[t] = (m_guard[t] > UNIT) ? m_guard[t] - UNIT : 0;
        if (m_threshold[t] != 0 && m_guard[t] < UNIT && !m_cutoff[t]) begin
          m_cutoff[t] = 1'b1;
          m_count[t * 8 + 7]++;
          m_events++;
        end
      end
    end else begin
      m_port[reason]++;
    end

    e_reason[index] = reason;
    e_tenant[index] = known ? t : 0;
    e_egress[index] = (reason == R_NONE) ? f_egress[index] : 8'd0;
    e_insert[index] = (reason == R_NONE && !f_uplink[index]) ?
                      (f_egress[index] & f_egress_uplink[index]) : 8'd0;
  endtask

  // ---- entry stream ---------------------------------------------------------
  longint admit_queue_release [FRAMES];
  bit     in_frame = 1'b0;
  longint wire_free = 0;
  longint idle_block = -1;
  bit     rebase_due = 1'b1;
  longint rebase_time = 0;
  longint rebase_cycle = 0;

  task automatic tick();
    @(negedge clk);
    entry_valid = 1'b0;
    host_valid  = 1'b0;
  endtask

  // A START or IDLE_STAMP after a reset is the re-basing point.
  task automatic emit(input logic [1:0] kind, input logic [15:0] value, input longint time_value);
    entry       = {kind, value};
    entry_valid = 1'b1;
    if (rebase_due && (kind == RX_START || kind == RX_IDLE)) begin
      rebase_due   = 1'b0;
      rebase_time  = time_value;
      rebase_cycle = cycle;
      model_rebase(time_value);
    end
  endtask

  task automatic idle_slot();
    longint block;
    block = now() / 256;
    if (!in_frame && !rst && !port_down && block != idle_block) begin
      idle_block = block;
      emit(RX_IDLE, stamp_of(block * 256), block * 256);
    end
  endtask

  task automatic idle_tick();
    tick();
    idle_slot();
  endtask

  task automatic idle(input longint cycles);
    for (longint n = 0; n < cycles; n++) idle_tick();
  endtask

  task automatic idle_until(input longint time_value);
    while (now() < time_value) idle_tick();
  endtask

  // Frames run at wire speed: one DATA entry per two byte times, and 20
  // byte times of preamble and gap before the next SFD.
  task automatic send(input int t, input int length, input logic [7:0] egress = 8'h01,
                      input int delay = 20, input int flags = 0,
                      input reason_t vreason = R_NONE, input bit known = 1'b1,
                      input logic [7:0] egress_uplink = 8'h80, input bit gen = 1'b0);
    int     index, words;
    longint start;

    index = frames_started;
    tick();
    while (now() < wire_free) begin
      idle_slot();
      tick();
    end
    start = now();
    f_tenant[index]        = t;
    f_length[index]        = length;
    f_flags[index]         = flags;
    f_uplink[index]        = cfg_uplink[PORT];
    f_known[index]         = known;
    f_vreason[index]       = vreason;
    f_egress[index]        = egress;
    f_egress_uplink[index] = egress_uplink;
    f_gen[index]           = gen;
    f_delay[index]         = delay;
    f_start[index]         = start;
    emit(RX_START, stamp_of(start), start);
    in_frame = 1'b1;
    admit_queue_release[index] = cycle + 3;
    frames_started++;
    model_decide(index);

    words = (length + 1) / 2;
    for (int w = 0; w < words; w++) begin
      do tick(); while (now() < start + 2 * (w + 1));
      entry       = {RX_DATA, 16'(w * 257)};
      entry_valid = 1'b1;
    end
    do tick(); while (now() < start + length);
    entry       = {RX_END, 16'(flags | (length & 16'h07FF))};
    entry_valid = 1'b1;
    in_frame    = 1'b0;
    f_end_cycle[index] = cycle;
    frames_ended++;
    wire_free = start + length + 20;
  endtask

  // ---- verdicts and admission, in frame order -------------------------------
  int     verdict_next = 0;
  int     admit_next = 0;

  always @(negedge clk) begin
    verdict_valid <= 1'b0;
    if (!rst && verdict_next < frames_ended &&
        cycle >= f_end_cycle[verdict_next] + f_delay[verdict_next]) begin
      verdict_valid                <= 1'b1;
      verdict.reason               <= f_vreason[verdict_next];
      verdict.tenant_known         <= f_known[verdict_next];
      verdict.tenant               <= 7'(f_tenant[verdict_next]);
      verdict.gen                  <= f_gen[verdict_next];
      verdict.egress               <= f_egress[verdict_next];
      verdict.egress_uplink        <= f_egress_uplink[verdict_next];
      if (verdict_shown[verdict_next] < 0) verdict_shown[verdict_next] = cycle;
    end
    admit_valid <= 1'b0;
    if (!rst && admit_next < frames_started && cycle >= admit_queue_release[admit_next]) begin
      admit_valid <= 1'b1;
      admit_ok    <= 1'b1;
      admit_next++;
    end
  end

  always @(posedge clk) begin
    if (verdict_valid && verdict_ready) begin
      verdict_taken[verdict_next] = cycle;
      verdict_next++;
    end
  end

  // ---- descriptors and cut-off events ---------------------------------------
  int events_seen = 0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      if (desc_count < FRAMES) begin
        got_desc[desc_count]  = desc;
        got_cycle[desc_count] = cycle;
        if (desc_count >= frames_started || !same_desc(desc_count)) begin
          desc_wrong++;
          if (first_wrong == "") first_wrong = describe(desc_count);
        end
      end
      desc_count++;
    end
    if (cutoff_event) events_seen++;
  end

  function automatic reason_t got_reason(input int index);
    desc_t d;
    d = got_desc[index];
    return d.reason;
  endfunction

  function automatic bit same_desc(input int index);
    desc_t d;
    d = got_desc[index];
    return d.reason == e_reason[index] && d.tenant == 7'(e_tenant[index]) &&
           d.gen == f_gen[index] && d.egress == e_egress[index] &&
           d.length == 11'(f_length[index]) && d.uplink_in == f_uplink[index] &&
           d.insert == e_insert[index];
  endfunction

  function automatic string describe(input int index);
    desc_t d;
    d = got_desc[index];
    if (index >= frames_started) return $sformatf("descriptor %0d without a frame", index);
    return $sformatf({"frame %0d tenant %0d: got reason %0d tenant %0d egress %02x length %0d ",
                      "uplink_in %0d insert %02x, expected %0d %0d %02x %0d %0d %02x"},
                     index, f_tenant[index], d.reason, d.tenant, d.egress, d.length,
                     d.uplink_in, d.insert, e_reason[index], e_tenant[index], e_egress[index],
                     f_length[index], f_uplink[index], e_insert[index]);
  endfunction

  task automatic wait_decided(input longint limit = 400000);
    longint waited;
    waited = 0;
    while ((desc_count < frames_started || verdict_next < frames_ended) && waited < limit) begin
      idle_tick();
      waited++;
    end
  endtask

  // ---- host port ------------------------------------------------------------
  int host_timeouts = 0;

  task automatic host(input bit write, input int unit, input int register, input int tenant,
                      input longint data, output logic [35:0] result);
    int waited;
    idle_tick();
    host_valid    = 1'b1;
    host_write    = write;
    host_unit     = 4'(unit);
    host_register = 8'(register);
    host_tenant   = 7'(tenant);
    host_wdata    = 21'(data);
    waited = 0;
    do begin
      idle_tick();
      waited++;
    end while (!host_done && waited < 200);
    result = host_rdata;
    if (!host_done) host_timeouts++;
  endtask

  task automatic write_register(input int unit, input int register, input int tenant,
                                input longint data);
    logic [35:0] unused;
    host(1'b1, unit, register, tenant, data, unused);
  endtask

  function automatic longint signed36(input logic [35:0] value);
    return value[35] ? longint'(value) - (longint'(1) << 36) : longint'(value);
  endfunction

  task automatic read_register(input int unit, input int register, input int tenant,
                               output longint value);
    logic [35:0] result;
    host(1'b0, unit, register, tenant, 0, result);
    value = (unit == 0 && register == 3) ? signed36(result) : longint'(result);
  endtask

  // RATE, BURST and GUARD, with the model following each write
  task automatic set_rate(input int t, input longint rate);
    wait_decided();
    write_register(0, 0, t, rate);
    m_rate[t]   = rate;
    m_tokens[t] = m_burst[t] * UNIT;
  endtask

  task automatic set_burst(input int t, input longint burst);
    wait_decided();
    write_register(0, 1, t, burst);
    m_burst[t]  = burst;
    m_tokens[t] = burst * UNIT;
  endtask

  task automatic set_guard(input int t, input longint threshold, input longint window);
    wait_decided();
    write_register(0, 2, t, (window << 16) | threshold);
    m_threshold[t] = threshold;
    m_window[t]    = window;
    m_guard[t]     = threshold * UNIT;
  endtask

  task automatic configure(input int t, input longint rate, input longint burst,
                           input longint threshold = 0, input longint window = 0);
    set_rate(t, rate);
    set_burst(t, burst);
    set_guard(t, threshold, window);
  endtask

  task automatic clear_cutoff(input int t);
    wait_decided();
    write_register(3, 0, t, 1);
    m_cutoff[t] = 1'b0;
    m_guard[t]  = m_threshold[t] * UNIT;
  endtask

  // A read of TOKENS, GUARD_TOKENS and LAST that no update split: LAST is
  // read before and after and must not change.
  task automatic read_bucket(input int t, output longint tokens, output longint guard,
                             output longint last);
    longint again;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_register(0, 5, t, last);
      read_register(0, 3, t, tokens);
      read_register(0, 4, t, guard);
      read_register(0, 5, t, again);
      if (again == last) break;
    end
  endtask

  // ---- resets ---------------------------------------------------------------
  task automatic receive_reset(input int cycles, input bit pending = 1'b0);
    if (!pending) wait_decided();
    tick();
    port_down = 1'b1;
    for (int n = 0; n < cycles; n++) tick();
    port_down  = 1'b0;
    epoch      = thirds / 3;
    idle_block = -1;
    wire_free  = 0;
    rebase_due = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    wait_decided();
    tick();
    rst = 1'b1;
    for (int n = 0; n < cycles; n++) tick();
    rst        = 1'b0;
    rebase_due = 1'b1;
    for (int t = 0; t < TENANTS; t++) m_cutoff[t] = 1'b0;
  endtask

  // ---- first job on each stale tenant ---------------------------------------
  // Seen from inside the shaper, so that each case below is known to reach
  // the job it was written for.
  localparam int TOUCH_NONE = 0, TOUCH_FRAME = 1, TOUCH_SWEEP = 2, TOUCH_RATE = 3,
                 TOUCH_BURST = 4, TOUCH_GUARD = 5, TOUCH_CLEAR = 6, TOUCH_OTHER = 7;

  int first_touch [TENANTS];

  task automatic forget_touches();
    for (int t = 0; t < TENANTS; t++) first_touch[t] = TOUCH_NONE;
  endtask

  always @(posedge clk) begin
    if (!rst && `SHAPER_FIRST_TOUCH && first_touch[dut.job_tenant] == TOUCH_NONE) begin
      if (dut.job == dut.J_FRAME)       first_touch[dut.job_tenant] = TOUCH_FRAME;
      else if (dut.job == dut.J_SWEEP)  first_touch[dut.job_tenant] = TOUCH_SWEEP;
      else if (dut.job == dut.J_CLEAR)  first_touch[dut.job_tenant] = TOUCH_CLEAR;
      else if (dut.job == dut.J_CONFIG && dut.request_register == 8'd0)
        first_touch[dut.job_tenant] = TOUCH_RATE;
      else if (dut.job == dut.J_CONFIG && dut.request_register == 8'd1)
        first_touch[dut.job_tenant] = TOUCH_BURST;
      else if (dut.job == dut.J_CONFIG && dut.request_register == 8'd2)
        first_touch[dut.job_tenant] = TOUCH_GUARD;
      else
        first_touch[dut.job_tenant] = TOUCH_OTHER;
    end
  end

  // ---- closing checks -------------------------------------------------------
  task automatic final_checks();
    longint value;
    int     bad_tenant, bad_port;
    string  detail;

    wait_decided();
    check("every frame decided once", desc_count == frames_started,
          $sformatf("%0d descriptors, %0d frames", desc_count, frames_started));
    check("descriptors match the model", desc_wrong == 0 && desc_count > 0,
          either(desc_wrong == 0, $sformatf("%0d compared", desc_count),
                 $sformatf("%0d differ, first %s", desc_wrong, first_wrong)));
    check("model time never runs backwards", !m_time_error);

    bad_tenant = 0;
    detail = "";
    for (int t = 0; t < TENANTS; t++)
      for (int c = 0; c < 8; c++) begin
        read_register(1, c, t, value);
        if (value != (m_count[t * 8 + c] & ((longint'(1) << 36) - 1))) begin
          if (bad_tenant == 0)
            detail = $sformatf("tenant %0d counter %0d: %0d, expected %0d", t, c, value,
                               m_count[t * 8 + c]);
          bad_tenant++;
        end
      end
    check("tenant counters of all 128 tenants", bad_tenant == 0,
          either(bad_tenant == 0, $sformatf("%0d read", TENANTS * 8),
                 $sformatf("%0d differ, first %s", bad_tenant, detail)));

    bad_port = 0;
    for (int r = 0; r < 16; r++) begin
      read_register(2, r, 0, value);
      if (value != (m_port[r] & 32'hFFFF_FFFF)) begin
        if (bad_port == 0)
          detail = $sformatf("reason %0d: %0d, expected %0d", r, value, m_port[r]);
        bad_port++;
      end
    end
    check("port counters", bad_port == 0, either(bad_port == 0, "16 read", detail));
    check("cut-off events", events_seen == m_events,
          $sformatf("%0d seen, %0d expected", events_seen, m_events));
    check("every host command completes", host_timeouts == 0,
          $sformatf("%0d timed out", host_timeouts));
  endtask

  // ---- model projections ----------------------------------------------------
  function automatic longint tokens_at(input int t, input longint time_value);
    longint filled;
    filled = m_tokens[t] + (time_value - m_last[t]) * m_rate[t];
    return (filled > m_burst[t] * UNIT) ? m_burst[t] * UNIT : filled;
  endfunction

  function automatic longint guard_at(input int t, input longint time_value);
    longint filled;
    filled = m_guard[t] + (time_value - m_guard_last[t]) * (longint'(1) << (16 - m_window[t]));
    return (filled > m_threshold[t] * UNIT) ? m_threshold[t] * UNIT : filled;
  endfunction

  // Both buckets as the model has them at the bucket's own LAST, and LAST
  // no earlier than `earliest`.
  task automatic expect_bucket(input string name, input int t, input longint earliest);
    longint tokens, guard, last, at;
    read_bucket(t, tokens, guard, last);
    at = unwrap(16'(last));
    check($sformatf("%s: tenant %0d tokens", name, t), tokens == tokens_at(t, at),
          $sformatf("%0d, expected %0d", tokens, tokens_at(t, at)));
    check($sformatf("%s: tenant %0d guard tokens", name, t), guard == guard_at(t, at),
          $sformatf("%0d, expected %0d", guard, guard_at(t, at)));
    check($sformatf("%s: tenant %0d LAST after the re-basing point", name, t),
          at >= earliest && at <= now(),
          $sformatf("LAST %0d at byte time %0d, earliest %0d, now %0d", last, at, earliest, now()));
  endtask

  // ===========================================================================
  // Sweep deadline behind the longest decision lag
  // ===========================================================================
  // Tenant 100 at a tenth of line rate with a 4,000-byte burst is drained by
  // two frames and then sends the role's largest frame from an uplink with
  // its verdict held for the access check's bound. That frame leaves the
  // bucket nearly empty and is decided at a stamp about 4,600 byte times
  // behind the wire, and an OVERSIZE frame held the same way follows it.
  // The port then idles until the tenant's next frame.
  // With hold_sweep the bench keeps the sweep off, so that frame is the
  // bucket's next visit, with a stamp advance just below half the wrap.
  // Otherwise every sweep visit is followed through LAST and its credit
  // checked.
  task automatic case_sweep_lag(input bit hold_sweep);
    int     lagged, oversize, next;
    longint oversize_lag, gap_start;
    longint tokens, guard, last, at, previous, advance, largest, visit_cycle, longest, lag;
    longint first_advance, left;
    int     length;
    int     visits, wrong_credit;
    string  detail;

    cfg_uplink = 8'h80 | (8'd1 << PORT);
    configure(100, 6554, 4000);
    configure(3, 60000, 60000);
    for (int n = 0; n < 6; n++) send(3, 200 + 100 * n, 8'h03);
    wait_decided();

    // Two frames leave about 20 bytes more than the largest frame's charge,
    // so the lagged frame empties the bucket.
    send(100, 1522 + INS);
    left = m_tokens[100] / UNIT + (1522 + INS + 20) * 6554 / UNIT;
    length = int'((left - 1542 - 20 - 20 + INS - 2) * 10 / 9);
    send(100, length);
    wait_decided();

    // The forwarded frame and then an OVERSIZE frame of 2,047 bytes, the
    // longest reception the FIFO writes, each with its verdict held to the
    // bound. The second is a violation, so its bucket job runs at the
    // specification's longest lag.
    if (hold_sweep) force `SHAPER_SWEEP_DUE = 1'b0;
    send(100, 1522 + INS, 8'h01, HOLD);
    lagged = frames_started - 1;
    send(100, 2047, 8'h01, HOLD);
    oversize = frames_started - 1;
    wait_decided();
    lag = now() - f_start[lagged] - (cycle - got_cycle[lagged]) * 4 / 3;
    oversize_lag = now() - f_start[oversize] - (cycle - got_cycle[oversize]) * 4 / 3;
    check("bucket empty after the lagged frame", m_tokens[100] >= 0 && m_tokens[100] < 64 * UNIT,
          $sformatf("%0d bytes left", m_tokens[100] / UNIT));
    check("largest frame forwarded behind the longest lag", got_reason(lagged) == R_NONE,
          $sformatf("decision stamp %0d byte times behind the wire", lag));
    check("decision lag covers the largest frame and the verdict bound",
          lag >= 1522 + INS + HOLD * 4 / 3 - 8, $sformatf("%0d byte times", lag));
    check("OVERSIZE frame decided within the longest lag of 5,234 byte times",
          got_reason(oversize) == R_OVERSIZE && oversize_lag >= 2047 + HOLD * 4 / 3 - 8 &&
          oversize_lag <= LONGEST_LAG,
          $sformatf("reason %0d, %0d byte times", got_reason(oversize), oversize_lag));

    // The bucket's own LAST after both decisions is where the gap starts.
    read_bucket(100, tokens, guard, last);
    previous = unwrap(16'(last));
    check("LAST after the lagged decisions is one of their stamps",
          previous == f_start[lagged] || previous == f_start[oversize],
          $sformatf("LAST at +%0d from the forwarded frame", previous - f_start[lagged]));
    gap_start = previous;

    largest      = 0;
    first_advance = 0;
    longest      = 0;
    visits       = 0;
    wrong_credit = 0;
    visit_cycle  = got_cycle[oversize];
    detail       = "";
    while (now() < gap_start + (hold_sweep ? HELD_ADVANCE : IDLE_GAP) - 256) begin
      idle(48);
      read_bucket(100, tokens, guard, last);
      at = unwrap(16'(last));
      if (at != previous) begin
        visits++;
        advance = at - previous;
        if (visits == 1) first_advance = advance;
        if (advance > largest) largest = advance;
        if (visits > 1 && cycle - visit_cycle > longest) longest = cycle - visit_cycle;
        if (tokens != tokens_at(100, at)) begin
          wrong_credit++;
          if (detail == "")
            detail = $sformatf("visit %0d at +%0d: %0d, expected %0d", visits,
                               at - gap_start, tokens, tokens_at(100, at));
        end
        previous    = at;
        visit_cycle = cycle;
      end
    end

    if (hold_sweep) begin
      check("no visit while the sweep is held", visits == 0, $sformatf("%0d visits", visits));
    end else begin
      check("every sweep visit credits the bucket exactly", wrong_credit == 0 && visits >= 6,
            either(wrong_credit == 0, $sformatf("%0d visits", visits), detail));
      check("stamp advance between visits within half the wrap", largest <= HALF_WRAP,
            $sformatf("largest %0d byte times", largest));
      check("first visit after the lagged decisions within the lag and one round",
            first_advance <= oversize_lag + ROUND * 4 / 3 + 64,
            $sformatf("advance %0d, lag %0d, round %0d byte times", first_advance, oversize_lag,
                      ROUND * 4 / 3));
      // a visit waits at most 34 cycles, and LAST is polled every 100 or less
      check("sweep round of 6,144 cycles", visits >= 6 && longest <= ROUND + 34 + 100,
            $sformatf("longest %0d cycles between %0d visits", longest, visits));
    end

    wire_free = gap_start + (hold_sweep ? HELD_ADVANCE : IDLE_GAP);
    send(100, 1522 + INS, 8'h01, 20);
    next = frames_started - 1;
    wait_decided();
    read_bucket(100, tokens, guard, last);
    if (hold_sweep) begin
      release `SHAPER_SWEEP_DUE;
      check("stamp advance at the next visit is close to half the wrap",
            f_start[next] - gap_start >= HELD_ADVANCE && f_start[next] - gap_start < HALF_WRAP,
            $sformatf("%0d byte times", f_start[next] - gap_start));
    end
    check("next conforming frame forwarded", got_reason(next) == R_NONE,
          $sformatf("reason %0d", got_reason(next)));
    at = unwrap(16'(last));
    check("bucket after the next frame", tokens == tokens_at(100, at),
          $sformatf("%0d, expected %0d (LAST %0d after the frame)", tokens, tokens_at(100, at),
                    at - f_start[next]));
  endtask

  // ===========================================================================
  // Lazy re-basing after a receive reset or a core reset
  // ===========================================================================
  // Ten tenants from both halves are drained to 20 bytes with a rate of
  // zero, so only a re-basing can fill them again, and are left one
  // violation from cut-off (tenant 126 is cut off). After the reset each is
  // first touched by a different job: a conforming frame (0, 127), a
  // violation (1), a frame without a bucket job and then a conforming one
  // (62), a RATE (63), BURST (64) or GUARD (65) write, a cut-off clear (126),
  // the sweep (30), and the sweep long before its first frame, which comes
  // more than a wrap after the reset (100). The reset is issued with the
  // sweep just past tenant 1, so none of these is swept before its own job.
  localparam int FAST = 5;

  task automatic case_rebase(input bit core);
    int     stale [10] = '{0, 127, 1, 62, 63, 64, 65, 126, 30, 100};
    int     intended [10] = '{TOUCH_FRAME, TOUCH_FRAME, TOUCH_FRAME, TOUCH_FRAME, TOUCH_RATE,
                              TOUCH_BURST, TOUCH_GUARD, TOUCH_CLEAR, TOUCH_SWEEP, TOUCH_SWEEP};
    string  wrong_touch;
    int     pending_frame;
    int     first, base_first, waited, slowest, base_slowest, to_first, base_to_first;
    longint route_tokens, route_guard, route_last, tokens, guard, last, value;

    cfg_uplink = 8'h80;
    configure(FAST, 60000, 60000);
    foreach (stale[i]) configure(stale[i], 0, 300 + stale[i], 4, 16);
    foreach (stale[i]) begin
      send(stale[i], 300 + stale[i] - 40);
      send(stale[i], 64);
      send(stale[i], 40);
      send(stale[i], 40);
      if (stale[i] == 126) send(stale[i], 40);
    end
    wait_decided();

    // smallest frames at line rate from a full bucket, as the reference
    idle(400);
    base_first = frames_started;
    for (int n = 0; n < 20; n++) send(FAST, 64);
    wait_decided();
    base_slowest  = 0;
    for (int n = base_first; n < frames_started; n++)
      if (verdict_taken[n] - verdict_shown[n] > base_slowest)
        base_slowest = verdict_taken[n] - verdict_shown[n];
    base_to_first = got_cycle[base_first] - f_end_cycle[base_first] - f_delay[base_first];

    waited = 0;
    while (`SHAPER_SWEEP_INDEX != 2 && waited < 2 * ROUND) begin
      idle_tick();
      waited++;
    end
    check("sweep placed before the reset", `SHAPER_SWEEP_INDEX == 2);
    read_bucket(62, route_tokens, route_guard, route_last);
    if (core) core_reset(8);
    else      receive_reset(200);
    forget_touches();

    first = frames_started;
    send(0, 64);
    send(127, 64);
    send(1, 40);
    send(62, 64, 8'h01, 20, 0, R_NO_ROUTE);
    for (int n = 0; n < 16; n++) send(FAST, 64);
    wait_decided();

    slowest = 0;
    for (int n = first; n < frames_started; n++)
      if (verdict_taken[n] - verdict_shown[n] > slowest)
        slowest = verdict_taken[n] - verdict_shown[n];
    to_first = got_cycle[first] - rebase_cycle;
    check("first decision after the re-basing point not held back",
          got_cycle[first] - f_end_cycle[first] - f_delay[first] <= base_to_first + 4,
          $sformatf("%0d cycles from the re-basing point, %0d after its verdict, %0d before the reset",
                    to_first, got_cycle[first] - f_end_cycle[first] - f_delay[first],
                    base_to_first));
    check("no verdict after the reset waits longer than before it",
          slowest <= base_slowest + 4,
          $sformatf("longest wait %0d cycles, %0d before the reset", slowest, base_slowest));

    read_bucket(62, tokens, guard, last);
    check("frame without a bucket job leaves the tenant stale",
          tokens == route_tokens && guard == route_guard && last == route_last,
          $sformatf("tokens %0d guard %0d LAST %0d, before the reset %0d %0d %0d", tokens, guard,
                    last, route_tokens, route_guard, route_last));
    send(62, 64);
    wait_decided();
    expect_bucket("frame after one without a bucket job", 62, rebase_time);

    set_rate(63, 0);
    set_burst(64, 500);
    set_guard(65, 6, 16);
    read_register(3, 0, 126, value);
    check("cut-off kept over a receive reset and cleared by a core reset",
          value == (core ? 0 : 1), $sformatf("CUTOFF reads %0d", value));
    clear_cutoff(126);

    expect_bucket("conforming frame", 0, rebase_time);
    expect_bucket("conforming frame", 127, rebase_time);
    expect_bucket("violation", 1, rebase_time);
    expect_bucket("RATE write", 63, rebase_time);
    expect_bucket("BURST write", 64, rebase_time);
    expect_bucket("GUARD write", 65, rebase_time);
    expect_bucket("cut-off clear", 126, rebase_time);
    idle(ROUND + 200);
    expect_bucket("sweep", 30, rebase_time);

    // Each tenant takes three violations and then a smallest frame, which a
    // stale guard or stale tokens would cut off or police.
    foreach (stale[i]) begin
      if (stale[i] == 100) continue;
      for (int n = 0; n < 3; n++) send(stale[i], 40);
      send(stale[i], 64);
    end
    wait_decided();

    idle_until(rebase_time + 70000);
    send(100, 64);
    wait_decided();
    expect_bucket("sweep long before the first frame", 100, rebase_time);

    wrong_touch = "";
    foreach (stale[i])
      if (first_touch[stale[i]] != intended[i])
        wrong_touch = {wrong_touch, $sformatf(" tenant %0d by %0d, not %0d", stale[i],
                                              first_touch[stale[i]], intended[i])};
    check("each stale tenant first touched by its own job kind", wrong_touch.len() == 0,
          either(wrong_touch.len() == 0, "10 tenants", wrong_touch));
    for (int n = 0; n < 3; n++) send(100, 40);
    send(100, 64);

    // A frame that ended before port_down rose is decided with the bucket as
    // it was, even when its verdict comes after the re-basing point, and
    // the next frame finds the bucket full.
    if (!core) begin
      configure(96, 0, 300);
      send(96, 260);
      wait_decided();
      send(96, 64, 8'h01, 600);
      pending_frame = frames_started - 1;
      receive_reset(200, 1'b1);
      send(96, 64);
      wait_decided();
      check("frame ended before the receive reset decided with the old bucket",
            got_reason(pending_frame) == R_POLICED && got_reason(pending_frame + 1) == R_NONE,
            $sformatf("reasons %0d and %0d, verdict %0d cycles after the re-basing point",
                      got_reason(pending_frame), got_reason(pending_frame + 1),
                      verdict_taken[pending_frame] - rebase_cycle));
    end
  endtask

  // ===========================================================================
  // Counters and cut-off map of the upper half
  // ===========================================================================
  task automatic case_upper_half();
    int     cut [8] = '{64, 77, 95, 96, 110, 127, 5, 40};
    int     k, wrong;
    longint value, expected;

    cfg_uplink = 8'h80;
    for (int t = 64; t < 128; t++) configure(t, 3000 + 500 * (t - 64), 1600 + 10 * (t - 64), 3, 16);
    configure(5, 20000, 4000, 3, 16);
    configure(40, 20000, 4000, 3, 16);

    for (int t = 64; t < 128; t++) begin
      k = t - 64;
      send(t, 100 + 7 * k);
      if (k % 3 == 0) send(t, 200, 8'h81);
      if (k % 4 == 1) send(t, 300, 8'h01, 20, 0, R_NO_ROUTE);
      if (k % 5 == 2) send(t, 400, 8'h01, 20, 1 << ST_FCS_BAD);
      if (k % 6 == 3) begin
        send(t, 1500);
        send(t, 1500);
      end
      // port 0 was an uplink when this frame was judged
      if (k % 7 == 4) send(t, 300, 8'h03, 20, 0, R_NONE, 1'b1, 8'h01);
    end
    wait_decided();

    // FWD_BYTES of tenant 127 past bit 18, where the counter RAM is split
    set_rate(127, 65535);
    set_burst(127, 65535);
    for (int n = 0; n < 180; n++) send(127, 1522);
    wait_decided();
    read_register(1, 1, 127, value);
    check("FWD_BYTES of tenant 127 past bit 18", value == m_count[127 * 8 + 1] && value >= 1 << 18,
          $sformatf("%0d, expected %0d", value, m_count[127 * 8 + 1]));

    foreach (cut[i]) begin
      for (int n = 0; n < 3; n++) send(cut[i], 40);
      send(cut[i], 64);
    end
    wait_decided();

    for (int word = 0; word < 5; word++) begin
      expected = 0;
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if (word < 4 && m_cutoff[word * 32 + bit_index]) expected |= longint'(1) << bit_index;
      read_register(3, 1 + word, 0, value);
      check($sformatf("CUTOFF_MAP[%0d]", word), value == expected,
            $sformatf("%08x, expected %08x", 32'(value), 32'(expected)));
    end
    wrong = 0;
    for (int t = 0; t < TENANTS; t++) begin
      read_register(3, 0, t, value);
      if (value != m_cutoff[t]) wrong++;
    end
    check("CUTOFF of every tenant", wrong == 0, $sformatf("%0d differ", wrong));

    clear_cutoff(95);
    clear_cutoff(127);
    for (int word = 2; word < 4; word++) begin
      expected = 0;
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if (m_cutoff[word * 32 + bit_index]) expected |= longint'(1) << bit_index;
      read_register(3, 1 + word, 0, value);
      check($sformatf("CUTOFF_MAP[%0d] after clearing 95 and 127", word), value == expected,
            $sformatf("%08x, expected %08x", 32'(value), 32'(expected)));
    end
    send(95, 64);
    send(127, 64);
  endtask

  // ===========================================================================
  // Core reset inside a frame's counter update
  // ===========================================================================
  // The reset rises when FWD_FRAMES of a forwarded frame is being written and
  // FWD_BYTES is still to come, as after a PLL_SYS lock loss that stops the
  // clock in mid-update. Both counters must take the frame, and the first
  // frame after the release is counted behind it.
  task automatic case_reset_in_count();
    longint frames, bytes;
    int     waited;

    configure(20, 30000, 6000);
    for (int n = 0; n < 3; n++) send(20, 300 + 40 * n);
    wait_decided();

    send(20, 517);
    waited = 0;
    while (!(dut.u_counters.state == dut.u_counters.C_ADD && dut.u_counters.index == 3'd0 &&
             dut.u_counters.pending_tenant == 7'd20) && waited < 20000) begin
      idle_tick();
      waited++;
    end
    check("reset lands on the FWD_FRAMES write", waited < 20000);
    rst = 1'b1;
    for (int n = 0; n < 40; n++) tick();
    rst        = 1'b0;
    rebase_due = 1'b1;
    for (int t = 0; t < TENANTS; t++) m_cutoff[t] = 1'b0;

    send(20, 64);
    wait_decided();
    read_register(1, 0, 20, frames);
    read_register(1, 1, 20, bytes);
    check("FWD_FRAMES after the reset", frames == m_count[20 * 8 + 0],
          $sformatf("%0d, expected %0d", frames, m_count[20 * 8 + 0]));
    check("FWD_BYTES after the reset", bytes == m_count[20 * 8 + 1],
          $sformatf("%0d, expected %0d", bytes, m_count[20 * 8 + 1]));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    for (int n = 0; n < FRAMES; n++) begin
      verdict_shown[n] = -1;
      verdict_taken[n] = -1;
    end
    model_clear_all();
    if (!$value$plusargs("case=%s", case_name)) case_name = "none";

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) tick();

    if (case_name == "sweep_lag")              case_sweep_lag(1'b0);
    else if (case_name == "sweep_held")        case_sweep_lag(1'b1);
    else if (case_name == "rebase_port_down")  case_rebase(1'b0);
    else if (case_name == "rebase_core_reset") case_rebase(1'b1);
    else if (case_name == "upper_half")        case_upper_half();
    else if (case_name == "reset_in_count")    case_reset_in_count();
    else                                       check("known case name", 1'b0, case_name);
    final_checks();
    $display("shaper %s %s: %0d passed, %0d failed", VARIANT == VARIANT_TUNNEL ? "tunnel" : "tag",
             case_name, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
