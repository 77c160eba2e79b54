// ===========================================================================
// reset_release.sv : reset released from another clock
// ===========================================================================

module reset_release (
  input  logic a_clk,
  input  logic b_clk,
  output logic q
);

  logic a_reset;

  always_ff @(posedge a_clk) a_reset <= !a_reset;

  always_ff @(posedge b_clk or posedge a_reset) begin
    if (a_reset) q <= 1'b0;
    else         q <= 1'b1;
  end

endmodule
