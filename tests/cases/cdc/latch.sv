// ===========================================================================
// latch.sv : level-sensitive storage
// ===========================================================================

module latch (
  input  logic gate,
  input  logic d,
  output logic q
);

  always_latch begin
    if (gate) q = d;
  end

endmodule
