// ===========================================================================
// reset_as_status.sv : reset synchronizer output read as a status bit
// ===========================================================================

module reset_as_status (
  input  logic        a_clk,
  input  logic        b_clk,
  input  logic        rst,
  output logic [1:0]  read_data,
  output logic        request
);

  logic       a_rst, b_rst, a_rst_at_b, a_busy, a_busy_at_b, select, start;
  logic [1:0] tick;

  reset_sync u_a_rst (.clk(a_clk), .rst_in(rst), .rst_out(a_rst));
  reset_sync u_b_rst (.clk(b_clk), .rst_in(rst), .rst_out(b_rst));

  // The a_clk reset seen in b_clk and read as a status bit. Its assertion
  // does not wait for a b_clk edge.
  reset_sync u_a_rst_at_b (.clk(b_clk), .rst_in(a_rst), .rst_out(a_rst_at_b));

  always_ff @(posedge a_clk or posedge a_rst) begin
    if (a_rst) a_busy <= 1'b0;
    else       a_busy <= !a_busy;
  end

  sync_bits u_busy_sync (.clk(b_clk), .rst(b_rst), .d(a_busy), .q(a_busy_at_b));

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) tick <= '0;
    else       tick <= tick + 1'b1;
  end

  assign {select, start} = tick;

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) begin
      read_data <= '0;
      request   <= 1'b0;
    end else begin
      read_data <= select ? {1'b0, a_rst_at_b} : {a_busy_at_b, 1'b0};
      if (start && !a_rst_at_b) request <= !request;
    end
  end

endmodule
