// ===========================================================================
// cleared_read_mended.sv : output cleared on the edge, read unheld
// ===========================================================================

module cleared_read_mended (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        core_rst,
  output logic [7:0]  taken
);

  logic hold, hold_q, core_hold;
  logic out_valid;
  logic [7:0] out_entry, data;

  reset_sync u_hold (.clk(clk), .rst_in(port_rst | core_rst), .rst_out(hold));
  reset_sync u_core (.clk(clk), .rst_in(core_rst), .rst_out(core_hold));

  always_ff @(posedge clk or posedge core_hold) begin
    if (core_hold) data <= '0;
    else           data <= data + 1'b1;
  end

  always_ff @(posedge clk) hold_q <= hold;

  // cleared on a clock edge from a copy of the hold
  always_ff @(posedge clk) begin
    if (hold_q) begin
      out_valid <= 1'b0;
      out_entry <= '0;
    end else begin
      out_valid <= data[0];
      out_entry <= data;
    end
  end

  always_ff @(posedge clk or posedge core_hold) begin
    if (core_hold)      taken <= '0;
    else if (out_valid) taken <= out_entry;
  end

endmodule
