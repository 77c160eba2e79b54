// ===========================================================================
// tie_top.sv : device top level, shell and core
// ===========================================================================

module tie_top #(
  parameter int VARIANT = 0
) (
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
  output logic [7:0]  led
);

  // ---- shell and core boundary -------------------------------------------------
  logic             core_clk, core_rst;
  logic [7:0][17:0] rx_entry, tx_entry;
  logic [7:0]       rx_valid, rx_ready, tx_valid, tx_ready;
  logic [7:0][66:0] lk_req;
  logic [7:0]       lk_req_valid, lk_req_ready;
  logic [7:0][59:0] lk_rsp;
  logic [7:0]       lk_rsp_valid;
  logic [7:0]       port_down, cfg_uplink, cfg_enable;
  logic [7:0][15:0] cfg_quantum;
  logic [47:0]      cfg_local_mac, cfg_peer_mac;
  logic             creg_valid, creg_write, creg_done;
  logic [31:0]      creg_addr, creg_wdata;
  logic [35:0]      creg_rdata;
  logic             cutoff_event;
  logic [15:0]      core_info;

  tie_shell u_shell (
    .clk_ref(clk_ref),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
    .sram_clk_out(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n(sram_oe_n),
    .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
    .irq_n(irq_n), .led(led),
    .core_clk(core_clk), .core_rst(core_rst),
    .rx_entry(rx_entry), .rx_valid(rx_valid), .rx_ready(rx_ready),
    .tx_entry(tx_entry), .tx_valid(tx_valid), .tx_ready(tx_ready),
    .lk_req(lk_req), .lk_req_valid(lk_req_valid), .lk_req_ready(lk_req_ready),
    .lk_rsp(lk_rsp), .lk_rsp_valid(lk_rsp_valid),
    .port_down(port_down), .cfg_uplink(cfg_uplink), .cfg_enable(cfg_enable),
    .cfg_quantum(cfg_quantum), .cfg_local_mac(cfg_local_mac),
    .cfg_peer_mac(cfg_peer_mac),
    .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr),
    .creg_wdata(creg_wdata), .creg_done(creg_done), .creg_rdata(creg_rdata),
    .cutoff_event(cutoff_event), .core_info(core_info));

  tie_core #(.VARIANT(VARIANT)) u_core (
    .core_clk(core_clk), .core_rst(core_rst),
    .rx_entry(rx_entry), .rx_valid(rx_valid), .rx_ready(rx_ready),
    .tx_entry(tx_entry), .tx_valid(tx_valid), .tx_ready(tx_ready),
    .lk_req(lk_req), .lk_req_valid(lk_req_valid), .lk_req_ready(lk_req_ready),
    .lk_rsp(lk_rsp), .lk_rsp_valid(lk_rsp_valid),
    .port_down(port_down), .cfg_uplink(cfg_uplink), .cfg_enable(cfg_enable),
    .cfg_quantum(cfg_quantum), .cfg_local_mac(cfg_local_mac),
    .cfg_peer_mac(cfg_peer_mac),
    .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr),
    .creg_wdata(creg_wdata), .creg_done(creg_done), .creg_rdata(creg_rdata),
    .cutoff_event(cutoff_event), .core_info(core_info));

endmodule
