// ===========================================================================
// dual_clock_ram.sv : RAM written and read in two clocks outside a FIFO
// ===========================================================================

module dual_clock_ram (
  input  logic       a_clk,
  input  logic       b_clk,
  output logic [7:0] read_data
);

  logic [7:0] mem [16];
  logic [3:0] write_address, read_address;

  always_ff @(posedge a_clk) begin
    write_address <= write_address + 1'b1;
    mem[write_address] <= {write_address, write_address};
  end

  always_ff @(posedge b_clk) begin
    read_address <= read_address + 1'b1;
    read_data    <= mem[read_address];
  end

endmodule
