// ===========================================================================
// crc_engine.sv : two Ethernet CRC-32 states over one data path
// ===========================================================================

module crc_engine (
  input  logic        clk,
  input  logic        rst,

  input  logic        preset,
  input  logic [15:0] in_data,

  input  logic        new_valid,
  input  logic        new_last,
  input  logic        new_half,
  input  logic        check_valid,
  input  logic        check_last,

  output logic        new_done,
  output logic [31:0] new_crc,
  output logic        check_done,
  output logic [31:0] check_crc
);

  localparam logic [31:0] POLY = 32'hEDB88320;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? ((value >> 1) ^ POLY) : (value >> 1);
    return value;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [15:0] data);
    return crc_byte(crc_byte(crc, data[15:8]), data[7:0]);
  endfunction

  // ---- input register -------------------------------------------------------
  // Every input is taken into a register first, so the editor's word select
  // ends here and the data terms below start from flip-flops. All inputs
  // move by the same cycle, so the engine behind the register is the one
  // before it and every result comes one cycle later.
  logic        in_preset, in_new, in_new_last, in_new_half, in_check, in_check_last;
  logic [15:0] in_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_preset <= 1'b0;
      in_new    <= 1'b0;
      in_check  <= 1'b0;
    end else begin
      in_preset <= preset;
      in_new    <= new_valid;
      in_check  <= check_valid;
    end
    in_new_last   <= new_last;
    in_new_half   <= new_half;
    in_check_last <= check_last;
    in_word       <= in_data;
  end

  // ---- data terms, one stage ahead -----------------------------------------
  // Both states see the same word in any cycle in which both take one, so
  // the data terms are built once. The states are preset to the initial
  // value before the first word, which keeps it out of the terms.
  logic        new_word, new_end, new_byte;
  logic        check_word, check_end;
  logic [31:0] word_terms, byte_terms;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_word   <= 1'b0;
      check_word <= 1'b0;
    end else begin
      new_word   <= in_new;
      check_word <= in_check;
    end
    new_end    <= in_new_last;
    new_byte   <= in_new_half;
    check_end  <= in_check_last;
    word_terms <= crc_word(32'd0, in_word);
    byte_terms <= crc_byte(32'd0, in_word[15:8]);
  end

  // ---- state loops ---------------------------------------------------------
  // Only state terms and the registered data terms meet here. The check
  // takes a trailing byte as a whole word with a zero low byte, and its
  // result is compared against the residue carried through that byte.
  logic [31:0] new_state, check_state;

  always_ff @(posedge clk) begin
    if (in_preset)
      new_state <= INIT;
    else if (new_word && !new_byte)
      new_state <= crc_word(new_state, 16'd0) ^ word_terms;

    if (in_preset)
      check_state <= INIT;
    else if (check_word)
      check_state <= crc_word(check_state, 16'd0) ^ word_terms;
  end

  // ---- trailing byte and results -------------------------------------------
  // A single trailing byte can only end a frame, so it is folded in outside
  // the loop.
  logic        new_pending, new_last_byte, check_pending;
  logic [31:0] new_half_crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_pending   <= 1'b0;
      new_done      <= 1'b0;
      check_pending <= 1'b0;
      check_done    <= 1'b0;
    end else begin
      new_pending   <= new_word && new_end;
      new_done      <= new_pending;
      check_pending <= check_word && check_end;
      check_done    <= check_pending;
    end
    new_last_byte <= new_byte;
    new_half_crc  <= crc_byte(new_state, 8'd0) ^ byte_terms;
    if (new_pending)   new_crc   <= new_last_byte ? new_half_crc : new_state;
  end

  // The check state takes no word after the last one until the next preset,
  // so it is the result itself.
  assign check_crc = check_state;

endmodule
