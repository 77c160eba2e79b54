// ===========================================================================
// reset_other_domain.sv : reset synchronizer output sampled in another clock
// ===========================================================================

module reset_other_domain (
  input  logic a_clk,
  input  logic b_clk,
  input  logic rst,
  output logic q
);

  logic a_rst;

  reset_sync u_a_rst (.clk(a_clk), .rst_in(rst), .rst_out(a_rst));

  always_ff @(posedge b_clk) q <= a_rst;

endmodule
