// ===========================================================================
// tb_shaper.sv : shaper testbench driven by scenario files
// ===========================================================================

`timescale 1ns/1ps

module tb_shaper;
  import tie_pkg::*;

  parameter int VARIANT = 0;
  parameter int TENANTS = CORE_TENANTS;

  localparam int PORT       = 2;
  localparam int MAX_FRAMES = 16384;
  localparam int SYNC_LIMIT = 100000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [17:0] entry = '0;
  logic        entry_valid = 1'b0;
  verdict_t    verdict;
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

  integer log_file;
  integer cycle = 0;

  // ---- per-frame side streams ----------------------------------------------
  integer   verdict_release [MAX_FRAMES];
  verdict_t verdict_value   [MAX_FRAMES];
  integer   admit_release   [MAX_FRAMES];
  logic     admit_value     [MAX_FRAMES];
  integer   frames_started = 0;
  integer   verdict_next = 0;
  integer   admit_next = 0;
  logic     flush = 1'b0;
  integer   shown_index = -1;
  integer   shown_cycle = 0;

  // Cycles from the first offer of a verdict to its decision
  always @(posedge clk) begin
    if (!flush && verdict_valid && verdict_ready)
      $fdisplay(log_file, "W %0d %0d", verdict_next, cycle - shown_cycle);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (flush) begin
      verdict_next <= frames_started;
      admit_next   <= frames_started;
    end else begin
      if (verdict_valid && verdict_ready) verdict_next <= verdict_next + 1;
      if (admit_valid) admit_next <= admit_next + 1;
    end
  end

  always @(negedge clk) begin
    if (!flush && verdict_next < frames_started && cycle >= verdict_release[verdict_next]) begin
      verdict_valid <= 1'b1;
      verdict       <= verdict_value[verdict_next];
      if (shown_index != verdict_next) begin
        shown_index = verdict_next;
        shown_cycle = cycle;
      end
    end else begin
      verdict_valid <= 1'b0;
    end
    if (!flush && admit_next < frames_started && cycle >= admit_release[admit_next]) begin
      admit_valid <= 1'b1;
      admit_ok    <= admit_value[admit_next];
    end else begin
      admit_valid <= 1'b0;
    end
  end

  // ---- monitors ------------------------------------------------------------
  integer desc_count = 0;
  integer last_desc_cycle = 0;
  integer overflow = 0;
  integer deepest = 0;
  integer longest = 0;
  integer host_start = 0;
  logic   host_busy = 1'b0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      $fdisplay(log_file, "D %0d %0d %0d %0d %0d %0d %0d %0d", desc_count, desc.reason,
                desc.tenant, desc.gen, desc.egress, desc.length, desc.uplink_in, desc.insert);
      desc_count      <= desc_count + 1;
      last_desc_cycle <= cycle;
    end
    if (cutoff_event) $fdisplay(log_file, "X %0d", cycle);
    if (dut.engine == dut.E_READ1 && dut.job_stale)
      $fdisplay(log_file, "Z %0d %0d %0d %0d", dut.job, dut.job_police, dut.job_violation,
                dut.job_tenant);
    if (dut.stage_push && dut.stage_count == 2'd2 && !dut.queue_push) overflow <= 1;
    if (admit_valid && dut.admit_count == 3'd4) overflow <= 1;
    if (dut.queue_count > deepest) deepest <= dut.queue_count;
    if (host_valid) host_start <= cycle;
    if (host_done && cycle - host_start > longest) longest <= cycle - host_start;
  end

  // ---- ahead registers -----------------------------------------------------
  // Registers that replace combinational logic are compared in every cycle
  // with the logic they replace, written here as it stood before.
  integer      ahead_compared = 0;
  integer      ahead_differ = 0;
  logic        push_expect = 1'b0;
  logic [7:0]  slot_expect;
  logic [33:0] held_expect;
  logic        verdict_seen = 1'b0;
  logic        ok_expect, clear_expect, no_route_expect, drop_expect;
  logic        drop_charged_expect, drop_violation_expect;
  logic [3:0]  reason_expect;

  function automatic logic old_tenant_reason(input logic [3:0] reason);
    case (reason)
      R_STALLED, R_FCS, R_RUNT, R_OVERSIZE, R_CUTOFF, R_NO_ROUTE, R_POLICED, R_NONE:
               return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic old_violation_reason(input logic [3:0] reason);
    return reason == R_STALLED || reason == R_RUNT || reason == R_OVERSIZE;
  endfunction

  // The first edge is skipped, because no register has been clocked before it.
  task automatic compare(input integer line, input logic got, input logic want);
    if (cycle == 0) return;
    ahead_compared = ahead_compared + 1;
    if (got !== want) begin
      if (ahead_differ < 10)
        $display("cycle %0d: ahead register at line %0d is %b, its logic gives %b", cycle, line,
                 got, want);
      ahead_differ = ahead_differ + 1;
    end
  endtask

  always @(posedge clk) begin : ahead_check
    logic       ok;
    logic [3:0] reason;
    logic       charged, violation;
    logic [$clog2(TENANTS)-3:0] flag_index;

    // queue write one cycle after its push
    compare(`__LINE__, dut.push_pending, push_expect);
    if (push_expect) begin
      compare(`__LINE__, dut.push_slot === slot_expect, 1'b1);
      compare(`__LINE__, dut.push_held === held_expect, 1'b1);
    end
    push_expect <= !rst && dut.queue_push;
    slot_expect <= dut.queue_write_ptr;
    held_expect <= dut.push_record;

    // push decision inputs
    compare(`__LINE__, dut.stage_head_rebase, dut.stage_head[33]);
    compare(`__LINE__, dut.queue_room, dut.queue_count != 9'(dut.QUEUE_DEPTH));

    // stale bit of the job's tenant, read a cycle before use
    if (dut.engine == dut.E_READ1)
      compare(`__LINE__, dut.fresh_read === (dut.fresh_live[dut.fresh_addr] ?
                                             dut.fresh_mem[dut.fresh_addr] : 4'd0), 1'b1);

    // end of the engine's writes
    if (dut.engine == dut.E_WRITE) compare(`__LINE__, dut.write_final, dut.write_left == 4'd0);

    // engine flag word, read a cycle before use
    if (dut.engine == dut.E_FLAGS || dut.engine == dut.E_COMMIT || dut.engine == dut.E_FINISH) begin
      flag_index = (dut.engine == dut.E_FLAGS && dut.flag_map) ? dut.flag_pointer - 1'b1
                                                               : dut.flag_addr;
      compare(`__LINE__, dut.flag_read === (dut.flag_live[flag_index] ? dut.flag_mem[flag_index]
                                                                     : 4'd0), 1'b1);
    end

    // verdict and head classes
    if (verdict_seen) begin
      compare(`__LINE__, dut.verdict_tenant_ok, ok_expect);
      compare(`__LINE__, dut.verdict_reason === reason_expect, 1'b1);
      compare(`__LINE__, dut.verdict_clear, clear_expect);
      compare(`__LINE__, dut.verdict_no_route, no_route_expect);
      compare(`__LINE__, dut.verdict_drop, drop_expect);
      compare(`__LINE__, dut.verdict_drop_charged, drop_charged_expect);
      compare(`__LINE__, dut.verdict_drop_violation, drop_violation_expect);
    end
    compare(`__LINE__, dut.head_end_charged, old_tenant_reason(dut.head_end_reason));
    compare(`__LINE__, dut.head_end_violation, old_violation_reason(dut.head_end_reason));
    verdict_seen          <= 1'b1;
    ok_expect             <= verdict.tenant_known && ({1'b0, verdict.tenant} < 8'(TENANTS));
    reason_expect         <= verdict.reason;
    clear_expect          <= verdict.reason == R_NONE;
    no_route_expect       <= verdict.reason == R_NO_ROUTE;
    drop_expect           <= verdict.reason != R_NONE && verdict.reason != R_NO_ROUTE;
    drop_charged_expect   <= old_tenant_reason(verdict.reason);
    drop_violation_expect <= old_violation_reason(verdict.reason);

    // whole pre-decision, from the verdict port, in every cycle it can be taken
    if (dut.head_valid && dut.head_settled && verdict_valid && dut.verdict_settled) begin
      ok = verdict.tenant_known && ({1'b0, verdict.tenant} < 8'(TENANTS));
      if (dut.head_end_hit)                                  reason = dut.head_end_reason;
      else if (verdict.reason != R_NONE && verdict.reason != R_NO_ROUTE) reason = verdict.reason;
      else if (ok && dut.verdict_cutoff)                     reason = R_CUTOFF;
      else if (verdict.reason == R_NO_ROUTE)                 reason = R_NO_ROUTE;
      else if (!ok)                                          reason = R_NO_TENANT;
      else if (!dut.head[32])                                reason = R_BUFFER_FULL;
      else                                                   reason = R_NONE;
      charged   = ok && old_tenant_reason(reason);
      violation = charged && old_violation_reason(reason);
      compare(`__LINE__, dut.pre_tenant_ok, ok);
      compare(`__LINE__, dut.pre_reason === reason, 1'b1);
      compare(`__LINE__, dut.pre_charged, charged);
      compare(`__LINE__, dut.pre_violation, violation);
      compare(`__LINE__, dut.pre_none, reason == R_NONE);
      compare(`__LINE__, dut.pre_job, reason == R_NONE || (violation && !dut.verdict_cutoff));
    end
  end

  // ---- stream driver -------------------------------------------------------
  integer   stamp_x3 = 0;
  logic [15:0] stamp;
  integer   last_block = -1;
  logic     base_pending = 1'b1;
  logic     background = 1'b0;
  integer   lost = 0;
  logic     stuck = 1'b0;
  logic [15:0] sent_stamp = '0;

  assign stamp = 16'((stamp_x3 / 3) % 65536);

  task automatic tick();
    @(negedge clk);
    stamp_x3 = stamp_x3 + 4;
    entry_valid = 1'b0;
    host_valid  = 1'b0;
    if (background && !host_busy && (cycle % 23) == 0) begin
      host_valid    = 1'b1;
      host_write    = 1'b0;
      host_unit     = 4'd1;
      host_register = 8'(cycle % 8);
      host_tenant   = 7'(cycle % TENANTS);
      host_busy     = 1'b1;
    end
  endtask

  always @(posedge clk) if (host_done) host_busy <= 1'b0;

  // The ingress buffer refuses descriptors now and then while background
  // reads run.
  always @(negedge clk) desc_ready <= !background || ($urandom % 4) != 0;

  task automatic stamp_entry(input logic [1:0] kind, input logic [15:0] value);
    entry       = {kind, value};
    entry_valid = 1'b1;
    sent_stamp  = value;
    last_block  = stamp / 256;
    if (base_pending && !port_down) begin
      $fdisplay(log_file, "B %0d %0d", value, stamp_x3 / 3 - (stamp - value));
      base_pending = 1'b0;
    end
  endtask

  task automatic idle_tick();
    tick();
    if (!port_down && !rst && (stamp / 256) != last_block)
      stamp_entry(RX_IDLE, stamp & 16'hFF00);
  endtask

  task automatic wait_host_free();
    integer limit;
    limit = 0;
    while (host_busy && limit < 1000) begin
      idle_tick();
      limit++;
    end
    if (host_busy) stuck = 1'b1;
  endtask

  task automatic host_op(input integer write, input integer unit, input integer register,
                         input integer tenant, input integer data, output logic [35:0] result,
                         output logic [15:0] stamp_before);
    integer limit;
    stamp_before = sent_stamp;
    result       = '0;
    wait_host_free();
    if (stuck) return;
    tick();
    stamp_before  = sent_stamp;
    host_valid    = 1'b1;
    host_write    = write[0];
    host_unit     = 4'(unit);
    host_register = 8'(register);
    host_tenant   = 7'(tenant);
    host_wdata    = 21'(data);
    host_busy     = 1'b1;
    limit = 0;
    do begin
      tick();
      limit++;
    end while (!host_done && limit < 1000);
    result = host_rdata;
    if (!host_done) begin
      $fdisplay(log_file, "M 5 1");
      stuck = 1'b1;
    end
  endtask

  task automatic wait_decided();
    integer limit;
    limit = 0;
    while (desc_count + lost < frames_started && limit < SYNC_LIMIT) begin
      idle_tick();
      limit++;
    end
    if (desc_count + lost < frames_started) stuck = 1'b1;
  endtask

  task automatic play_frame(input integer gap, input integer words, input integer status,
                            input integer admit, input integer admit_delay,
                            input integer vreason, input integer vknown, input integer vtenant,
                            input integer vgen, input integer vegress, input integer vdelay,
                            input integer uplink, input integer vuplink);
    integer index;
    for (int g = 0; g < gap; g++) idle_tick();
    tick();
    cfg_uplink[PORT] = uplink[0];
    index = frames_started;
    verdict_value[index]   = verdict_t'({vreason[3:0], vknown[0], vtenant[6:0], vgen[0],
                                         vegress[7:0], vuplink[7:0]});
    verdict_release[index] = cycle + words + 1 + vdelay;
    admit_value[index]     = admit[0];
    admit_release[index]   = cycle + admit_delay;
    stamp_entry(RX_START, stamp);
    $fdisplay(log_file, "S %0d %0d %0d %0d", index, stamp, cfg_uplink, stamp_x3 / 3);
    frames_started = frames_started + 1;
    for (int w = 0; w < words; w++) begin
      tick();
      entry       = {RX_DATA, 16'(w * 257)};
      entry_valid = 1'b1;
    end
    tick();
    entry       = {RX_END, 16'(status)};
    entry_valid = 1'b1;
  endtask

  // ---- scenario player -----------------------------------------------------
  initial begin
    integer file, status, a, b, c, d, e, f, g, h, i, j, k, l, m;
    logic [35:0] result;
    logic [15:0] earlier;
    string scenario_name, log_name;
    logic [7:0] kind;

    if (!$value$plusargs("scenario=%s", scenario_name) ||
        !$value$plusargs("log=%s", log_name)) begin
      $display("usage: +scenario=<file> +log=<file>");
      $finish;
    end
    log_file = $fopen(log_name, "w");
    file = $fopen(scenario_name, "r");
    if (file == 0) begin
      $display("cannot open %s", scenario_name);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) tick();

    // A design that stops deciding or answering ends the scenario at the
    // first wait that runs out, so a hang fails in seconds.
    forever begin
      status = $fscanf(file, " %c", kind);
      if (status != 1 || kind == "E" || stuck) break;
      case (kind)
        "C": begin
          status = $fscanf(file, "%d %d %d %d %d", a, b, c, d, e);
          host_op(1, 0, 0, a, b, result, earlier);
          host_op(1, 0, 1, a, c, result, earlier);
          host_op(1, 0, 2, a, (e << 16) | d, result, earlier);
        end
        "U": begin
          status = $fscanf(file, "%d", a);
          wait_decided();
          cfg_uplink = 8'(a);
        end
        "F": begin
          status = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d",
                           a, b, c, d, e, f, g, h, i, j, k, l, m);
          play_frame(a, b, c, d, e, f, g, h, i, j, k, l, m);
        end
        "I": begin
          status = $fscanf(file, "%d", a);
          for (int n = 0; n < a; n++) idle_tick();
        end
        "P": begin
          status = $fscanf(file, "%d", a);
          tick();
          port_down = 1'b1;
          for (int n = 0; n < a; n++) tick();
          port_down    = 1'b0;
          stamp_x3     = 0;
          last_block   = -1;
          base_pending = 1'b1;
        end
        "H": begin
          status = $fscanf(file, "%d %d %d %d %d %d", a, b, c, d, e, f);
          wait_decided();
          host_op(a, b, c, d, e, result, earlier);
          $fdisplay(log_file, "H %0d %0d %0d %0d %0d %0d %0d %0d %0d", a, b, c, d, e, f, result,
                    earlier, sent_stamp);
        end
        "R": begin
          while (cycle - last_desc_cycle < 30) idle_tick();
          $fdisplay(log_file, "R");
          lost  = frames_started - desc_count;
          flush = 1'b1;
          tick();
          rst = 1'b1;
          repeat (4) tick();
          rst   = 1'b0;
          flush = 1'b0;
          last_block   = -1;
          base_pending = 1'b1;
          tick();
        end
        "L": begin
          status = $fscanf(file, "%d", a);
          background = a[0];
        end
        default: begin
          $display("unknown scenario record %c", kind);
          break;
        end
      endcase
    end

    background = 1'b0;
    if (!stuck) wait_decided();
    for (int tenant = 0; tenant < TENANTS && !stuck; tenant++)
      for (int register = 0; register < 8; register++) begin
        host_op(0, 1, register, tenant, 0, result, earlier);
        $fdisplay(log_file, "T 1 %0d %0d %0d", register, tenant, result);
      end
    for (int register = 0; register < 16 && !stuck; register++) begin
      host_op(0, 2, register, 0, 0, result, earlier);
      $fdisplay(log_file, "T 2 %0d 0 %0d", register, result);
    end
    $fdisplay(log_file, "M 1 %0d", overflow);
    $fdisplay(log_file, "M 2 %0d", longest);
    $fdisplay(log_file, "M 4 %0d", deepest);
    $fdisplay(log_file, "M 3 %0d", (desc_count + lost == frames_started) ? 1 : 0);
    $fdisplay(log_file, "M 6 %0d", ahead_differ);
    $fdisplay(log_file, "M 7 %0d", ahead_compared);
    $fclose(log_file);
    $finish;
  end

endmodule
