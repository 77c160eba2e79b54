// ===========================================================================
// tie_core.sv : registered core of the shell check cases
// ===========================================================================

module tie_core #(
  parameter int VARIANT = 0
) (
  input  logic       core_clk,
  input  logic [3:0] to_core,
  output logic [3:0] from_core
);

  always_ff @(posedge core_clk) from_core <= to_core + 4'(VARIANT);

endmodule
