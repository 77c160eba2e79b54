// ===========================================================================
// tie_shell.sv : shell whose width depends on the variant
// ===========================================================================

module tie_shell #(
  parameter int VARIANT = 0
) (
  input  logic       clk,
  input  logic [3:0] data_in,
  output logic [3:0] data_out,
  output logic [3:0] to_core,
  input  logic [3:0] from_core
);

  localparam logic [3:0] MASK = (VARIANT == 1) ? 4'hF : 4'h3;

  always_ff @(posedge clk) begin
    to_core  <= data_in & MASK;
    data_out <= from_core;
  end

endmodule
