// ===========================================================================
// tb_sram_ctrl.sv : SRAM controller against the SRAM model
// ===========================================================================

`timescale 1ns / 1ps

module tb_sram_ctrl;

  import tie_pkg::*;

  localparam int  HOLDOFF        = 512;
  localparam real BOARD_OUT_NS   = 3.0;
  localparam real BOARD_IN_NS    = 1.25;
  localparam int  PHASE_STEPS    = 37;
  localparam real PHASE_STEP_NS  = 8.0 / 48.0;
  localparam real CORE_PERIOD_NS = 10.666;

  // ---- limits of the specification -----------------------------------------------
  // Each busy port gets one probe in eight at three sram_clk cycles a probe
  // (sections 7.2 and 9.2). The full-rate case has no host command and the
  // SRAM model no wait state, so the share is not derated to 70%.
  localparam real PORT_SHARE_M   = 125.0 / 3.0 / 8.0;

  // answer within RSP_TIMEOUT of the first cycle presented (sections 4.3, 4.7.6)
  localparam int  WAIT_LIMIT     = RSP_TIMEOUT;

  // ---- clocks --------------------------------------------------------------------
  logic sram_clk = 1'b0, sram_rd_clk = 1'b0, core_clk = 1'b0, host_clk = 1'b0;
  int   phase_steps = PHASE_STEPS;
  real  rd_phase_ns;

  // +phase=N sets sram_rd_clk N eighths of a VCO period behind sram_clk
  initial begin
    void'($value$plusargs("phase=%d", phase_steps));
    rd_phase_ns = phase_steps * PHASE_STEP_NS;
  end

  // The clocks start after the resets are asserted, as they do behind the
  // PLLs, so no pin register is loaded before its reset.
  initial begin
    #20ns;
    fork
      forever #4ns     sram_clk = !sram_clk;
      forever #5.333ns core_clk = !core_clk;
      forever #10ns    host_clk = !host_clk;
    join
  end

  initial begin
    #1ps;
    #(20ns + rd_phase_ns * 1ns - 1ps);
    forever #4ns sram_rd_clk = !sram_rd_clk;
  end

  // ---- resets --------------------------------------------------------------------
  logic sram_rst_async = 1'b0, core_rst_async = 1'b0, host_rst = 1'b1;

  initial begin
    #1ns;
    sram_rst_async = 1'b1;
    core_rst_async = 1'b1;
  end
  logic sram_rst, core_rst;

  reset_sync u_sram_rst (.clk(sram_clk), .rst_in(sram_rst_async), .rst_out(sram_rst));
  reset_sync u_core_rst (.clk(core_clk), .rst_in(core_rst_async), .rst_out(core_rst));

  // ---- host side -----------------------------------------------------------------
  logic         cmd_start = 1'b0;
  logic [2:0]   cmd_op = '0;
  logic [6:0]   cmd_tenant = '0;
  logic [16:0]  cmd_bucket = '0;
  logic [3:0]   cmd_slot = '0;
  logic [127:0] cmd_data = '0;
  logic         cmd_busy, cmd_done, sram_rst_at_host, quiesce_ack, lookups_ready;
  logic         quiesce_req = 1'b0;

  // ---- core side -----------------------------------------------------------------
  logic [PORTS-1:0][LK_REQ_W-1:0] lk_req;
  logic [PORTS-1:0]               lk_req_valid, lk_req_ready, lk_rsp_valid;
  logic [PORTS-1:0][LK_RSP_W-1:0] lk_rsp;

  // ---- pins and board --------------------------------------------------------------
  wire  [35:0] dq_fpga, dq_sram;
  logic        clk_pin, ce_n_pin, we_n_pin, adv_pin, oe_n_pin;
  logic [18:0] a_pin;
  logic        clk_board, ce_n_board, we_n_board, adv_board, oe_n_board;
  logic [18:0] a_board;
  logic        sram_driving, fpga_drive;
  int          sram_errors;

  assign #(BOARD_OUT_NS * 1.0ns) clk_board  = clk_pin;
  assign #(BOARD_OUT_NS * 1.0ns) a_board    = a_pin;
  assign #(BOARD_OUT_NS * 1.0ns) ce_n_board = ce_n_pin;
  assign #(BOARD_OUT_NS * 1.0ns) we_n_board = we_n_pin;
  assign #(BOARD_OUT_NS * 1.0ns) adv_board  = adv_pin;
  assign #(BOARD_OUT_NS * 1.0ns) oe_n_board = oe_n_pin;

  // Each side of the data bus is driven by a delayed copy of the other side's
  // own driver, so both drivers at once give X at both ends.
  logic [35:0] fpga_value_board, sram_value_board;
  logic        fpga_drive_board, sram_drive_board;

  // Any data pin whose enable register drives counts as the FPGA driving.
  assign fpga_drive = !(&dut.u_phy.release_bus);
  assign #(BOARD_OUT_NS * 1.0ns) fpga_drive_board = fpga_drive;
  assign #(BOARD_OUT_NS * 1.0ns) fpga_value_board = dq_fpga;
  assign #(BOARD_IN_NS * 1.0ns)  sram_drive_board = sram_driving;
  assign #(BOARD_IN_NS * 1.0ns)  sram_value_board = dq_sram;
  assign dq_sram = fpga_drive_board ? fpga_value_board : 'z;
  assign dq_fpga = sram_drive_board ? sram_value_board : 'z;

  sram_ctrl #(.HOLDOFF(HOLDOFF)) dut (
    .sram_clk(sram_clk), .sram_rd_clk(sram_rd_clk), .sram_rst(sram_rst),
    .host_clk(host_clk), .host_rst(host_rst), .core_clk(core_clk), .core_rst(core_rst),
    .cmd_start(cmd_start), .cmd_op(cmd_op), .cmd_tenant(cmd_tenant),
    .cmd_bucket(cmd_bucket), .cmd_slot(cmd_slot), .cmd_data(cmd_data),
    .cmd_busy(cmd_busy), .cmd_done(cmd_done), .sram_rst_at_host(sram_rst_at_host),
    .quiesce_req(quiesce_req), .quiesce_ack(quiesce_ack), .lookups_ready(lookups_ready),
    .lk_req(lk_req), .lk_req_valid(lk_req_valid), .lk_req_ready(lk_req_ready),
    .lk_rsp(lk_rsp), .lk_rsp_valid(lk_rsp_valid),
    .sram_clk_out(clk_pin), .sram_a(a_pin), .sram_dq(dq_fpga), .sram_ce_n(ce_n_pin),
    .sram_we_n(we_n_pin), .sram_adv_ld_n(adv_pin), .sram_oe_n(oe_n_pin));

  sram_model u_sram (
    .clk(clk_board), .a(a_board), .dq(dq_sram), .ce_n(ce_n_board), .we_n(we_n_board),
    .adv_ld_n(adv_board), .oe_n(oe_n_board), .driving(sram_driving), .errors(sram_errors));

  // ---- results -----------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int errors_in_test = 0;

  task automatic error(input string text);
    errors_in_test++;
    if (errors_in_test <= 10) $display("%t   error: %s", $realtime, text);
  endtask

  task automatic begin_test(input string name);
    errors_in_test = 0;
    $display("%t test %s", $realtime, name);
  endtask

  task automatic end_test(input string name);
    if (errors_in_test == 0) begin
      passed++;
      $display("%t   pass %s", $realtime, name);
    end else begin
      failed++;
      $display("%t   FAIL %s (%0d errors)", $realtime, name, errors_in_test);
    end
  endtask

  // ---- reference state -------------------------------------------------------------
  // The table as the testbench wrote it, and the state before each of the
  // last eight commands, because a lookup that overlaps commands may see the
  // table as it was before any of them.
  localparam int HISTORY   = 8;
  localparam int OVF_SLOTS = 1024;

  // overflow slot s of the set of bucket b is entry {b[7:0], s}
  function automatic int ovf_index(input logic [16:0] bucket, input logic [1:0] slot);
    return int'({bucket[7:0], slot});
  endfunction

  logic [127:0]       ref_mirror;
  logic [WAY_W-1:0]   ref_ovf_way [OVF_SLOTS];
  logic [16:0]        ref_ovf_bucket [OVF_SLOTS];
  logic [127:0]       old_mirror [HISTORY];
  logic [WAY_W-1:0]   old_ovf_way [HISTORY][OVF_SLOTS];
  logic [16:0]        old_ovf_bucket [HISTORY][OVF_SLOTS];
  logic [107:0]       old_bucket_data [HISTORY];
  logic [16:0]        old_bucket_index [HISTORY];
  logic               old_valid [HISTORY];
  int                 old_count [HISTORY];
  int                 history_next = 0;
  int                 command_count;
  bit                 command_open = 1'b0;

  function automatic logic [107:0] sram_bucket(input logic [16:0] index);
    int base;
    base = 3 * int'(index);
    return {u_sram.memory[base + 2], u_sram.memory[base + 1], u_sram.memory[base]};
  endfunction

  // which < 0 looks up the present table, otherwise the state before a command
  function automatic lk_rsp_t lookup(input lk_req_t request, input int which);
    logic [107:0]     bucket;
    logic [WAY_W-1:0] candidate [6];
    logic [5:0]       present;
    logic [127:0]     mirror;
    lk_rsp_t          answer;
    logic             use_old;
    use_old = (which >= 0);
    bucket = sram_bucket(request.bucket);
    if (use_old) begin
      // later writes of the same bucket are undone newest first
      for (int h = 0; h < HISTORY; h++) begin
        int k;
        k = (history_next - 1 - h + 2 * HISTORY) % HISTORY;
        if (old_count[k] >= old_count[which] && old_valid[k] &&
            old_bucket_index[k] == request.bucket)
          bucket = old_bucket_data[k];
      end
    end
    mirror = use_old ? old_mirror[which] : ref_mirror;
    candidate[0] = bucket[53:0];
    candidate[1] = bucket[107:54];
    present[1:0] = 2'b11;
    for (int i = 0; i < 4; i++) begin
      int k;
      k = ovf_index(request.bucket, 2'(i));
      candidate[2 + i] = use_old ? old_ovf_way[which][k] : ref_ovf_way[k];
      present[2 + i]   = (use_old ? old_ovf_bucket[which][k] : ref_ovf_bucket[k]) ==
                         request.bucket;
    end
    answer      = '0;
    answer.seq  = request.seq;
    answer.kind = request.kind;
    if (request.kind) answer.gen = request.use_active ? mirror[request.tenant] : request.gen;
    for (int i = 5; i >= 0; i--) begin
      logic [6:0] tenant;
      logic       gen, live;
      tenant = candidate[i][51:45];
      gen    = request.kind ? answer.gen : mirror[tenant];
      live   = candidate[i][52 + int'(gen)] && (!request.kind || tenant == request.tenant);
      if (present[i] && live && candidate[i][44:8] == request.key) begin
        answer.hit = 1'b1;
        answer.way = candidate[i];
        answer.gen = gen;
      end
    end
    return answer;
  endfunction

  // ---- host commands -----------------------------------------------------------------
  localparam logic [2:0] WRITE_BUCKET = 3'd1, WRITE_OVERFLOW = 3'd2,
                         SET_ACTIVE = 3'd3, LOAD_ACTIVE = 3'd4;

  // Returns 1 when the command was acknowledged, 0 when a reset dropped it.
  task automatic command(input logic [2:0] op, input logic [6:0] tenant,
                         input logic [16:0] bucket, input logic [3:0] slot,
                         input logic [127:0] data, output bit acknowledged);
    while (cmd_busy) @(posedge host_clk);
    command_count++;
    old_mirror[history_next] = ref_mirror;
    old_ovf_way[history_next] = ref_ovf_way;
    old_ovf_bucket[history_next] = ref_ovf_bucket;
    old_valid[history_next] = (op == WRITE_BUCKET);
    old_bucket_index[history_next] = bucket;
    old_bucket_data[history_next] = sram_bucket(bucket);
    old_count[history_next] = command_count;
    history_next = (history_next + 1) % HISTORY;
    command_open = 1'b1;
    @(negedge host_clk);
    cmd_start = 1'b1;
    cmd_op = op; cmd_tenant = tenant; cmd_bucket = bucket; cmd_slot = slot; cmd_data = data;
    @(negedge host_clk);
    cmd_start = 1'b0;
    case (op)
      WRITE_OVERFLOW: begin
        ref_ovf_way[ovf_index(bucket, slot[1:0])]    = data[53:0];
        ref_ovf_bucket[ovf_index(bucket, slot[1:0])] = bucket;
      end
      SET_ACTIVE:  ref_mirror[tenant] = data[0];
      LOAD_ACTIVE: ref_mirror = data;
      default: ;
    endcase
    acknowledged = 1'b0;
    while (!acknowledged && !sram_rst_at_host) begin
      @(posedge host_clk);
      if (cmd_done) acknowledged = 1'b1;
    end
    command_count++;
    command_open = 1'b0;
  endtask

  task automatic send(input logic [2:0] op, input logic [6:0] tenant, input logic [16:0] bucket,
                      input logic [3:0] slot, input logic [127:0] data);
    bit acknowledged;
    command(op, tenant, bucket, slot, data, acknowledged);
    if (!acknowledged) error($sformatf("command %0d not acknowledged", op));
  endtask

  task automatic write_bucket(input logic [16:0] bucket, input logic [53:0] way0,
                              input logic [53:0] way1);
    send(WRITE_BUCKET, way0[51:45], bucket, '0, {20'b0, way1, way0});
  endtask

  // load the mirror after a reset, then wait for the hold-off
  task automatic load_active(input logic [127:0] bits);
    while (sram_rst_at_host) @(posedge host_clk);
    send(LOAD_ACTIVE, '0, '0, '0, bits);
    while (!lookups_ready) @(posedge host_clk);
  endtask

  function automatic logic [53:0] make_way(input logic [1:0] live, input logic [6:0] tenant,
                                           input logic [36:0] key, input logic [7:0] mask);
    return {live, tenant, key, mask};
  endfunction

  // ---- lookup ports ------------------------------------------------------------------
  // Each port keeps up to four requests outstanding and checks every answer
  // against the reference, in order.
  lk_req_t     pending [PORTS][$];
  int          sent [PORTS], answered [PORTS], lost [PORTS];
  int          stamp_sent [PORTS][$];
  bit          port_run [PORTS];
  lk_req_t     next_request [PORTS];
  bit          next_present [PORTS];
  logic [2:0]  next_seq [PORTS];

  // first cycle each request was presented, and answer times while recorded
  realtime     presented_at [PORTS];
  bit          presenting [PORTS];
  realtime     stamp_presented [PORTS][$];
  realtime     longest_wait [PORTS];
  realtime     answer_times [PORTS][$];
  bit          recording = 1'b0;

  // Lookups in flight are lost in an SRAM-domain reset, and the core side
  // drops its record of them, as the access check does by sequence number.
  task automatic forget_pending();
    for (int n = 0; n < PORTS; n++) begin
      lost[n] += pending[n].size();
      pending[n].delete();
      stamp_sent[n].delete();
      stamp_presented[n].delete();
    end
  endtask

  // Requests handed over in the cycles before ready falls are lost as well.
  task automatic sram_reset_assert();
    sram_rst_async = 1'b1;
    repeat (4) @(posedge core_clk);
    forget_pending();
  endtask

  for (genvar n = 0; n < PORTS; n++) begin : driver
    assign lk_req[n]       = next_request[n];
    assign lk_req_valid[n] = next_present[n];

    always @(posedge core_clk) begin
      if (lk_req_valid[n] && !presenting[n]) begin
        presenting[n]   = 1'b1;
        presented_at[n] = $realtime;
      end
      if (lk_req_valid[n] && lk_req_ready[n]) begin
        pending[n].push_back(next_request[n]);
        stamp_sent[n].push_back(command_count);
        stamp_presented[n].push_back(presented_at[n]);
        presenting[n] = 1'b0;
        sent[n]++;
        next_present[n] <= 1'b0;
      end
      if (lk_rsp_valid[n]) begin
        lk_rsp_t got, want_new, want_old;
        bit      matched;
        lk_req_t request;
        got = lk_rsp[n];
        if (pending[n].size() == 0) begin
          error($sformatf("port %0d: answer with nothing outstanding", n));
        end else begin
          int stamp;
          realtime waited;
          request = pending[n].pop_front();
          stamp   = stamp_sent[n].pop_front();
          waited  = $realtime - stamp_presented[n].pop_front();
          if (waited > longest_wait[n]) longest_wait[n] = waited;
          if (recording) answer_times[n].push_back($realtime);
          want_new = lookup(request, -1);
          want_old = want_new;
          matched  = (got === want_new);
          // any state before a command still open or started after the send
          for (int h = 0; h < HISTORY; h++) begin
            if (old_count[h] >= stamp) begin
              want_old = lookup(request, h);
              if (got === want_old) matched = 1'b1;
            end
          end
          if (!matched) begin
            error($sformatf("port %0d: got %h, want %h (or %h)", n, got, want_new, want_old));
          end
          answered[n]++;
        end
      end
    end
  end

  task automatic request(input int n, input lk_req_t value);
    while (next_present[n] || pending[n].size() >= LK_OUTSTANDING) @(posedge core_clk);
    @(negedge core_clk);
    next_request[n] = value;
    next_request[n].seq = next_seq[n];
    next_seq[n]++;
    next_present[n] = 1'b1;
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit) begin
      bit idle;
      idle = 1'b1;
      for (int n = 0; n < PORTS; n++) if (next_present[n] || pending[n].size() != 0) idle = 1'b0;
      if (idle) break;
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit) error("lookups did not drain");
  endtask

  // ---- monitors ----------------------------------------------------------------------
  // The mirror and the overflow ways must never change while a probe is
  // between its first read and its compare.
  logic [127:0] mirror_seen;
  always @(posedge sram_clk) begin
    if (!sram_rst && dut.probes_in_flight != 0 && dut.mirror !== mirror_seen)
      error("mirror changed with a probe in flight");
    if (!sram_rst && dut.probes_in_flight != 0 && dut.overflow_write)
      error("overflow way written with a probe in flight");
    mirror_seen <= dut.mirror;
  end

  // Quiesced must never be reported while a burst or its write data is open.
  always @(posedge sram_clk) begin
    if (!sram_rst && dut.quiesced && (dut.state != dut.S_IDLE || dut.write_settle != 0))
      error("quiesced inside a burst");
  end

  int contention = 0;
  always @(posedge sram_clk or negedge sram_clk) begin
    if (sram_driving && fpga_drive_board) contention++;
  end

  // ---- random table ------------------------------------------------------------------
  logic [53:0] table_way [64][2];

  function automatic lk_req_t random_request(input int pick);
    lk_req_t     r;
    logic [53:0] way;
    r = '0;
    r.bucket = 17'(pick % 64) + 17'h100;
    way = table_way[pick % 64][$urandom % 2];
    r.key = ($urandom % 4 == 0) ? {$urandom, 5'($urandom)} : way[44:8];
    r.kind = 1'($urandom);
    r.use_active = 1'($urandom);
    r.gen = 1'($urandom);
    r.tenant = ($urandom % 4 == 0) ? 7'($urandom) : way[51:45];
    return r;
  endfunction

  // ---- share and wait of each saturated port -----------------------------------------
  task automatic check_ports();
    realtime window_open, window_close;
    real     window_us, expected, least, most;
    bit      complete;

    // longest wait
    for (int n = 0; n < PORTS; n++) begin
      $display("%t   port %0d: longest wait %0.1f core_clk cycles", $realtime, n,
               longest_wait[n] / (CORE_PERIOD_NS * 1ns));
      if (longest_wait[n] > WAIT_LIMIT * CORE_PERIOD_NS * 1ns)
        error($sformatf("port %0d: answer %0.1f cycles after its request, bound %0d", n,
                        longest_wait[n] / (CORE_PERIOD_NS * 1ns), WAIT_LIMIT));
    end

    // Shares are counted only while every port is busy, from the latest first
    // answer to the earliest last one. The ends of that window and the answer
    // round robin account for the two lookups allowed either side.
    complete = 1'b1;
    for (int n = 0; n < PORTS; n++) begin
      if (answer_times[n].size() == 0) begin
        error($sformatf("port %0d: no answer", n));
        complete = 1'b0;
      end
    end
    if (!complete) return;
    window_open  = answer_times[0][0];
    window_close = answer_times[0][$];
    for (int n = 1; n < PORTS; n++) begin
      if (answer_times[n][0] > window_open)  window_open  = answer_times[n][0];
      if (answer_times[n][$] < window_close) window_close = answer_times[n][$];
    end
    if (window_close <= window_open) begin
      error("a port finished before every port had its first answer");
      return;
    end

    // share of each port
    window_us = (window_close - window_open) / 1000.0ns;
    expected  = PORT_SHARE_M * window_us;
    least     = 1.0e9;
    most      = 0.0;
    for (int n = 0; n < PORTS; n++) begin
      int  count;
      real port_rate;
      count = 0;
      foreach (answer_times[n][k])
        if (answer_times[n][k] > window_open && answer_times[n][k] <= window_close) count++;
      port_rate = count / window_us;
      if (port_rate < least) least = port_rate;
      if (port_rate > most)  most  = port_rate;
      $display("%t   port %0d: %0d lookups, %0.3f M lookups/s", $realtime, n, count, port_rate);
      if (count + 2 < expected)
        error($sformatf("port %0d: %0.3f M lookups/s, below its share of %0.3f M", n,
                        port_rate, PORT_SHARE_M));
      if (count - 2 > expected)
        error($sformatf("port %0d: %0.3f M lookups/s, above its share of %0.3f M", n,
                        port_rate, PORT_SHARE_M));
    end
    $display("%t   %0.1f us with every port busy, %0.3f to %0.3f M lookups/s a port",
             $realtime, window_us, least, most);
  endtask

  // ---- tests -------------------------------------------------------------------------
  int running = 0;

  initial begin
    for (int n = 0; n < PORTS; n++) begin
      next_present[n] = 1'b0;
      next_request[n] = '0;
      next_seq[n] = '0;
      presenting[n] = 1'b0;
      longest_wait[n] = 0;
      sent[n] = 0;
      answered[n] = 0;
      lost[n] = 0;
    end
    ref_mirror = '0;
    for (int i = 0; i < OVF_SLOTS; i++) begin
      ref_ovf_way[i] = '0;
      ref_ovf_bucket[i] = '0;
    end
    for (int h = 0; h < HISTORY; h++) begin
      old_valid[h] = 1'b0;
      old_count[h] = -1;
      old_mirror[h] = '0;
      old_ovf_way[h] = ref_ovf_way;
      old_ovf_bucket[h] = ref_ovf_bucket;
    end
    command_count = 0;

    repeat (4) @(posedge host_clk);
    host_rst = 1'b0;

    // ---- 1: a request in the first cycle after reset waits for the mirror ------------
    begin_test("request_after_reset");
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_rst_async = 1'b0;
        sram_rst_async = 1'b0;
      end
      begin
        // present a request on every port from the first cycle on
        @(negedge core_rst);
        for (int n = 0; n < PORTS; n++) begin
          next_request[n] = '0;
          next_request[n].bucket = 17'(n);
          next_present[n] = 1'b1;
        end
      end
    join
    repeat (200) begin
      @(posedge core_clk);
      if (lk_req_ready != '0) error("request taken before LOAD_ACTIVE");
      if (lookups_ready) error("lookups ready before LOAD_ACTIVE");
    end
    begin
      int waited;
      realtime loaded_at;
      loaded_at = $realtime;
      send(LOAD_ACTIVE, '0, '0, '0, {64'h0, 64'hA5A5_5A5A_F0F0_0F0F});
      waited = 0;
      while (lk_req_ready == '0) begin
        @(posedge core_clk);
        waited++;
      end
      if ($realtime - loaded_at < HOLDOFF * 8.0ns)
        error($sformatf("lookups resumed %0t after LOAD_ACTIVE", $realtime - loaded_at));
    end
    wait_idle(2000);
    end_test("request_after_reset");

    // ---- 2: ways, overflow ways and generations ---------------------------------------
    begin_test("way_order_and_generations");
    begin
      logic [53:0] w0, w1, o0, o1, o2;
      lk_req_t r;
      w0 = make_way(2'b01, 7'd0, 37'h11, 8'h01);     // tenant 0 active gen 1: not live
      w1 = make_way(2'b10, 7'd0, 37'h11, 8'h02);     // tenant 0 gen 1: live
      o0 = make_way(2'b11, 7'd1, 37'h11, 8'h04);     // tenant 1, same key
      o1 = make_way(2'b11, 7'd2, 37'h22, 8'h08);
      o2 = make_way(2'b11, 7'd1, 37'h44, 8'h10);     // same set, bucket 261
      send(SET_ACTIVE, 7'd0, '0, '0, 128'd1);
      write_bucket(17'd5, w0, w1);
      send(WRITE_OVERFLOW, 7'd1, 17'd5, 4'd3, {74'b0, o0});
      send(WRITE_OVERFLOW, 7'd2, 17'd5, 4'd9, {74'b0, o1});
      send(WRITE_OVERFLOW, 7'd1, 17'd261, 4'd2, {74'b0, o2});
      for (int kind = 0; kind < 2; kind++) begin
        for (int tenant = 0; tenant < 3; tenant++) begin
          for (int gen = 0; gen < 4; gen++) begin
            r = '0;
            r.bucket = 17'd5;
            r.kind = 1'(kind);
            r.tenant = 7'(tenant);
            r.use_active = gen[1];
            r.gen = gen[0];
            r.key = 37'h11;
            request(0, r);
            r.key = 37'h22;
            request(1, r);
            r.key = 37'h33;
            request(2, r);
            r.key = 37'h44;
            request(3, r);
            r.bucket = 17'd261;
            request(4, r);
          end
        end
      end
      wait_idle(5000);
    end
    end_test("way_order_and_generations");

    // ---- 3: all ports at full rate ------------------------------------------------------
    begin_test("full_rate_eight_ports");
    for (int b = 0; b < 64; b++) begin
      logic [53:0] a, c;
      a = make_way(2'($urandom), 7'($urandom % 4), {$urandom, 5'($urandom)}, 8'($urandom));
      c = make_way(2'($urandom), 7'($urandom % 4), {$urandom, 5'($urandom)}, 8'($urandom));
      table_way[b][0] = a;
      table_way[b][1] = c;
      write_bucket(17'(b) + 17'h100, a, c);
    end
    for (int s = 0; s < 16; s++) begin
      logic [53:0] o;
      int pick;
      pick = $urandom % 64;
      o = make_way(2'($urandom), 7'($urandom % 4), table_way[pick][0][44:8] ^ 37'(s + 1),
                   8'($urandom));
      send(WRITE_OVERFLOW, o[51:45], 17'(pick) + 17'h100, 4'(s), {74'b0, o});
    end
    for (int t = 0; t < 4; t++) begin
      send(SET_ACTIVE, 7'(t), '0, '0, {127'b0, 1'($urandom)});
    end
    begin
      realtime started;
      int      total_before [PORTS];
      for (int n = 0; n < PORTS; n++) begin
        total_before[n] = answered[n];
        longest_wait[n] = 0;
        answer_times[n].delete();
      end
      recording = 1'b1;
      started = $realtime;
      for (int n = 0; n < PORTS; n++) begin
        automatic int port = n;
        running++;
        fork
          begin
            repeat (1500) request(port, random_request($urandom));
            running--;
          end
        join_none
      end
      #1ns wait (running == 0);
      wait_idle(5000);
      recording = 1'b0;
      begin
        int   total;
        real  rate;
        total = 0;
        for (int n = 0; n < PORTS; n++) total += answered[n] - total_before[n];
        rate = total / (($realtime - started) / 1000.0ns);
        $display("%t   %0d lookups in %0t, %0.1f M lookups/s", $realtime, total,
                 $realtime - started, rate);
        if (total != 1500 * PORTS) error("lookups missing");
        // three cycles a probe at 125 MHz is 41.7 M probes/s
        if (rate < 38.0) error($sformatf("rate %0.1f below 38 M lookups/s", rate));
      end

      check_ports();
    end
    end_test("full_rate_eight_ports");

    // ---- 4: bucket writes are atomic against lookups of the same bucket -----------------
    begin_test("write_atomic_against_lookups");
    begin
      logic [53:0] va0, va1, vb0, vb1;
      bit stop;
      va0 = make_way(2'b11, 7'd3, 37'h1_2345_6789, 8'h11);
      va1 = make_way(2'b11, 7'd3, 37'h0_0000_0042, 8'h12);
      vb0 = make_way(2'b11, 7'd3, 37'h1_FFFF_0000, 8'h21);
      vb1 = make_way(2'b11, 7'd3, 37'h1_2345_6789, 8'h22);
      stop = 1'b0;
      for (int n = 0; n < PORTS; n++) begin
        automatic int port = n;
        running++;
        fork
          begin
            while (!stop) begin
              lk_req_t r;
              r = '0;
              r.bucket = 17'd77;
              r.kind = 1'(port % 2);
              r.tenant = 7'd3;
              r.use_active = 1'b1;
              r.key = (port < 4) ? 37'h1_2345_6789 : 37'h0_0000_0042;
              request(port, r);
            end
            running--;
          end
        join_none
      end
      for (int i = 0; i < 40; i++) begin
        if (i % 2 == 0) write_bucket(17'd77, va0, va1);
        else            write_bucket(17'd77, vb0, vb1);
      end
      stop = 1'b1;
      #1ns wait (running == 0);
      wait_idle(5000);
    end
    end_test("write_atomic_against_lookups");

    // ---- 5: second update after commit and sync (A, C, D and never B) -------------------
    begin_test("second_update_after_sync");
    begin
      logic [53:0] way_a, way_b, way_c, way_d;
      logic [36:0] key_a, key_b, key_c, key_d;
      lk_req_t r;
      key_a = 37'hA; key_b = 37'hB; key_c = 37'hC; key_d = 37'hD;
      send(SET_ACTIVE, 7'd10, '0, '0, 128'd0);
      // A and B live in both generations, B in an overflow way
      write_bucket(17'd300, make_way(2'b11, 7'd10, key_a, 8'h01), '0);
      send(WRITE_OVERFLOW, 7'd10, 17'd300, 4'd0, {74'b0, make_way(2'b11, 7'd10, key_b, 8'h02)});
      // update 1 removes B and adds C in generation 1, then commits
      send(WRITE_OVERFLOW, 7'd10, 17'd300, 4'd0, {74'b0, make_way(2'b01, 7'd10, key_b, 8'h02)});
      write_bucket(17'd300, make_way(2'b11, 7'd10, key_a, 8'h01),
                   make_way(2'b10, 7'd10, key_c, 8'h04));
      send(SET_ACTIVE, 7'd10, '0, '0, 128'd1);
      // sync copies the active bit into the inactive one, which frees B
      write_bucket(17'd300, make_way(2'b11, 7'd10, key_a, 8'h01),
                   make_way(2'b11, 7'd10, key_c, 8'h04));
      send(WRITE_OVERFLOW, 7'd10, 17'd300, 4'd0, {74'b0, 54'b0});
      // update 2 adds D in generation 0 and commits
      send(WRITE_OVERFLOW, 7'd10, 17'd300, 4'd0, {74'b0, make_way(2'b01, 7'd10, key_d, 8'h08)});
      send(SET_ACTIVE, 7'd10, '0, '0, 128'd0);
      for (int k = 0; k < 4; k++) begin
        r = '0;
        r.bucket = 17'd300;
        r.key = 37'hA + 37'(k);
        r.kind = 1'b0;
        request(0, r);
        r.kind = 1'b1;
        r.tenant = 7'd10;
        r.use_active = 1'b1;
        request(1, r);
      end
      wait_idle(2000);
      // explicit expectation on top of the reference: B misses, A, C and D hit
      begin
        lk_req_t probe;
        lk_rsp_t answer;
        probe = '0;
        probe.bucket = 17'd300;
        probe.key = key_b;
        answer = lookup(probe, -1);
        if (answer.hit) error("removed entry B revived");
          probe.key = key_c;
        answer = lookup(probe, -1);
        if (!answer.hit) error("entry C lost");
        probe.key = key_d;
        answer = lookup(probe, -1);
        if (!answer.hit || answer.gen != 1'b0) error("entry D missing");
      end
    end
    end_test("second_update_after_sync");

    // ---- 6: old generation still served to frames of the drain ---------------------------
    begin_test("old_generation_during_drain");
    begin
      lk_req_t r;
      // generation 1 is active for tenant 10, D lives only in generation 0
      r = '0;
      r.bucket = 17'd300;
      r.key = 37'hD;
      r.kind = 1'b1;
      r.tenant = 7'd10;
      r.use_active = 1'b0;
      r.gen = 1'b0;
      send(SET_ACTIVE, 7'd10, '0, '0, 128'd1);
      request(2, r);
      r.gen = 1'b1;
      request(2, r);
      wait_idle(2000);
    end
    end_test("old_generation_during_drain");

    // ---- 7: SRAM-domain reset in the middle of a write, then a lookup at once -------------
    begin_test("reset_mid_write");
    begin
      logic [53:0] n0, n1;
      logic [107:0] earlier, later;
      bit acknowledged;
      n0 = make_way(2'b11, 7'd4, 37'h77, 8'h01);
      n1 = make_way(2'b11, 7'd4, 37'h78, 8'h02);
      earlier = sram_bucket(17'd400);
      fork
        command(WRITE_BUCKET, 7'd4, 17'd400, '0, {20'b0, n1, n0}, acknowledged);
        begin
          wait (dut.state == dut.S_WRITE1);
          #1ns sram_reset_assert();
        end
      join
      if (acknowledged) error("write acknowledged across the reset");
      if (cmd_busy) error("command still busy in reset");
      if (lk_req_ready != '0) error("request ready in reset");
      repeat (20) @(posedge sram_clk);
      sram_rst_async = 1'b0;
      later = sram_bucket(17'd400);
      $display("%t   bucket after the reset: %s", $realtime,
               (later == earlier) ? "old" : (later == {n1, n0}) ? "new" : "torn");
      // a request in the first core cycle after the reset ends must wait
      @(negedge sram_rst);
      @(posedge core_clk);
      begin
        lk_req_t r;
        r = '0;
        r.bucket = 17'd400;
        r.key = 37'h77;
        request(3, r);
      end
      repeat (100) begin
        @(posedge core_clk);
        if (lk_req_ready != '0) error("request taken before LOAD_ACTIVE");
      end
      load_active(ref_mirror);
      write_bucket(17'd400, n0, n1);
      wait_idle(3000);
    end
    end_test("reset_mid_write");

    // ---- 8: quiesced reset leaves no torn bucket ------------------------------------------
    begin_test("quiesced_reset");
    begin
      logic [53:0] q0, q1;
      bit acknowledged;
      q0 = make_way(2'b11, 7'd5, 37'h91, 8'h01);
      q1 = make_way(2'b11, 7'd5, 37'h92, 8'h02);
      fork
        command(WRITE_BUCKET, 7'd5, 17'd401, '0, {20'b0, q1, q0}, acknowledged);
        begin
          wait (dut.state == dut.S_TURN1);
          @(negedge host_clk) quiesce_req = 1'b1;
        end
      join
      while (!quiesce_ack) @(posedge host_clk);
      if (sram_bucket(17'd401) != {q1, q0}) error("quiesce taken inside the burst");
      sram_reset_assert();
      repeat (10) @(posedge host_clk);
      quiesce_req = 1'b0;
      sram_rst_async = 1'b0;
      load_active(ref_mirror);
    end
    end_test("quiesced_reset");

    // ---- 9: reset under traffic, no answer from before the reset --------------------------
    begin_test("reset_mid_lookup");
    begin
      bit stop;
      stop = 1'b0;
      for (int n = 0; n < PORTS; n++) begin
        automatic int port = n;
        running++;
        fork
          begin
            while (!stop) request(port, random_request($urandom));
            running--;
          end
        join_none
      end
      repeat (300) @(posedge sram_clk);
      @(negedge sram_clk);
      sram_reset_assert();
      repeat (30) @(posedge sram_clk);
      sram_rst_async = 1'b0;
      load_active(ref_mirror);
      repeat (500) @(posedge sram_clk);
      stop = 1'b1;
      #1ns wait (running == 0);
      wait_idle(5000);
    end
    end_test("reset_mid_lookup");

    // ---- 9b: quiesce under traffic waits for the read burst ------------------------------
    begin_test("quiesce_under_traffic");
    begin
      bit stop;
      stop = 1'b0;
      for (int n = 0; n < PORTS; n++) begin
        automatic int port = n;
        running++;
        fork
          begin
            while (!stop) request(port, random_request($urandom));
            running--;
          end
        join_none
      end
      for (int i = 0; i < 8; i++) begin
        repeat (200 + $urandom % 50) @(posedge sram_clk);
        @(negedge host_clk) quiesce_req = 1'b1;
        while (!quiesce_ack) @(posedge host_clk);
        sram_reset_assert();
        repeat (10) @(posedge host_clk);
        quiesce_req = 1'b0;
        sram_rst_async = 1'b0;
        load_active(ref_mirror);
      end
      stop = 1'b1;
      #1ns wait (running == 0);
      wait_idle(5000);
    end
    end_test("quiesce_under_traffic");

    // ---- 10: a frame's destination lookup cannot span a reset -----------------------------
    // The source answer arrives just before the reset. The destination request
    // must not be taken within DST_BOUND core cycles of that answer.
    begin_test("destination_after_reset");
    begin
      lk_req_t r;
      realtime answered_at, taken_at;
      r = '0;
      r.bucket = 17'd300;
      r.key = 37'hA;
      begin
        int before_count;
        before_count = answered[4];
        request(4, r);
        wait (answered[4] != before_count);
      end
      answered_at = $realtime;
      @(negedge sram_clk);
      sram_reset_assert();
      sram_rst_async = 1'b0;
      fork
        load_active(ref_mirror);
        begin
          r.kind = 1'b1;
          r.tenant = 7'd10;
          r.gen = 1'b1;
          request(4, r);
          wait (lk_req_valid[4] && lk_req_ready[4]);
          taken_at = $realtime;
        end
      join
      if (taken_at - answered_at < DST_BOUND * 10.667ns)
        error($sformatf("destination taken %0t after the source answer", taken_at - answered_at));
      wait_idle(2000);
    end
    end_test("destination_after_reset");

    // ---- 11: register commands between probes under full traffic --------------------------
    begin_test("commands_under_traffic");
    begin
      bit stop;
      stop = 1'b0;
      for (int n = 0; n < PORTS; n++) begin
        automatic int port = n;
        running++;
        fork
          begin
            while (!stop) request(port, random_request($urandom));
            running--;
          end
        join_none
      end
      for (int i = 0; i < 24; i++) begin
        repeat (250) @(posedge sram_clk);
        if (i % 2 == 0) begin
          int t;
          t = $urandom % 4;
          send(SET_ACTIVE, 7'(t), '0, '0, {127'b0, !ref_mirror[t]});
        end else begin
          logic [53:0] o;
          int pick;
          pick = $urandom % 64;
          o = make_way(2'($urandom), 7'($urandom % 4), table_way[pick][$urandom % 2][44:8],
                       8'($urandom));
          send(WRITE_OVERFLOW, o[51:45], 17'(pick) + 17'h100, 4'($urandom), {74'b0, o});
        end
      end
      stop = 1'b1;
      #1ns wait (running == 0);
      wait_idle(5000);
    end
    end_test("commands_under_traffic");

    // ---- pins and bus --------------------------------------------------------------------
    begin_test("sram_pins");
    if (sram_errors != 0) error($sformatf("%0d SRAM model errors", sram_errors));
    if (contention != 0) error($sformatf("bus driven from both ends in %0d half cycles",
                                         contention));
    end_test("sram_pins");

    $display("tb_sram_ctrl: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("tb_sram_ctrl: timeout, %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
