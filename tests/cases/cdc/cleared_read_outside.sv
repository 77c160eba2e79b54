// ===========================================================================
// cleared_read_outside.sv : output cleared by another reset, read unheld
// ===========================================================================

module cleared_read_outside (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        core_rst,
  output logic [7:0]  taken
);

  logic hold, core_hold;
  logic out_valid;
  logic [7:0] out_entry, data;

  reset_sync u_hold (.clk(clk), .rst_in(port_rst | core_rst), .rst_out(hold));
  reset_sync u_core (.clk(clk), .rst_in(core_rst), .rst_out(core_hold));

  always_ff @(posedge clk or posedge core_hold) begin
    if (core_hold) data <= '0;
    else           data <= data + 1'b1;
  end

  // cleared between edges by the port reset
  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      out_valid <= 1'b0;
      out_entry <= '0;
    end else begin
      out_valid <= data[0];
      out_entry <= data;
    end
  end

  // the reader is held by the core reset only
  always_ff @(posedge clk or posedge core_hold) begin
    if (core_hold)      taken <= '0;
    else if (out_valid) taken <= out_entry;
  end

endmodule
