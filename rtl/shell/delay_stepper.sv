// ===========================================================================
// delay_stepper.sv : steps DELAYF cells to a register setting
// ===========================================================================

module delay_stepper (
  input  logic       clk,
  input  logic       rst,
  input  logic [6:0] target,
  output logic       loadn,
  output logic       move,
  output logic       direction
);

  logic [6:0] current;

  // ---- step sequence -------------------------------------------------------
  // Each step holds DIRECTION for a whole cycle before MOVE rises and after
  // it falls, because the cell takes the step on the falling edge of MOVE.
  logic [1:0] phase;
  logic       loaded;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      loadn     <= 1'b0;
      loaded    <= 1'b0;
      move      <= 1'b0;
      direction <= 1'b0;
      current   <= '0;
      phase     <= '0;
    end else begin
      loadn  <= 1'b1;
      loaded <= 1'b1;
      case (phase)
        2'd0: begin
          if (loaded && target != current) begin
            direction <= (target < current);
            phase     <= 2'd1;
          end
        end
        2'd1: begin
          move  <= 1'b1;
          phase <= 2'd2;
        end
        2'd2: begin
          move    <= 1'b0;
          current <= direction ? current - 1'b1 : current + 1'b1;
          phase   <= 2'd3;
        end
        default: phase <= 2'd0;
      endcase
    end
  end

endmodule
