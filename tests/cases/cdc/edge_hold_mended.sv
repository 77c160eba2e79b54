// ===========================================================================
// edge_hold_mended.sv : flag and compare both cleared from the edge copy
// ===========================================================================

module edge_hold_mended (
  input  logic a_clk,
  input  logic b_clk,
  input  logic a_rst,
  input  logic b_rst,
  output logic ready
);

  logic a_hold, b_hold, hold_q;
  logic posted, posted_at_b, taken;

  reset_sync u_a_hold (.clk(a_clk), .rst_in(a_rst), .rst_out(a_hold));
  reset_sync u_b_hold (.clk(b_clk), .rst_in(a_rst | b_rst), .rst_out(b_hold));

  always_ff @(posedge a_clk or posedge a_hold) begin
    if (a_hold) posted <= 1'b0;
    else        posted <= !posted;
  end

  // cleared from the copy as well
  sync_bits u_posted_sync (.clk(b_clk), .rst(hold_q), .d(posted), .q(posted_at_b));

  always_ff @(posedge b_clk) hold_q <= b_hold;

  // cleared on the edge from the copy
  always_ff @(posedge b_clk) begin
    if (hold_q) begin
      taken <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (ready) taken <= !taken;
      ready <= !ready && (posted_at_b != taken);
    end
  end

endmodule
