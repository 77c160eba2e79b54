// ===========================================================================
// top_extra_port.sv : top level with a port outside the pin plan
// ===========================================================================

module tie_top (
  input  logic        clk_ref,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic [7:0]  phy_rst_n,
  output logic        sram_clk,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        irq_n,
  output logic [7:0]  led,
  output logic        debug
);
endmodule
