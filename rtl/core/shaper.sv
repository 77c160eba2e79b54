// ===========================================================================
// shaper.sv : token buckets, guard, cut-off and frame decisions
// ===========================================================================

module shaper
  import tie_pkg::*;
#(
  parameter int VARIANT     = VARIANT_TAG,
  parameter int PORT        = 0,
  parameter int TENANTS     = CORE_TENANTS,
  parameter int QUEUE_DEPTH = 256
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [17:0] entry,
  input  logic        entry_valid,

  input  verdict_t    verdict,
  input  logic        verdict_valid,
  output logic        verdict_ready,

  input  logic        admit_valid,
  input  logic        admit_ok,

  input  logic [7:0]  cfg_uplink,
  input  logic        port_down,

  input  logic        host_valid,
  input  logic        host_write,
  input  logic [3:0]  host_unit,
  input  logic [7:0]  host_register,
  input  logic [6:0]  host_tenant,
  input  logic [20:0] host_wdata,
  output logic        host_done,
  output logic [35:0] host_rdata,

  output desc_t       desc,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic        cutoff_event
);

  localparam int INS            = ins_bytes(VARIANT);
  localparam int TENANT_BITS    = $clog2(TENANTS);
  localparam int QUEUE_BITS     = $clog2(QUEUE_DEPTH);
  localparam int STATE_WORDS    = TENANTS * 4;
  localparam int RAM_WORDS      = STATE_WORDS + QUEUE_DEPTH;
  localparam int ADDR_BITS      = $clog2(RAM_WORDS);
  localparam int MAP_WORDS      = (TENANTS + 31) / 32;
  localparam int FLAG_BITS      = TENANT_BITS - 2;
  localparam int FLAG_WORDS     = TENANTS / 4;
  localparam int SWEEP_INTERVAL = 6144 / TENANTS;

  localparam logic [10:0] SERVER_MIN = 11'(MIN_FRAME);
  localparam logic [10:0] UPLINK_MIN = 11'(MIN_FRAME + INS);
  localparam logic [10:0] SERVER_MAX = 11'(MAX_SERVER_FRAME);
  localparam logic [10:0] UPLINK_MAX = 11'(MAX_SERVER_FRAME + INS);

  // Queue record of one ended frame, or of a re-basing point.
  typedef struct packed {
    logic        rebase;
    logic        admit;
    logic [15:0] stamp;
    logic        uplink;
    logic        down;
    logic        stalled;
    logic        too_long;
    logic        bad;
    logic [10:0] length;
  } record_t;

  typedef enum logic [2:0] {
    J_FRAME, J_SWEEP, J_CLEAR, J_CONFIG, J_READ, J_FLAGS
  } job_t;

  typedef enum logic [3:0] {
    E_IDLE, E_FETCH, E_FETCH_WAIT, E_START, E_READ1, E_READ2, E_READ3, E_MULT,
    E_ACCRUE, E_DECIDE, E_WRITE, E_COMMIT, E_PEEK, E_FLAGS, E_FINISH
  } engine_t;

  engine_t engine;
  job_t    job;

  // ---- stream tracking -----------------------------------------------------
  logic [1:0]  entry_type;
  logic [15:0] entry_value;
  logic        in_frame, rebase_wait;
  logic [15:0] frame_stamp, latest_stamp;
  logic        stage_push;
  record_t     stage_record;

  assign entry_type  = entry[17:16];
  assign entry_value = entry[15:0];

  always_comb begin
    stage_push   = 1'b0;
    stage_record = '0;
    if (entry_valid) begin
      if (entry_type == RX_END && in_frame) begin
        stage_push            = 1'b1;
        stage_record.stamp    = frame_stamp;
        stage_record.uplink   = cfg_uplink[PORT];
        stage_record.down     = entry_value[ST_PORT_DOWN];
        stage_record.stalled  = entry_value[ST_STALLED];
        stage_record.too_long = entry_value[ST_TOO_LONG];
        stage_record.bad      = entry_value[ST_FCS_BAD] | entry_value[ST_RX_ERROR];
        stage_record.length   = entry_value[10:0];
      end else if ((entry_type == RX_START || entry_type == RX_IDLE) &&
                   rebase_wait && !port_down) begin
        stage_push          = 1'b1;
        stage_record.rebase = 1'b1;
        stage_record.stamp  = entry_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame    <= 1'b0;
      rebase_wait <= 1'b1;
    end else begin
      if (port_down)
        rebase_wait <= 1'b1;
      else if (stage_push && stage_record.rebase)
        rebase_wait <= 1'b0;

      if (entry_valid && entry_type == RX_START)
        in_frame <= 1'b1;
      else if (entry_valid && entry_type == RX_END)
        in_frame <= 1'b0;
    end
  end

  // A host job on a stale tenant can take the latest stamp before any entry
  // has arrived, so it starts from zero rather than unknown.
  always_ff @(posedge clk) begin
    if (entry_valid && entry_type == RX_START) frame_stamp <= entry_value;
    if (rst)
      latest_stamp <= '0;
    else if (entry_valid && (entry_type == RX_START || entry_type == RX_IDLE))
      latest_stamp <= entry_value;
  end

  // ---- staging and admission bits ------------------------------------------
  // An ended frame waits here for its admission bit, which the ingress
  // buffer sends a few cycles after START. Two entries cost fewer LUTs as
  // flip-flops than as distributed RAM.
  (* ram_style = "logic" *) record_t stage_mem [2];
  logic       stage_write_ptr, stage_read_ptr;
  logic [1:0] stage_count;
  record_t    stage_head;
  logic [3:0] admit_mem;
  logic [1:0] admit_write_ptr, admit_read_ptr;
  logic [2:0] admit_count;
  logic       admit_head;

  logic [QUEUE_BITS-1:0] queue_write_ptr, queue_read_ptr;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_push, queue_fetch, queue_nonempty;
  record_t               push_record;

  // The head's re-basing bit and the queue's room are kept in registers
  // written with the pointers and counts they follow, so the push decision
  // is two LUT levels.
  logic    stage_head_rebase, queue_room;
  logic    stage_read_next;
  record_t stage_next;

  assign stage_head = stage_mem[stage_read_ptr];
  assign admit_head = admit_mem[admit_read_ptr];
  assign queue_push = (stage_count != 2'd0) && (stage_head_rebase || admit_count != 3'd0) &&
                      queue_room;
  assign stage_read_next = rst ? 1'b0 : stage_read_ptr ^ queue_push;
  assign stage_next      = stage_mem[stage_read_next];

  always_ff @(posedge clk) begin
    if (stage_push && stage_write_ptr == stage_read_next)
      stage_head_rebase <= stage_record.rebase;
    else
      stage_head_rebase <= stage_next.rebase;
  end

  always_comb begin
    push_record       = stage_head;
    push_record.admit = !stage_head.rebase && admit_head;
  end

  always_ff @(posedge clk) begin
    if (stage_push) stage_mem[stage_write_ptr] <= stage_record;
    if (admit_valid) admit_mem[admit_write_ptr] <= admit_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write_ptr <= 1'b0;
      stage_read_ptr  <= 1'b0;
      stage_count     <= '0;
      admit_write_ptr <= '0;
      admit_read_ptr  <= '0;
      admit_count     <= '0;
    end else begin
      if (stage_push) stage_write_ptr <= !stage_write_ptr;
      if (queue_push) stage_read_ptr  <= !stage_read_ptr;
      stage_count <= stage_count + {1'b0, stage_push} - {1'b0, queue_push};

      if (admit_valid) admit_write_ptr <= admit_write_ptr + 2'd1;
      if (queue_push && !stage_head.rebase) admit_read_ptr <= admit_read_ptr + 2'd1;
      admit_count <= admit_count + {2'd0, admit_valid} -
                     {2'd0, queue_push && !stage_head.rebase};
    end
  end

  // ---- state and queue RAM -------------------------------------------------
  // Tenant t holds four words from address 4t:
  //   0  rate [31:16], last [15:0]
  //   1  window [28:24], threshold [23:16], burst [15:0]
  //   2  tokens [32:0], two's complement
  //   3  guard tokens [23:0]
  // The engine never reads a word in the cycle it writes it, and a queue
  // push never meets a fetch, so no collision bypass is built.
  logic                 ram_write;
  logic [ADDR_BITS-1:0] ram_write_addr, ram_read_addr;
  logic [33:0]          ram_write_data, ram_read_data;
  logic                 engine_write;
  logic [ADDR_BITS-1:0] engine_write_addr;
  logic [33:0]          engine_write_data;

  // A queue push writes its record one cycle after the push, from
  // registers, so the engine's write select never waits for the push
  // decision. The record lands a cycle before the earliest fetch of it.
  logic                  push_pending;
  logic [QUEUE_BITS-1:0] push_slot;
  record_t               push_held;

  always_ff @(posedge clk) begin
    if (rst) push_pending <= 1'b0;
    else     push_pending <= queue_push;
    if (queue_push) begin
      push_slot <= queue_write_ptr;
      push_held <= push_record;
    end
  end

  // Queue writes take the write port first, and engine writes wait a cycle.
  always_comb begin
    if (push_pending) begin
      ram_write      = 1'b1;
      ram_write_addr = ADDR_BITS'(STATE_WORDS) + ADDR_BITS'(push_slot);
      ram_write_data = push_held;
    end else begin
      ram_write      = engine_write;
      ram_write_addr = engine_write_addr;
      ram_write_data = engine_write_data;
    end
  end

  // Above 512 words the RAM is split by width into two halves of 1024 x 17,
  // one DP16KD each. A split by depth would put a select after the blocks,
  // on the path into the bucket arithmetic. Block RAM starts at zero after
  // configuration, and the loops give simulation the same start.
  if (RAM_WORDS > 512) begin : split_ram
    (* no_rw_check *) logic [16:0] ram_low  [RAM_WORDS];
    (* no_rw_check *) logic [16:0] ram_high [RAM_WORDS];

    initial for (int word = 0; word < RAM_WORDS; word++) begin
      ram_low[word]  = '0;
      ram_high[word] = '0;
    end

    always_ff @(posedge clk) begin
      if (ram_write) begin
        ram_low[ram_write_addr]  <= ram_write_data[16:0];
        ram_high[ram_write_addr] <= ram_write_data[33:17];
      end
      ram_read_data <= {ram_high[ram_read_addr], ram_low[ram_read_addr]};
    end
  end else begin : whole_ram
    (* no_rw_check *) logic [33:0] ram [RAM_WORDS];

    initial for (int word = 0; word < RAM_WORDS; word++) ram[word] = '0;

    always_ff @(posedge clk) begin
      if (ram_write) ram[ram_write_addr] <= ram_write_data;
      ram_read_data <= ram[ram_read_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      queue_nonempty  <= 1'b0;
    end else begin
      if (queue_push)  queue_write_ptr <= queue_write_ptr + 1'b1;
      if (queue_fetch) queue_read_ptr  <= queue_read_ptr + 1'b1;
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) -
                     (QUEUE_BITS + 1)'(queue_fetch);
      queue_nonempty <= queue_push || (queue_count > (QUEUE_BITS + 1)'(queue_fetch));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      queue_room <= 1'b1;
    else if (queue_push && !queue_fetch)
      queue_room <= queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1);
    else if (queue_fetch && !queue_push)
      queue_room <= 1'b1;
  end

  // ---- head of queue and sweep time ----------------------------------------
  logic        head_valid;
  record_t     head;
  logic [1:0]  rebase_pending;
  logic        sweep_allowed;
  logic [15:0] sweep_time;

  // The sweep never passes the START stamp of the oldest undecided frame.
  // With a head in place this is its stamp, which frame and re-basing jobs
  // take as well. Otherwise it is the latest stamp, which inside a frame is
  // its START because IDLE_STAMP entries come only between frames. A frame
  // in the stage holds the sweep back for the few cycles until its
  // admission bit.
  always_comb begin
    sweep_allowed = !rebase_wait && (rebase_pending == 2'd0);
    sweep_time    = latest_stamp;
    if (head_valid) begin
      sweep_time = head.stamp;
      if (head.rebase) sweep_allowed = 1'b0;
    end else if (queue_nonempty || stage_count != 2'd0) begin
      sweep_allowed = 1'b0;
    end
  end

  // ---- host requests -------------------------------------------------------
  logic                   host_pending, host_engine_pending;
  logic                   host_dispatch, dispatch_engine, dispatch_count;
  logic                   request_write;
  logic [3:0]             request_unit;
  logic [7:0]             request_register;
  logic [6:0]             request_tenant;
  logic [20:0]            request_wdata;
  logic                   request_in_range, request_map;
  logic [TENANT_BITS-1:0] request_index;

  logic                   count_read, count_read_port, count_read_done;
  logic [35:0]            count_read_data;

  assign request_in_range = ({1'b0, request_tenant} < 8'(TENANTS));
  assign request_index    = request_tenant[TENANT_BITS-1:0];
  assign request_map      = (request_register >= 8'd1) &&
                            (request_register <= 8'(MAP_WORDS));

  // ---- engine registers ----------------------------------------------------
  logic [TENANT_BITS-1:0] job_tenant;
  logic [15:0]            job_stamp;
  logic [11:0]            job_charge;
  logic [13:0]            job_total;
  logic [7:0]             copy_mask, copy_uplink;
  logic                   job_police, job_violation, job_needed;
  logic                   job_full_tokens, job_full_guard, job_keep_last;
  logic [3:0]             job_words, write_pending;
  logic [1:0]             multiply_wait;

  logic [15:0] rate, burst, last, elapsed;
  logic [16:0] tokens_high;
  logic [7:0]  threshold;
  logic [4:0]  window;
  logic [23:0] guard_tokens;
  logic [17:0] token_margin;
  logic [31:0] token_product, guard_product;
  logic [32:0] token_accrued, new_tokens;
  logic [24:0] guard_sum;
  logic        guard_big;
  logic [23:0] new_guard;
  logic        decided;

  logic [6:0]  frame_tenant;
  logic        frame_gen;
  logic [7:0]  frame_egress, frame_insert;
  reason_t     frame_reason;
  logic        frame_tenant_ok, frame_charged, frame_cut, frame_cutoff;

  logic        flag_map;
  logic        count_valid, count_busy;
  logic [7:0]  count_mask;

  // ---- pre-decision --------------------------------------------------------
  // The head's own reasons and charges, the verdict's reason classes and the
  // verdict tenant's cut-off flag are registered a cycle ahead, so the
  // decision starts from registers. A frame is chosen only once all have
  // settled.
  logic                   head_settled, head_end_hit;
  reason_t                head_end_reason;
  logic                   head_end_charged, head_end_violation;
  logic [11:0]            head_charge, head_charge_insert;
  logic                   verdict_settled, verdict_cutoff;
  logic                   verdict_tenant_ok, verdict_clear, verdict_no_route, verdict_drop;
  logic                   verdict_drop_charged, verdict_drop_violation;
  reason_t                verdict_reason;

  logic                   end_hit;
  reason_t                end_reason;

  logic                   pre_tenant_ok, pre_charged, pre_violation, pre_none, pre_job;
  logic                   pre_cutoff;
  logic [TENANT_BITS-1:0] pre_tenant;
  reason_t                pre_reason;
  logic [11:0]            pre_charge;

  logic                   verdict_flag;

  function automatic logic tenant_reason(input reason_t reason);
    case (reason)
      R_STALLED, R_FCS, R_RUNT, R_OVERSIZE, R_CUTOFF, R_NO_ROUTE, R_POLICED, R_NONE:
               return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic guard_reason(input reason_t reason);
    return reason == R_STALLED || reason == R_RUNT || reason == R_OVERSIZE;
  endfunction

  always_comb begin
    end_hit    = 1'b1;
    end_reason = R_NONE;
    if (head.down)
      end_reason = R_PORT_DOWN;
    else if (head.stalled)
      end_reason = R_STALLED;
    else if (head.bad)
      end_reason = R_FCS;
    else if (head.length < (head.uplink ? UPLINK_MIN : SERVER_MIN))
      end_reason = R_RUNT;
    else if (head.too_long || head.length > (head.uplink ? UPLINK_MAX : SERVER_MAX))
      end_reason = R_OVERSIZE;
    else
      end_hit = 1'b0;
  end

  always_ff @(posedge clk) begin
    head_end_hit       <= end_hit;
    head_end_reason    <= end_reason;
    head_end_charged   <= tenant_reason(end_reason);
    head_end_violation <= guard_reason(end_reason);

    if (head.uplink) head_charge <= 12'(head.length) - 12'(INS) + 12'd20;
    else             head_charge <= 12'(head.length) + 12'd20;
    head_charge_insert <= 12'(head.length) + 12'(INS) + 12'd20;

    verdict_cutoff         <= verdict_flag;
    verdict_tenant_ok      <= verdict.tenant_known && ({1'b0, verdict.tenant} < 8'(TENANTS));
    verdict_reason         <= verdict.reason;
    verdict_clear          <= verdict.reason == R_NONE;
    verdict_no_route       <= verdict.reason == R_NO_ROUTE;
    verdict_drop           <= verdict.reason != R_NONE && verdict.reason != R_NO_ROUTE;
    verdict_drop_charged   <= tenant_reason(verdict.reason);
    verdict_drop_violation <= guard_reason(verdict.reason);
  end

  // Reason precedence: end status, verdict drop, cut-off, no route, no
  // tenant, admission. The flags below are the same rules written out per
  // outcome, which keeps them off the reason priority chain.
  always_comb begin
    pre_tenant_ok = verdict_tenant_ok;
    pre_tenant    = verdict.tenant[TENANT_BITS-1:0];
    pre_cutoff    = verdict_cutoff;

    if (head_end_hit)
      pre_reason = head_end_reason;
    else if (verdict_drop)
      pre_reason = verdict_reason;
    else if (verdict_tenant_ok && verdict_cutoff)
      pre_reason = R_CUTOFF;
    else if (verdict_no_route)
      pre_reason = R_NO_ROUTE;
    else if (!verdict_tenant_ok)
      pre_reason = R_NO_TENANT;
    else if (!head.admit)
      pre_reason = R_BUFFER_FULL;
    else
      pre_reason = R_NONE;

    if (head_end_hit)
      pre_charged = verdict_tenant_ok && head_end_charged;
    else if (verdict_drop)
      pre_charged = verdict_tenant_ok && verdict_drop_charged;
    else
      pre_charged = verdict_tenant_ok && (verdict_cutoff || verdict_no_route || head.admit);

    pre_violation = verdict_tenant_ok &&
                    (head_end_hit ? head_end_violation : verdict_drop && verdict_drop_violation);
    pre_none      = !head_end_hit && verdict_clear && verdict_tenant_ok && !verdict_cutoff &&
                    head.admit;
    // A tenant already cut off needs no guard update, so its violations skip
    // the bucket job.
    pre_job       = pre_none || (pre_violation && !verdict_cutoff);

    if (!head.uplink && (verdict.egress & verdict.egress_uplink) != 8'd0)
      pre_charge = head_charge_insert;
    else
      pre_charge = head_charge;
  end

  // ---- cut-off flags -------------------------------------------------------
  // The flags sit in distributed RAM, four tenants to a word. A word whose
  // live bit is clear reads as zero, which clears every flag at core reset.
  logic [3:0]            flag_mem [FLAG_WORDS];
  logic [FLAG_WORDS-1:0] flag_live;
  logic [FLAG_BITS-1:0]  flag_addr, flag_pointer, verdict_flag_addr;
  logic [3:0]            flag_raw, flag_read, flag_write_data, verdict_flag_word;
  logic                  flag_write, flag_value, flag_raw_live;

  // The verdict port reads every flag word, so the RAM starts defined.
  initial for (int word = 0; word < FLAG_WORDS; word++) flag_mem[word] = '0;

  assign verdict_flag_addr = verdict.tenant[TENANT_BITS-1:2];
  assign verdict_flag_word = flag_live[verdict_flag_addr] ? flag_mem[verdict_flag_addr] : 4'd0;
  assign verdict_flag      = verdict_flag_word[verdict.tenant[1:0]];

  assign flag_addr       = flag_map ? flag_pointer : job_tenant[TENANT_BITS-1:2];

  assign flag_write      = (engine == E_COMMIT && count_valid && frame_cut) ||
                           (engine == E_FINISH && job == J_CLEAR);
  assign flag_value      = (engine == E_COMMIT);

  // The engine's flag word and its live bit are read into registers a cycle
  // before they are used. The address holds through a job, and flags are
  // written only in the last cycle of a job, so the registers are current
  // when E_COMMIT, E_FINISH and E_FLAGS take them. The live bit is applied
  // after the register, which keeps the 16-way live select off its reset.
  always_ff @(posedge clk) begin
    flag_raw      <= flag_mem[flag_addr];
    flag_raw_live <= flag_live[flag_addr];
  end

  assign flag_read = flag_raw_live ? flag_raw : 4'd0;

  always_comb begin
    flag_write_data = flag_read;
    flag_write_data[job_tenant[1:0]] = flag_value;
  end

  always_ff @(posedge clk) begin
    if (flag_write) flag_mem[flag_addr] <= flag_write_data;
  end

  always_ff @(posedge clk) begin
    if (rst)             flag_live <= '0;
    else if (flag_write) flag_live[flag_addr] <= 1'b1;
  end

  // ---- stale buckets -------------------------------------------------------
  // A tenant is fresh once a bucket job has run on it since the last
  // re-basing. The fresh bits are kept like the cut-off flags, and clearing
  // the live bits marks every tenant of the port stale in one cycle. A job
  // on a stale tenant takes both buckets as full at its own stamp, which
  // equals a fill at the re-basing because accrual stops at the bucket size.
  logic [3:0]            fresh_mem [FLAG_WORDS];
  logic [FLAG_WORDS-1:0] fresh_live;
  logic [FLAG_BITS-1:0]  fresh_addr;
  logic [3:0]            fresh_raw, fresh_read, fresh_write_data;
  logic                  fresh_raw_live, fresh_write, job_stale, rebase_now;

  initial for (int word = 0; word < FLAG_WORDS; word++) fresh_mem[word] = '0;

  assign fresh_addr = job_tenant[TENANT_BITS-1:2];

  // The word is read into registers a cycle ahead, as for the flags. The
  // tenant is loaded on entry to E_START and fresh bits change only in the
  // last cycle of a job, so the registers are current from E_READ1 on.
  always_ff @(posedge clk) begin
    fresh_raw      <= fresh_mem[fresh_addr];
    fresh_raw_live <= fresh_live[fresh_addr];
  end

  assign fresh_read = fresh_raw_live ? fresh_raw : 4'd0;
  assign job_stale  = !fresh_read[job_tenant[1:0]];

  always_comb begin
    fresh_write_data = fresh_read;
    fresh_write_data[job_tenant[1:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (fresh_write) fresh_mem[fresh_addr] <= fresh_write_data;
  end

  always_ff @(posedge clk) begin
    if (rst || rebase_now) fresh_live <= '0;
    else if (fresh_write)  fresh_live[fresh_addr] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_settled    <= 1'b0;
      verdict_settled <= 1'b0;
    end else begin
      head_settled    <= head_valid && !(engine == E_COMMIT && count_valid);
      verdict_settled <= verdict_valid && !verdict_ready && !flag_write;
    end
  end

  // ---- bucket arithmetic ---------------------------------------------------
  // Token accrual is a multiply-add: the low half of the tokens enters the
  // multiplier, and the signed high half is added to the product's high half.
  // A bucket saturates when that sum reaches the burst, tested against the
  // margin tokens_high - burst computed while the multiplier runs. The high
  // half is kept to 17 bits, which holds every value from -6 copies to the
  // largest burst.
  logic        multiply_start;
  logic [16:0] token_high_sum, token_left;
  logic [18:0] token_over_test;
  logic        token_over;
  logic [17:0] charge_diff;
  logic        conform, violation_now;
  logic        guard_over, guard_last;
  logic [23:0] guard_accrued;
  logic [24:0] guard_taken;

  assign multiply_start = (engine == E_READ3);

  shaper_mult u_token_mult (
    .clk(clk), .start(multiply_start), .multiplier(elapsed), .multiplicand(rate),
    .addend(ram_read_data[15:0]), .product(token_product));

  // The guard rate is 2^(16 - window), so its product is a right shift of
  // elapsed x 65,536, taken four places a cycle within the multiply time.
  logic [31:0] guard_shift;
  logic [2:0]  guard_steps;

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      guard_shift <= {elapsed, 16'd0} >> window[1:0];
      guard_steps <= window[4:2];
    end else if (guard_steps != 3'd0) begin
      guard_shift <= guard_shift >> 4;
      guard_steps <= guard_steps - 3'd1;
    end
  end

  assign guard_product = guard_shift;

  assign token_high_sum  = {1'b0, token_product[31:16]} + tokens_high;
  assign token_over_test = {3'b0, token_product[31:16]} + {token_margin[17], token_margin};
  assign token_over      = job_full_tokens || !token_over_test[18];

  // The largest copy decides, and the charge of every copy is taken.
  assign charge_diff   = {token_accrued[32], token_accrued[32:16]} - {6'd0, job_charge};
  assign conform       = !charge_diff[17];
  assign token_left    = token_accrued[32:16] - {3'd0, job_total};
  assign violation_now = job_violation || (job_police && !conform);

  // A violation takes one from the accrued guard, floored at zero. The
  // subtraction acts on bits 24:16 only. Both candidates are decremented and
  // tested before the saturation choice, so no carry chain follows the
  // compare.
  assign guard_over    = job_full_guard || guard_big || guard_sum[24] ||
                         (guard_sum[23:16] >= threshold);
  assign guard_accrued = guard_over ? {threshold, 16'd0} : guard_sum[23:0];
  assign guard_taken   = guard_over ? {{1'b0, threshold} - 9'd1, 16'd0}
                                    : {{1'b0, guard_sum[23:16]} - 9'd1, guard_sum[15:0]};
  assign guard_last    = guard_over ? (threshold <= 8'd1) : (guard_sum[23:16] <= 8'd1);

  // ---- counter bundle ------------------------------------------------------
  always_comb begin
    case (frame_reason)
      R_NONE:                         count_mask = 8'b0000_0011;
      R_POLICED:                      count_mask = {frame_cut, 7'b100_0100};
      R_NO_ROUTE:                     count_mask = 8'b0000_1000;
      R_FCS:                          count_mask = 8'b0001_0000;
      R_RUNT, R_OVERSIZE, R_STALLED:  count_mask = {frame_cut, 7'b101_0000};
      R_CUTOFF:                       count_mask = 8'b0010_0000;
      default:                        count_mask = 8'b0000_0000;
    endcase
  end

  // A commit waits for the counters and for the previous descriptor to be
  // taken, because the ingress buffer's descriptor queue can fill. It waits
  // for the descriptor register to be empty rather than for desc_ready, so
  // the crossbar's ready reaches only desc_valid. This costs at most one
  // cycle a frame, against the 63 cycles a smallest frame leaves.
  assign count_valid   = !rst && (engine == E_COMMIT) && !count_busy && !desc_valid;
  assign verdict_ready = count_valid;
  assign queue_fetch   = (engine == E_FETCH);

  shaper_counters #(.TENANTS(TENANTS)) u_counters (
    .clk(clk), .rst(rst),
    .count_valid(count_valid), .count_port(!frame_charged), .count_tenant(job_tenant),
    .count_mask(count_mask), .count_length(head.length), .count_reason(frame_reason),
    .count_busy(count_busy),
    .read_valid(count_read), .read_port(count_read_port), .read_tenant(request_index),
    .read_index(request_register[3:0]), .read_done(count_read_done),
    .read_data(count_read_data));

  // ---- engine choice -------------------------------------------------------
  // The sweep's position and timer need no reset, because any tenant and
  // any phase give the same decisions. The initial values serve simulation.
  logic [TENANT_BITS-1:0] sweep_index;
  logic [12:0]            sweep_timer;
  logic                   sweep_due;

  initial begin
    sweep_index = '0;
    sweep_timer = '0;
    sweep_due   = 1'b0;
  end
  logic        choose_host, choose_fetch, choose_rebase, choose_sweep, choose_frame;
  logic        sweep_go;

  // A fetch or a re-basing clears sweep_allowed, so a sweep needs only to
  // wait for the host.
  always_comb begin
    sweep_go      = sweep_due && sweep_allowed;
    choose_host   = host_engine_pending;
    choose_fetch  = !choose_host && !head_valid && queue_nonempty;
    choose_rebase = !choose_host && head_valid && head.rebase;
    choose_sweep  = !choose_host && sweep_go;
    choose_frame  = !choose_host && head_valid && !head.rebase && verdict_valid &&
                    head_settled && verdict_settled && !sweep_go;
  end

  assign rebase_now = (engine == E_IDLE) && choose_rebase;

  always_ff @(posedge clk) begin
    if (sweep_timer == 13'(SWEEP_INTERVAL - 1)) sweep_timer <= '0;
    else                                        sweep_timer <= sweep_timer + 13'd1;

    if (sweep_timer == 13'(SWEEP_INTERVAL - 1))
      sweep_due <= 1'b1;
    else if (engine == E_IDLE && choose_sweep)
      sweep_due <= 1'b0;
  end

  // ---- engine read and write ports -----------------------------------------
  // Words 0 and 1 can be written as soon as they are read, words 2 and 3
  // once the decision is made. The lowest word pending and ready goes first.
  logic [ADDR_BITS-1:0] tenant_base;
  logic [1:0]           peek_word, write_word;
  logic [3:0]           write_ready;
  logic                 write_any, write_now, write_final;
  logic [3:0]           write_left;

  assign tenant_base = ADDR_BITS'({job_tenant, 2'b00});

  always_comb begin
    case (request_register[2:0])
      3'd1, 3'd2: peek_word = 2'd1;
      3'd3:       peek_word = 2'd2;
      3'd4:       peek_word = 2'd3;
      default:    peek_word = 2'd0;
    endcase
  end

  always_comb begin
    case (engine)
      E_FETCH: ram_read_addr = ADDR_BITS'(STATE_WORDS) + ADDR_BITS'(queue_read_ptr);
      E_START: ram_read_addr = tenant_base | ADDR_BITS'(job == J_READ ? peek_word : 2'd0);
      E_READ1: ram_read_addr = tenant_base | ADDR_BITS'(1);
      E_READ2: ram_read_addr = tenant_base | ADDR_BITS'(2);
      default: ram_read_addr = tenant_base | ADDR_BITS'(3);
    endcase

    write_ready = {decided, decided, 2'b11};
    write_any   = (write_pending & write_ready) != 4'd0;
    if (write_pending[0])                      write_word = 2'd0;
    else if (write_pending[1])                 write_word = 2'd1;
    else if (write_pending[2])                 write_word = 2'd2;
    else                                       write_word = 2'd3;

    engine_write      = write_any && (engine == E_MULT || engine == E_ACCRUE ||
                                      engine == E_DECIDE || engine == E_WRITE);
    write_now         = engine_write && !push_pending;
    write_left        = write_pending & ~(write_now ? 4'd1 << write_word : 4'd0);

    // Every word is ready in E_WRITE, so the writes end when at most one is
    // pending and no queue write holds the port. This equals write_left == 0
    // there, without the write select in the path.
    write_final       = ((write_pending & (write_pending - 4'd1)) == 4'd0) &&
                        !(push_pending && write_pending != 4'd0);
    engine_write_addr = tenant_base | ADDR_BITS'(write_word);
    case (write_word)
      2'd0:    engine_write_data = {2'd0, rate, job_keep_last ? last : job_stamp};
      2'd1:    engine_write_data = {5'd0, window, threshold, burst};
      2'd2:    engine_write_data = {1'd0, new_tokens};
      default: engine_write_data = {10'd0, new_guard};
    endcase
  end

  assign fresh_write = (engine == E_WRITE) && write_final;

  // ---- host read data ------------------------------------------------------
  function automatic logic [35:0] peek_field(input logic [2:0] register, input logic [33:0] word);
    case (register)
      3'd0:    return {20'd0, word[31:16]};
      3'd2:    return {15'd0, word[28:24], 8'd0, word[23:16]};
      3'd3:    return {{3{word[32]}}, word[32:0]};
      3'd4:    return {12'd0, word[23:0]};
      default: return {20'd0, word[15:0]};
    endcase
  endfunction

  // ---- copy charges --------------------------------------------------------
  // One egress port is added a cycle from the frame's choice, so the sum is
  // complete after the multiply, a cycle before the decision needs it.
  always_ff @(posedge clk) begin
    if (engine == E_IDLE) begin
      copy_mask   <= verdict.egress;
      copy_uplink <= head.uplink ? 8'd0 : verdict.egress_uplink;
      job_total   <= '0;
    end else begin
      copy_mask   <= copy_mask >> 1;
      copy_uplink <= copy_uplink >> 1;
      if (copy_mask[0])
        job_total <= job_total + 14'(copy_uplink[0] ? head_charge_insert : head_charge);
    end
  end

  // ---- engine sequencer ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      engine              <= E_IDLE;
      head_valid          <= 1'b0;
      rebase_pending      <= '0;
      desc_valid          <= 1'b0;
      cutoff_event        <= 1'b0;
      host_pending        <= 1'b0;
      host_dispatch       <= 1'b0;
      host_engine_pending <= 1'b0;
      host_done           <= 1'b0;
      count_read          <= 1'b0;
    end else begin
      if (desc_ready) desc_valid <= 1'b0;
      cutoff_event <= 1'b0;
      host_done    <= 1'b0;
      count_read   <= 1'b0;

      if (stage_push && stage_record.rebase && rebase_pending != 2'd3)
        rebase_pending <= rebase_pending + 2'd1;

      // host dispatch
      // The request is sorted in one cycle and acted on in the next. Both in
      // one cycle made the worst core_clk path of a routed tunnel run.
      if (host_valid) host_pending <= 1'b1;
      host_dispatch <= host_pending;
      if (host_dispatch) begin
        if (dispatch_engine)     host_engine_pending <= 1'b1;
        else if (dispatch_count) count_read <= 1'b1;
        else                     host_done <= 1'b1;
      end
      if (host_pending) host_pending <= 1'b0;
      if (count_read_done) host_done <= 1'b1;

      case (engine)
        // A re-basing point leaves the head at once and marks every tenant
        // stale, and the engine stays idle.
        E_IDLE: begin
          if (choose_host)       engine <= E_START;
          else if (choose_fetch) engine <= E_FETCH;
          else if (choose_sweep) engine <= E_START;
          else if (choose_frame) engine <= E_START;

          if (choose_rebase) begin
            head_valid     <= 1'b0;
            rebase_pending <= rebase_pending - 2'd1 +
                              {1'b0, stage_push && stage_record.rebase};
          end
        end

        E_FETCH: engine <= E_FETCH_WAIT;

        E_FETCH_WAIT: begin
          head_valid <= 1'b1;
          engine     <= E_IDLE;
        end

        // A frame that needs no bucket update leaves after one cycle, which
        // keeps the pre-decision off the state register's path.
        E_START: begin
          if (job == J_FRAME && !job_needed) engine <= E_COMMIT;
          else if (job == J_READ)            engine <= E_PEEK;
          else if (job == J_FLAGS)           engine <= E_FLAGS;
          else                               engine <= E_READ1;
        end
        E_READ1: engine <= E_READ2;
        E_READ2: engine <= E_READ3;
        E_READ3: begin
          if (job == J_FRAME || job == J_SWEEP) engine <= E_MULT;
          else                                  engine <= E_ACCRUE;
        end

        E_MULT:   if (multiply_wait == 2'd3) engine <= E_ACCRUE;
        E_ACCRUE: engine <= E_DECIDE;
        E_DECIDE: engine <= E_WRITE;

        E_WRITE: begin
          if (write_final) begin
            case (job)
              J_FRAME: engine <= E_COMMIT;
              J_SWEEP: engine <= E_IDLE;
              default: engine <= E_FINISH;
            endcase
          end
        end

        E_COMMIT: if (count_valid) begin
          desc_valid <= 1'b1;
          head_valid <= 1'b0;
          if (frame_cut) cutoff_event <= 1'b1;
          engine <= E_IDLE;
        end

        E_PEEK: engine <= E_FINISH;

        E_FLAGS: begin
          if (request_register == 8'd0 || flag_pointer[2:0] == 3'd0) engine <= E_FINISH;
        end

        E_FINISH: begin
          host_done           <= 1'b1;
          host_engine_pending <= 1'b0;
          engine              <= E_IDLE;
        end

        default: engine <= E_IDLE;
      endcase
    end
  end

  // ---- engine data ---------------------------------------------------------
  // Job and frame fields are loaded before they are used, so they take no
  // reset.
  always_ff @(posedge clk) begin
    if (host_valid) begin
      request_write    <= host_write;
      request_unit     <= host_unit;
      request_register <= host_register;
      request_tenant   <= host_tenant;
      request_wdata    <= host_wdata;
    end
    if (host_pending) begin
      host_rdata      <= '0;
      count_read_port <= request_unit == 4'd2;
      dispatch_engine <= 1'b0;
      dispatch_count  <= 1'b0;
      case (request_unit)
        4'd0: dispatch_engine <= request_in_range && request_register <= 8'd5 &&
                                 !(request_write && request_register > 8'd2);
        4'd1: dispatch_count  <= request_in_range && request_register < 8'd8 && !request_write;
        4'd2: dispatch_count  <= request_register < 8'd16 && !request_write;
        4'd3: dispatch_engine <= request_write ? (request_register == 8'd0 && request_in_range &&
                                                  request_wdata[0])
                                               : ((request_register == 8'd0 && request_in_range) ||
                                                  request_map);
        default: ;
      endcase
    end
    if (count_read_done) host_rdata <= count_read_data;

    // word capture
    case (engine)
      E_READ1: begin
        rate <= (job == J_CONFIG && request_register == 8'd0) ? request_wdata[15:0]
                                                               : ram_read_data[31:16];
        last <= ram_read_data[15:0];
      end
      E_READ2: begin
        if (job == J_CONFIG && request_register == 8'd1)
          burst <= request_wdata[15:0];
        else
          burst <= ram_read_data[15:0];
        if (job == J_CONFIG && request_register == 8'd2) begin
          threshold <= request_wdata[7:0];
          window    <= (request_wdata[20:16] > 5'd16) ? 5'd16 : request_wdata[20:16];
        end else begin
          threshold <= ram_read_data[23:16];
          window    <= ram_read_data[28:24];
        end
        elapsed <= job_stamp - last;
      end
      E_READ3: tokens_high <= ram_read_data[32:16];
      default: ;
    endcase
    if (engine == E_MULT && multiply_wait == 2'd0) begin
      guard_tokens <= ram_read_data[23:0];
      token_margin <= {tokens_high[16], tokens_high} - {2'd0, burst};
    end

    // engine writes
    write_pending <= write_left;

    case (engine)
      // The frame fields and the frame job are loaded in every idle cycle and
      // replaced by a host, fill or sweep job, so their enables do not wait
      // for the frame choice. Nothing reads them before the engine leaves
      // E_IDLE.
      E_IDLE: begin
        decided         <= 1'b0;
        job_police      <= 1'b0;
        job_violation   <= 1'b0;
        job_keep_last   <= 1'b0;
        job_stamp       <= sweep_time;
        flag_map        <= 1'b0;

        frame_tenant    <= verdict.tenant;
        frame_gen       <= verdict.gen;
        frame_egress    <= verdict.egress;
        frame_insert    <= head.uplink ? 8'd0 : verdict.egress & verdict.egress_uplink;
        job             <= J_FRAME;
        job_tenant      <= pre_tenant;
        job_charge      <= pre_charge;
        job_full_tokens <= 1'b0;
        job_full_guard  <= 1'b0;
        job_words       <= 4'b1101;
        frame_reason    <= pre_reason;
        frame_tenant_ok <= pre_tenant_ok;
        frame_charged   <= pre_charged;
        frame_cut       <= 1'b0;
        frame_cutoff    <= pre_cutoff;
        job_needed      <= pre_job;

        if (choose_host) begin
          job_tenant    <= request_index;
          job_keep_last <= 1'b1;
          if (request_unit == 4'd3 && request_write) job <= J_CLEAR;
          else if (request_unit == 4'd3)             job <= J_FLAGS;
          else if (request_write)                    job <= J_CONFIG;
          else                                       job <= J_READ;
          job_full_tokens <= request_unit == 4'd0 && request_register != 8'd2;
          job_full_guard  <= request_unit == 4'd3 || request_register == 8'd2;
          if (request_unit == 4'd3)             job_words <= 4'b1000;
          else if (request_register == 8'd0)    job_words <= 4'b0101;
          else if (request_register == 8'd1)    job_words <= 4'b0110;
          else                                  job_words <= 4'b1010;
          flag_map     <= request_unit == 4'd3 && !request_write && request_register != 8'd0;
          flag_pointer <= FLAG_BITS'({request_register - 8'd1, 3'd0});
        end else if (sweep_go) begin
          job             <= J_SWEEP;
          job_tenant      <= sweep_index;
        end else if (choose_frame) begin
          job_police      <= pre_none;
          job_violation   <= pre_violation;
        end
      end

      E_FETCH_WAIT: head <= record_t'(ram_read_data);

      // stale tenant filled first
      E_READ1: if (job_stale) begin
        job_full_tokens <= 1'b1;
        job_full_guard  <= 1'b1;
        job_keep_last   <= 1'b0;
        job_words       <= job_words | 4'b1101;
      end

      E_READ3: begin
        write_pending <= job_words;
        multiply_wait <= '0;
      end

      E_MULT: multiply_wait <= multiply_wait + 2'd1;

      E_ACCRUE: begin
        token_accrued <= token_over ? {1'b0, burst, 16'd0}
                                    : {token_high_sum, token_product[15:0]};
        guard_sum     <= {1'b0, guard_tokens} + {1'b0, guard_product[23:0]};
        guard_big     <= guard_product[31:24] != 8'd0;
      end

      E_DECIDE: begin
        new_tokens <= token_accrued;
        new_guard  <= guard_accrued;
        decided    <= 1'b1;
        if (job_police) begin
          if (conform) new_tokens <= {token_left, token_accrued[15:0]};
          else         frame_reason <= R_POLICED;
        end
        if (violation_now) begin
          new_guard <= guard_taken[24] ? 24'd0 : guard_taken[23:0];
          frame_cut <= (threshold != 8'd0) && !frame_cutoff && guard_last;
        end
      end

      E_WRITE: begin
        if (write_final && job == J_SWEEP)
          sweep_index <= (sweep_index == TENANT_BITS'(TENANTS - 1)) ? '0 : sweep_index + 1'b1;
      end

      E_COMMIT: if (count_valid) begin
        desc.reason    <= frame_reason;
        desc.tenant    <= frame_tenant_ok ? frame_tenant : 7'd0;
        desc.gen       <= frame_gen;
        desc.egress    <= (frame_reason == R_NONE) ? frame_egress : 8'd0;
        desc.uplink_in <= head.uplink;
        desc.insert    <= (frame_reason == R_NONE) ? frame_insert : 8'd0;
        desc.length    <= head.length;
      end

      E_PEEK: host_rdata <= peek_field(request_register[2:0], ram_read_data);

      // The map read starts in E_START, so the pointer runs a word ahead
      // of the word shifted in.
      E_START: if (job == J_FLAGS) flag_pointer <= flag_pointer + 1'b1;

      // One flag word a cycle, shifted in from the top, so that word k of
      // the map lands in bits 4k+3:4k.
      E_FLAGS: begin
        if (request_register == 8'd0) begin
          host_rdata <= {35'd0, flag_read[job_tenant[1:0]]};
        end else begin
          host_rdata   <= {4'd0, flag_read, host_rdata[31:4]};
          flag_pointer <= flag_pointer + 1'b1;
        end
      end

      default: ;
    endcase
  end

endmodule
