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
    J_FRAME, J_SWEEP, J_FILL, J_CLEAR, J_CONFIG, J_READ
  } job_t;

  typedef enum logic [4:0] {
    E_IDLE, E_FETCH, E_FETCH_WAIT, E_READ3, E_READ0, E_READ1, E_READ2,
    E_MULT, E_ACCRUE, E_DECIDE, E_WRITE0, E_WRITE1, E_WRITE2, E_WRITE3,
    E_COMMIT, E_FINISH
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

      if (entry_valid) begin
        case (entry_type)
          RX_START: begin
            in_frame     <= 1'b1;
            frame_stamp  <= entry_value;
            latest_stamp <= entry_value;
          end
          RX_END:  in_frame     <= 1'b0;
          RX_IDLE: latest_stamp <= entry_value;
          default: ;
        endcase
      end
    end
  end

  // ---- staging and admission bits ------------------------------------------
  // An ended frame waits here for its admission bit, which the ingress
  // buffer sends a few cycles after START.
  record_t    stage_mem [2];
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

  assign stage_head = stage_mem[stage_read_ptr];
  assign admit_head = admit_mem[admit_read_ptr];
  assign queue_push = (stage_count != 2'd0) && (stage_head.rebase || admit_count != 3'd0) &&
                      (queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH));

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
  // The engine never uses a word read in the cycle it is written, and a
  // queue push never meets a fetch, so no collision bypass is built.
  (* no_rw_check *) logic [33:0] ram [RAM_WORDS];
  logic                 ram_write;
  logic [ADDR_BITS-1:0] ram_write_addr, ram_read_addr;
  logic [33:0]          ram_write_data, ram_read_data;
  logic                 engine_write;
  logic [ADDR_BITS-1:0] engine_write_addr;
  logic [33:0]          engine_write_data;

  // Block RAM starts at zero after configuration, and the loop gives
  // simulation the same start.
  initial for (int word = 0; word < RAM_WORDS; word++) ram[word] = '0;

  // Queue pushes take the write port first, and engine writes wait a cycle.
  always_comb begin
    if (queue_push) begin
      ram_write      = 1'b1;
      ram_write_addr = ADDR_BITS'(STATE_WORDS) + ADDR_BITS'(queue_write_ptr);
      ram_write_data = push_record;
    end else begin
      ram_write      = engine_write;
      ram_write_addr = engine_write_addr;
      ram_write_data = engine_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_write) ram[ram_write_addr] <= ram_write_data;
    ram_read_data <= ram[ram_read_addr];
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

  // ---- head of queue and sweep time ----------------------------------------
  logic        head_valid;
  record_t     head;
  logic [1:0]  rebase_pending;
  logic        sweep_allowed;
  logic [15:0] sweep_time;

  // The sweep never passes the START stamp of the oldest undecided frame.
  always_comb begin
    sweep_allowed = !rebase_wait && (rebase_pending == 2'd0);
    sweep_time    = latest_stamp;
    if (head_valid) begin
      sweep_time = head.stamp;
      if (head.rebase) sweep_allowed = 1'b0;
    end else if (queue_nonempty) begin
      sweep_allowed = 1'b0;
    end else if (stage_count != 2'd0) begin
      sweep_time = stage_head.stamp;
      if (stage_head.rebase) sweep_allowed = 1'b0;
    end else if (in_frame) begin
      sweep_time = frame_stamp;
    end
  end

  // ---- host requests -------------------------------------------------------
  logic                   host_pending, host_engine_pending;
  logic                   request_write;
  logic [3:0]             request_unit;
  logic [7:0]             request_register;
  logic [6:0]             request_tenant;
  logic [20:0]            request_wdata;
  logic                   request_in_range;
  logic [TENANT_BITS-1:0] request_index;
  logic [TENANTS-1:0]     cutoff;

  logic                   count_read, count_read_port, count_read_done;
  logic [35:0]            count_read_data;

  assign request_in_range = ({1'b0, request_tenant} < 8'(TENANTS));
  assign request_index    = request_tenant[TENANT_BITS-1:0];

  logic [31:0] cutoff_word;
  always_comb begin
    cutoff_word = '0;
    for (int word = 0; word < MAP_WORDS; word++)
      if (request_register == 8'(word + 1))
        for (int bit_index = 0; bit_index < 32; bit_index++)
          if (word * 32 + bit_index < TENANTS)
            cutoff_word[bit_index] = cutoff[word * 32 + bit_index];
  end

  // ---- engine registers ----------------------------------------------------
  logic [TENANT_BITS-1:0] job_tenant, rebase_index;
  logic [15:0]            job_stamp;
  logic [11:0]            job_charge;
  logic                   job_police, job_violation, job_needed;
  logic [1:0]             multiply_wait;

  logic [15:0] rate, burst, last;
  logic [7:0]  threshold;
  logic [4:0]  window;
  logic [31:0] tokens;
  logic [23:0] guard_tokens;
  logic [15:0] elapsed;
  logic [31:0] token_product, guard_product;
  logic [32:0] token_room;
  logic [24:0] guard_room;
  logic [31:0] token_accrued;
  logic [23:0] guard_accrued;

  logic [15:0] new_rate, new_burst, new_last;
  logic [7:0]  new_threshold;
  logic [4:0]  new_window;
  logic [31:0] new_tokens;
  logic [23:0] new_guard;
  logic [3:0]  write_mask;

  logic [6:0]  frame_tenant;
  logic        frame_gen;
  logic [7:0]  frame_egress;
  reason_t     frame_reason;
  logic        frame_tenant_ok, frame_charged, frame_cut, frame_cutoff;

  // ---- pre-decision --------------------------------------------------------
  // The head's own reasons and charges, and the verdict tenant's cut-off
  // flag, are registered a cycle ahead, so the decision starts from
  // registers. A frame is chosen only once both have settled.
  logic                   head_settled, head_end_hit;
  reason_t                head_end_reason;
  logic [11:0]            head_charge, head_charge_insert;
  logic                   verdict_settled, verdict_cutoff;

  logic                   pre_tenant_ok, pre_charged, pre_violation, pre_job, pre_cutoff;
  logic [TENANT_BITS-1:0] pre_tenant;
  reason_t                pre_reason;
  logic [11:0]            pre_charge;

  function automatic logic tenant_reason(input reason_t reason);
    case (reason)
      R_STALLED, R_FCS, R_RUNT, R_OVERSIZE, R_CUTOFF, R_NO_ROUTE, R_POLICED, R_NONE:
               return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    head_end_hit    <= 1'b1;
    head_end_reason <= R_NONE;
    if (head.down)
      head_end_reason <= R_PORT_DOWN;
    else if (head.stalled)
      head_end_reason <= R_STALLED;
    else if (head.bad)
      head_end_reason <= R_FCS;
    else if (head.length < (head.uplink ? UPLINK_MIN : SERVER_MIN))
      head_end_reason <= R_RUNT;
    else if (head.too_long || head.length > (head.uplink ? UPLINK_MAX : SERVER_MAX))
      head_end_reason <= R_OVERSIZE;
    else
      head_end_hit <= 1'b0;

    if (head.uplink) head_charge <= 12'(head.length) - 12'(INS) + 12'd20;
    else             head_charge <= 12'(head.length) + 12'd20;
    head_charge_insert <= 12'(head.length) + 12'(INS) + 12'd20;

    verdict_cutoff <= cutoff[verdict.tenant[TENANT_BITS-1:0]];
  end

  always_comb begin
    pre_tenant_ok = verdict.tenant_known && ({1'b0, verdict.tenant} < 8'(TENANTS));
    pre_tenant    = verdict.tenant[TENANT_BITS-1:0];
    pre_cutoff    = verdict_cutoff;

    if (head_end_hit)
      pre_reason = head_end_reason;
    else if (verdict.reason != R_NONE && verdict.reason != R_NO_ROUTE)
      pre_reason = verdict.reason;
    else if (pre_tenant_ok && pre_cutoff)
      pre_reason = R_CUTOFF;
    else if (verdict.reason == R_NO_ROUTE)
      pre_reason = R_NO_ROUTE;
    else if (!pre_tenant_ok)
      pre_reason = R_NO_TENANT;
    else if (!head.admit)
      pre_reason = R_BUFFER_FULL;
    else
      pre_reason = R_NONE;

    pre_charged   = pre_tenant_ok && tenant_reason(pre_reason);
    pre_violation = pre_charged &&
                    (pre_reason == R_STALLED || pre_reason == R_RUNT || pre_reason == R_OVERSIZE);
    // A tenant already cut off needs no guard update, so its violations skip
    // the bucket job.
    pre_job       = (pre_reason == R_NONE) || (pre_violation && !pre_cutoff);

    if (!head.uplink && (verdict.egress & cfg_uplink) != 8'd0)
      pre_charge = head_charge_insert;
    else
      pre_charge = head_charge;
  end

  // ---- bucket arithmetic ---------------------------------------------------
  logic        multiply_start;
  logic [32:0] charge_diff;
  logic [24:0] guard_taken;
  logic        conform, violation_now;

  assign multiply_start = (engine == E_READ2);

  shaper_mult u_token_mult (
    .clk(clk), .start(multiply_start), .multiplier(elapsed),
    .multiplicand(rate), .product(token_product));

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

  assign charge_diff   = {1'b0, token_accrued} - {5'd0, job_charge, 16'd0};
  assign conform       = !charge_diff[32];
  assign guard_taken   = {1'b0, guard_accrued} - 25'h10000;
  assign violation_now = job_violation || (job_police && !conform);

  // ---- counter bundle ------------------------------------------------------
  logic       count_valid, count_busy;
  logic [7:0] count_mask;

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
  // taken, because the ingress buffer's descriptor queue can fill.
  assign count_valid   = !rst && (engine == E_COMMIT) && !count_busy && (!desc_valid || desc_ready);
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
  logic [TENANT_BITS-1:0] sweep_index;
  logic [12:0]            sweep_timer;
  logic                   sweep_due;
  logic                   choose_host, choose_fetch, choose_fill, choose_sweep, choose_frame;

  always_comb begin
    choose_host  = host_engine_pending;
    choose_fetch = !choose_host && !head_valid && queue_nonempty;
    choose_fill  = !choose_host && head_valid && head.rebase;
    choose_sweep = !choose_host && !choose_fetch && !choose_fill && sweep_due && sweep_allowed;
    choose_frame = !choose_host && head_valid && !head.rebase && verdict_valid &&
                   head_settled && verdict_settled && !(sweep_due && sweep_allowed);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_timer <= '0;
      sweep_due   <= 1'b0;
    end else begin
      if (sweep_timer == 13'(SWEEP_INTERVAL - 1)) sweep_timer <= '0;
      else                                        sweep_timer <= sweep_timer + 13'd1;

      if (sweep_timer == 13'(SWEEP_INTERVAL - 1))
        sweep_due <= 1'b1;
      else if (engine == E_IDLE && choose_sweep)
        sweep_due <= 1'b0;
    end
  end

  // ---- engine read and write ports -----------------------------------------
  logic [ADDR_BITS-1:0] tenant_base;
  assign tenant_base = ADDR_BITS'({job_tenant, 2'b00});

  always_comb begin
    case (engine)
      E_FETCH: ram_read_addr = ADDR_BITS'(STATE_WORDS) + ADDR_BITS'(queue_read_ptr);
      E_READ3: ram_read_addr = tenant_base + ADDR_BITS'(3);
      E_READ0: ram_read_addr = tenant_base;
      E_READ1: ram_read_addr = tenant_base + ADDR_BITS'(1);
      default: ram_read_addr = tenant_base + ADDR_BITS'(2);
    endcase

    engine_write      = 1'b0;
    engine_write_addr = tenant_base;
    engine_write_data = {2'd0, new_burst, new_rate};
    case (engine)
      E_WRITE0: engine_write = write_mask[0];
      E_WRITE1: begin
        engine_write      = write_mask[1];
        engine_write_addr = tenant_base + ADDR_BITS'(1);
        engine_write_data = {2'd0, new_tokens};
      end
      E_WRITE2: begin
        engine_write      = write_mask[2];
        engine_write_addr = tenant_base + ADDR_BITS'(2);
        engine_write_data = {10'd0, new_guard};
      end
      E_WRITE3: begin
        engine_write      = write_mask[3];
        engine_write_addr = tenant_base + ADDR_BITS'(3);
        engine_write_data = {5'd0, new_window, new_threshold, new_last};
      end
      default: ;
    endcase
  end

  // ---- cut-off flags -------------------------------------------------------
  logic cutoff_write, cutoff_value;

  assign cutoff_write = (engine == E_COMMIT && count_valid && frame_cut) ||
                        (engine == E_FINISH && job == J_CLEAR);
  assign cutoff_value = (engine == E_COMMIT);

  always_ff @(posedge clk) begin
    if (rst)               cutoff <= '0;
    else if (cutoff_write) cutoff[job_tenant] <= cutoff_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_settled    <= 1'b0;
      verdict_settled <= 1'b0;
    end else begin
      head_settled    <= head_valid && !(engine == E_COMMIT && count_valid);
      verdict_settled <= verdict_valid && !verdict_ready && !cutoff_write;
    end
  end

  // ---- engine sequencer ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      engine              <= E_IDLE;
      head_valid          <= 1'b0;
      rebase_pending      <= '0;
      rebase_index        <= '0;
      sweep_index         <= '0;
      desc_valid          <= 1'b0;
      cutoff_event        <= 1'b0;
      host_pending        <= 1'b0;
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
      if (host_valid) begin
        host_pending     <= 1'b1;
        request_write    <= host_write;
        request_unit     <= host_unit;
        request_register <= host_register;
        request_tenant   <= host_tenant;
        request_wdata    <= host_wdata;
      end
      if (host_pending) begin
        host_pending <= 1'b0;
        host_rdata   <= '0;
        case (request_unit)
          4'd0: begin
            if (request_in_range && request_register <= 8'd5 &&
                !(request_write && request_register > 8'd2))
              host_engine_pending <= 1'b1;
            else
              host_done <= 1'b1;
          end
          4'd1: begin
            if (request_in_range && request_register < 8'd8 && !request_write) begin
              count_read      <= 1'b1;
              count_read_port <= 1'b0;
            end else begin
              host_done <= 1'b1;
            end
          end
          4'd2: begin
            if (request_register < 8'd16 && !request_write) begin
              count_read      <= 1'b1;
              count_read_port <= 1'b1;
            end else begin
              host_done <= 1'b1;
            end
          end
          4'd3: begin
            if (request_register == 8'd0 && request_in_range && request_write &&
                request_wdata[0]) begin
              host_engine_pending <= 1'b1;
            end else begin
              host_done <= 1'b1;
              if (request_register == 8'd0 && request_in_range && !request_write)
                host_rdata <= {35'd0, cutoff[request_index]};
              else if (!request_write)
                host_rdata <= {4'd0, cutoff_word};
            end
          end
          default: host_done <= 1'b1;
        endcase
      end
      if (count_read_done) begin
        host_done  <= 1'b1;
        host_rdata <= count_read_data;
      end

      // word capture
      case (engine)
        E_READ0: begin
          last      <= ram_read_data[15:0];
          threshold <= ram_read_data[23:16];
          window    <= ram_read_data[28:24];
        end
        E_READ1: begin
          rate    <= ram_read_data[15:0];
          burst   <= ram_read_data[31:16];
          elapsed <= job_stamp - last;
        end
        E_READ2: tokens <= ram_read_data[31:0];
        default: ;
      endcase
      if (engine == E_MULT && multiply_wait == 2'd0)
        guard_tokens <= ram_read_data[23:0];

      token_room <= {1'b0, burst, 16'd0} - {1'b0, tokens};
      guard_room <= {1'b0, threshold, 16'd0} - {1'b0, guard_tokens};

      case (engine)
        E_IDLE: begin
          if (choose_host) begin
            job_tenant <= request_index;
            if (request_unit == 4'd3) job <= J_CLEAR;
            else if (request_write)   job <= J_CONFIG;
            else                      job <= J_READ;
            engine <= E_READ3;
          end else if (choose_fetch) begin
            engine <= E_FETCH;
          end else if (choose_fill) begin
            job        <= J_FILL;
            job_tenant <= rebase_index;
            job_stamp  <= head.stamp;
            engine     <= E_READ3;
          end else if (choose_sweep) begin
            job        <= J_SWEEP;
            job_tenant <= sweep_index;
            job_stamp  <= sweep_time;
            engine     <= E_READ3;
          end else if (choose_frame) begin
            frame_tenant    <= verdict.tenant;
            frame_gen       <= verdict.gen;
            frame_egress    <= verdict.egress;
            job             <= J_FRAME;
            job_tenant      <= pre_tenant;
            job_stamp       <= head.stamp;
            job_charge      <= pre_charge;
            job_police      <= (pre_reason == R_NONE);
            job_violation   <= pre_violation;
            frame_reason    <= pre_reason;
            frame_tenant_ok <= pre_tenant_ok;
            frame_charged   <= pre_charged;
            frame_cut       <= 1'b0;
            frame_cutoff    <= pre_cutoff;
            job_needed      <= pre_job;
            engine          <= E_READ3;
          end
        end

        E_FETCH: engine <= E_FETCH_WAIT;

        E_FETCH_WAIT: begin
          head       <= record_t'(ram_read_data);
          head_valid <= 1'b1;
          engine     <= E_IDLE;
        end

        // A frame that needs no bucket update leaves after one read cycle,
        // which keeps the pre-decision off the state register's path.
        E_READ3: begin
          if (job == J_FRAME && !job_needed) engine <= E_COMMIT;
          else                               engine <= E_READ0;
        end
        E_READ0: engine <= E_READ1;
        E_READ1: engine <= E_READ2;
        E_READ2: begin
          multiply_wait <= '0;
          engine    <= E_MULT;
        end

        E_MULT: begin
          multiply_wait <= multiply_wait + 2'd1;
          if (job == J_READ)
            engine <= E_FINISH;
          else if (job != J_FRAME && job != J_SWEEP)
            engine <= E_DECIDE;
          else if (multiply_wait == 2'd3)
            engine <= E_ACCRUE;
        end

        E_ACCRUE: begin
          token_accrued <= (token_room[32] || {1'b0, token_product} >= token_room)
                           ? {burst, 16'd0} : tokens + token_product;
          guard_accrued <= (guard_room[24] || guard_product >= {7'd0, guard_room})
                           ? {threshold, 16'd0} : guard_tokens + guard_product[23:0];
          engine <= E_DECIDE;
        end

        E_DECIDE: begin
          new_rate      <= rate;
          new_burst     <= burst;
          new_threshold <= threshold;
          new_window    <= window;
          new_tokens    <= tokens;
          new_guard     <= guard_tokens;
          new_last      <= last;
          write_mask    <= 4'b0000;
          case (job)
            J_FRAME, J_SWEEP: begin
              new_tokens <= token_accrued;
              new_guard  <= guard_accrued;
              new_last   <= job_stamp;
              write_mask <= 4'b1110;
              if (job == J_FRAME && job_police) begin
                if (conform) new_tokens <= charge_diff[31:0];
                else         frame_reason <= R_POLICED;
              end
              if (job == J_FRAME && violation_now) begin
                new_guard <= guard_taken[24] ? 24'd0 : guard_taken[23:0];
                frame_cut <= (threshold != 8'd0) && !frame_cutoff &&
                             (guard_taken[24] || guard_taken[23:16] == 8'd0);
              end
            end
            J_FILL: begin
              new_tokens <= {burst, 16'd0};
              new_guard  <= {threshold, 16'd0};
              new_last   <= job_stamp;
              write_mask <= 4'b1110;
            end
            J_CLEAR: begin
              new_guard  <= {threshold, 16'd0};
              write_mask <= 4'b0100;
            end
            J_CONFIG: begin
              case (request_register)
                8'd0: begin
                  new_rate   <= request_wdata[15:0];
                  new_tokens <= {burst, 16'd0};
                  write_mask <= 4'b0011;
                end
                8'd1: begin
                  new_burst  <= request_wdata[15:0];
                  new_tokens <= {request_wdata[15:0], 16'd0};
                  write_mask <= 4'b0011;
                end
                default: begin
                  new_threshold <= request_wdata[7:0];
                  new_window    <= (request_wdata[20:16] > 5'd16) ? 5'd16 : request_wdata[20:16];
                  new_guard     <= {request_wdata[7:0], 16'd0};
                  write_mask    <= 4'b1100;
                end
              endcase
            end
            default: ;
          endcase
          if (job == J_CONFIG && request_register <= 8'd1) engine <= E_WRITE0;
          else                                               engine <= E_WRITE1;
        end

        E_WRITE0: if (!(write_mask[0] && queue_push)) engine <= E_WRITE1;
        E_WRITE1: if (!(write_mask[1] && queue_push)) engine <= E_WRITE2;
        E_WRITE2: if (!(write_mask[2] && queue_push)) engine <= E_WRITE3;

        E_WRITE3: if (!(write_mask[3] && queue_push)) begin
          case (job)
            J_FRAME: engine <= E_COMMIT;
            J_SWEEP: begin
              sweep_index <= (sweep_index == TENANT_BITS'(TENANTS - 1)) ? '0 : sweep_index + 1'b1;
              engine      <= E_IDLE;
            end
            J_FILL: begin
              if (rebase_index == TENANT_BITS'(TENANTS - 1)) begin
                rebase_index   <= '0;
                head_valid     <= 1'b0;
                rebase_pending <= rebase_pending - 2'd1 +
                                  {1'b0, stage_push && stage_record.rebase};
              end else begin
                rebase_index <= rebase_index + 1'b1;
              end
              engine <= E_IDLE;
            end
            default: engine <= E_FINISH;
          endcase
        end

        E_COMMIT: if (count_valid) begin
          desc_valid      <= 1'b1;
          desc.reason     <= frame_reason;
          desc.tenant     <= frame_tenant_ok ? frame_tenant : 7'd0;
          desc.gen        <= frame_gen;
          desc.egress     <= (frame_reason == R_NONE) ? frame_egress : 8'd0;
          desc.stamp_hi   <= '0;
          desc.reserved   <= '0;
          desc.length     <= head.length;
          head_valid      <= 1'b0;
          if (frame_cut) cutoff_event <= 1'b1;
          engine <= E_IDLE;
        end

        E_FINISH: begin
          host_done           <= 1'b1;
          host_engine_pending <= 1'b0;
          case (request_register)
            8'd0:    host_rdata <= {20'd0, rate};
            8'd1:    host_rdata <= {20'd0, burst};
            8'd2:    host_rdata <= {15'd0, window, 8'd0, threshold};
            8'd3:    host_rdata <= {4'd0, tokens};
            8'd4:    host_rdata <= {12'd0, guard_tokens};
            default: host_rdata <= {20'd0, last};
          endcase
          if (job != J_READ) host_rdata <= '0;
          engine <= E_IDLE;
        end

        default: engine <= E_IDLE;
      endcase
    end
  end

endmodule
