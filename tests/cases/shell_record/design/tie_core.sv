// ===========================================================================
// tie_core.sv : core that drives the shell from a register
// ===========================================================================

module tie_core #(
  parameter int VARIANT = 0
) (
  input  logic       core_clk,
  input  logic [3:0] to_core,
  output logic [3:0] from_core
);

  logic [3:0] held;

  always_ff @(posedge core_clk) begin
    held      <= to_core;
    from_core <= held ^ {held[2:0], held[3]} ^ 4'(VARIANT);
  end

endmodule
