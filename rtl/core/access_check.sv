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

  // A tunnel source key is type 0, class 0 and port 0 around the address,
  // so only the address is kept.
  localparam int SOURCE_W = (VARIANT == VARIANT_TUNNEL) ? 32 : K;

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

  // reasons of a frame settled when its record arrives
  localparam logic [1:0] EARLY_PARSE = 2'd0, EARLY_NO_TENANT = 2'd1, EARLY_NOT_IP = 2'd2,
                         EARLY_UNKNOWN = 2'd3;

  function automatic logic [1:0] early_code(logic [3:0] cls);
    if (needs_lookup(class_t'(cls))) return EARLY_UNKNOWN;
    case (cls)
      C_NO_TENANT: return EARLY_NO_TENANT;
      C_NOT_IP:    return EARLY_NOT_IP;
      default:     return EARLY_PARSE;
    endcase
  endfunction

  function automatic reason_t early_reason(logic [1:0] code);
    case (code)
      EARLY_NO_TENANT: return R_NO_TENANT;
      EARLY_NOT_IP:    return R_NOT_IP;
      EARLY_UNKNOWN:   return R_UNKNOWN_SOURCE;
      default:         return R_PARSE;
    endcase
  endfunction

  // Every age is kept as the stamp of its start and taken as a difference
  // from now, so the time base runs free and no age needs a counter. Its
  // initial value only keeps simulation defined.
  // The three bounds that decide a frame's fate (a request's time in the
  // register, the destination stage's wait and the oldest awaited answer)
  // are compared one cycle ahead, against the age each will have in the next
  // cycle, so the decisions read a flip-flop and not a subtractor and a
  // comparator in a row. now_ahead is now + 1 at all times.
  stamp_t now, now_ahead;

  initial now = '0;
  initial now_ahead = stamp_t'(1);

  always_ff @(posedge clk) begin
    now       <= now + 1'b1;
    now_ahead <= now_ahead + 1'b1;
  end

  // ---- frame slots ----------------------------------------------------------------
  // Frames stay in order from header to verdict. The source stage, the
  // destination stage and the verdict each keep their own pointer. Slot
  // fields sit in distributed RAM, one memory per writer and reader, and
  // only the flags that several events write are flip-flops.
  pointer_t tail, source_ptr, dest_ptr, head;
  logic [SLOT_W-1:0] tail_slot, source_slot, dest_slot, head_slot;

  assign tail_slot   = tail[SLOT_W-1:0];
  assign source_slot = source_ptr[SLOT_W-1:0];
  assign dest_slot   = dest_ptr[SLOT_W-1:0];
  assign head_slot   = head[SLOT_W-1:0];

  // written when the record arrives
  logic [SOURCE_W-1:0]   source_key_mem [SLOTS];
  logic [K-1:0]          dest_key_mem   [SLOTS];
  logic [TENANT_W-1:0]   dest_info_mem  [SLOTS];   // record tenant
  logic                  slot_flood     [SLOTS];
  logic [TENANT_W+4:0]   head_info_mem  [SLOTS];   // uplink, early, code, known, tenant
  logic                  slot_uplink    [SLOTS];
  logic                  next_flood_mem  [SLOTS];
  logic                  next_uplink_mem [SLOTS];
  logic [7:0]            dest_allow_mem  [SLOTS];  // egress allowed by the frame's settings
  logic [7:0]            head_roles_mem  [SLOTS];  // port roles of the frame's settings
  // written by the source answer
  logic [TENANT_W:0]     source_dest_mem [SLOTS];  // tenant, generation
  logic [TENANT_W+1:0]   source_head_mem [SLOTS];  // hit, tenant, generation
  stamp_t                slot_stamp      [SLOTS];  // cycle after the source answer
  // written by the destination answer
  logic [9:0]            dest_head_mem   [SLOTS];  // routed, generation, egress
  // written by the record, or counted up while the slots are full
  logic [LATE_W-1:0]     slot_late_after [SLOTS];

  logic                  slot_wants_source [SLOTS];
  logic                  slot_resolved  [SLOTS];
  logic                  slot_late      [SLOTS];
  logic                  slot_source_ok [SLOTS];

  logic [SLOT_W:0] used;
  logic            push, push_late, group_source;

  assign used      = tail - head;
  assign push      = hdr_valid && used != (SLOT_W + 1)'(SLOTS);
  assign push_late = hdr_valid && used == (SLOT_W + 1)'(SLOTS);

  // A group source address is never looked up, because it could match a
  // tenant's flood entry and take that tenant's name.
  assign group_source = VARIANT == VARIANT_TAG && !hdr.uplink && hdr.src_key[40];

  logic push_wants;
  logic [7:0] push_allow;

  assign push_wants = needs_lookup(hdr.cls) && !group_source && !hdr.uplink;
  assign push_allow = hdr.port_enable & ~(8'd1 << PORT) & (hdr.uplink ? ~hdr.port_uplink : 8'hFF);

  logic [SLOT_W-1:0] late_slot;
  logic [LATE_W-1:0] late_count;

  assign late_slot  = push ? tail_slot : tail_slot - 1'b1;
  assign late_count = push ? '0 : slot_late_after[tail_slot - 1'b1] + 1'b1;

  always_ff @(posedge clk) begin
    if (push) begin
      source_key_mem[tail_slot]  <= hdr.src_key[SOURCE_W-1:0];
      dest_key_mem[tail_slot]    <= hdr.dst_key[K-1:0];
      dest_info_mem[tail_slot]   <= hdr.tenant;
      slot_flood[tail_slot]      <= hdr.cls == C_TAG_FLOOD;
      slot_uplink[tail_slot]     <= hdr.uplink;
      next_flood_mem[tail_slot]  <= hdr.cls == C_TAG_FLOOD;
      next_uplink_mem[tail_slot] <= hdr.uplink;
      dest_allow_mem[tail_slot]  <= push_allow;
      head_roles_mem[tail_slot]  <= hdr.port_uplink;
      head_info_mem[tail_slot]   <= {hdr.uplink, !needs_lookup(hdr.cls) || group_source,
                                     early_code(hdr.cls),
                                     hdr.uplink && hdr.tenant_valid, hdr.tenant};
    end
    if (push || push_late) slot_late_after[late_slot] <= late_count;
  end

  // ---- stage decisions --------------------------------------------------------------
  logic   source_present, source_wants, dest_present, dest_wants, dest_expired;
  logic   blocked, can_load, load_dest, load_source;
  logic   source_skip, source_fail, dest_skip, dest_fail;
  logic   req_accept, req_expire;
  stamp_t req_age, dest_age;
  stamp_t req_start, dest_start;
  logic   req_due, dest_late, dest_uplink, dest_flood, dest_resolved, dest_source_ok;

  assign req_age  = now - req_start;
  assign dest_age = now - dest_start;

  // ages in the next cycle of a start that stays
  stamp_t req_age_ahead, dest_age_ahead;

  assign req_age_ahead  = now_ahead - req_start;
  assign dest_age_ahead = now_ahead - dest_start;
  logic   req_dest_bound;
  logic [SLOT_W-1:0] req_slot;
  logic [2:0] seq_next;

  logic [WAIT_W:0] wait_count;
  logic            rsp_match, wait_timeout;

  assign source_present = source_ptr != tail;
  assign dest_present   = dest_ptr != source_ptr;
  assign dest_wants     = !dest_resolved && (dest_uplink || dest_source_ok);
  assign dest_expired   = !dest_uplink && dest_late;

  // dest_late is dest_age >= DST_BOUND and req_due is req_age against the
  // request's bound, each registered from the next cycle's age (below).
  assign req_accept = lk_req_valid && lk_req_ready;
  assign req_expire = lk_req_valid && !lk_req_ready && req_due;

  // A withdrawal fails its slot one cycle later, so lk_req_ready, which
  // arrives from across the device, ends in a flip-flop here and not in the
  // slot flags. req_slot still names the withdrawn request in that cycle,
  // because the register is loaded only while it is empty.
  logic req_withdrawn;

  always_ff @(posedge clk) req_withdrawn <= req_expire && !rst;

  // Requests in flight stay within LK_OUTSTANDING, the shell's FIFO depth.
  // A request is loaded only into an empty register, so lk_req_ready, which
  // comes from the shell's SRAM controller across the device, reaches only
  // the request's valid, the blocked flag and the wait pointers, and never
  // the request fields. At most one request every two cycles is far above
  // the two lookups a frame needs (doc/spec/parser.rst).
  assign can_load = !lk_req_valid && wait_count < (WAIT_W + 1)'(LK_OUTSTANDING);

  // pick_dest names the request that a load takes, whether or not a load
  // happens this cycle.
  logic pick_dest;

  assign pick_dest   = dest_present && dest_wants && !dest_expired && !blocked;
  assign dest_fail   = dest_present && dest_wants && (dest_expired || blocked);
  assign load_dest   = pick_dest && can_load;
  assign dest_skip   = dest_present && dest_resolved;

  assign source_fail = source_present && source_wants && blocked;
  assign load_source = source_present && source_wants && !blocked && can_load && !pick_dest;
  assign source_skip = source_present && !source_wants;

  // ---- request register ------------------------------------------------------------
  logic [TENANT_W-1:0] dest_info;
  logic [TENANT_W:0]   source_dest;
  logic [TENANT_W-1:0] dest_tenant;
  logic                dest_gen;
  logic [K-1:0]        dest_key;

  assign dest_info   = dest_info_mem[dest_slot];
  assign source_dest = source_dest_mem[dest_slot];
  assign dest_tenant = dest_uplink ? dest_info : source_dest[TENANT_W:1];
  assign dest_gen    = !dest_uplink && source_dest[0];
  assign dest_key    = (VARIANT == VARIANT_TAG && dest_flood)
                       ? flood_key(dest_tenant) : dest_key_mem[dest_slot];

  // The request fields lie behind lk_req_valid and take no reset. They
  // follow the picked request while the register is empty, so the load
  // decision reaches only the valid, the sequence count and the pointers.
  always_ff @(posedge clk) begin
    if (req_accept || req_expire) lk_req_valid <= 1'b0;

    // A request the shell does not take in time is withdrawn, and later
    // frames fail at once until the shell shows ready again.
    if (req_expire)        blocked <= 1'b1;
    else if (lk_req_ready) blocked <= 1'b0;

    if (lk_req_valid)
      req_due <= req_age_ahead >= (req_dest_bound ? stamp_t'(DST_BOUND) : stamp_t'(RSP_TIMEOUT));

    if (load_dest || load_source) begin
      lk_req_valid <= 1'b1;
      seq_next     <= seq_next + 1'b1;
    end

    if (!lk_req_valid) begin
      // a server's destination request is timed from its source answer; a
      // request timed from its load is 0 cycles old in the next cycle
      req_due        <= pick_dest && !dest_uplink && dest_age_ahead >= stamp_t'(DST_BOUND);
      req_start      <= (pick_dest && !dest_uplink) ? dest_start : now + 1'b1;
      req_dest_bound <= pick_dest && !dest_uplink;
      req_slot       <= pick_dest ? dest_slot : source_slot;
      lk_req.seq     <= seq_next;
      if (pick_dest) begin
        lk_req.kind       <= 1'b1;
        lk_req.use_active <= dest_uplink;
        lk_req.gen        <= dest_gen;
        lk_req.tenant     <= dest_tenant;
        {lk_req.bucket, lk_req.key} <= split(dest_key);
      end else begin
        lk_req.kind       <= 1'b0;
        lk_req.use_active <= 1'b0;
        lk_req.gen        <= 1'b0;
        lk_req.tenant     <= '0;
        {lk_req.bucket, lk_req.key} <= split(K'(source_key_mem[source_slot]));
      end
    end

    if (rst) begin
      lk_req_valid <= 1'b0;
      seq_next     <= '0;
      blocked      <= 1'b0;
    end
  end

  // ---- answer register ---------------------------------------------------------------
  // The answer is taken into a register before it is decoded, because the
  // shell's SRAM controller that drives it sits across the device from most
  // ports. Its one cycle counts against RSP_TIMEOUT like any other.
  lk_rsp_t answer;
  logic    answer_valid;

  always_ff @(posedge clk) begin
    answer       <= lk_rsp;
    answer_valid <= lk_rsp_valid && !rst;
  end

  // ---- requests awaited --------------------------------------------------------------
  logic [2:0]        wait_seq    [LK_OUTSTANDING];
  logic              wait_kind   [LK_OUTSTANDING];
  logic [SLOT_W-1:0] wait_slot   [LK_OUTSTANDING];
  stamp_t            wait_start  [LK_OUTSTANDING];
  stamp_t            req_loaded, head_age, head_start;
  logic              head_due;  // head_age >= RSP_TIMEOUT, registered one cycle ahead

  assign head_age = now - head_start;
  logic [WAIT_W-1:0] wait_head, wait_tail, wait_next;
  logic              wait_pop;

  // copy of the oldest request, so that an answer meets registers only
  logic [2:0]        head_seq;
  logic              head_kind;
  logic [SLOT_W-1:0] head_wait_slot;

  // Responses come back in request order, so only the oldest can match.
  // Anything else is late or belongs to a request lost in a reset.
  assign rsp_match    = answer_valid && wait_count != 0 &&
                        answer.seq == head_seq && answer.kind == head_kind;
  assign wait_timeout = wait_count != 0 && !rsp_match && head_due;
  // wait_pop is written without !rsp_match, which it does not need, because
  // abc otherwise maps the head copy below at seven LUT levels.
  assign wait_pop     = rsp_match || (wait_count != 0 && head_due);

  always_ff @(posedge clk) begin
    if (!lk_req_valid) req_loaded <= now;
  end

  // The entry at wait_tail follows the picked request while a load is
  // allowed, and the tail moves on when the shell accepts it. A withdrawn
  // request leaves the tail where it is, and the next load writes the same
  // entry again.
  always_ff @(posedge clk) begin
    if (can_load) begin
      wait_seq[wait_tail]    <= seq_next;
      wait_kind[wait_tail]   <= pick_dest;
      wait_slot[wait_tail]   <= pick_dest ? dest_slot : source_slot;
      wait_start[wait_tail]  <= now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_head  <= '0;
      wait_next  <= WAIT_W'(1);
      wait_tail  <= '0;
      wait_count <= '0;
    end else begin
      if (req_accept) wait_tail <= wait_tail + 1'b1;
      if (wait_pop) begin
        wait_head <= wait_next;
        wait_next <= wait_next + 1'b1;
      end
      wait_count <= wait_count + {{WAIT_W{1'b0}}, req_accept} - {{WAIT_W{1'b0}}, wait_pop};
    end

    // copy and age of the oldest request, its age counted from when it was
    // first presented
    // A waiting request that becomes the oldest is never due in the next
    // cycle. It was loaded at least two cycles after the request it follows,
    // which leaves at its own bound at the latest, so its age then is at
    // most RSP_TIMEOUT - 1.
    if (wait_pop && wait_count > 1) begin
      head_seq       <= wait_seq[wait_next];
      head_kind      <= wait_kind[wait_next];
      head_wait_slot <= wait_slot[wait_next];
      head_start     <= wait_start[wait_next];
      head_due       <= 1'b0;
    end else if (wait_pop || wait_count == 0) begin
      head_seq       <= lk_req.seq;
      head_kind      <= lk_req.kind;
      head_wait_slot <= req_slot;
      head_start     <= req_loaded;
      head_due       <= stamp_t'(now_ahead - req_loaded) >= stamp_t'(RSP_TIMEOUT);
    end else begin
      head_due       <= stamp_t'(now_ahead - head_start) >= stamp_t'(RSP_TIMEOUT);
    end
  end

  // ---- response decode ---------------------------------------------------------------
  logic [SLOT_W-1:0]   rsp_slot;
  logic [TENANT_W-1:0] rsp_tenant;
  logic [7:0]          rsp_mask, rsp_egress;
  logic                rsp_source_ok, rsp_routed, source_answer, dest_answer;

  assign rsp_slot   = head_wait_slot;
  assign rsp_tenant = answer.way[WAY_TENANT_LO +: TENANT_W];
  assign rsp_mask   = answer.way[WAY_MASK_LO +: 8];
  // The ports a frame may reach were formed from its own settings when its
  // record arrived, so the answer meets one slot read and one AND.
  assign rsp_egress = rsp_mask & dest_allow_mem[rsp_slot];

  // A tenant outside the core is passed on, and the shaper treats it as none.
  assign rsp_source_ok = answer.hit && rsp_mask[PORT];
  assign rsp_routed    = answer.hit && rsp_egress != 8'd0;
  assign source_answer = rsp_match && !answer.kind;
  assign dest_answer   = rsp_match && answer.kind;

  always_ff @(posedge clk) begin
    if (source_answer) begin
      source_dest_mem[rsp_slot] <= {rsp_tenant, answer.gen};
      source_head_mem[rsp_slot] <= {answer.hit, rsp_tenant, answer.gen};
    end
    if (dest_answer)
      dest_head_mem[rsp_slot] <= {rsp_routed, answer.gen, rsp_egress};
  end

  // ---- answer effects ----------------------------------------------------------------
  // What an answer or a response timeout does to its slot's flags is kept in
  // a register and applied one cycle later, so the match and the timeout end
  // in flip-flops and not in the slot flags and the destination stage. The
  // fields above are written first, so every reader of a flag finds them.
  logic              settle, settle_late, source_settle;
  logic [SLOT_W-1:0] settle_slot;

  always_ff @(posedge clk) begin
    settle        <= 1'b0;
    source_settle <= 1'b0;
    if (rsp_match) begin
      if (answer.kind || !rsp_source_ok) settle <= 1'b1;
      if (!answer.kind && rsp_source_ok) source_settle <= 1'b1;
    end
    if (wait_timeout) settle <= 1'b1;
    settle_late <= wait_timeout && !rst;
    settle_slot <= rsp_slot;
    if (rst) begin
      settle        <= 1'b0;
      source_settle <= 1'b0;
    end
  end

  // stamped in the cycle after the source answer
  always_ff @(posedge clk) begin
    if (source_settle) slot_stamp[settle_slot] <= now;
  end

  // ---- slot flags --------------------------------------------------------------------
  // A slot is resolved once: by its record, by a failed bound, or by the
  // answer that settles it.
  // Only the resolved flags are reset. The others are written when a record
  // takes the slot.
  logic slot_failed [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_failed[i] = (source_fail && source_slot == SLOT_W'(i)) ||
                       (dest_fail && dest_slot == SLOT_W'(i)) ||
                       (req_withdrawn && req_slot == SLOT_W'(i)) ||
                       (settle_late && settle_slot == SLOT_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_failed[i] || (settle && settle_slot == SLOT_W'(i))) slot_resolved[i] <= 1'b1;
      if (source_settle && settle_slot == SLOT_W'(i))              slot_source_ok[i] <= 1'b1;
      if (slot_failed[i]) slot_late[i] <= 1'b1;
      if (push && tail_slot == SLOT_W'(i)) begin
        slot_resolved[i]     <= !needs_lookup(hdr.cls) || group_source;
        slot_source_ok[i]    <= 1'b0;
        slot_wants_source[i] <= push_wants;
        slot_late[i]         <= 1'b0;
      end
      if (rst) slot_resolved[i] <= 1'b1;
    end
  end

  // ---- source slot's lookup flag -----------------------------------------------------
  // The flag of the source slot is kept in a register, read from the slot
  // the pointer will hold in the next cycle and from a record written in
  // this cycle, so the source stage reads a flip-flop and not a slot select.
  logic              source_advance;
  logic [SLOT_W-1:0] source_next_slot;
  logic              here_wants, next_wants;

  assign source_advance   = source_skip || source_fail || load_source;
  assign source_next_slot = source_slot + 1'b1;

  always_comb begin
    here_wants = 1'b0;
    next_wants = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (source_slot == SLOT_W'(i))      here_wants = slot_wants_source[i];
      if (source_next_slot == SLOT_W'(i)) next_wants = slot_wants_source[i];
    end
    if (push && tail_slot == source_slot)      here_wants = push_wants;
    if (push && tail_slot == source_next_slot) next_wants = push_wants;
  end

  always_ff @(posedge clk) begin
    source_wants <= source_advance ? next_wants : here_wants;
  end

  // ---- age of the destination stage's source answer ----------------------------------
  logic              dest_advance;
  logic [SLOT_W-1:0] dest_next_slot;

  assign dest_advance   = dest_skip || dest_fail || load_dest;
  assign dest_next_slot = dest_slot + 1'b1;

  // The destination slot's uplink and flood flags are kept in registers,
  // read from the slot the pointer will hold in the next cycle. A slot is
  // written only at its push, and the destination stage reaches it no
  // earlier than two cycles later, after the source stage has passed it, so
  // the registers always hold the written values when the stage uses them.
  // The next slot is read from its own copy of the flags, because yosys
  // merges two reads of one memory into one read behind an address select,
  // and dest_advance would then reach the read address.
  always_ff @(posedge clk) begin
    dest_uplink <= dest_advance ? next_uplink_mem[dest_next_slot] : slot_uplink[dest_slot];
    dest_flood  <= dest_advance ? next_flood_mem[dest_next_slot] : slot_flood[dest_slot];
  end

  // The resolved and source-ok flags of the destination slot are copied from
  // the flag registers, so they lag the slot's own flags by one cycle. The
  // lag only delays the stage. A record resets the flags of its slot at
  // least one cycle before the destination stage can reach it, and every
  // later change that the stage does not make itself sets either flag of a
  // server frame while the other stays clear, which the stage reads as not
  // yet settled and waits.
  // Both slots are read by their own select before dest_advance picks one,
  // to keep the slot reads off the end of the stage decision.
  logic here_resolved, here_source_ok, next_resolved, next_source_ok;

  always_comb begin
    here_resolved  = 1'b0;
    here_source_ok = 1'b0;
    next_resolved  = 1'b0;
    next_source_ok = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (dest_slot == SLOT_W'(i)) begin
        here_resolved  = slot_resolved[i];
        here_source_ok = slot_source_ok[i];
      end
      if (dest_next_slot == SLOT_W'(i)) begin
        next_resolved  = slot_resolved[i];
        next_source_ok = slot_source_ok[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    dest_resolved  <= rst || (dest_advance ? next_resolved : here_resolved);
    dest_source_ok <= dest_advance ? next_source_ok : here_source_ok;
  end

  always_ff @(posedge clk) begin
    if (dest_advance) begin
      dest_start <= (source_settle && settle_slot == dest_next_slot)
                    ? now : slot_stamp[dest_next_slot];
      dest_late  <= !(source_settle && settle_slot == dest_next_slot) &&
                    stamp_t'(now_ahead - slot_stamp[dest_next_slot]) >= stamp_t'(DST_BOUND);
    end else if (source_settle && settle_slot == dest_slot) begin
      dest_start <= now;
      dest_late  <= 1'b0;
    end else begin
      dest_late  <= dest_age_ahead >= stamp_t'(DST_BOUND);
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
      if (source_advance)                            source_ptr <= source_ptr + 1'b1;
      if (dest_advance)                              dest_ptr   <= dest_ptr + 1'b1;
    end
  end

  // ---- verdicts ----------------------------------------------------------------------
  // The reason of the head slot follows from how it was resolved.
  logic [LATE_W-1:0]   late_pending;
  logic                late_waiting;  // late_pending != 0
  logic                out_free, head_ready;
  logic [TENANT_W+4:0] head_info;
  logic [TENANT_W+1:0] source_head;
  logic [9:0]          dest_head;
  logic                head_early, head_source_ok, head_server;
  logic [3:0]          head_reason;

  // A verdict is issued only into an empty register, so the shaper's ready,
  // which depends on the crossbar, reaches only verdict_valid. One verdict
  // every two cycles is far above one a frame.
  // The head slot's flags are copied from the flag registers, so they lag by
  // one cycle like the destination stage's copy. The head moves only in the
  // cycle in which a verdict is issued, and the register is full in the
  // cycle after, so the copy is read from the new head slot before it is
  // used. A slot's flags no longer change once it is resolved.
  logic head_resolved, head_late, head_slot_source_ok;

  always_ff @(posedge clk) begin
    head_resolved       <= slot_resolved[head_slot];
    head_late           <= slot_late[head_slot];
    head_slot_source_ok <= slot_source_ok[head_slot];
  end

  assign out_free       = !verdict_valid;
  assign head_ready     = head != dest_ptr && head_resolved;
  assign head_info      = head_info_mem[head_slot];
  assign source_head    = source_head_mem[head_slot];
  assign dest_head      = dest_head_mem[head_slot];
  assign head_early     = head_info[TENANT_W+3];
  assign head_server    = !head_info[TENANT_W+4];
  assign head_source_ok = head_server && head_slot_source_ok;

  logic [1:0] head_code;
  logic       head_hit, head_routed;

  assign head_code   = head_info[TENANT_W+2:TENANT_W+1];
  assign head_hit    = source_head[TENANT_W+1];
  assign head_routed = dest_head[9];
  assign head_reason = head_late                        ? R_LOOKUP_LATE :
                       head_early                       ? early_reason(head_code) :
                       (head_server && !head_source_ok) ? (head_hit ? R_SPOOF : R_UNKNOWN_SOURCE) :
                       head_routed                      ? R_NONE : R_NO_ROUTE;

  always_ff @(posedge clk) begin
    if (verdict_ready) verdict_valid <= 1'b0;

    if (out_free) begin
      if (late_waiting) begin
        verdict_valid       <= 1'b1;
        verdict             <= '0;
        verdict.reason      <= R_LOOKUP_LATE;
        late_pending        <= late_pending - 1'b1;
        late_waiting        <= late_pending != LATE_W'(1);
      end else if (head_ready) begin
        verdict_valid         <= 1'b1;
        verdict.reason        <= reason_t'(head_reason);
        verdict.tenant_known  <= head_server ? head_source_ok : head_info[TENANT_W];
        verdict.tenant        <= head_source_ok ? source_head[TENANT_W:1]
                                                : head_info[TENANT_W-1:0];
        verdict.gen           <= head_source_ok ? source_head[0]
                                                : !head_server && !head_late &&
                                                  !head_early && dest_head[8];
        verdict.egress        <= head_reason == R_NONE ? dest_head[7:0] : 8'd0;
        verdict.egress_uplink <= head_roles_mem[head_slot];
        late_pending          <= slot_late_after[head_slot];
        late_waiting          <= slot_late_after[head_slot] != '0;
        head                  <= head + 1'b1;
      end
    end

    if (rst) begin
      head          <= '0;
      late_pending  <= '0;
      late_waiting  <= 1'b0;
      verdict_valid <= 1'b0;
    end
  end

endmodule
