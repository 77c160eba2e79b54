// ===========================================================================
// bus_into_sync.sv : binary counter through a two-stage synchronizer
// ===========================================================================

module bus_into_sync (
  input  logic       a_clk,
  input  logic       b_clk,
  output logic [3:0] q
);

  logic [3:0] count;

  always_ff @(posedge a_clk) count <= count + 1'b1;

  sync_bits #(.WIDTH(4)) u_count_sync (.clk(b_clk), .rst(1'b0), .d(count), .q(q));

endmodule
