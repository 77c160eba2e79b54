// ===========================================================================
// logic_before_sync.sv : gate in front of a synchronizer
// ===========================================================================

module logic_before_sync (
  input  logic a_clk,
  input  logic b_clk,
  output logic q
);

  logic a_first, a_second;

  always_ff @(posedge a_clk) begin
    a_first  <= !a_first;
    a_second <= a_first;
  end

  sync_bits u_sync (.clk(b_clk), .rst(1'b0), .d(a_first & a_second), .q(q));

endmodule
