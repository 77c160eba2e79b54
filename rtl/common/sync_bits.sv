// ===========================================================================
// sync_bits.sv : two-stage synchronizer for independent bits
// ===========================================================================

module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage <= RESET_VALUE;
      q     <= RESET_VALUE;
    end else begin
      stage <= d;
      q     <= stage;
    end
  end

endmodule
