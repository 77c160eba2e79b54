// ===========================================================================
// access_check.sv : source and destination lookups, one verdict per frame
// ===========================================================================

module access_check
  import tie_pkg::*;
  import parser_pkg::*;
#(
  parameter int VARIANT = VARIANT_TAG,
  parameter int PORT    = 0
) (
  input  logic       clk,
  input  logic       rst,

  input  hdr_t       hdr,
  input  logic       hdr_valid,
  input  logic [7:0] cfg_uplink,

  output lk_req_t    lk_req,
  output logic       lk_req_valid,
  input  logic       lk_req_ready,
  input  lk_rsp_t    lk_rsp,
  input  logic       lk_rsp_valid,

  output verdict_t   verdict,
  output logic       verdict_valid,
  input  logic       verdict_ready
);

  localparam int SLOTS  = HDR_QUEUE;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int K      = key_width(VARIANT);
  localparam int TIME_W = 12;
  localparam int LATE_W = 10;
  localparam int WAIT_W = $clog2(LK_OUTSTANDING);

  typedef logic [SLOT_W:0]   pointer_t;
  typedef logic [TIME_W-1:0] stamp_t;

  // ---- key split ------------------------------------------------------------------
  function automatic logic [BUCKET_IDX_W+STORED_W-1:0] split(logic [K-1:0] key);
    logic [STORED_W-1:0]     high;
    logic [BUCKET_IDX_W-1:0] fold;
    high = STORED_W'(key[K-1:17]);
    fold = high[16:0] ^ high[33:17] ^ {14'd0, high[36:34]};
    return {key[16:0] ^ fold, high};
  endfunction

  function automatic logic [K-1:0] flood_key(logic [TENANT_W-1:0] tenant);
    return K'({40'hFF_FFFF_FFFF, 1'b0, tenant});
  endfunction

  function automatic logic [3:0] class_reason(logic [3:0] cls);
    case (cls)
      C_NO_TENANT: return R_NO_TENANT;
      C_NOT_IP:    return R_NOT_IP;
      default:     return R_PARSE;
    endcase
  endfunction

  stamp_t now;

  always_ff @(posedge clk) begin
    if (rst) now <= '0;
    else     now <= now + 1'b1;
  end

  // ---- frame slots ----------------------------------------------------------------
  // Frames stay in order from header to verdict. The source stage, the
  // destination stage and the verdict each keep their own pointer.
  pointer_t tail, source_ptr, dest_ptr, head;
  logic [SLOT_W-1:0] tail_slot, source_slot, dest_slot, head_slot;

  assign tail_slot   = tail[SLOT_W-1:0];
  assign source_slot = source_ptr[SLOT_W-1:0];
  assign dest_slot   = dest_ptr[SLOT_W-1:0];
  assign head_slot   = head[SLOT_W-1:0];

  logic [K-1:0]        source_key_mem [SLOTS];
  logic [K-1:0]        dest_key_mem   [SLOTS];
  logic                slot_flood     [SLOTS];
  logic                slot_uplink    [SLOTS];
  logic                slot_resolved  [SLOTS];
  logic                slot_source_ok [SLOTS];
  logic [3:0]          slot_reason    [SLOTS];
  logic                slot_known     [SLOTS];
  logic [TENANT_W-1:0] slot_tenant    [SLOTS];
  logic                slot_gen       [SLOTS];
  logic [7:0]          slot_egress    [SLOTS];
  stamp_t              slot_stamp     [SLOTS];   // cycle after the source answer
  logic [LATE_W-1:0]   slot_late_after[SLOTS];

  logic [SLOT_W:0] used;
  logic            push, push_late, group_source;

  assign used      = tail - head;
  assign push      = hdr_valid && used != (SLOT_W + 1)'(SLOTS);
  assign push_late = hdr_valid && used == (SLOT_W + 1)'(SLOTS);

  // A group source address is never looked up, because it could match a
  // tenant's flood entry and take that tenant's name.
  assign group_source = VARIANT == VARIANT_TAG && !hdr.uplink && hdr.src_key[40];

  always_ff @(posedge clk) begin
    if (push) begin
      source_key_mem[tail_slot] <= hdr.src_key[K-1:0];
      dest_key_mem[tail_slot]   <= hdr.dst_key[K-1:0];
    end
  end

  // ---- stage decisions --------------------------------------------------------------
  logic   source_present, source_wants, dest_present, dest_wants, dest_expired;
  logic   blocked, can_load, load_dest, load_source;
  logic   source_skip, source_fail, dest_skip, dest_fail;
  logic   req_accept, req_expire;
  stamp_t req_age, dest_age;
  logic   req_dest_bound;
  logic [SLOT_W-1:0] req_slot;
  logic [2:0] seq_next;

  logic [WAIT_W:0] wait_count;
  logic            rsp_match, wait_timeout;

  assign source_present = source_ptr != tail;
  assign source_wants   = !slot_resolved[source_slot] && !slot_uplink[source_slot];
  assign dest_present   = dest_ptr != source_ptr;
  assign dest_wants     = !slot_resolved[dest_slot] &&
                          (slot_uplink[dest_slot] || slot_source_ok[dest_slot]);
  assign dest_expired   = !slot_uplink[dest_slot] && dest_age >= stamp_t'(DST_BOUND);

  assign req_accept = lk_req_valid && lk_req_ready;
  assign req_expire = lk_req_valid && !lk_req_ready &&
                      req_age >= (req_dest_bound ? stamp_t'(DST_BOUND) : stamp_t'(RSP_TIMEOUT));

  // Requests in flight stay within LK_OUTSTANDING, the shell's FIFO depth.
  assign can_load = (!lk_req_valid || lk_req_ready) &&
                    (wait_count + {{WAIT_W{1'b0}}, lk_req_valid}) < (WAIT_W + 1)'(LK_OUTSTANDING);

  assign dest_fail   = dest_present && dest_wants && (dest_expired || blocked);
  assign load_dest   = dest_present && dest_wants && !dest_expired && !blocked && can_load;
  assign dest_skip   = dest_present && slot_resolved[dest_slot];

  assign source_fail = source_present && source_wants && blocked;
  assign load_source = source_present && source_wants && !blocked && can_load && !load_dest;
  assign source_skip = source_present && !source_wants;

  // ---- request register ------------------------------------------------------------
  logic [K-1:0] dest_key;

  assign dest_key = (VARIANT == VARIANT_TAG && slot_flood[dest_slot])
                    ? flood_key(slot_tenant[dest_slot]) : dest_key_mem[dest_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_req_valid <= 1'b0;
      lk_req       <= '0;
      seq_next     <= '0;
      blocked      <= 1'b0;
    end else begin
      if (req_accept || req_expire) lk_req_valid <= 1'b0;
      req_age <= req_age + 1'b1;

      // A request the shell does not take in time is withdrawn, and later
      // frames fail at once until the shell shows ready again.
      if (req_expire)        blocked <= 1'b1;
      else if (lk_req_ready) blocked <= 1'b0;

      if (load_dest || load_source) begin
        lk_req_valid   <= 1'b1;
        seq_next       <= seq_next + 1'b1;
        // a server's destination request is timed from its source answer
        req_age        <= (load_dest && !slot_uplink[dest_slot]) ? dest_age + 1'b1 : '0;
        req_dest_bound <= load_dest && !slot_uplink[dest_slot];
        req_slot       <= load_dest ? dest_slot : source_slot;
        lk_req.seq     <= seq_next;
        if (load_dest) begin
          lk_req.kind       <= 1'b1;
          lk_req.use_active <= slot_uplink[dest_slot];
          lk_req.gen        <= slot_gen[dest_slot];
          lk_req.tenant     <= slot_tenant[dest_slot];
          {lk_req.bucket, lk_req.key} <= split(dest_key);
        end else begin
          lk_req.kind       <= 1'b0;
          lk_req.use_active <= 1'b0;
          lk_req.gen        <= 1'b0;
          lk_req.tenant     <= '0;
          {lk_req.bucket, lk_req.key} <= split(source_key_mem[source_slot]);
        end
      end
    end
  end

  // ---- requests awaited --------------------------------------------------------------
  logic [2:0]        wait_seq   [LK_OUTSTANDING];
  logic              wait_kind  [LK_OUTSTANDING];
  logic [SLOT_W-1:0] wait_slot  [LK_OUTSTANDING];
  stamp_t            wait_start [LK_OUTSTANDING];
  stamp_t            req_loaded, head_age;
  logic [WAIT_W-1:0] wait_head, wait_tail;
  logic              wait_pop;

  // copy of the oldest request, so that an answer meets registers only
  logic [2:0]        head_seq;
  logic              head_kind, head_uplink;
  logic [SLOT_W-1:0] head_wait_slot;

  // Responses come back in request order, so only the oldest can match.
  // Anything else is late or belongs to a request lost in a reset.
  assign rsp_match    = lk_rsp_valid && wait_count != 0 &&
                        lk_rsp.seq == head_seq && lk_rsp.kind == head_kind;
  assign wait_timeout = wait_count != 0 && !rsp_match && head_age >= stamp_t'(RSP_TIMEOUT);
  assign wait_pop     = rsp_match || wait_timeout;

  always_ff @(posedge clk) begin
    if (load_dest || load_source) req_loaded <= now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_head  <= '0;
      wait_tail  <= '0;
      wait_count <= '0;
    end else begin
      if (req_accept) begin
        wait_seq[wait_tail]   <= lk_req.seq;
        wait_kind[wait_tail]  <= lk_req.kind;
        wait_slot[wait_tail]  <= req_slot;
        wait_start[wait_tail] <= req_loaded;
        wait_tail             <= wait_tail + 1'b1;
      end
      if (wait_pop) wait_head <= wait_head + 1'b1;
      wait_count <= wait_count + {{WAIT_W{1'b0}}, req_accept} - {{WAIT_W{1'b0}}, wait_pop};
    end

    // copy and age of the oldest request, its age counted from when it was
    // first presented
    if (wait_pop && wait_count > 1) begin
      head_seq       <= wait_seq[wait_head + 1'b1];
      head_kind      <= wait_kind[wait_head + 1'b1];
      head_wait_slot <= wait_slot[wait_head + 1'b1];
      head_uplink    <= slot_uplink[wait_slot[wait_head + 1'b1]];
      head_age       <= now + 1'b1 - wait_start[wait_head + 1'b1];
    end else if (wait_pop || wait_count == 0) begin
      head_seq       <= lk_req.seq;
      head_kind      <= lk_req.kind;
      head_wait_slot <= req_slot;
      head_uplink    <= slot_uplink[req_slot];
      head_age       <= now + 1'b1 - req_loaded;
    end else begin
      head_age       <= head_age + 1'b1;
    end
  end

  // ---- response decode ---------------------------------------------------------------
  logic [SLOT_W-1:0]   rsp_slot;
  logic [TENANT_W-1:0] rsp_tenant;
  logic [7:0]          rsp_mask, rsp_egress;
  logic                rsp_source_ok;
  logic [3:0]          rsp_source_reason;

  assign rsp_slot   = head_wait_slot;
  assign rsp_tenant = lk_rsp.way[WAY_TENANT_LO +: TENANT_W];
  assign rsp_mask   = lk_rsp.way[WAY_MASK_LO +: 8];
  assign rsp_egress = rsp_mask & ~(8'd1 << PORT) &
                      (head_uplink ? ~cfg_uplink : 8'hFF);

  // A tenant outside the core is passed on, and the shaper treats it as none.
  assign rsp_source_ok     = lk_rsp.hit && rsp_mask[PORT];
  assign rsp_source_reason = lk_rsp.hit ? 4'(R_SPOOF) : 4'(R_UNKNOWN_SOURCE);

  // ---- slot state --------------------------------------------------------------------
  task automatic resolve(logic [SLOT_W-1:0] slot, logic [3:0] reason);
    slot_resolved[slot] <= 1'b1;
    slot_reason[slot]   <= reason;
  endtask

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_resolved[i]   <= 1'b1;
        slot_late_after[i] <= '0;
      end
    end else begin
      if (push) begin
        slot_flood[tail_slot]      <= hdr.cls == C_TAG_FLOOD;
        slot_uplink[tail_slot]     <= hdr.uplink;
        slot_resolved[tail_slot]   <= !needs_lookup(hdr.cls) || group_source;
        slot_reason[tail_slot]     <= needs_lookup(hdr.cls) ? 4'(R_UNKNOWN_SOURCE)
                                                             : class_reason(hdr.cls);
        slot_source_ok[tail_slot]  <= 1'b0;
        slot_known[tail_slot]      <= hdr.uplink && hdr.tenant_valid;
        slot_tenant[tail_slot]     <= hdr.tenant;
        slot_gen[tail_slot]        <= 1'b0;
        slot_egress[tail_slot]     <= '0;
        slot_late_after[tail_slot] <= '0;
      end
      if (push_late) begin
        slot_late_after[tail_slot - 1'b1] <= slot_late_after[tail_slot - 1'b1] + 1'b1;
      end

      if (source_fail) resolve(source_slot, R_LOOKUP_LATE);
      if (dest_fail)   resolve(dest_slot, R_LOOKUP_LATE);
      if (req_expire)  resolve(req_slot, R_LOOKUP_LATE);
      if (wait_timeout) resolve(rsp_slot, R_LOOKUP_LATE);

      if (rsp_match && !lk_rsp.kind) begin
        if (rsp_source_ok) begin
          slot_source_ok[rsp_slot] <= 1'b1;
          slot_known[rsp_slot]     <= 1'b1;
          slot_tenant[rsp_slot]    <= rsp_tenant;
          slot_gen[rsp_slot]       <= lk_rsp.gen;
          slot_stamp[rsp_slot]     <= now + 1'b1;
        end else begin
          resolve(rsp_slot, rsp_source_reason);
        end
      end

      if (rsp_match && lk_rsp.kind) begin
        if (head_uplink) slot_gen[rsp_slot] <= lk_rsp.gen;
        if (lk_rsp.hit && rsp_egress != 8'd0) begin
          resolve(rsp_slot, R_NONE);
          slot_egress[rsp_slot] <= rsp_egress;
        end else begin
          resolve(rsp_slot, R_NO_ROUTE);
        end
      end
    end
  end

  // ---- age of the destination stage's source answer ----------------------------------
  logic              source_answer, dest_advance;
  logic [SLOT_W-1:0] dest_next_slot;

  assign source_answer  = rsp_match && !lk_rsp.kind && rsp_source_ok;
  assign dest_advance   = dest_skip || dest_fail || load_dest;
  assign dest_next_slot = dest_slot + 1'b1;

  always_ff @(posedge clk) begin
    if (dest_advance) begin
      dest_age <= (source_answer && rsp_slot == dest_next_slot)
                  ? '0 : now + 1'b1 - slot_stamp[dest_next_slot];
    end else if (source_answer && rsp_slot == dest_slot) begin
      dest_age <= '0;
    end else begin
      dest_age <= dest_age + 1'b1;
    end
  end

  // ---- pointers ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      tail       <= '0;
      source_ptr <= '0;
      dest_ptr   <= '0;
    end else begin
      if (push) tail <= tail + 1'b1;
      if (source_skip || source_fail || load_source) source_ptr <= source_ptr + 1'b1;
      if (dest_advance)                              dest_ptr   <= dest_ptr + 1'b1;
    end
  end

  // ---- verdicts ----------------------------------------------------------------------
  logic [LATE_W-1:0] late_pending;
  logic              out_free, head_ready;

  assign out_free   = !verdict_valid || verdict_ready;
  assign head_ready = head != dest_ptr && slot_resolved[head_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      head          <= '0;
      late_pending  <= '0;
      verdict_valid <= 1'b0;
      verdict       <= '0;
    end else if (out_free) begin
      verdict_valid <= 1'b0;
      if (late_pending != '0) begin
        verdict_valid       <= 1'b1;
        verdict             <= '0;
        verdict.reason      <= R_LOOKUP_LATE;
        late_pending        <= late_pending - 1'b1;
      end else if (head_ready) begin
        verdict_valid       <= 1'b1;
        verdict.reason      <= reason_t'(slot_reason[head_slot]);
        verdict.tenant_known <= slot_known[head_slot];
        verdict.tenant      <= slot_tenant[head_slot];
        verdict.gen         <= slot_gen[head_slot];
        verdict.egress      <= slot_reason[head_slot] == R_NONE ? slot_egress[head_slot] : 8'd0;
        late_pending        <= slot_late_after[head_slot];
        head                <= head + 1'b1;
      end
    end
  end

endmodule
