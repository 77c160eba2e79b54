// ===========================================================================
// reset_uses.sv : reset synchronizer outputs used only as resets
// ===========================================================================

module reset_uses (
  input  logic       a_clk,
  input  logic       b_clk,
  input  logic       rst,
  output logic [3:0] count,
  output logic       ready,
  output logic       held,
  output logic       a_down
);

  logic a_rst, b_rst, a_rst_at_b, stretch, a_down_raw, start;

  reset_sync u_a_rst (.clk(a_clk), .rst_in(rst), .rst_out(a_rst));
  reset_sync u_b_rst (.clk(b_clk), .rst_in(rst), .rst_out(b_rst));
  reset_sync u_a_rst_at_b (.clk(b_clk), .rst_in(a_rst), .rst_out(a_rst_at_b));

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) start <= 1'b0;
    else       start <= !start;
  end

  // synchronous reset
  always_ff @(posedge b_clk) begin
    if (a_rst_at_b) count <= '0;
    else            count <= count + 1'b1;
  end

  // a qualifier that is low whenever the reset is asserted
  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) ready <= 1'b0;
    else       ready <= start && !a_rst_at_b;
  end

  // a copy set with the reset and released one cycle later, used as a reset
  always_ff @(posedge b_clk or posedge a_rst_at_b) begin
    if (a_rst_at_b) stretch <= 1'b1;
    else            stretch <= 1'b0;
  end

  always_ff @(posedge b_clk or posedge stretch) begin
    if (stretch) held <= 1'b0;
    else         held <= start;
  end

  // the reset state as a status bit, through a synchronizer
  sync_bits #(.RESET_VALUE(1'b1)) u_down_sync (
    .clk(b_clk), .rst(b_rst), .d(a_rst_at_b), .q(a_down_raw));

  always_ff @(posedge b_clk) a_down <= a_down_raw;

endmodule
