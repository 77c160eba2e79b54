// ===========================================================================
// edge_hold_memory.sv : RAM written until an edge copy of the hold asserts
// ===========================================================================

module edge_hold_memory (
  input  logic       clk,
  input  logic       port_rst,
  input  logic       core_rst,
  input  logic [2:0] read_address,
  output logic [7:0] read_data
);

  logic       hold, core_hold, hold_q;
  logic [2:0] write_address;
  logic [7:0] data;
  logic [7:0] mem [8];

  reset_sync u_hold (.clk(clk), .rst_in(port_rst | core_rst), .rst_out(hold));
  reset_sync u_core (.clk(clk), .rst_in(core_rst), .rst_out(core_hold));

  always_ff @(posedge clk or posedge core_hold) begin
    if (core_hold) data <= '0;
    else           data <= data + 1'b1;
  end

  // write address cleared at once
  always_ff @(posedge clk or posedge hold) begin
    if (hold) write_address <= '0;
    else      write_address <= write_address + 1'b1;
  end

  always_ff @(posedge clk) hold_q <= hold;

  // writes stop on the edge after the hold
  always_ff @(posedge clk) begin
    if (!hold_q) mem[write_address] <= data;
  end

  assign read_data = mem[read_address];

endmodule
