// ===========================================================================
// good_crossing.sv : toggle through sync_bits, reset through reset_sync
// ===========================================================================

module good_crossing (
  input  logic a_clk,
  input  logic b_clk,
  input  logic rst,
  output logic q
);

  logic a_rst, b_rst, a_toggle, b_toggle;

  reset_sync u_a_rst (.clk(a_clk), .rst_in(rst), .rst_out(a_rst));
  reset_sync u_b_rst (.clk(b_clk), .rst_in(a_rst), .rst_out(b_rst));

  always_ff @(posedge a_clk or posedge a_rst) begin
    if (a_rst) a_toggle <= 1'b0;
    else       a_toggle <= !a_toggle;
  end

  sync_bits u_sync (.clk(b_clk), .rst(b_rst), .d(a_toggle), .q(b_toggle));

  always_ff @(posedge b_clk) q <= b_toggle;

endmodule
