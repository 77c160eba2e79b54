// ===========================================================================
// sync_fanout.sv : first synchronizer stage read by logic
// ===========================================================================

module sync_bits (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q,
  output logic early
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

  assign early = stage & q;

endmodule

module sync_fanout (
  input  logic a_clk,
  input  logic b_clk,
  output logic q,
  output logic early
);

  logic a_reg;

  always_ff @(posedge a_clk) a_reg <= !a_reg;

  sync_bits u_sync (.clk(b_clk), .rst(1'b0), .d(a_reg), .q(q), .early(early));

endmodule
