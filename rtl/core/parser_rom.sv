// ===========================================================================
// parser_rom.sv : microcode ROM, both successors read at once
// ===========================================================================

module parser_rom
  import parser_pkg::*;
#(
  parameter MICROCODE = "rtl/core/microcode_tag.mem"
) (
  input  logic              clk,
  input  logic              enable,
  input  logic [PAIR_W-1:0] pair,
  output instr_t            true_instr,
  output instr_t            false_instr
);

  localparam int DEPTH = 2 << PAIR_W;

  logic [INSTR_W-1:0] rom [DEPTH];

  initial $readmemh(MICROCODE, rom);

  // one DP16KD, port A on the odd slot and port B on the even slot
  always_ff @(posedge clk) begin
    if (enable) begin
      true_instr  <= rom[{pair, 1'b1}];
      false_instr <= rom[{pair, 1'b0}];
    end
  end

endmodule
