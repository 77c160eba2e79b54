// ===========================================================================
// edge_hold_valid.sv : valid cleared at once taken by an edge-cleared copy
// ===========================================================================

module edge_hold_valid (
  input  logic       clk,
  input  logic       port_rst,
  input  logic       core_rst,
  output logic       taken_valid
);

  logic       hold, core_hold, hold_q;
  logic       out_valid;
  logic [7:0] data;

  reset_sync u_hold (.clk(clk), .rst_in(port_rst | core_rst), .rst_out(hold));
  reset_sync u_core (.clk(clk), .rst_in(core_rst), .rst_out(core_hold));

  always_ff @(posedge clk or posedge core_hold) begin
    if (core_hold) data <= '0;
    else           data <= data + 1'b1;
  end

  always_ff @(posedge clk or posedge hold) begin
    if (hold) out_valid <= 1'b0;
    else      out_valid <= data[0];
  end

  always_ff @(posedge clk) hold_q <= hold;

  // A valid bit cleared at once reads as no entry. The checker still
  // reports it, and the crossing list must give the reason.
  always_ff @(posedge clk) begin
    if (hold_q) taken_valid <= 1'b0;
    else        taken_valid <= out_valid;
  end

endmodule
