// ===========================================================================
// sram_arbiter.sv : round robin over the lookup ports
// ===========================================================================

module sram_arbiter #(
  parameter int PORTS = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [PORTS-1:0]         request,
  input  logic                     enable,
  output logic                     grant_valid,
  output logic [$clog2(PORTS)-1:0] grant_port
);

  localparam int INDEX_W = $clog2(PORTS);

  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] upper;

  // ---- ports after the last grant first, then the rest --------------------
  assign upper = request & after_last;

  always_comb begin
    grant_port = '0;
    for (int n = PORTS - 1; n >= 0; n--) begin
      if (request[n]) grant_port = INDEX_W'(n);
    end
    for (int n = PORTS - 1; n >= 0; n--) begin
      if (upper[n]) grant_port = INDEX_W'(n);
    end
  end

  assign grant_valid = enable && (request != '0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) after_last <= '1;
    else if (grant_valid) begin
      for (int n = 0; n < PORTS; n++) after_last[n] <= (n > int'(grant_port));
    end
  end

endmodule
