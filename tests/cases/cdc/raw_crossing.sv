// ===========================================================================
// raw_crossing.sv : a flip-flop sampling another clock directly
// ===========================================================================

module raw_crossing (
  input  logic a_clk,
  input  logic b_clk,
  output logic q
);

  logic a_reg;

  always_ff @(posedge a_clk) a_reg <= !a_reg;
  always_ff @(posedge b_clk) q <= a_reg;

endmodule
