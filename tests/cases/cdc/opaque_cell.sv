// ===========================================================================
// opaque_cell.sv : instance of a cell with no description
// ===========================================================================

(* blackbox *)
module mystery (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule

module opaque_cell (
  input  logic a_clk,
  input  logic d,
  output logic q
);

  mystery u_mystery (.clk(a_clk), .d(d), .q(q));

endmodule
