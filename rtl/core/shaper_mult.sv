// ===========================================================================
// shaper_mult.sv : serial 16 x 16 multiply-add, four bits a cycle
// ===========================================================================

module shaper_mult (
  input  logic        clk,
  input  logic        start,
  input  logic [15:0] multiplier,
  input  logic [15:0] multiplicand,
  input  logic [15:0] addend,
  output logic [31:0] product
);

  logic [15:0] high;
  logic [15:0] low;
  logic [15:0] single;
  logic [17:0] triple;
  logic [2:0]  steps_left;

  function automatic logic [17:0] pick(input logic [1:0] digit, input logic [15:0] value,
                                       input logic [17:0] value_triple);
    case (digit)
      2'd0:    return 18'd0;
      2'd1:    return {2'b00, value};
      2'd2:    return {1'b0, value, 1'b0};
      default: return value_triple;
    endcase
  endfunction

  // ---- one radix-16 step ---------------------------------------------------
  // The three addends meet in a carry-save stage, so the step holds one
  // carry chain. The addend starts in the high half and enters at weight
  // one, so the result is multiplier x multiplicand + addend.
  logic [19:0] addend_high, addend_low, addend_mid, save_sum, step_sum;
  logic [18:0] save_carry;

  always_comb begin
    addend_high = {4'd0, high};
    addend_low  = {2'd0, pick(low[1:0], single, triple)};
    addend_mid  = {pick(low[3:2], single, triple), 2'b00};
    save_sum    = addend_high ^ addend_low ^ addend_mid;
    save_carry  = (addend_high[18:0] & addend_low[18:0]) |
                  (addend_high[18:0] & addend_mid[18:0]) |
                  (addend_low[18:0] & addend_mid[18:0]);
    step_sum    = save_sum + {save_carry, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      high       <= addend;
      low        <= multiplier;
      single     <= multiplicand;
      triple     <= {2'b00, multiplicand} + {1'b0, multiplicand, 1'b0};
      steps_left <= 3'd4;
    end else if (steps_left != 3'd0) begin
      high       <= step_sum[19:4];
      low        <= {step_sum[3:0], low[15:4]};
      steps_left <= steps_left - 3'd1;
    end
  end

  assign product = {high, low};

endmodule
