// ===========================================================================
// tb_access_check.sv : access check against a behavioural lookup responder
// ===========================================================================

`timescale 1ns / 1ps

module tb_access_check;
  import tie_pkg::*;
  import parser_pkg::*;

  parameter int VARIANT = VARIANT_TAG;

  localparam int PORT   = 2;
  localparam int FRAMES = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5.333 clk = ~clk;
  always @(posedge clk) cycle++;

  // ---- design --------------------------------------------------------------------
  hdr_t     hdr;
  logic     hdr_valid = 1'b0;
  // port settings taken into each frame's record, as at its START
  logic [7:0] cfg_uplink = 8'b1000_0001;
  logic [7:0] cfg_enable = 8'hFF;
  lk_req_t  lk_req;
  logic     lk_req_valid, lk_req_ready;
  lk_rsp_t  lk_rsp;
  logic     lk_rsp_valid;
  verdict_t verdict;
  logic     verdict_valid, verdict_ready;

  access_check #(.VARIANT(VARIANT), .PORT(PORT)) u_dut (
    .clk          (clk),
    .rst          (rst),
    .hdr          (hdr),
    .hdr_valid    (hdr_valid),
    .lk_req       (lk_req),
    .lk_req_valid (lk_req_valid),
    .lk_req_ready (lk_req_ready),
    .lk_rsp       (lk_rsp),
    .lk_rsp_valid (lk_rsp_valid),
    .verdict      (verdict),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready)
  );

  int passed = 0, failed = 0;

  task automatic check(string name, logic ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (cycle %0d)", name, cycle);
    end
  endtask

  // ---- key split, written from the table format ---------------------------------------
  function automatic logic [53:0] split(logic [KEY_W-1:0] key);
    logic [36:0] high = 37'(key >> 17);
    logic [16:0] fold = high[16:0] ^ high[33:17] ^ 17'(high[36:34]);
    return {key[16:0] ^ fold, high};
  endfunction

  // ---- table ---------------------------------------------------------------------------
  localparam int ENTRIES = 64;

  logic [KEY_W-1:0] entry_key    [ENTRIES];
  logic [6:0]       entry_tenant [ENTRIES];
  logic [1:0]       entry_gens   [ENTRIES];
  logic [7:0]       entry_mask   [ENTRIES];
  int               entry_count;
  logic             active [128];

  task automatic add_entry(logic [KEY_W-1:0] key, int tenant, logic [1:0] gens, logic [7:0] mask);
    entry_key[entry_count]    = key;
    entry_tenant[entry_count] = 7'(tenant);
    entry_gens[entry_count]   = gens;
    entry_mask[entry_count]   = mask;
    entry_count++;
  endtask

  // probe per the lookup rules; returns {hit, gen, way}
  function automatic logic [55:0] probe(logic kind, logic use_active, logic gen, logic [6:0] tenant,
                                        logic [53:0] location);
    logic [36:0] stored = location[36:0];
    logic g;
    for (int i = 0; i < entry_count; i++) begin
      if (split(entry_key[i]) == location) begin
        if (!kind) g = active[entry_tenant[i]];
        else       g = use_active ? active[tenant] : gen;
        if (entry_gens[i][g] && (!kind || entry_tenant[i] == tenant))
          return {1'b1, g, entry_gens[i], entry_tenant[i], stored, entry_mask[i]};
      end
    end
    g = kind ? (use_active ? active[tenant] : gen) : 1'b0;
    return {1'b0, g, 54'd0};
  endfunction

  // ---- frames and their expected verdicts -------------------------------------------------
  int          frame_count;
  int          frame_time   [FRAMES];
  hdr_t        frame_hdr    [FRAMES];
  logic [3:0]  want_reason  [FRAMES];
  logic        want_known   [FRAMES];
  logic [6:0]  want_tenant  [FRAMES];
  logic        want_gen     [FRAMES];
  logic [7:0]  want_egress  [FRAMES];
  logic [7:0]  want_enabled_only [FRAMES];  // mask lost to disabled ports
  logic        want_differs [FRAMES];       // other settings would route it elsewhere
  logic [7:0]  other_uplink = 8'h00, other_enable = 8'hFF;
  int          late_rule    [FRAMES];   // 0 exact, 1 exact or late, 2 late

  function automatic logic [KEY_W-1:0] flood(logic [6:0] tenant);
    return KEY_W'({40'hFF_FFFF_FFFF, 1'b0, tenant});
  endfunction

  task automatic expect_frame(int index);
    hdr_t h = frame_hdr[index];
    logic [55:0] result;
    logic [6:0]  tenant;
    logic        gen;
    logic [7:0]  egress;

    want_known[index]  = h.uplink && h.tenant_valid;
    want_tenant[index] = h.tenant;
    want_gen[index]    = 1'b0;
    want_egress[index] = 8'd0;
    want_enabled_only[index] = 8'd0;
    want_differs[index] = 1'b0;
    case (h.cls)
      C_PARSE:     begin want_reason[index] = R_PARSE;     return; end
      C_NO_TENANT: begin want_reason[index] = R_NO_TENANT; return; end
      C_NOT_IP:    begin want_reason[index] = R_NOT_IP;    return; end
      default: ;
    endcase

    if (!h.uplink) begin
      result = probe(1'b0, 1'b0, 1'b0, 7'd0, split(h.src_key));
      if (VARIANT == VARIANT_TAG && h.src_key[40]) result = '0;
      if (!result[55]) begin
        want_reason[index] = R_UNKNOWN_SOURCE;
        want_known[index]  = 1'b0;
        want_tenant[index] = h.tenant;
        return;
      end
      if (!result[PORT]) begin
        want_reason[index] = R_SPOOF;
        want_known[index]  = 1'b0;
        return;
      end
      tenant = result[51:45];
      gen    = result[54];
      want_known[index]  = 1'b1;
      want_tenant[index] = tenant;
      want_gen[index]    = gen;
      result = probe(1'b1, 1'b0, gen, tenant,
                     split(h.cls == C_TAG_FLOOD ? flood(tenant) : h.dst_key));
    end else begin
      tenant = h.tenant;
      result = probe(1'b1, 1'b1, 1'b0, tenant,
                     split(h.cls == C_TAG_FLOOD ? flood(tenant) : h.dst_key));
      want_gen[index] = result[54];
    end

    want_differs[index] = result[55] &&
      ((result[7:0] & ~(8'd1 << PORT) & (h.uplink ? ~other_uplink : 8'hFF) & other_enable) !=
       (result[7:0] & ~(8'd1 << PORT) & (h.uplink ? ~h.port_uplink : 8'hFF) & h.port_enable));
    egress = result[7:0] & ~(8'd1 << PORT) & (h.uplink ? ~h.port_uplink : 8'hFF);
    if (result[55]) want_enabled_only[index] = egress & ~h.port_enable;
    egress &= h.port_enable;
    if (!result[55] || egress == 8'd0) begin
      want_reason[index] = R_NO_ROUTE;
    end else begin
      want_reason[index] = R_NONE;
      want_egress[index] = egress;
    end
  endtask

  // Settings that alternate from frame to frame, {uplink, enable}
  localparam logic [15:0] SETTINGS_A = {8'b1000_0001, 8'hFF};
  localparam logic [15:0] SETTINGS_B = {8'b0111_0000, 8'b1110_1111};
  logic vary_settings = 1'b0;

  task automatic add_frame(int at, class_t cls, logic uplink, int tenant,
                           logic [KEY_W-1:0] src_key, logic [KEY_W-1:0] dst_key, int rule = 0);
    hdr_t h;
    if (vary_settings) begin
      {cfg_uplink, cfg_enable}     = (frame_count % 2 == 0) ? SETTINGS_A : SETTINGS_B;
      {other_uplink, other_enable} = (frame_count % 2 == 0) ? SETTINGS_B : SETTINGS_A;
    end
    h.cls          = cls;
    h.uplink       = uplink;
    h.port_enable  = cfg_enable;
    h.port_uplink  = cfg_uplink;
    h.port_uplink[PORT] = uplink;
    h.tenant_valid = uplink && cls != C_NO_TENANT;
    h.tenant       = h.tenant_valid ? 7'(tenant) : 7'd0;
    h.src_key      = src_key;
    h.dst_key      = dst_key;
    frame_time[frame_count] = at;
    frame_hdr[frame_count]  = h;
    late_rule[frame_count]  = rule;
    expect_frame(frame_count);
    frame_count++;
  endtask

  // ---- responder -------------------------------------------------------------------------
  // The shell returns answers in request order after a latency, serving this
  // port at most once per service_gap cycles.
  localparam int PENDING = 64;

  int      latency = 30, service_gap = 4;
  logic    freeze = 1'b0, ready_hold_low = 1'b0;
  int      drop_requests = 0;        // answers of the next N accepted requests are lost
  lk_req_t pending_req  [PENDING];
  int      pending_due  [PENDING];
  logic    pending_lost [PENDING];
  int      pending_head = 0, pending_tail = 0, next_service = 0;
  int      in_flight_max = 0;
  int      stray_left = 0, strays_sent = 0;
  int      commit_after = -1, commit_tenant = 0, sources_answered = 0;
  int      first_answer_cycle = -1;
  int      source_answer_cycle [8];

  assign lk_req_ready = !rst && !ready_hold_low;

  lk_req_t     served;
  logic [55:0] served_result;

  always @(posedge clk) begin
    lk_rsp_valid <= 1'b0;
    if (lk_req_valid && lk_req_ready) begin
      pending_req[pending_tail % PENDING]  = lk_req;
      next_service = (next_service > cycle ? next_service : cycle) + service_gap;
      pending_due[pending_tail % PENDING]  = next_service + latency;
      pending_lost[pending_tail % PENDING] = drop_requests > 0;
      if (drop_requests > 0) drop_requests--;
      pending_tail++;
    end
    if (pending_tail - pending_head > in_flight_max) in_flight_max = pending_tail - pending_head;
    if (!freeze && pending_head != pending_tail && pending_due[pending_head % PENDING] <= cycle) begin
      served        = pending_req[pending_head % PENDING];
      served_result = probe(served.kind, served.use_active, served.gen, served.tenant,
                            {served.bucket, served.key});
      if (!pending_lost[pending_head % PENDING]) begin
        lk_rsp.seq   <= served.seq;
        lk_rsp.kind  <= served.kind;
        lk_rsp.hit   <= served_result[55];
        lk_rsp.gen   <= served_result[54];
        lk_rsp.way   <= served_result[53:0];
        lk_rsp_valid <= 1'b1;
        if (first_answer_cycle < 0) first_answer_cycle = cycle;
      end
      if (!served.kind) begin
        if (sources_answered < 8) source_answer_cycle[sources_answered] = cycle;
        // a commit lands between the two lookups of this frame
        if (sources_answered == commit_after) active[commit_tenant] = !active[commit_tenant];
        sources_answered++;
      end
      pending_head++;
    end else if (stray_left > 0 && u_dut.wait_count != 0 && !lk_rsp_valid && !u_dut.answer_valid &&
                 u_dut.head_age + 2 < RSP_TIMEOUT) begin
      // an answer that matches the oldest request in one field only, sent
      // when that request cannot leave before the answer is decoded, two
      // cycles on: no answer is on the pins or in the DUT's answer register,
      // and the oldest request cannot time out before then
      lk_rsp.seq   <= u_dut.wait_seq[u_dut.wait_head] + 3'((strays_sent % 2 == 0) ? 0 : 1);
      lk_rsp.kind  <= u_dut.wait_kind[u_dut.wait_head] ^ (strays_sent % 2 == 0);
      lk_rsp.hit   <= 1'b1;
      lk_rsp.gen   <= 1'b1;
      lk_rsp.way   <= {2'b11, 7'd5, 37'd0, 8'hFF};
      lk_rsp_valid <= 1'b1;
      stray_left--;
      strays_sent++;
    end
  end

  // an SRAM-domain reset loses every answer not yet returned
  task automatic lose_pending();
    for (int i = pending_head; i < pending_tail; i++) pending_lost[i % PENDING] = 1'b1;
  endtask

  // ---- request protocol checks -------------------------------------------------------------
  lk_req_t last_req;
  logic    last_waiting = 1'b0;
  int      protocol_errors = 0;
  int      withdrawn = 0;
  int      outstanding = 0, outstanding_max = 0;

  always @(posedge clk) begin
    if (last_waiting && lk_req_valid && lk_req != last_req) protocol_errors++;
    if (last_waiting && !lk_req_valid) withdrawn++;
    last_waiting = lk_req_valid && !lk_req_ready;
    last_req     = lk_req;
    outstanding  = u_dut.wait_count + (lk_req_valid ? 1 : 0);
    if (outstanding > outstanding_max) outstanding_max = outstanding;
  end

  // ---- bounds compared one cycle ahead --------------------------------------------------------
  // The access check registers each bound decision from the age it will
  // have in the next cycle, and the destination slot's uplink flag and the
  // source slot's lookup flag from the slot each pointer will hold. Every cycle, each registered flag must equal the
  // comparison or read that it replaces.
  int ahead_compared = 0, ahead_errors = 0;

  always @(posedge clk) begin
    if (!rst && u_dut.lk_req_valid && !$isunknown(u_dut.req_start)) begin
      ahead_compared++;
      if (u_dut.req_due !== (u_dut.req_age >= (u_dut.req_dest_bound ? DST_BOUND : RSP_TIMEOUT)))
        ahead_errors++;
    end
    if (!rst && !$isunknown(u_dut.dest_start)) begin
      ahead_compared++;
      if (u_dut.dest_late !== (u_dut.dest_age >= DST_BOUND)) ahead_errors++;
    end
    if (!rst && u_dut.dest_present) begin
      ahead_compared++;
      if (u_dut.dest_uplink !== u_dut.slot_uplink[u_dut.dest_slot]) ahead_errors++;
      if (VARIANT == VARIANT_TAG && u_dut.dest_flood !== u_dut.slot_flood[u_dut.dest_slot])
        ahead_errors++;
    end
    if (!rst && u_dut.source_present) begin
      ahead_compared++;
      if (u_dut.source_wants !== u_dut.slot_wants_source[u_dut.source_slot]) ahead_errors++;
    end
    if (!rst && u_dut.wait_count != 0) begin
      ahead_compared++;
      if (u_dut.head_due !== (u_dut.head_age >= RSP_TIMEOUT)) ahead_errors++;
    end
    if (!rst) begin
      ahead_compared++;
      if (u_dut.wait_next !== 2'(u_dut.wait_head + 1'b1)) ahead_errors++;
      if (u_dut.late_waiting !== (u_dut.late_pending != 0)) ahead_errors++;
    end
  end

  // ---- slot effects registered one cycle late --------------------------------------------------
  // A withdrawal and an answer's effect on its slot are taken into registers
  // and applied one cycle later, and the destination stage copies its slot's
  // flags from the flag registers, as does the verdict stage for the head
  // slot. Every cycle, each register must equal what the previous cycle
  // decided, and whenever a stage could act on its copied flags they must
  // equal the slot's own.
  int   late_compared = 0, late_errors = 0, lag_acting = 0, lag_waits = 0;
  int   head_acting = 0, head_waits = 0;
  logic was_rst = 1'b1, was_expire, was_settle, was_settle_late, was_source_settle;
  logic [2:0] was_rsp_slot, was_head_slot;
  logic was_resolved [HDR_QUEUE];
  logic was_source_ok [HDR_QUEUE];
  logic was_late [HDR_QUEUE];

  always @(posedge clk) begin
    if (!was_rst) begin
      late_compared++;
      if (u_dut.req_withdrawn !== was_expire) late_errors++;
      if (u_dut.settle !== was_settle || u_dut.settle_late !== was_settle_late ||
          u_dut.source_settle !== was_source_settle ||
          ((was_settle || was_source_settle) && u_dut.settle_slot !== was_rsp_slot))
        late_errors++;
      if (u_dut.dest_resolved !== was_resolved[u_dut.dest_slot] ||
          u_dut.dest_source_ok !== was_source_ok[u_dut.dest_slot])
        late_errors++;
      if (u_dut.head_resolved !== was_resolved[was_head_slot] ||
          u_dut.head_late !== was_late[was_head_slot] ||
          u_dut.head_slot_source_ok !== was_source_ok[was_head_slot])
        late_errors++;
    end
    if (!rst && u_dut.out_free && !u_dut.late_waiting && u_dut.head != u_dut.dest_ptr) begin
      if (u_dut.head_resolved) begin
        head_acting++;
        if (u_dut.head_slot !== was_head_slot || !u_dut.slot_resolved[u_dut.head_slot] ||
            u_dut.head_late !== u_dut.slot_late[u_dut.head_slot] ||
            u_dut.head_slot_source_ok !== u_dut.slot_source_ok[u_dut.head_slot])
          late_errors++;
      end else if (u_dut.slot_resolved[u_dut.head_slot]) begin
        head_waits++;
      end
    end
    if (!rst && u_dut.dest_present) begin
      if (u_dut.dest_resolved || u_dut.dest_uplink || u_dut.dest_source_ok) begin
        lag_acting++;
        if (u_dut.dest_resolved !== u_dut.slot_resolved[u_dut.dest_slot] ||
            u_dut.dest_source_ok !== u_dut.slot_source_ok[u_dut.dest_slot])
          late_errors++;
      end else if (u_dut.slot_resolved[u_dut.dest_slot] || u_dut.slot_source_ok[u_dut.dest_slot]) begin
        lag_waits++;
      end
    end
    was_rst           = rst;
    was_expire        = u_dut.req_expire;
    was_settle        = (u_dut.rsp_match && (u_dut.answer.kind || !u_dut.rsp_source_ok)) ||
                        u_dut.wait_timeout;
    was_settle_late   = u_dut.wait_timeout;
    was_source_settle = u_dut.rsp_match && !u_dut.answer.kind && u_dut.rsp_source_ok;
    was_rsp_slot      = u_dut.rsp_slot;
    was_head_slot     = u_dut.head_slot;
    for (int i = 0; i < HDR_QUEUE; i++) begin
      was_resolved[i]  = u_dut.slot_resolved[i];
      was_source_ok[i] = u_dut.slot_source_ok[i];
      was_late[i]      = u_dut.slot_late[i];
    end
  end

  // ---- stimulus and checking -----------------------------------------------------------------
  int sent = 0, judged = 0, late_seen = 0, start_cycle = 0;
  int verdict_cycle [FRAMES];

  always @(posedge clk) begin
    hdr_valid <= 1'b0;
    if (!rst && sent < frame_count && cycle - start_cycle >= frame_time[sent]) begin
      hdr       <= frame_hdr[sent];
      hdr_valid <= 1'b1;
      sent++;
    end
  end

  logic stall_verdicts = 1'b0;
  always @(posedge clk) verdict_ready <= stall_verdicts ? 1'b0 : ($urandom_range(0, 9) != 0);

  function automatic logic exact(int index);
    hdr_t h = frame_hdr[index];
    return verdict.reason == reason_t'(want_reason[index]) &&
           verdict.tenant_known == want_known[index] &&
           (!want_known[index] || verdict.tenant == want_tenant[index]) &&
           (verdict.reason != R_NONE || verdict.gen == want_gen[index]) &&
           verdict.egress == want_egress[index] &&
           verdict.egress_uplink == h.port_uplink;
  endfunction

  logic ok, is_late;
  hdr_t judged_hdr;

  always @(posedge clk) begin
    if (verdict_valid && verdict_ready) begin
      if (judged >= frame_count) begin
        check("verdict without a frame", 1'b0);
      end else begin
        is_late = verdict.reason == R_LOOKUP_LATE;
        case (late_rule[judged])
          0: ok = exact(judged);
          1: ok = exact(judged) || is_late;
          default: ok = is_late;
        endcase
        if (is_late) late_seen++;
        if (!ok) begin
          judged_hdr = frame_hdr[judged];
          $display("  frame %0d: got reason %0d known %0d tenant %0d gen %0d egress %b roles %b, want %0d %0d %0d %0d %b %b rule %0d",
                   judged, verdict.reason, verdict.tenant_known, verdict.tenant, verdict.gen,
                   verdict.egress, verdict.egress_uplink, want_reason[judged], want_known[judged],
                   want_tenant[judged], want_gen[judged], want_egress[judged],
                   judged_hdr.port_uplink, late_rule[judged]);
        end
        check($sformatf("verdict of frame %0d", judged), ok);
        verdict_cycle[judged] = cycle;
      end
      judged++;
    end
  end

  task automatic run(string name, int limit);
    int waited = 0;
    while (judged < frame_count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check($sformatf("%s: every frame judged (%0d of %0d)", name, judged, frame_count),
          judged == frame_count);
    repeat (20) @(posedge clk);
    check($sformatf("%s: no extra verdict", name), judged == frame_count);
    $display("%-18s %4d frames, %4d late", name, frame_count, late_seen);
  endtask

  task automatic restart();
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    frame_count  = 0;
    sent         = 0;
    judged       = 0;
    late_seen    = 0;
    pending_head = 0;
    pending_tail = 0;
    next_service = 0;
    entry_count  = 0;
    freeze         = 1'b0;
    ready_hold_low = 1'b0;
    drop_requests  = 0;
    stray_left     = 0;
    strays_sent    = 0;
    commit_after   = -1;
    sources_answered   = 0;
    first_answer_cycle = -1;
    stall_verdicts = 1'b0;
    latency        = 30;
    service_gap    = 4;
    for (int t = 0; t < 128; t++) active[t] = 1'b0;
    rst <= 1'b0;
    start_cycle = cycle + 1;
  endtask

  // ---- table contents ---------------------------------------------------------------------
  // Server hosts on port PORT for tenants 1 to 5, routes to ports 0 to 7.
  // The tag variant keys by MAC address, the tunnel variant by IPv4 address.
  function automatic logic [KEY_W-1:0] ip_key(logic dest, int cls, int port, int tenant, int index);
    return {dest, 2'(cls), 16'(port), 8'd10, 8'(tenant), 16'(index)};
  endfunction

  function automatic logic [KEY_W-1:0] host(int tenant, int index);
    if (VARIANT == VARIANT_TUNNEL) return ip_key(1'b1, 1, 80, tenant, index);
    return KEY_W'(48'h0200_0000_0000 | (tenant << 16) | index);
  endfunction

  function automatic logic [KEY_W-1:0] source(int tenant, int index);
    if (VARIANT == VARIANT_TUNNEL) return ip_key(1'b0, 0, 0, tenant, index);
    return host(tenant, index);
  endfunction

  function automatic class_t unicast();
    if (VARIANT == VARIANT_TUNNEL) return C_IPV4_TCP;
    return C_TAG_UNICAST;
  endfunction

  task automatic fill_table();
    for (int t = 1; t <= 5; t++) begin
      add_entry(source(t, 1), t, 2'b11, 8'b0000_0100);        // local source
      add_entry(host(t, 2), t, 2'b11, 8'b0001_0000 << (t % 3)); // remote, port 4..6
      add_entry(host(t, 3), t, 2'b01, 8'b1000_0001);          // uplinks, generation 0
      add_entry(host(t, 4), t, 2'b10, 8'b0010_0000);          // generation 1 only
      add_entry(flood(7'(t)), t, 2'b11, 8'b1011_0110);        // flood mask
      add_entry(ip_key(0, 0, 0, t, 1), t, 2'b11, 8'b0000_0100);
      add_entry(ip_key(1, 1, 443, t, 2), t, 2'b11, 8'b0100_0000);
      add_entry(ip_key(1, 2, 53, t, 2), t, 2'b11, 8'b1000_0000);
      add_entry(ip_key(1, 0, 0, t, 9), t, 2'b11, 8'b0000_0100); // back to the ingress
    end
    add_entry(source(6, 1), 6, 2'b11, 8'b0000_0001);   // source on another port
    add_entry(source(70, 1), 70, 2'b11, 8'b0000_0100); // tenant outside the core
    active[3] = 1'b1;
  endtask

  // one frame of each outcome for a tenant
  task automatic mixed_frames(int at, int gap, int rule = 0);
    int t;
    logic tag = VARIANT == VARIANT_TAG;
    for (int i = 0; i < 16; i++) begin
      t = 1 + (at / gap + i) % 5;
      case (i)
        0:  add_frame(at, unicast(), 1'b0, 0, source(t, 1), host(t, 2), rule);
        1:  add_frame(at, unicast(), 1'b0, 0, source(t, 1), host(t, 3), rule);
        2:  add_frame(at, unicast(), 1'b0, 0, source(t, 1), host(t, 4), rule);
        3:  if (tag) add_frame(at, C_TAG_FLOOD, 1'b0, 0, source(t, 1), 51'd0, rule);
            else     add_frame(at, C_IPV4_OTHER, 1'b0, 0, source(t, 1), ip_key(1, 0, 0, t, 9), rule);
        4:  add_frame(at, unicast(), 1'b0, 0, source(t, 9), host(t, 2), rule);
        5:  add_frame(at, unicast(), 1'b0, 0, source(6, 1), host(t, 2), rule);
        6:  add_frame(at, unicast(), 1'b0, 0, source(70, 1), host(t, 2), rule);
        7:  add_frame(at, unicast(), 1'b1, t, 51'd0, host(t, 2), rule);
        8:  if (tag) add_frame(at, C_TAG_FLOOD, 1'b1, t, 51'd0, 51'd0, rule);
            else     add_frame(at, C_ARP, 1'b1, t, 51'd0, host(t, 4), rule);
        9:  add_frame(at, unicast(), 1'b1, t, 51'd0, host(t, 3), rule);
        10: if (tag) add_frame(at, unicast(), 1'b0, 0, source(t, 1), host(t, 7), rule);
            else     add_frame(at, C_IPV4_TCP, 1'b0, 0, source(t, 1), ip_key(1, 1, 443, t, 2), rule);
        11: if (tag) add_frame(at, unicast(), 1'b1, t, 51'd0, host(t, 4), rule);
            else     add_frame(at, C_IPV4_UDP, 1'b0, 0, source(t, 1), ip_key(1, 2, 53, t, 2), rule);
        12: if (tag) add_frame(at, unicast(), 1'b0, 0, source(t, 1), source(t, 1), rule);
            else     add_frame(at, C_ARP, 1'b0, 0, source(t, 1), ip_key(1, 0, 0, t, 9), rule);
        13: if (tag) add_frame(at, C_TAG_UNICAST, 1'b0, 0, flood(7'(t)), host(t, 2), rule);
            else     add_frame(at, C_PARSE, 1'b0, 0, 51'd0, 51'd0, rule);
        14: add_frame(at, C_NO_TENANT, 1'b1, 0, 51'd0, 51'd0, rule);
        default: if (tag) add_frame(at, C_PARSE, 1'b1, t, 51'd0, 51'd0, rule);
                 else     add_frame(at, C_NOT_IP, 1'b1, t, 51'd0, 51'd0, rule);
      endcase
      at += gap;
    end
  endtask

  // ---- scenarios ------------------------------------------------------------------------------
  initial begin
    int reasons_seen [16];

    lk_rsp       = '0;
    lk_rsp_valid = 1'b0;
    hdr          = '0;
    for (int t = 0; t < 128; t++) active[t] = 1'b0;

    // key split against vectors computed outside the testbench
    check("split 1", split(51'h0000000000001) == {17'h00001, 37'h0000000000});
    check("split 2", split(51'h002abcdef1234) == {17'h0f469, 37'h000155e6f7});
    check("split 3", split(51'h501bb0a000001) == {17'h0c56f, 37'h0280dd8500});
    check("split 4", split(51'h0ffffffffff05) == {17'h03f05, 37'h007fffffff});
    check("split 5", split(51'h7ffffffffffff) == {17'h1ffff, 37'h03ffffffff});

    // every outcome once, slow and fast answers
    restart();
    fill_table();
    mixed_frames(0, 100);
    run("outcomes", 5000);
    for (int r = 0; r < 16; r++) reasons_seen[r] = 0;
    for (int f = 0; f < frame_count; f++) reasons_seen[want_reason[f]]++;
    check("outcomes cover forward, spoof, unknown source, no route, tenant outside the core",
          want_tenant[6] == 7'd70 && want_reason[6] == R_NO_ROUTE &&
          reasons_seen[R_NONE] > 0 && reasons_seen[R_SPOOF] > 0 &&
          reasons_seen[R_UNKNOWN_SOURCE] > 0 && reasons_seen[R_NO_ROUTE] > 0);

    // line rate: a frame every 63 cycles, one probe per 32 cycles for this port
    restart();
    fill_table();
    latency     = 45;
    service_gap = 32;
    for (int i = 0; i < 20; i++) mixed_frames(i * 16 * 63, 63);
    run("line rate", 40000);
    check("line rate: no frame late", late_seen == 0);
    begin
      int worst;
      worst = 0;
      for (int f = 0; f < frame_count; f++)
        if (verdict_cycle[f] - start_cycle - frame_time[f] > worst)
          worst = verdict_cycle[f] - start_cycle - frame_time[f];
      $display("line rate: %0d frames, worst header to verdict %0d cycles", frame_count, worst);
      check("line rate: verdict within 400 cycles", worst < 400);
    end
    check("requests in flight never above four", outstanding_max <= LK_OUTSTANDING);

    // runts as fast as the stream allows, answers at the same share: frames
    // beyond the queue are dropped as late and the order holds
    restart();
    fill_table();
    latency     = 45;
    service_gap = 32;
    for (int i = 0; i < 10; i++) mixed_frames(i * 16 * 12, 12, 1);
    run("runt flood", 40000);
    check("runt flood: some frames late", late_seen > 0);

    // all answers frozen past the response timeout, then delivered late
    restart();
    fill_table();
    mixed_frames(0, 80);
    mixed_frames(3000, 80);
    for (int f = 0; f < 16; f++) late_rule[f] = 1;
    fork
      begin
        repeat (200) @(posedge clk);
        freeze = 1'b1;
        repeat (RSP_TIMEOUT + 300) @(posedge clk);
        freeze = 1'b0;
      end
      run("late answers", 20000);
    join
    check("late answers: frames judged late", late_seen > 0);

    // one answer lost, as in an SRAM-domain reset, the next answers return
    restart();
    fill_table();
    mixed_frames(0, 90, 1);
    mixed_frames(4000, 90);
    fork
      begin
        wait (sent == 3);
        drop_requests = 1;
      end
      run("lost answer", 20000);
    join
    check("lost answer: its frame judged late", late_seen > 0);

    // SRAM-domain reset: pending answers lost, lookups refused for a while,
    // then a request in the first cycle after it ends
    restart();
    fill_table();
    mixed_frames(0, 60, 1);
    mixed_frames(4000, 60);
    fork
      begin
        repeat (400) @(posedge clk);
        lose_pending();
        ready_hold_low = 1'b1;
        repeat (2500) @(posedge clk);
        ready_hold_low = 1'b0;
      end
      run("sram reset", 30000);
    join
    check("sram reset: requests withdrawn", withdrawn > 0);

    // destination request not accepted within DST_BOUND of the source answer
    restart();
    fill_table();
    latency = 10;
    add_frame(0, unicast(), 1'b0, 0, source(1, 1), host(1, 2), 2);
    add_frame(400, unicast(), 1'b0, 0, source(2, 1), host(2, 2));
    fork
      begin
        wait (sources_answered == 1);
        ready_hold_low = 1'b1;
        repeat (DST_BOUND + 20) @(posedge clk);
        ready_hold_low = 1'b0;
      end
      run("destination bound", 5000);
    join

    // verdicts held by the shaper: the queue fills, later frames are late
    restart();
    fill_table();
    // the verdict register holds one more frame than the queue
    for (int i = 0; i < 24; i++) add_frame(i * 20, unicast(), 1'b0, 0, source(1, 1), host(1, 2),
                                           i < HDR_QUEUE ? 0 : (i == HDR_QUEUE ? 1 : 2));
    fork
      begin
        stall_verdicts = 1'b1;
        repeat (600) @(posedge clk);
        stall_verdicts = 1'b0;
      end
      run("queue full", 5000);
    join

    // answers whose seq or kind differ from the oldest request are dropped
    restart();
    fill_table();
    latency     = 60;
    service_gap = 20;
    mixed_frames(0, 40);
    mixed_frames(640, 40);
    stray_left = 400;
    run("stray answers", 10000);
    $display("stray answers: %0d injected", strays_sent);
    check("stray answers injected", strays_sent > 50);

    // a commit between the source and destination lookups of a frame: the
    // frame keeps the generation of its source answer
    restart();
    fill_table();
    commit_tenant = 1;
    commit_after  = 4;
    for (int f = 0; f < 12; f++) begin
      if (f == 5) active[1] = 1'b1;
      add_frame(f * 150, unicast(), 1'b0, 0, source(1, 1), host(1, f % 2 == 0 ? 3 : 4));
    end
    active[1] = 1'b0;
    run("commit between", 5000);
    check("commit between: frame 4 judged by its source generation",
          want_reason[4] == R_NONE && want_reason[5] == R_NONE && want_reason[6] == R_NO_ROUTE);

    // destination request kept from loading by a stuck source request: the
    // bound still holds from the source answer
    restart();
    fill_table();
    latency = 40;
    add_frame(0, unicast(), 1'b0, 0, source(1, 1), host(1, 2), 2);
    add_frame(4, unicast(), 1'b0, 0, source(4, 1), host(4, 2), 2);
    add_frame(20, unicast(), 1'b0, 0, source(2, 1), host(2, 2), 2);
    add_frame(1600, unicast(), 1'b0, 0, source(3, 1), host(3, 2));
    fork
      begin
        repeat (12) @(posedge clk);
        ready_hold_low = 1'b1;
        repeat (1200) @(posedge clk);
        ready_hold_low = 1'b0;
      end
      run("bound while held", 5000);
    join
    $display("bound while held: answers at %0d and %0d, verdicts at %0d and %0d",
             source_answer_cycle[0] - start_cycle, source_answer_cycle[1] - start_cycle,
             verdict_cycle[0] - start_cycle, verdict_cycle[1] - start_cycle);
    check("bound while held: verdict within DST_BOUND of the answer",
          verdict_cycle[0] - source_answer_cycle[0] <= DST_BOUND + 20);
    check("bound while held: next frame timed from its own answer",
          verdict_cycle[1] - source_answer_cycle[1] <= DST_BOUND + 20);

    // disabled ports 5 and 7 leave every mask
    restart();
    cfg_enable = 8'b0101_1111;
    fill_table();
    mixed_frames(0, 100);
    mixed_frames(1600, 100);
    run("disabled ports", 5000);
    begin
      int trimmed, emptied;
      trimmed = 0;
      emptied = 0;
      for (int f = 0; f < frame_count; f++) begin
        if (want_enabled_only[f] != 8'd0 && want_reason[f] == R_NONE)     trimmed++;
        if (want_enabled_only[f] != 8'd0 && want_reason[f] == R_NO_ROUTE) emptied++;
      end
      $display("disabled ports: %0d masks trimmed, %0d emptied", trimmed, emptied);
      check("disabled ports: a mask trimmed and a mask emptied", trimmed > 0 && emptied > 0);
    end
    cfg_enable = 8'hFF;

    // settings changed between every two frames of the port while earlier
    // frames still wait for answers: each frame is judged under its own
    restart();
    fill_table();
    vary_settings = 1'b1;
    mixed_frames(0, 20);
    mixed_frames(320, 20);
    vary_settings = 1'b0;
    {cfg_uplink, cfg_enable} = SETTINGS_A;
    run("settings per frame", 10000);
    check("settings per frame: no frame late", late_seen == 0);
    begin
      int differs;
      differs = 0;
      for (int f = 0; f < frame_count; f++) if (want_differs[f]) differs++;
      $display("settings per frame: %0d frames routed differently by the other settings", differs);
      check("settings per frame: the settings change outcomes", differs >= 4);
    end

    // reset in mid-traffic, then a header in the first cycle after it
    restart();
    fill_table();
    mixed_frames(0, 40);
    repeat (300) @(posedge clk);
    restart();
    fill_table();
    mixed_frames(0, 50);
    run("after reset", 5000);

    check("request held stable while waiting", protocol_errors == 0);
    check("bounds registered ahead equal the ages they replace", ahead_errors == 0 && ahead_compared > 10000);
    $display("bounds registered ahead: %0d compared, %0d differ", ahead_compared, ahead_errors);
    check("slot effects registered late equal the decisions they follow",
          late_errors == 0 && late_compared > 10000 && lag_acting > 1000);
    $display("slot effects registered late: %0d compared, %0d differ, %0d acting cycles, %0d waits",
             late_compared, late_errors, lag_acting, lag_waits);
    check("head flags copied late equal the slot's own when a verdict can issue",
          late_errors == 0 && head_acting > 500);
    $display("head flags copied late: %0d acting cycles, %0d waits", head_acting, head_waits);
    check("requests in flight never above four", outstanding_max <= LK_OUTSTANDING);
    $display("access check %s", VARIANT == VARIANT_TUNNEL ? "tunnel" : "tag");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
