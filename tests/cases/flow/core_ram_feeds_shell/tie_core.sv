// ===========================================================================
// tie_core.sv : core whose output to the shell is a distributed RAM read
// ===========================================================================

module tie_core #(
  parameter int VARIANT = 0
) (
  input  logic       core_clk,
  input  logic [3:0] to_core,
  output logic [3:0] from_core
);

  logic [3:0] memory [16];
  logic [3:0] write_pointer, read_pointer;

  always_ff @(posedge core_clk) begin
    memory[write_pointer] <= to_core ^ 4'(VARIANT);
    write_pointer         <= write_pointer + 4'd1;
    read_pointer          <= write_pointer - 4'd3;
  end

  // output straight from the RAM's read port
  assign from_core = memory[read_pointer];

endmodule
