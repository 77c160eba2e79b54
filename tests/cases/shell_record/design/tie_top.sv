// ===========================================================================
// tie_top.sv : top level of the shell record case
// ===========================================================================

module tie_top #(
  parameter int VARIANT = 0
) (
  input  logic       clk_ref,
  input  logic [3:0] data_in,
  output logic [3:0] data_out
);

  logic [3:0] to_core, from_core;

  tie_shell u_shell (
    .clk(clk_ref), .data_in(data_in), .data_out(data_out),
    .to_core(to_core), .from_core(from_core));

  tie_core #(.VARIANT(VARIANT)) u_core (
    .core_clk(clk_ref), .to_core(to_core), .from_core(from_core));

endmodule
