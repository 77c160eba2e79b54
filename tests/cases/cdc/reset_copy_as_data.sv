// ===========================================================================
// reset_copy_as_data.sv : stretched reset read as data
// ===========================================================================

module reset_copy_as_data (
  input  logic b_clk,
  input  logic rst,
  output logic started
);

  logic b_rst, stretch, start;

  reset_sync u_b_rst (.clk(b_clk), .rst_in(rst), .rst_out(b_rst));

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) stretch <= 1'b1;
    else       stretch <= 1'b0;
  end

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) start <= 1'b0;
    else       start <= !start;
  end

  // started holds its value while stretch is high, so it is not a reset
  always_ff @(posedge b_clk) begin
    if (start && !stretch) started <= !started;
  end

endmodule
