// ===========================================================================
// gated_clock.sv : flip-flop clocked from logic
// ===========================================================================

module gated_clock (
  input  logic a_clk,
  output logic q
);

  logic divided;

  always_ff @(posedge a_clk) divided <= !divided;
  always_ff @(posedge divided) q <= !q;

endmodule
