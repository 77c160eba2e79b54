// ===========================================================================
// xbar_ingress.sv : paged ingress buffer and transfer reader
// ===========================================================================

module xbar_ingress #(
  parameter int CAP_PAGES   = 32,
  parameter int ADMIT_PAGES = 13
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [17:0]         entry,
  input  logic                entry_valid,
  output logic                admit_valid,
  output logic                admit_ok,

  /* verilator lint_off UNUSEDSIGNAL */
  input  tie_pkg::desc_t      desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                desc_valid,
  output logic                desc_ready,

  output logic [7:0]          push_valid,
  output logic [32:0]         push_copy,
  input  logic [7:0]          push_taken,

  input  logic [7:0]          request,
  input  logic [7:0]          request_drop,
  input  logic [7:0][16:0]    request_copy,
  output logic [7:0]          grant,

  output logic [7:0]          xfer_valid,
  output logic [7:0]          xfer_last,
  output logic [31:0]         xfer_data,

  output logic [7:0]          cap_drop
);

  localparam int PAGES         = 64;
  localparam int SKIP_W        = 9;
  localparam int PENDING_DEPTH = 64;
  localparam int DESC_DEPTH    = 16;
  localparam int DISCARD_DEPTH = 16;

  function automatic logic [3:0] pages_of(logic [10:0] bytes);
    return (bytes == '0) ? 4'd1 : bytes[10:7] + {3'd0, bytes[6:0] != 7'd0};
  endfunction

  function automatic logic [8:0] words_of(logic [10:0] bytes);
    return 9'(({1'b0, bytes} + 12'd3) >> 2);
  endfunction

  function automatic logic [3:0] count_ones(logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) total = total + {3'd0, bits[i]};
    return total;
  endfunction

  function automatic logic [2:0] round_robin(logic [7:0] bits, logic [2:0] start);
    logic [7:0] upper;
    logic [2:0] pick;
    upper = bits & (8'hFF << start);
    pick  = '0;
    for (int i = 7; i >= 0; i--) if (bits[i]) pick = 3'(i);
    for (int i = 7; i >= 0; i--) if (upper[i]) pick = 3'(i);
    return pick;
  endfunction

  // ---- entry decode --------------------------------------------------------
  logic is_start, is_data, is_end;

  assign is_start = entry_valid && entry[17:16] == tie_pkg::RX_START;
  assign is_data  = entry_valid && entry[17:16] == tie_pkg::RX_DATA;
  assign is_end   = entry_valid && entry[17:16] == tie_pkg::RX_END;

  // ---- page pool -----------------------------------------------------------
  // Pages that were never used since reset are handed out by count, so the
  // free list needs no initialisation after a reset.
  logic [5:0] free_list [PAGES];
  logic [6:0] fresh;
  logic [6:0] free_head, free_tail;
  logic [6:0] free_count;
  logic       admit;
  logic [5:0] spare_page;
  logic       alloc;
  logic       release_en;
  logic [5:0] release_page;

  assign spare_page = fresh[6] ? free_list[free_head[5:0]] : fresh[5:0];

  always_ff @(posedge clk) begin
    if (release_en) free_list[free_tail[5:0]] <= release_page;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh      <= '0;
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= 7'(PAGES);
      admit      <= 1'b1;
    end else begin
      if (alloc && !fresh[6]) fresh <= fresh + 7'd1;
      if (alloc && fresh[6])  free_head <= free_head + 7'd1;
      if (release_en)         free_tail <= free_tail + 7'd1;
      free_count <= free_count - {6'd0, alloc} + {6'd0, release_en};
      case ({alloc, release_en})
        2'b10:   admit <= free_count >= 7'(ADMIT_PAGES + 1);
        2'b01:   admit <= free_count >= 7'(ADMIT_PAGES - 1);
        default: admit <= free_count >= 7'(ADMIT_PAGES);
      endcase
    end
  end

  // ---- frame storage -------------------------------------------------------
  // A page is used by a transfer only after its frame has ended and is freed
  // only after its last read, so a read that meets a write on one address
  // is discarded and the RAM needs no bypass logic.
  (* no_rw_check *) logic [31:0] buffer [2048];
  logic [5:0] next_page [PAGES];

  logic        buffer_we;
  logic [10:0] buffer_waddr;
  logic [31:0] buffer_wdata;
  logic        store_we;
  logic [10:0] store_addr;
  logic [31:0] store_data;
  logic [10:0] buffer_raddr;
  logic [31:0] buffer_q;
  logic        link_we;
  logic [5:0]  link_page;
  logic [5:0]  walk_addr;
  logic [5:0]  walk_next;

  // Writes pass one register, because the free list that names a new page
  // and the four blocks may lie far apart. A frame is read no sooner than
  // several cycles after its END, so its last word is always written by
  // then. The reader reads in every cycle and the transfer marks the words
  // it uses, so the read needs no enable.
  always_ff @(posedge clk) begin
    if (rst) store_we <= 1'b0;
    else     store_we <= buffer_we;
    store_addr <= buffer_waddr;
    store_data <= buffer_wdata;
  end

  always_ff @(posedge clk) begin
    if (store_we) buffer[store_addr] <= store_data;
    buffer_q <= buffer[buffer_raddr];
  end

  always_ff @(posedge clk) begin
    if (link_we) next_page[link_page] <= spare_page;
  end

  assign walk_next = next_page[walk_addr];

  // ---- pending frames ------------------------------------------------------
  // Only admitted frames take a slot. Descriptors of frames that were not
  // admitted are matched by the skip count held with the next slot.
  logic [SKIP_W+5:0] pend_start [PENDING_DEPTH];
  logic [11:0]       pend_end   [PENDING_DEPTH];
  logic [5:0]        pend_head;
  logic [6:0]        pend_tail;
  logic [6:0]        pend_after;
  logic              pend_empty;
  logic [SKIP_W-1:0] tail_skip, head_skip_used;

  // ---- receive side --------------------------------------------------------
  logic        open;
  logic [5:0]  open_page;
  logic [5:0]  open_slot;
  logic [8:0]  open_words;
  logic [3:0]  open_pages;
  logic [9:0]  open_entries;
  logic        open_half;
  logic [15:0] open_high;
  logic        open_trunc;
  logic        page_filled;
  logic        last_page;

  logic        word_event;
  logic        crossing;
  logic        overflow;
  logic [3:0]  pages_after;
  logic [10:0] end_bytes;
  logic        tail_consume;
  logic [SKIP_W-1:0] skip_up, skip_down;

  assign word_event = open && !open_trunc && open_half && (is_data || is_end);
  assign crossing   = word_event && page_filled;
  assign overflow   = crossing && last_page;
  assign alloc      = (is_start && admit) || (crossing && !overflow);

  assign buffer_we    = word_event && !overflow;
  assign buffer_waddr = {crossing ? spare_page : open_page, open_words[4:0]};
  assign buffer_wdata = {open_high, is_end ? 16'h0000 : entry[15:0]};
  assign link_we      = crossing && !overflow;
  assign link_page    = open_page;

  // Both neighbours of the skip count are formed before the descriptor
  // side decides, which keeps its adder off the match path.
  assign skip_up   = tail_skip + SKIP_W'(1);
  assign skip_down = tail_skip - SKIP_W'(1);

  // A cut-short frame is never forwarded, so its length field holds its
  // page count times 128, which pages_of turns back into the pages to free.
  // For every other frame pages_of gives the pages it was written into.
  assign pages_after = open_pages + {3'd0, link_we};
  assign end_bytes   = (open_trunc || overflow) ? {pages_after, 7'd0}
                     : {open_entries, 1'b0} - {10'd0, entry[0] && open_entries != 10'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      open      <= 1'b0;
      pend_tail <= '0;
      tail_skip <= '0;
    end else begin
      if (is_start) begin
        if (admit) begin
          pend_start[pend_tail[5:0]] <= {tail_consume ? skip_down : tail_skip, spare_page};
          open_slot    <= pend_tail[5:0];
          pend_tail    <= pend_tail + 7'd1;
          tail_skip    <= '0;
          open         <= 1'b1;
          open_page    <= spare_page;
          open_words   <= '0;
          page_filled  <= 1'b0;
          open_pages   <= 4'd1;
          last_page    <= 1'b0;
          open_entries <= '0;
          open_half    <= 1'b0;
          open_trunc   <= 1'b0;
        end else begin
          tail_skip <= tail_consume ? tail_skip : skip_up;
          open      <= 1'b0;
        end
        // A START inside an open frame closes it as truncated, so its slot
        // is never left waiting for an END.
        if (open) pend_end[open_slot] <= {1'b1, open_pages, 7'd0};
      end else begin
        tail_skip <= tail_consume ? skip_down : tail_skip;
      end

      if (open && is_data && !open_trunc) begin
        if (!open_half) open_high <= entry[15:0];
        open_half <= !open_half;
        if (!overflow) open_entries <= open_entries + 10'd1;
      end

      if (buffer_we) begin
        open_words  <= open_words + 9'd1;
        page_filled <= open_words[4:0] == 5'd31;
        open_page   <= crossing ? spare_page : open_page;
        open_pages  <= pages_after;
        if (link_we) last_page <= open_pages == 4'(ADMIT_PAGES - 1);
      end
      if (overflow) open_trunc <= 1'b1;

      if (open && is_end) begin
        pend_end[open_slot] <= {open_trunc || overflow, end_bytes};
        open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_valid <= 1'b0;
      admit_ok    <= 1'b0;
    end else begin
      admit_valid <= is_start;
      admit_ok    <= is_start && admit;
    end
  end

  // ---- descriptor queue ----------------------------------------------------
  logic [23:0] desc_mem [DESC_DEPTH];
  logic [4:0]  desc_head, desc_tail;
  logic        desc_any;
  logic        desc_take;
  logic [23:0] desc_front;

  assign desc_any   = desc_head != desc_tail;
  assign desc_ready = !(desc_head[4] != desc_tail[4] && desc_head[3:0] == desc_tail[3:0]);
  assign desc_front = desc_mem[desc_head[3:0]];

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready)
      desc_mem[desc_tail[3:0]] <= {desc.insert, desc.uplink_in, desc.tenant,
                                   desc.reason == tie_pkg::R_NONE ? desc.egress : 8'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_head <= '0;
      desc_tail <= '0;
    end else begin
      if (desc_valid && desc_ready) desc_tail <= desc_tail + 5'd1;
      if (desc_take) desc_head <= desc_head + 5'd1;
    end
  end

  // ---- descriptor match ----------------------------------------------------
  logic [SKIP_W-1:0] head_skip;
  logic [5:0]        head_frame;
  logic [11:0]       head_end;
  logic [3:0]        head_pages;
  logic              head_done;
  logic              skip_take;
  logic              frame_take;

  logic              job_free;
  logic [5:0]        job_frame;
  logic [10:0]       job_bytes;
  logic [3:0]        job_pages;
  logic              job_trunc;
  logic [6:0]        job_tenant;
  logic [7:0]        job_egress;
  logic              job_uplink_in;
  logic [7:0]        job_insert;
  logic [5:0]        fit_limit;
  logic [5:0]        reserve_limit;
  logic [3:0]        share_limit;

  // The head slot is read into registers one cycle ahead, which keeps the
  // slot RAM off the descriptor decision. A read is trusted only when the
  // head did not move and the queue was not empty in the cycle it was made.
  // The page count is formed from the same read, so the limits below follow
  // a register and one subtraction.
  logic              head_seen;

  always_ff @(posedge clk) begin
    if (rst) head_seen <= 1'b0;
    else     head_seen <= !pend_empty && !frame_take;
    head_skip  <= pend_start[pend_head][SKIP_W+5:6];
    head_frame <= pend_start[pend_head][5:0];
    head_end   <= pend_end[pend_head];
    head_pages <= pages_of(pend_end[pend_head][10:0]);
    head_done  <= !(open && open_slot == pend_head);
  end

  // The match is decided one cycle before it is taken, and nothing is
  // decided in the cycle of a take, so a descriptor takes two cycles. Only
  // a START can change the conditions in between, by filling an empty slot
  // queue, so a refused frame's descriptor checks that again when taken.
  logic consume_due, skip_due, frame_due;

  always_ff @(posedge clk) begin
    if (rst || desc_take) begin
      consume_due <= 1'b0;
      skip_due    <= 1'b0;
      frame_due   <= 1'b0;
    end else begin
      consume_due <= desc_any && pend_empty;
      skip_due    <= desc_any && !pend_empty && head_seen && head_skip_used != head_skip;
      frame_due   <= desc_any && !pend_empty && head_seen && head_skip_used == head_skip
                     && head_done && job_free;
    end
  end

  assign tail_consume = consume_due && pend_empty;
  assign skip_take    = skip_due;
  assign frame_take   = frame_due;
  assign desc_take    = tail_consume || skip_take || frame_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_head      <= '0;
      pend_after     <= 7'd1;
      pend_empty     <= 1'b1;
      head_skip_used <= '0;
    end else begin
      if (skip_take) head_skip_used <= head_skip_used + SKIP_W'(1);
      if (frame_take) begin
        pend_head      <= pend_after[5:0];
        pend_after     <= pend_after + 7'd1;
        head_skip_used <= '0;
      end

      // The empty flag follows both pointers, and pend_after is the head
      // plus one, so the flag follows no adder.
      if (is_start && admit)
        pend_empty <= 1'b0;
      else if (frame_take)
        pend_empty <= pend_after == pend_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take) begin
      job_frame     <= head_frame;
      job_bytes     <= head_end[10:0];
      job_trunc     <= head_end[11];
      job_pages     <= head_pages;
      job_insert    <= desc_front[23:16];
      job_uplink_in <= desc_front[15];
      job_tenant    <= desc_front[14:8];
      job_egress    <= desc_front[7:0];
      fit_limit     <= 6'(CAP_PAGES) - {2'b00, head_pages};
      reserve_limit <= 6'(CAP_PAGES + ADMIT_PAGES) - {2'b00, head_pages};
      share_limit   <= 4'(ADMIT_PAGES) - head_pages;
    end
  end

  // ---- reader state --------------------------------------------------------
  // The next copy is granted, fetched and started while the current one
  // moves, so transfers follow each other without a gap.
  typedef enum logic [2:0] {P_IDLE, P_SELECT, P_FETCH, P_START, P_READY} setup_t;
  typedef enum logic [1:0] {E_IDLE, E_XFER, E_WALK} engine_t;
  setup_t      setup;
  engine_t     engine;
  logic [2:0]  accept_port;
  logic [7:0]  accept_to;
  logic        accept_drop;
  logic [5:0]  accept_frame;
  logic [10:0] accept_bytes;
  logic [3:0]  accept_pages;
  logic [5:0]  accept_minus;
  logic [8:0]  accept_final;
  logic        accept_single;
  logic        accept_release;
  logic [3:0]  start_refs;
  logic        start_last;

  // ---- descriptor commit ---------------------------------------------------
  // A forwarded frame is offered to every egress in its mask whose virtual
  // output queue stays inside the cap. The next descriptor waits until every
  // egress has taken its copy, which keeps each queue in arrival order.
  typedef enum logic [1:0] {J_EMPTY, J_EVAL, J_FIRE, J_PUSH} job_t;
  job_t        job;
  logic [7:0]  want, fits;
  logic [7:0]  job_place, job_capped;
  logic        job_forward;
  logic        job_fire;
  logic        below_cap, below_reserve;
  logic [5:0]  held_pages;
  logic [5:0]  voq_pages [8];
  logic        discard_push;
  logic [9:0]  discard_data;
  logic        discard_full;

  // The START cycle of a copy owns the reference-count port, so a
  // descriptor waits for one cycle when they meet. The cap is judged one
  // cycle before the copies are placed, and held space only shrinks in
  // between.
  assign job_forward = job_egress != 8'd0
                       && !job_trunc && job_bytes != 11'd0;
  assign job_free    = job == J_EMPTY;
  assign job_fire    = job == J_FIRE && setup != P_START && !discard_full;

  // A copy is kept while the pages held for all egress ports together stay
  // within the cap. An egress that holds less than one largest frame here
  // may also use a reserve of that size, so traffic that keeps moving is
  // never refused behind egress ports that are congested.
  assign below_cap     = held_pages <= fit_limit;
  assign below_reserve = held_pages <= reserve_limit;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      want[m] = job_forward && job_egress[m];
      fits[m] = below_cap || (below_reserve && voq_pages[m] <= {2'b00, share_limit});
    end
  end

  assign discard_push = job_fire && job_place == 8'd0;
  assign discard_data = {job_pages, job_frame};

  always_ff @(posedge clk) begin
    if (rst) begin
      job        <= J_EMPTY;
      push_valid <= '0;
      cap_drop   <= '0;
    end else begin
      cap_drop <= job_fire ? job_capped : 8'd0;

      case (job)
        J_EMPTY: if (frame_take) job <= J_EVAL;
        J_EVAL:  job <= J_FIRE;
        J_FIRE: begin
          if (job_fire) begin
            push_valid <= job_place;
            if (job_place != 8'd0) job <= J_PUSH;
            else                   job <= J_EMPTY;
          end
        end
        default: begin
          push_valid <= push_valid & ~push_taken;
          if ((push_valid & ~push_taken) == 8'd0) job <= J_EMPTY;
        end
      endcase
    end
    if (job == J_EVAL) begin
      job_place  <= want & fits;
      job_capped <= want & ~fits;
    end
    if (job_fire) push_copy <= {job_insert, job_uplink_in, job_tenant, job_bytes, job_frame};
  end

  // ---- reference counts ----------------------------------------------------
  logic [3:0]  ref_count [PAGES];
  logic        ref_we;
  logic [5:0]  ref_addr;
  logic [3:0]  ref_wdata;

  always_ff @(posedge clk) begin
    if (ref_we) ref_count[ref_addr] <= ref_wdata;
  end

  // ---- discard queue -------------------------------------------------------
  logic [9:0] discard_mem [DISCARD_DEPTH];
  logic [4:0] discard_head, discard_tail;
  logic       discard_pop;
  logic [9:0] discard_front;

  assign discard_front = discard_mem[discard_head[3:0]];
  assign discard_full  = discard_head[4] != discard_tail[4] && discard_head[3:0] == discard_tail[3:0];

  always_ff @(posedge clk) begin
    if (discard_push) discard_mem[discard_tail[3:0]] <= discard_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_head <= '0;
      discard_tail <= '0;
    end else begin
      if (discard_push) discard_tail <= discard_tail + 5'd1;
      if (discard_pop)  discard_head <= discard_head + 5'd1;
    end
  end

  // ---- held space ----------------------------------------------------------
  // Pages of frames with a copy still queued, once per frame in held_pages
  // and once per egress in voq_pages. A descriptor never fires in the START
  // cycle of a copy, so one adder each serves both the copies placed and the
  // copy accepted.
  logic [5:0] pages_delta;

  assign pages_delta = (setup == P_START) ? accept_minus : {2'b00, job_pages};

  always_ff @(posedge clk) begin
    if (rst)
      held_pages <= '0;
    else if ((job_fire && job_place != 8'd0) || (setup == P_START && start_last))
      held_pages <= held_pages + pages_delta;

    for (int m = 0; m < 8; m++) begin
      if (rst)
        voq_pages[m] <= '0;
      else if ((job_fire && job_place[m]) || (setup == P_START && accept_port == 3'(m)))
        voq_pages[m] <= voq_pages[m] + pages_delta;
    end
  end

  // ---- reader --------------------------------------------------------------
  logic [2:0]  rr_next;
  logic        pick_valid;
  logic [2:0]  pick_port;
  logic [7:0]  request_seen;
  logic [7:0]  grant_before;
  logic [7:0]  grant_older;
  logic [7:0]  eligible;
  logic        discard_any;
  logic        load_next;
  logic [16:0] copy_from;
  logic [5:0]  xfer_page;
  logic [8:0]  xfer_word;
  logic [8:0]  xfer_final;
  logic [4:0]  xfer_offset;
  logic        xfer_release;
  logic        xfer_ending;
  logic [7:0]  xfer_to;
  logic [5:0]  walk_page;
  logic [3:0]  walk_left;

  logic        stage_valid;
  logic        stage_last;
  logic [7:0]  stage_to;

  assign start_refs  = ref_count[accept_frame];
  assign start_last  = start_refs == 4'd1;
  assign discard_any = discard_head != discard_tail;

  // Requests cross the device, so they are registered on arrival, and the
  // egress registers its grant too. A request granted in either of the two
  // cycles before may still show here, and is left out.
  always_ff @(posedge clk) begin
    request_seen <= request;
    grant_before <= grant;
    grant_older  <= grant_before;
  end

  assign eligible    = request_seen & ~grant_before & ~grant_older;
  assign rr_next     = round_robin(eligible, accept_port + 3'd1);

  // The round robin is registered before the grant. Requests only leave
  // when granted and the setup takes four cycles from one grant to the
  // next, so a choice one cycle old is still eligible when it is used.
  always_ff @(posedge clk) begin
    if (rst) pick_valid <= 1'b0;
    else     pick_valid <= eligible != 8'd0;
    pick_port <= rr_next;
  end

  // The granted egress holds its copy until the copy's last word, so the
  // copy is selected straight from the egress registers by the one-hot
  // port, like the transfer words at the egress.
  always_comb begin
    copy_from = '0;
    for (int m = 0; m < 8; m++) copy_from = copy_from | (request_copy[m] & {17{accept_to[m]}});
  end

  // A copy that has started follows a transfer in the cycle after its last
  // word. Frames waiting to be freed go first, because they return pages,
  // and a dropped copy waits for the transfer, because it may walk its
  // frame.
  assign load_next = (setup == P_START || setup == P_READY) && !accept_drop && !discard_any
                     && (engine == E_IDLE || (engine == E_XFER && xfer_ending));

  assign walk_addr   = (engine == E_WALK) ? walk_page : xfer_page;
  assign xfer_offset = xfer_word[4:0];

  always_comb begin
    ref_we       = 1'b0;
    ref_addr     = job_frame;
    ref_wdata    = count_ones(job_place);
    discard_pop  = 1'b0;
    release_en   = 1'b0;
    release_page = walk_page;
    buffer_raddr = {xfer_page, xfer_offset};

    if (job_fire) ref_we = 1'b1;

    if (setup == P_START) begin
      ref_we    = 1'b1;
      ref_addr  = accept_frame;
      ref_wdata = start_refs - 4'd1;
    end

    case (engine)
      E_IDLE: begin
        if (discard_any) discard_pop = 1'b1;
      end
      E_XFER: begin
        if (xfer_release && (xfer_ending || xfer_offset == 5'd31)) begin
          release_en   = 1'b1;
          release_page = xfer_page;
        end
      end
      E_WALK: begin
        release_en = 1'b1;
      end
      default: ;
    endcase
  end

  // copy setup
  always_ff @(posedge clk) begin
    if (rst) begin
      setup        <= P_IDLE;
      accept_port  <= '0;
      grant        <= '0;
    end else begin
      grant        <= '0;

      case (setup)
        P_IDLE: begin
          if (pick_valid) begin
            accept_port <= pick_port;
            grant       <= 8'd1 << pick_port;
            setup       <= P_SELECT;
          end
        end
        P_SELECT: setup <= P_FETCH;
        P_FETCH:  setup <= P_START;
        P_START: begin
          if (load_next) setup <= P_IDLE;
          else           setup <= P_READY;
        end
        P_READY: begin
          if (load_next || (engine == E_IDLE && !discard_any)) setup <= P_IDLE;
        end
        default: setup <= P_IDLE;
      endcase
    end

    if (setup == P_IDLE) accept_to <= 8'd1 << pick_port;
    if (setup == P_SELECT) begin
      accept_drop  <= |(request_drop & accept_to);
      accept_frame <= copy_from[5:0];
      accept_bytes <= copy_from[16:6];
    end
    if (setup == P_FETCH) begin
      accept_pages  <= pages_of(accept_bytes);
      accept_minus  <= 6'd0 - {2'b00, pages_of(accept_bytes)};
      accept_final  <= words_of(accept_bytes) - 9'd1;
      accept_single <= words_of(accept_bytes) == 9'd1;
    end
    if (setup == P_START) accept_release <= start_last;
  end

  // transfer engine
  always_ff @(posedge clk) begin
    if (rst) begin
      engine      <= E_IDLE;
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;

      case (engine)
        E_IDLE: begin
          if (discard_any) begin
            engine <= E_WALK;
          end else if (setup == P_READY && accept_drop) begin
            stage_last <= 1'b1;
            if (accept_release) engine <= E_WALK;
          end else if (load_next) begin
            engine <= E_XFER;
          end
        end

        E_XFER: begin
          stage_valid <= 1'b1;
          if (xfer_ending) begin
            stage_last <= 1'b1;
            if (!load_next) engine <= E_IDLE;
          end
        end

        E_WALK: begin
          if (walk_left == 4'd1) engine <= E_IDLE;
        end

        default: engine <= E_IDLE;
      endcase
    end

    stage_to <= (engine == E_XFER) ? xfer_to : accept_to;

    if (load_next) begin
      xfer_page    <= accept_frame;
      xfer_word    <= '0;
      xfer_final   <= accept_final;
      xfer_ending  <= accept_single;
      xfer_release <= (setup == P_START) ? start_last : accept_release;
      xfer_to      <= accept_to;
    end else if (engine == E_XFER) begin
      xfer_word   <= xfer_word + 9'd1;
      xfer_ending <= xfer_word + 9'd1 == xfer_final;
      if (xfer_offset == 5'd31) xfer_page <= walk_next;
    end

    if (engine == E_IDLE && discard_any) begin
      walk_page <= discard_front[5:0];
      walk_left <= discard_front[9:6];
    end else if (engine == E_IDLE && setup == P_READY && accept_drop) begin
      walk_page <= accept_frame;
      walk_left <= accept_pages;
    end else if (engine == E_WALK) begin
      walk_page <= walk_next;
      walk_left <= walk_left - 4'd1;
    end
  end

  // ---- transfer output -----------------------------------------------------
  // core_rst lasts at least three cycles, so registers that only follow
  // reset registers one or two stages behind need no reset.
  always_ff @(posedge clk) begin
    xfer_valid <= stage_valid ? stage_to : 8'd0;
    xfer_last  <= stage_last ? stage_to : 8'd0;
    xfer_data  <= buffer_q;
  end

endmodule
