// ===========================================================================
// tie_shell.sv : shell that registers its inputs from the core
// ===========================================================================

module tie_shell (
  input  logic       clk,
  input  logic [3:0] data_in,
  output logic [3:0] data_out,
  output logic [3:0] to_core,
  input  logic [3:0] from_core
);

  always_ff @(posedge clk) begin
    to_core  <= data_in;
    data_out <= from_core;
  end

endmodule
