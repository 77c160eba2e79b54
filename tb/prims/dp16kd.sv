// ===========================================================================
// dp16kd.sv : DP16KD block RAM model for netlist runs
// ===========================================================================

// The cell library of yosys declares DP16KD as an empty black box, so the
// netlist runs need this model. The array holds 1,024 words of 18 bits. A
// 9-bit address selects a word and its low or high half, and a 36-bit
// address selects words 2i (DOA, DIA) and 2i + 1 (DOB, DIB), which is the
// layout that synth_ecp5 assumes for initial values and wide ports.

`timescale 1ns / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter [319:0] INITVAL_00 = '0, parameter [319:0] INITVAL_01 = '0,
  parameter [319:0] INITVAL_02 = '0, parameter [319:0] INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, parameter [319:0] INITVAL_05 = '0,
  parameter [319:0] INITVAL_06 = '0, parameter [319:0] INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, parameter [319:0] INITVAL_09 = '0,
  parameter [319:0] INITVAL_0A = '0, parameter [319:0] INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, parameter [319:0] INITVAL_0D = '0,
  parameter [319:0] INITVAL_0E = '0, parameter [319:0] INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, parameter [319:0] INITVAL_11 = '0,
  parameter [319:0] INITVAL_12 = '0, parameter [319:0] INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, parameter [319:0] INITVAL_15 = '0,
  parameter [319:0] INITVAL_16 = '0, parameter [319:0] INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, parameter [319:0] INITVAL_19 = '0,
  parameter [319:0] INITVAL_1A = '0, parameter [319:0] INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, parameter [319:0] INITVAL_1D = '0,
  parameter [319:0] INITVAL_1E = '0, parameter [319:0] INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, parameter [319:0] INITVAL_21 = '0,
  parameter [319:0] INITVAL_22 = '0, parameter [319:0] INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, parameter [319:0] INITVAL_25 = '0,
  parameter [319:0] INITVAL_26 = '0, parameter [319:0] INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, parameter [319:0] INITVAL_29 = '0,
  parameter [319:0] INITVAL_2A = '0, parameter [319:0] INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, parameter [319:0] INITVAL_2D = '0,
  parameter [319:0] INITVAL_2E = '0, parameter [319:0] INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, parameter [319:0] INITVAL_31 = '0,
  parameter [319:0] INITVAL_32 = '0, parameter [319:0] INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, parameter [319:0] INITVAL_35 = '0,
  parameter [319:0] INITVAL_36 = '0, parameter [319:0] INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, parameter [319:0] INITVAL_39 = '0,
  parameter [319:0] INITVAL_3A = '0, parameter [319:0] INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, parameter [319:0] INITVAL_3D = '0,
  parameter [319:0] INITVAL_3E = '0, parameter [319:0] INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  logic ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  logic ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  // ---- configuration check ---------------------------------------------------
  // Only the modes that synth_ecp5 gives this design are modelled: 9 or 18
  // bits on both ports reading before write, or 36 bits written on port A
  // and read on port B, with asynchronous output resets and no output
  // registers. Any other stops the run.
  function automatic bit narrow(int width);
    return width == 9 || width == 18;
  endfunction

  initial begin
    if (WIDE ? !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)
             : !(narrow(DATA_WIDTH_A) && narrow(DATA_WIDTH_B)))
      $fatal(1, "%m: DP16KD widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!WIDE && (WRITEMODE_A != "READBEFOREWRITE" || WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "%m: DP16KD write modes %0s and %0s are not modelled", WRITEMODE_A, WRITEMODE_B);
    if (RESETMODE != "ASYNC" || REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "%m: DP16KD reset mode %0s or output registers are not modelled", RESETMODE);
  end

  // ---- pins as buses -------------------------------------------------------------
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                           ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                           ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  logic [17:0] data_out_a, data_out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;

  // CSDECODE is the string "0bxyz", whose last three characters give the pins
  function automatic logic [2:0] decode(logic [39:0] text);
    return {text[16], text[8], text[0]};
  endfunction

  wire enable_a = CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  // ---- array and initial values --------------------------------------------------
  localparam logic [20479:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  logic [17:0] ram [1024];

  // Each 20-bit slot of an INITVAL holds one word in its low 18 bits
  initial
    for (int word = 0; word < 1024; word++) ram[word] = INIT[20 * word +: 18];

  // ---- narrow ports --------------------------------------------------------------
  // A 9-bit port works on the half that address bit 3 selects. An 18-bit
  // port takes its byte enables on address bits 1 and 0.
  function automatic logic [17:0] merged(int width, logic [13:0] address, logic [17:0] data,
                                         logic [17:0] old);
    logic [17:0] result;
    result = old;
    if (width == 9) begin
      result[9 * address[3] +: 9] = data[8:0];
    end else begin
      if (address[0]) result[8:0]  = data[8:0];
      if (address[1]) result[17:9] = data[17:9];
    end
    return result;
  endfunction

  function automatic logic [17:0] selected(int width, logic [13:0] address, logic [17:0] word);
    return (width == 9) ? {9'd0, word[9 * address[3] +: 9]} : word;
  endfunction

  // ---- port A ------------------------------------------------------------------------
  // Writes are nonblocking, so a read of the same word at the same edge, on
  // either port, returns the old contents.
  always @(posedge clock_a) begin
    if (enable_a && WEA) begin
      if (WIDE) begin
        if (address_a[0]) ram[{address_a[13:5], 1'b0}][8:0]  <= data_in_a[8:0];
        if (address_a[1]) ram[{address_a[13:5], 1'b0}][17:9] <= data_in_a[17:9];
        if (address_a[2]) ram[{address_a[13:5], 1'b1}][8:0]  <= data_in_b[8:0];
        if (address_a[3]) ram[{address_a[13:5], 1'b1}][17:9] <= data_in_b[17:9];
      end else begin
        ram[address_a[13:4]] <= merged(DATA_WIDTH_A, address_a, data_in_a, ram[address_a[13:4]]);
      end
    end
  end

  if (!WIDE) begin : g_read_a
    always @(posedge clock_a or posedge RSTA)
      if (RSTA)          data_out_a <= '0;
      else if (enable_a) data_out_a <= selected(DATA_WIDTH_A, address_a, ram[address_a[13:4]]);
  end

  // ---- port B ------------------------------------------------------------------------
  // In the wide mode port B never writes and reads both halves, so it drives
  // DOA as well.
  if (WIDE) begin : g_read_wide
    always @(posedge clock_b or posedge RSTB)
      if (RSTB) begin
        data_out_a <= '0;
        data_out_b <= '0;
      end else if (enable_b) begin
        data_out_a <= ram[{address_b[13:5], 1'b0}];
        data_out_b <= ram[{address_b[13:5], 1'b1}];
      end
  end else begin : g_port_b
    always @(posedge clock_b) begin
      if (enable_b && WEB)
        ram[address_b[13:4]] <= merged(DATA_WIDTH_B, address_b, data_in_b, ram[address_b[13:4]]);
    end

    always @(posedge clock_b or posedge RSTB)
      if (RSTB)          data_out_b <= '0;
      else if (enable_b) data_out_b <= selected(DATA_WIDTH_B, address_b, ram[address_b[13:4]]);
  end

  initial begin
    data_out_a = '0;
    data_out_b = '0;
  end

endmodule
