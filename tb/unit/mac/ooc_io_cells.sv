// ===========================================================================
// ooc_io_cells.sv : fabric stand-ins for I/O cells in timing runs
// ===========================================================================

// Out of context there are no pads, and nextpnr refuses I/O cells that are
// not tied to one. These stand-ins keep the registers and their loads.
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise, fall;

  always_ff @(posedge SCLK) begin
    rise <= D;
    Q0   <= rise;
    Q1   <= fall;
  end

  always_ff @(negedge SCLK) fall <= D;

endmodule

module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  always_ff @(posedge SCLK) Q <= D0 ^ D1;

endmodule

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  assign Z     = A ^ (LOADN & MOVE & DIRECTION);
  assign CFLAG = 1'b0;

endmodule
