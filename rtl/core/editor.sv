// ===========================================================================
// editor.sv : egress insert, strip and FCS regeneration
// ===========================================================================

module editor
  import tie_pkg::*;
#(
  parameter int VARIANT = VARIANT_TAG,
  parameter int PORT    = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] eg_data,
  input  logic        eg_sof,
  input  logic        eg_eof,
  input  logic        eg_odd,
  input  logic        eg_err,
  input  logic        eg_valid,
  output logic        eg_ready,

  output logic [17:0] tx_entry,
  output logic        tx_valid,
  input  logic        tx_ready,

  input  logic [47:0] cfg_local_mac,
  input  logic [47:0] cfg_peer_mac,
  input  logic        port_down
);

  localparam int          INS          = ins_bytes(VARIANT);
  localparam int          INSERT_WORDS = INS / 2;
  localparam logic [31:0] RESIDUE      = 32'hDEBB20E3;
  localparam logic [31:0] POLY         = 32'hEDB88320;
  localparam int          FIFO_DEPTH   = 16;

  // The residue after one more zero byte, which is what the check holds at
  // the end of a copy of odd length.
  function automatic logic [31:0] odd_residue(input logic [31:0] residue);
    logic [31:0] value;
    value = residue;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? ((value >> 1) ^ POLY) : (value >> 1);
    return value;
  endfunction

  // Strip removes words 6 to 9 (tag) or 0 to 11 (outer header). Insert
  // places its words after word 5 (tag) or before word 0 (outer header).
  localparam int STRIP_FIRST = (VARIANT == VARIANT_TUNNEL) ? 0 : 6;
  localparam int INSERT_AT   = (VARIANT == VARIANT_TUNNEL) ? 0 : 6;

  // The stripped words as a table over word_index, so the test is a LUT
  // and not a subtract and compare in series. The position is unsigned, so
  // the subtraction wraps below STRIP_FIRST as it does on word_index.
  function automatic logic [31:0] strip_region_table();
    logic [31:0] region;
    logic [10:0] position;
    for (int index = 0; index < 32; index++) begin
      position      = 11'(index);
      region[index] = ((position - 11'(STRIP_FIRST)) < 11'(INSERT_WORDS));
    end
    return region;
  endfunction

  localparam logic [31:0] STRIP_REGION = strip_region_table();

  typedef enum logic [2:0] {
    S_HEAD0, S_HEAD1, S_INSERT, S_BODY, S_PAD, S_END
  } state_t;

  typedef enum logic [1:0] {
    M_PASS, M_DISCARD, M_INSERT, M_STRIP
  } mode_t;

  state_t      state, state_next;
  mode_t       mode;
  logic        space_ok;
  logic        accepting;

  // ---- frame header --------------------------------------------------------
  logic [15:0] header_high;
  logic [10:0] frame_length;
  logic [6:0]  frame_tenant;
  logic [2:0]  frame_ingress;
  logic        payload_half;
  logic [11:0] words_left;
  logic        left_zero, left_positive;
  logic [11:0] words_first;
  logic [4:0]  word_index;
  logic [4:0]  insert_index;
  logic        frame_bad, frame_ended;

  eg_hdr_t     header;
  logic [10:0] min_length;
  mode_t       next_mode;

  assign header = eg_hdr_t'({header_high, eg_data});

  logic unused_reserved;
  assign unused_reserved = ^header.reserved;

  // The edit was decided with the frame's own port settings and travels in
  // the header, so a copy is edited the same way after the port's role or
  // enable has changed.
  always_comb begin
    min_length = header.uplink_in ? 11'(MIN_FRAME + INS) : 11'(MIN_FRAME);
    if (port_down)
      next_mode = M_DISCARD;
    else if (!header.uplink_in && !header.insert)
      next_mode = M_PASS;
    else if (header.length < min_length)
      next_mode = M_DISCARD;
    else if (header.uplink_in)
      next_mode = M_STRIP;
    else
      next_mode = M_INSERT;
  end

  // ---- inserted words ------------------------------------------------------
  // The next inserted word waits in a register, so its select stays out of
  // the CRC data terms and the emission select. insert_index names the word
  // after it. Word 0 needs no frame field, and later words are selected well
  // after the fields are taken at the second header word.
  logic [15:0] insert_word, insert_select;
  logic [4:0]  insert_at;

  assign insert_at = (state == S_HEAD1) ? 5'd0 : insert_index;

  always_comb begin
    insert_select = 16'h0000;
    if (VARIANT == VARIANT_TUNNEL) begin
      case (insert_at)
        5'd0:    insert_select = cfg_peer_mac[47:32];
        5'd1:    insert_select = cfg_peer_mac[31:16];
        5'd2:    insert_select = cfg_peer_mac[15:0];
        5'd3:    insert_select = cfg_local_mac[47:32];
        5'd4:    insert_select = cfg_local_mac[31:16];
        5'd5:    insert_select = cfg_local_mac[15:0];
        5'd6:    insert_select = ETYPE_TUNNEL;
        5'd7:    insert_select = {EDIT_VERSION, 1'b0, frame_tenant};
        5'd8:    insert_select = {5'd0, frame_ingress, 8'h00};
        5'd9:    insert_select = {5'd0, frame_length - 11'd4};
        default: insert_select = 16'h0000;
      endcase
    end else begin
      case (insert_at)
        5'd0:    insert_select = ETYPE_TAG;
        5'd1:    insert_select = {EDIT_VERSION, 1'b0, frame_tenant};
        5'd2:    insert_select = {5'd0, frame_ingress, 8'h00};
        default: insert_select = 16'h0000;
      endcase
    end
  end

  // ---- body word classification --------------------------------------------
  logic        take;
  logic [15:0] body_word;
  logic        body_step, in_strip_region, is_payload, is_half;
  logic        insert_step, insert_point;

  assign take        = eg_valid && eg_ready;
  assign body_word   = (state == S_PAD) ? 16'h0000 : eg_data;
  assign body_step   = (state == S_BODY && take) || (state == S_PAD && space_ok);
  assign insert_step = (state == S_INSERT) && space_ok;

  // words_left counts down to the last word holding payload, so every
  // length test is against zero. word_index only has to reach the end of
  // the tag or outer header, and it stops at 31.
  // left_zero is a flip-flop written with words_left, so the CRC's data
  // select does not wait for a 12-bit compare.
  assign words_first   = 12'((header.length - 11'd4) >> 1) - {11'd0, !header.length[0]};
  assign left_positive = !words_left[11] && !left_zero;

  assign in_strip_region = (mode == M_STRIP) && STRIP_REGION[word_index];
  assign is_payload = (mode == M_INSERT || mode == M_STRIP) && !in_strip_region &&
                      (payload_half ? left_positive : !words_left[11]);
  assign is_half    = (mode == M_INSERT || mode == M_STRIP) && payload_half && left_zero;

  assign insert_point      = (mode == M_INSERT) && (INSERT_AT != 0) &&
                             (word_index == 5'(INSERT_AT - 1));

  always_ff @(posedge clk) begin
    if (state == S_HEAD1 || insert_step) insert_word <= insert_select;
  end

  // ---- CRC engines ---------------------------------------------------------
  // The new FCS covers every output word before the FCS, and the check
  // covers every received word of an edited copy. In a cycle where both
  // take a word it is the same word, so they share one data path.
  logic        crc_preset;
  logic        new_valid, new_last, new_half;
  logic [15:0] new_data;
  logic        check_valid, check_last, check_half;
  logic [15:0] crc_data;
  logic        new_done, check_done;
  logic [31:0] new_crc, check_crc;

  always_comb begin
    new_valid = 1'b0;
    new_last  = 1'b0;
    new_half  = 1'b0;
    new_data  = body_word;
    if (insert_step) begin
      new_valid = 1'b1;
      new_data  = insert_word;
    end else if (body_step && (is_payload || is_half)) begin
      new_valid = 1'b1;
      new_last  = left_zero;
      new_half  = is_half;
    end
  end

  assign crc_preset  = (state == S_HEAD1) && take;
  assign check_valid = (state == S_BODY) && take &&
                       (mode == M_INSERT || mode == M_STRIP);
  assign check_last  = eg_eof;
  assign check_half  = eg_eof && eg_odd;

  // A trailing byte reaches the check with a zero low byte, unless the new
  // FCS takes the same word, which only a copy cut short does, and that copy
  // is sent bad whatever the check finds.
  assign crc_data = (check_half && !new_valid) ? {new_data[15:8], 8'h00} : new_data;

  crc_engine u_crc (
    .clk(clk), .rst(rst), .preset(crc_preset), .in_data(crc_data),
    .new_valid(new_valid), .new_last(new_last), .new_half(new_half),
    .check_valid(check_valid), .check_last(check_last),
    .new_done(new_done), .new_crc(new_crc), .check_done(check_done), .check_crc(check_crc));

  // ---- frame sequencer -----------------------------------------------------
  logic        new_ready, check_ready, check_match;
  logic [7:0]  half_byte;
  logic [1:0]  fcs_index;
  logic [31:0] fcs;
  logic        fcs_step, fcs_final;

  // accepting is written with the state and holds whether it takes words,
  // so eg_ready and every step behind it start from one flip-flop.
  assign eg_ready  = !rst && space_ok && accepting;
  assign fcs_step  = (state == S_END) && new_ready && check_ready && space_ok;
  assign fcs_final = payload_half ? (fcs_index == 2'd2) : (fcs_index == 2'd1);

  // The sequencer state and the CRC ready flags are reset. The mode and the
  // frame counts are written at the second header word before any use.
  always_comb begin
    state_next = state;
    case (state)
      S_HEAD0: if (take && eg_sof) state_next = S_HEAD1;

      S_HEAD1: if (take) begin
        if (eg_eof)
          state_next = S_HEAD0;
        else if (next_mode == M_INSERT && INSERT_AT == 0)
          state_next = S_INSERT;
        else
          state_next = S_BODY;
      end

      S_INSERT: if (insert_step && insert_index == 5'(INSERT_WORDS)) begin
        if (frame_ended) state_next = S_PAD;
        else             state_next = S_BODY;
      end

      S_BODY: if (take) begin
        if (mode == M_PASS || mode == M_DISCARD) begin
          if (eg_eof) state_next = S_HEAD0;
        end else if (insert_point) begin
          state_next = S_INSERT;
        end else if (eg_eof) begin
          if (left_positive) state_next = S_PAD;
          else               state_next = S_END;
        end
      end

      S_PAD: if (space_ok) begin
        if (insert_point)   state_next = S_INSERT;
        else if (left_zero) state_next = S_END;
      end

      S_END: if (fcs_step && fcs_final) state_next = S_HEAD0;

      default: state_next = S_HEAD0;
    endcase
    if (rst) state_next = S_HEAD0;
  end

  always_ff @(posedge clk) begin
    state     <= state_next;
    accepting <= state_next == S_HEAD0 || state_next == S_HEAD1 || state_next == S_BODY;
  end

  always_ff @(posedge clk) begin
    if (new_done)   new_ready   <= 1'b1;
    if (check_done) check_ready <= 1'b1;

    case (state)

      S_HEAD1: if (take) begin
        word_index   <= '0;
        words_left   <= words_first;
        left_zero    <= words_first == 12'd0;
        insert_index <= 5'd1;
        frame_bad   <= 1'b0;
        frame_ended <= 1'b0;
        mode       <= next_mode;
      end

      S_INSERT: if (insert_step) insert_index <= insert_index + 5'd1;

      S_BODY: if (take) begin
        if (word_index != 5'd31) word_index <= word_index + 5'd1;
        words_left <= words_left - 12'd1;
        left_zero  <= words_left == 12'd1;
        if (eg_eof) begin
          frame_ended <= 1'b1;
          if (eg_err || words_left != 12'hFFE || eg_odd != payload_half)
            frame_bad <= 1'b1;
        end
      end

      // Missing words of a short frame are sent as zeros with a bad FCS.
      S_PAD: if (space_ok) begin
        if (word_index != 5'd31) word_index <= word_index + 5'd1;
        words_left <= words_left - 12'd1;
        left_zero  <= words_left == 12'd1;
      end

      S_END: if (fcs_step && fcs_final) begin
        new_ready   <= 1'b0;
        check_ready <= 1'b0;
      end

      default: ;
    endcase

    if (rst) begin
      new_ready   <= 1'b0;
      check_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_HEAD0 && take) header_high <= eg_data;

    if (state == S_HEAD1 && take) begin
      frame_length       <= header.length;
      frame_tenant       <= header.tenant;
      frame_ingress      <= header.ingress;
      payload_half       <= header.length[0];
    end

    if (body_step && is_half) half_byte <= body_word[15:8];
    // The check state holds from the cycle before check_done until the next
    // preset, so the compare and the FCS choice are registered every cycle and
    // are current once check_ready is set. Both CRC results hold until the
    // next copy starts, after this copy's FCS has gone.
    check_match <= check_crc == (payload_half ? odd_residue(RESIDUE) : RESIDUE);
    fcs         <= (frame_bad || !check_match) ? new_crc : ~new_crc;

    if (state != S_END)
      fcs_index <= '0;
    else if (fcs_step)
      fcs_index <= fcs_index + 2'd1;
  end

  // ---- emission ------------------------------------------------------------
  logic        emit_valid;
  logic [17:0] emit_entry;
  logic        next_emit;
  logic [17:0] next_entry;
  logic [15:0] pass_word;

  // A pass copy whose last word carries eg_err has that word's bytes
  // inverted, and a missing word of a short copy is sent as zeros.
  always_comb begin
    pass_word = body_word;
    if (state == S_BODY && mode == M_PASS && eg_eof && eg_err)
      pass_word = eg_odd ? {~eg_data[15:8], 8'h00} : ~eg_data;
  end

  always_comb begin
    next_emit = insert_step || fcs_step || (state == S_BODY && take && mode == M_PASS) ||
                (body_step && is_payload);
    if (insert_step)
      next_entry = {TX_DATA, insert_word};
    else if (fcs_step && payload_half)
      case (fcs_index)
        2'd0:    next_entry = {TX_DATA,  half_byte, fcs[7:0]};
        2'd1:    next_entry = {TX_DATA,  fcs[15:8], fcs[23:16]};
        default: next_entry = {TX_LAST1, fcs[31:24], 8'h00};
      endcase
    else if (fcs_step)
      next_entry = (fcs_index == 2'd0) ? {TX_DATA,  fcs[7:0], fcs[15:8]}
                                       : {TX_LAST2, fcs[23:16], fcs[31:24]};
    else if (mode == M_PASS && eg_eof)
      next_entry = {eg_odd ? TX_LAST1 : TX_LAST2, pass_word};
    else
      next_entry = {TX_DATA, pass_word};
  end

  always_ff @(posedge clk) begin
    if (rst) emit_valid <= 1'b0;
    else     emit_valid <= next_emit;
    emit_entry <= next_entry;
  end

  // ---- output FIFO ---------------------------------------------------------
  // The sequencer issues only while three places are free, which covers the
  // word in the emission register, so the FIFO never refuses a write. The
  // entry offered to the shell is held in a register after the FIFO, because
  // the shell's input flip-flops are locked and a LUT of the core, such as the
  // FIFO's read port, must not be their only driver (specification 2.2).
  logic [17:0] fifo_mem [FIFO_DEPTH];
  logic [3:0]  fifo_write_ptr, fifo_read_ptr;
  logic [4:0]  fifo_count, fifo_count_next;
  logic        fifo_pop, space_ok_q;
  logic        out_valid;
  logic [17:0] out_entry;

  assign tx_valid = !rst && out_valid;
  assign tx_entry = out_entry;
  assign fifo_pop = (fifo_count != 5'd0) && (!out_valid || tx_ready);
  // space_ok is registered from the next count, so the body and CRC steps
  // that it gates start from a flip-flop and not from the count's compare.
  // The count moves by at most one a cycle, so the flag is picked from three
  // compares of the present count, which do not wait for the pop.
  logic count_below, count_at, count_above;

  assign space_ok        = space_ok_q;
  assign fifo_count_next = fifo_count + {4'd0, emit_valid} - {4'd0, fifo_pop};
  assign count_below     = fifo_count <= 5'(FIFO_DEPTH - 4);
  assign count_at        = fifo_count <= 5'(FIFO_DEPTH - 3);
  assign count_above     = fifo_count <= 5'(FIFO_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (emit_valid) fifo_mem[fifo_write_ptr] <= emit_entry;
    if (fifo_pop)   out_entry <= fifo_mem[fifo_read_ptr];
  end

  always_ff @(posedge clk) begin
    if (rst)                         out_valid <= 1'b0;
    else if (!out_valid || tx_ready) out_valid <= (fifo_count != 5'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
      space_ok_q     <= 1'b1;
    end else begin
      if (emit_valid) fifo_write_ptr <= fifo_write_ptr + 4'd1;
      if (fifo_pop)   fifo_read_ptr  <= fifo_read_ptr + 4'd1;
      fifo_count <= fifo_count_next;
      if (emit_valid && !fifo_pop)      space_ok_q <= count_below;
      else if (fifo_pop && !emit_valid) space_ok_q <= count_above;
      else                              space_ok_q <= count_at;
    end
  end

endmodule
