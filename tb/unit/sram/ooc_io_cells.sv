// ===========================================================================
// ooc_io_cells.sv : fabric stand-ins for the SRAM I/O cells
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

  logic high, low;

  always_ff @(posedge SCLK) begin
    high <= D0;
    low  <= D1;
  end

  assign Q = high ^ low ^ D1;

endmodule

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
