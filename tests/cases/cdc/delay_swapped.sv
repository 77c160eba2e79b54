// ===========================================================================
// delay_swapped.sv : DELAYF controls wired to the wrong ports
// ===========================================================================

module delay_stepper (
  input  logic clk,
  input  logic rst,
  output logic loadn,
  output logic move,
  output logic direction
);

  logic hold;

  reset_sync u_rst (.clk(clk), .rst_in(rst), .rst_out(hold));

  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      loadn     <= 1'b0;
      move      <= 1'b0;
      direction <= 1'b0;
    end else begin
      loadn     <= 1'b1;
      move      <= !move;
      direction <= !direction;
    end
  end

endmodule

module delay_swapped (
  input  logic clk,
  input  logic rst,
  input  logic rx_pin,
  output logic rx_delayed
);

  logic loadn, move, direction;

  delay_stepper u_stepper (.clk, .rst, .loadn, .move, .direction);

  // MOVE and DIRECTION swapped
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
    .A(rx_pin), .LOADN(loadn), .MOVE(direction), .DIRECTION(move), .Z(rx_delayed), .CFLAG());

endmodule
