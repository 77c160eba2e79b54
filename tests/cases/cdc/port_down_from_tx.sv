// ===========================================================================
// port_down_from_tx.sv : transmit request wired into the port-down level
// ===========================================================================

module clock_reset (
  input  logic clk_host,
  input  logic host_rst,
  output logic rx_request,
  output logic tx_request
);

  logic host_hold;

  reset_sync u_host_rst (.clk(clk_host), .rst_in(host_rst), .rst_out(host_hold));

  always_ff @(posedge clk_host or posedge host_hold) begin
    if (host_hold) begin
      rx_request <= 1'b0;
      tx_request <= 1'b0;
    end else begin
      rx_request <= !rx_request;
      tx_request <= rx_request;
    end
  end

endmodule

module core_sync (
  input  logic clk_core,
  input  logic core_rst,
  input  logic rx_rst,
  output logic port_down
);

  logic core_hold;

  reset_sync u_core_rst (.clk(clk_core), .rst_in(core_rst), .rst_out(core_hold));

  sync_bits #(.RESET_VALUE(1'b1)) u_port_down_sync (
    .clk(clk_core), .rst(core_hold), .d(rx_rst), .q(port_down));

endmodule

module port_down_from_tx (
  input  logic clk_host,
  input  logic clk_core,
  input  logic host_rst,
  input  logic core_rst,
  output logic port_down
);

  logic rx_request, tx_request;

  clock_reset u_clock_reset (.clk_host, .host_rst, .rx_request, .tx_request);

  // the transmit request joins the receive reset by mistake
  core_sync u_core_sync (.clk_core, .core_rst, .rx_rst(rx_request | tx_request), .port_down);

endmodule
