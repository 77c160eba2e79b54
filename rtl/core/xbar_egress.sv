// ===========================================================================
// xbar_egress.sv : deficit round robin and egress queue
// ===========================================================================

module xbar_egress #(
  parameter int HOLD_CYCLES = 8192,
  parameter int DEPTH       = 6144
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [7:0]         push_valid,
  input  logic [7:0][25:0]   push_copy,
  output logic [7:0]         push_taken,

  input  logic [2:0]         setting_at,
  input  logic [15:0]        setting,

  output logic               request_valid,
  output logic               request_drop,
  output logic [2:0]         request_port,
  output logic [16:0]        request_copy,
  input  logic               granted,

  input  logic               in_valid,
  input  logic               in_last,
  input  logic [31:0]        in_data,

  output logic [15:0]        out_data,
  output logic               out_sof,
  output logic               out_eof,
  output logic               out_odd,
  output logic               out_err,
  output logic               out_valid,
  input  logic               out_ready,

  output logic               hold_drop
);

  // Set bits below each position, ORed
  function automatic logic [7:0] below(logic [7:0] bits);
    logic [7:0] seen;
    seen[0] = 1'b0;
    for (int i = 1; i < 8; i++) seen[i] = seen[i-1] | bits[i-1];
    return seen;
  endfunction

  function automatic logic [7:0] lowest(logic [7:0] bits);
    return bits & ~below(bits);
  endfunction

  function automatic logic [2:0] encode(logic [7:0] hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) index = index | (3'(i) & {3{hot[i]}});
    return index;
  endfunction

  // Queue words of a copy, its header included.
  function automatic logic [9:0] words_of(logic [10:0] bytes);
    return 10'(({1'b0, bytes} + 12'd7) >> 2);
  endfunction

  // ---- virtual output queues -----------------------------------------------
  // Copies waiting for this egress are held here, one queue per ingress
  // port, each entry the insert flag, ingress role, queue words, tenant,
  // length and first page of a frame. The words are counted before the entry is written, so no adder
  // follows the slow block RAM output.
  // An entry is used only after its write pointer has moved past it.
  // The cap and its reserve keep a queue below 46 copies, so six-bit
  // pointers never wrap onto a full queue.
  (* no_rw_check *) logic [35:0] voq [512];
  logic [5:0]  wr_ptr [8];
  logic [5:0]  rd_ptr [8];
  logic [7:0]  waiting;
  logic [7:0]  offer;
  logic [7:0]  offer_upper;
  logic [7:0]  offer_hot;
  logic [7:0]  offer_above;
  logic        pick_valid;
  logic        place_valid;
  logic [2:0]  place_port;
  logic [5:0]  place_slot;
  logic [25:0] place_copy;
  logic [25:0] copy_from;
  logic [5:0]  slot_from;
  logic [8:0]  voq_raddr;
  logic [35:0] voq_q;

  // Offers are registered on arrival and the ingress sees its
  // acknowledgement one cycle later, so a port taken in either of the two
  // previous cycles is left out of this cycle's choice. The copy itself is
  // held stable by the ingress until it is taken.
  logic [7:0] offer_seen;
  logic [7:0] taken_before;

  always_ff @(posedge clk) begin
    offer_seen   <= push_valid;
    taken_before <= push_taken;
  end

  // The round robin starts above the port taken last. offer_above marks
  // the ports above it and is formed from the offers beside the pick, so no
  // encoder or adder follows the choice.
  assign offer       = offer_seen & ~push_taken & ~taken_before;
  assign offer_upper = offer & offer_above;
  assign offer_hot   = (offer_upper != 8'd0) ? lowest(offer_upper) : lowest(offer);

  // The copy is fetched one cycle after its port is chosen, so the wide
  // select never follows the round robin. The ingress changes its copy no
  // sooner than three cycles after it sees the acknowledgement. The queue
  // head is read in every cycle, because only the read that follows the
  // scheduler's LOAD state is used, and an enable would have to cross the
  // device to the block.
  always_ff @(posedge clk) begin
    if (place_valid)
      voq[{place_port, place_slot}] <= {place_copy[25:24], words_of(place_copy[16:6]), place_copy[23:0]};
    voq_q <= voq[voq_raddr];
  end

  // A copy is placed two cycles after its port is chosen, so taken_before
  // names the port being placed.
  always_ff @(posedge clk) begin
    if (rst) begin
      push_taken  <= '0;
      offer_above <= '0;
      pick_valid  <= 1'b0;
      place_valid <= 1'b0;
      for (int n = 0; n < 8; n++) wr_ptr[n] <= '0;
    end else begin
      push_taken  <= offer_hot;
      pick_valid  <= offer != 8'd0;
      place_valid <= pick_valid;
      if (offer != 8'd0)
        offer_above <= (offer_upper != 8'd0) ? below(offer_upper) : below(offer);
      if (place_valid) wr_ptr[place_port] <= place_slot + 6'd1;
    end
    place_port <= encode(push_taken);
    place_slot <= slot_from;
    place_copy <= copy_from;
  end

  // The acknowledgement is a one-hot copy of the chosen port, so it selects
  // the copy and its slot as an AND-OR.
  always_comb begin
    copy_from = '0;
    slot_from = '0;
    for (int n = 0; n < 8; n++) begin
      copy_from = copy_from | (push_copy[n] & {26{push_taken[n]}});
      slot_from = slot_from | (wr_ptr[n] & {6{push_taken[n]}});
    end
  end

  // ---- quantum settings ----------------------------------------------------
  logic [15:0] settings [8];

  always_ff @(posedge clk) begin
    settings[setting_at] <= setting;
  end

  // ---- scheduler -----------------------------------------------------------
  // One-hot state, so each test of the state is a single flip-flop
  typedef enum logic [4:0] {
    S_LOAD    = 5'b00001,
    S_CAPTURE = 5'b00010,
    S_DECIDE  = 5'b00100,
    S_REQUEST = 5'b01000,
    S_BUSY    = 5'b10000
  } sched_t;

  sched_t      state;
  logic        in_load, in_capture, in_decide, in_request, in_busy;
  logic        waiting_here;
  logic        hold_due;
  logic [2:0]  port;
  logic        fresh;
  logic [16:0] deficit [8];
  logic [7:0]  deficit_valid;
  logic        deficit_we;
  logic [16:0] deficit_wdata;
  logic [16:0] deficit_now;
  logic        deficit_short;
  logic [15:0] quantum_now;
  logic        cand_insert;
  logic        cand_uplink_in;
  logic [6:0]  cand_tenant;
  logic [10:0] cand_bytes;
  logic [9:0]  cand_words;
  logic [13:0] hold_timer;
  logic [12:0] used;
  logic [12:0] free_words;
  logic        room_ok;
  logic        header_we;
  logic [31:0] header_word;
  logic [5:0]  read_slot;

  logic [5:0]  cand_frame;

  // The hold timer and its end flag have no reset, because every LOAD state
  // clears them and the scheduler starts in LOAD.

  assign {in_busy, in_request, in_decide, in_capture, in_load} = state;
  assign waiting_here = waiting[port];

  assign deficit_short = {6'd0, cand_bytes} > deficit_now;
  assign room_ok      = {3'd0, cand_words} <= free_words;
  assign request_port = port;
  assign request_copy = {cand_bytes, cand_frame};
  assign read_slot    = rd_ptr[port];
  assign voq_raddr    = {port, read_slot[5:0]};
  assign header_we    = in_request && granted && !request_drop;
  assign header_word  = {cand_bytes, cand_tenant, port, cand_uplink_in, cand_insert, 9'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= S_LOAD;
      port          <= '0;
      fresh         <= 1'b1;
      request_valid <= 1'b0;
      request_drop  <= 1'b0;
      hold_drop     <= 1'b0;
      deficit_valid <= '0;
      for (int n = 0; n < 8; n++) rd_ptr[n] <= '0;
    end else begin
      hold_drop <= 1'b0;
      if (deficit_we) deficit_valid[port] <= 1'b1;

      // The timer is cleared in LOAD whether or not the port has a copy, so
      // the queue test stays off its enable.
      if (in_load) begin
        hold_timer <= '0;
        hold_due   <= 1'b0;
        if (waiting_here) begin
          state <= S_CAPTURE;
        end else begin
          port  <= port + 3'd1;
          fresh <= 1'b1;
        end
      end

      // The queue RAM output is slow, so the copy is registered before any
      // decision is made on it.
      if (in_capture) begin
        cand_insert    <= voq_q[35];
        cand_uplink_in <= voq_q[34];
        cand_tenant    <= voq_q[23:17];
        cand_bytes     <= voq_q[16:6];
        cand_frame     <= voq_q[5:0];
        cand_words     <= voq_q[33:24];
        state          <= S_DECIDE;
      end

      if (in_decide) begin
        if (fresh) begin
          fresh <= 1'b0;
        end else if (deficit_short) begin
          port       <= port + 3'd1;
          fresh      <= 1'b1;
          hold_timer <= '0;
          hold_due   <= 1'b0;
          state      <= S_LOAD;
        end else if (room_ok || hold_due) begin
          request_valid <= 1'b1;
          request_drop  <= !room_ok;
          hold_timer    <= '0;
          hold_due      <= 1'b0;
          state         <= S_REQUEST;
        end else begin
          hold_timer <= hold_timer + 14'd1;
          hold_due   <= hold_timer == 14'(HOLD_CYCLES - 2);
        end
      end

      if (in_request && granted) begin
        request_valid <= 1'b0;
        rd_ptr[port]  <= read_slot + 6'd1;
        state         <= S_BUSY;
      end

      if (in_busy && in_last) begin
        if (request_drop) hold_drop <= 1'b1;
        state <= S_LOAD;
      end
    end

    // The deficit is loaded in CAPTURE, so an empty queue clears only the
    // stored copy and the LOAD test stays off this register.
    if (in_capture) deficit_now <= deficit_valid[port] ? deficit[port] : 17'd0;
    else if (deficit_we && !in_load) deficit_now <= deficit_wdata;

    // The quantum is taken while the copy is captured, so the read stays off
    // the deficit path.
    if (in_capture) quantum_now <= settings[port];
  end

  // ---- queue flags ---------------------------------------------------------
  // A flag per virtual output queue, set by a placement and cleared when the
  // last copy is granted, stands for the pointer compare in the LOAD test.
  // A queue is placed into only when taken_before names it.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (rst)
        waiting[n] <= 1'b0;
      else if (taken_before[n])
        waiting[n] <= 1'b1;
      else if (in_request && granted && port == 3'(n) && rd_ptr[n] + 6'd1 == wr_ptr[n])
        waiting[n] <= 1'b0;
    end
  end


  // ---- deficit store -------------------------------------------------------
  // One write per cycle at the current port, so the deficits live in
  // distributed RAM with a valid bit per port in place of a reset.
  always_comb begin
    deficit_we    = 1'b0;
    deficit_wdata = '0;
    if (in_load && !waiting_here) begin
      deficit_we = 1'b1;
    end else if (in_decide && fresh) begin
      deficit_we    = 1'b1;
      deficit_wdata = deficit_now + {1'b0, quantum_now};
    end else if (in_busy && in_last && !request_drop) begin
      deficit_we    = 1'b1;
      deficit_wdata = deficit_now - {6'd0, cand_bytes};
    end
  end

  always_ff @(posedge clk) begin
    if (deficit_we) deficit[port] <= deficit_wdata;
  end

  // ---- egress queue --------------------------------------------------------
  // The queue is built as banks of 2,048 words, each four blocks wide, and
  // every bank output is registered before the bank is chosen. The blocks
  // lie far apart and their output is slow, so no select may follow them.
  localparam int BANKS = DEPTH / 2048;

  logic [12:0] wr_addr, rd_addr;
  logic        issue;
  logic [BANKS-1:0][31:0] bank_q;
  logic [1:0]  read_bank;

  logic        queue_we;
  logic [31:0] queue_wdata;
  logic        write_valid;
  logic [12:0] write_addr;
  logic [31:0] write_data;

  assign queue_we    = in_valid || header_we;
  assign queue_wdata = header_we ? header_word : in_data;

  // Writes pass one register on their way to the twelve blocks, which lie
  // far apart. Room is taken when the write is decided and words become
  // readable only once they are written. A word read is returned to the
  // room count one cycle after its read is issued, because the read side
  // and the room count sit at opposite ends of the blocks.
  always_ff @(posedge clk) begin
    if (rst) write_valid <= 1'b0;
    else     write_valid <= queue_we;
    write_addr <= wr_addr;
    write_data <= queue_wdata;
  end

  // Only words already written are used, so a read that meets a write on
  // one address is discarded and the RAM needs no bypass logic. The read
  // side reads in every cycle and keeps only the words it issued.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    (* no_rw_check *) logic [31:0] queue [2048];

    always_ff @(posedge clk) begin
      if (write_valid && write_addr[12:11] == 2'(b)) queue[write_addr[10:0]] <= write_data;
      bank_q[b] <= queue[rd_addr[10:0]];
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= rd_addr[12:11];
  end

  // ---- word fetch ----------------------------------------------------------
  // The RAM output goes straight into a register, which keeps the slow block
  // RAM output off every decision path. Three words in flight or waiting
  // cover the three-cycle round trip at one word every two cycles.
  logic        inflight;
  logic        arriving;
  logic [BANKS-1:0][31:0] bank_hold;
  logic [1:0]  hold_bank;
  logic [31:0] fetch_word [4];
  logic [2:0]  fetch_wr, fetch_rd;
  logic        take;
  logic [1:0]  ahead;
  logic        used_any;

  // Words issued and not yet taken, and a flag for a nonzero used count,
  // are kept in registers, so the issue test follows no adder.
  assign issue       = used_any && ahead != 2'd3;

  always_ff @(posedge clk) begin
    bank_hold <= bank_q;
    hold_bank <= read_bank;
    if (arriving) fetch_word[fetch_wr[1:0]] <= bank_hold[hold_bank];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_addr    <= '0;
      rd_addr    <= '0;
      used       <= '0;
      used_any   <= 1'b0;
      ahead      <= '0;
      free_words <= 13'(DEPTH);
      inflight   <= 1'b0;
      arriving   <= 1'b0;
      fetch_wr   <= '0;
      fetch_rd   <= '0;
    end else begin
      if (queue_we) wr_addr <= (wr_addr == 13'(DEPTH - 1)) ? 13'd0 : wr_addr + 13'd1;
      if (issue)    rd_addr <= (rd_addr == 13'(DEPTH - 1)) ? 13'd0 : rd_addr + 13'd1;
      used       <= used + {12'd0, write_valid} - {12'd0, issue};
      used_any   <= write_valid || (used_any && !(issue && used == 13'd1));
      ahead      <= ahead + {1'b0, issue} - {1'b0, take};
      free_words <= free_words - {12'd0, queue_we} + {12'd0, inflight};
      inflight   <= issue;
      arriving   <= inflight;
      if (arriving) fetch_wr <= fetch_wr + 3'd1;
      if (take)     fetch_rd <= fetch_rd + 3'd1;
    end
  end

  // ---- stream unpack -------------------------------------------------------
  logic        at_header;
  logic        half;
  logic [10:0] frame_bytes;
  logic [9:0]  halves_left;
  logic        load;
  logic [31:0] word;

  assign word          = fetch_word[fetch_rd[1:0]];
  assign load          = (!out_valid || out_ready) && fetch_wr != fetch_rd;
  assign take          = load && (at_header ? half : (half || halves_left == 10'd1));
  assign out_err       = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      at_header <= 1'b1;
      half      <= 1'b0;
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_eof   <= 1'b0;
      out_odd   <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      if (at_header) begin
        out_eof <= 1'b0;
        out_odd <= 1'b0;
        if (!half) begin
          out_data    <= word[31:16];
          out_sof     <= 1'b1;
          frame_bytes <= word[31:21];
          half        <= 1'b1;
        end else begin
          out_data    <= word[15:0];
          out_sof     <= 1'b0;
          halves_left <= 10'(({1'b0, frame_bytes} + 12'd1) >> 1);
          half        <= 1'b0;
          at_header   <= 1'b0;
        end
      end else begin
        out_data    <= half ? word[15:0] : word[31:16];
        out_sof     <= 1'b0;
        out_eof     <= halves_left == 10'd1;
        out_odd     <= halves_left == 10'd1 && frame_bytes[0];
        halves_left <= halves_left - 10'd1;
        if (halves_left == 10'd1) begin
          half      <= 1'b0;
          at_header <= 1'b1;
        end else begin
          half <= !half;
        end
      end
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
