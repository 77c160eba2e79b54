// ===========================================================================
// edge_hold_difference.sv : count cleared at once less an edge-cleared copy
// ===========================================================================

module edge_hold_difference (
  input  logic clk,
  input  logic port_rst,
  input  logic core_rst,
  output logic full
);

  logic       hold, core_hold, hold_q, take;
  logic [3:0] written, read_q, used;

  reset_sync u_hold (.clk(clk), .rst_in(port_rst | core_rst), .rst_out(hold));
  reset_sync u_core (.clk(clk), .rst_in(core_rst), .rst_out(core_hold));

  always_ff @(posedge clk or posedge core_hold) begin
    if (core_hold) take <= 1'b0;
    else           take <= !take;
  end

  // write count cleared at once
  always_ff @(posedge clk or posedge hold) begin
    if (hold) written <= '0;
    else      written <= written + 1'b1;
  end

  always_ff @(posedge clk) hold_q <= hold;

  // read count and full flag cleared on the edge
  assign used = written - read_q;

  always_ff @(posedge clk) begin
    if (hold_q) begin
      read_q <= '0;
      full   <= 1'b0;
    end else begin
      read_q <= read_q + 4'(take);
      full   <= (used == 4'd8);
    end
  end

endmodule
