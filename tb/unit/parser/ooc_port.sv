// ===========================================================================
// ooc_port.sv : one port's guard, parser and access check together
// ===========================================================================

module ooc_port
  import tie_pkg::*;
  import parser_pkg::*;
#(
  parameter int VARIANT = VARIANT_TAG
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [17:0] rx_entry,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic        port_down,
  input  logic        uplink,
  input  logic [7:0]  cfg_uplink,
  input  logic [7:0]  cfg_enable,
  output lk_req_t     lk_req,
  output logic        lk_req_valid,
  input  logic        lk_req_ready,
  input  lk_rsp_t     lk_rsp,
  input  logic        lk_rsp_valid,
  output verdict_t    verdict,
  output logic        verdict_valid,
  input  logic        verdict_ready
);

  logic [17:0] entry;
  logic        valid, hdr_valid;
  hdr_t        hdr;

  rx_guard u_guard (
    .clk, .rst, .rx_entry, .rx_valid, .rx_ready, .port_down, .entry, .valid
  );

  parser #(.VARIANT(VARIANT)) u_parser (
    .clk, .rst, .entry, .valid, .uplink, .port_enable(cfg_enable), .port_uplink(cfg_uplink),
    .hdr, .hdr_valid
  );

  access_check #(.VARIANT(VARIANT), .PORT(3)) u_access (
    .clk, .rst, .hdr, .hdr_valid, .lk_req, .lk_req_valid,
    .lk_req_ready, .lk_rsp, .lk_rsp_valid, .verdict, .verdict_valid, .verdict_ready
  );

endmodule
