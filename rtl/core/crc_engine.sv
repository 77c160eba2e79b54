// ===========================================================================
// crc_engine.sv : Ethernet CRC-32, 16 bits a cycle
// ===========================================================================

module crc_engine (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_half,
  input  logic [15:0] in_data,

  output logic        out_valid,
  output logic [31:0] out_crc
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

  // ---- data terms, one stage ahead -----------------------------------------
  logic        word_valid, word_first, word_last, word_half;
  logic [31:0] word_terms;
  logic [7:0]  word_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
    word_first <= in_first;
    word_last  <= in_last;
    word_half  <= in_half;
    word_byte  <= in_data[15:8];
    word_terms <= in_first ? (crc_word(INIT, 16'd0) ^ crc_word(32'd0, in_data))
                           : crc_word(32'd0, in_data);
  end

  // ---- state loop ----------------------------------------------------------
  // Only state terms and the registered data terms meet here.
  logic [31:0] state;

  always_ff @(posedge clk) begin
    if (word_valid && !word_half)
      state <= word_first ? word_terms : (crc_word(state, 16'd0) ^ word_terms);
  end

  // ---- trailing byte and result --------------------------------------------
  logic        result_pending, result_half;
  logic [31:0] half_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      result_pending <= word_valid && word_last;
      out_valid      <= result_pending;
    end
    result_half <= word_half;
    half_result <= crc_byte(word_first ? INIT : state, word_byte);
    if (result_pending)
      out_crc <= result_half ? half_result : state;
  end

endmodule
