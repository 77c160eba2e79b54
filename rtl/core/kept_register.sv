// ===========================================================================
// kept_register.sv : pipeline register that synthesis keeps apart
// ===========================================================================

// A register placed with the logic it feeds, beside an equal register that
// feeds logic elsewhere. flow/synth_core.tcl keeps every flip-flop of this
// file, because synthesis would otherwise merge the two.

module kept_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) q <= d;

endmodule
