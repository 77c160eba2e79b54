// ===========================================================================
// unit_reset.sv : one unit's copy of a synchronous reset, one cycle later
// ===========================================================================

// Each core unit takes the core reset through a register of its own, so the
// reset reaches the unit's LUT and clock-enable inputs from a register placed
// with the unit and not from one register across the device. Every copy
// holds the same value in every cycle. Synthesis merges equal registers, and
// a keep attribute on a signal does not stop it, so flow/synth_core.tcl puts
// keep on the flip-flop of every copy, found by this file's name. The flow
// moves the LSR inputs of all copies onto the core reset's global line
// (flow/unit_resets.py), which is sound because the copies are equal.

module unit_reset (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  always_ff @(posedge clk) rst_out <= rst_in;

endmodule
