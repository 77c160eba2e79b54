// ===========================================================================
// reset_to_pin.sv : reset synchronizer output driven onto a pin
// ===========================================================================

module reset_to_pin (
  input  logic b_clk,
  input  logic rst,
  output logic led_n,
  output logic q
);

  logic b_rst;

  reset_sync u_b_rst (.clk(b_clk), .rst_in(rst), .rst_out(b_rst));

  assign led_n = !b_rst;

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) q <= 1'b0;
    else       q <= !q;
  end

endmodule
