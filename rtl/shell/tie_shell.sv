// ===========================================================================
// tie_shell.sv : pins, MACs, SRAM controller, registers and clocks
// ===========================================================================

module tie_shell #(
  parameter int SRAM_RD_PHASE = 29
) (
  // ---- pins ------------------------------------------------------------------
  input  logic              clk_ref,
  input  logic [7:0]        rgmii_rxc,
  input  logic [7:0]        rgmii_rx_ctl,
  input  logic [31:0]       rgmii_rxd,
  output logic [7:0]        rgmii_txc,
  output logic [7:0]        rgmii_tx_ctl,
  output logic [31:0]       rgmii_txd,
  output logic              mdc,
  inout  wire               mdio,
  output logic [7:0]        phy_rst_n,
  output logic              sram_clk_out,
  output logic [18:0]       sram_a,
  inout  wire  [35:0]       sram_dq,
  output logic              sram_ce_n,
  output logic              sram_we_n,
  output logic              sram_adv_ld_n,
  output logic              sram_oe_n,
  input  logic              qspi_sclk,
  input  logic              qspi_cs_n,
  inout  wire  [3:0]        qspi_io,
  output logic              irq_n,
  output logic [7:0]        led,

  // ---- core boundary ---------------------------------------------------------
  output logic              core_clk,
  output logic              core_rst,
  output logic [7:0][17:0]  rx_entry,
  output logic [7:0]        rx_valid,
  input  logic [7:0]        rx_ready,
  input  logic [7:0][17:0]  tx_entry,
  input  logic [7:0]        tx_valid,
  output logic [7:0]        tx_ready,
  input  logic [7:0][66:0]  lk_req,
  input  logic [7:0]        lk_req_valid,
  output logic [7:0]        lk_req_ready,
  output logic [7:0][59:0]  lk_rsp,
  output logic [7:0]        lk_rsp_valid,
  output logic [7:0]        port_down,
  output logic [7:0]        cfg_uplink,
  output logic [7:0]        cfg_enable,
  output logic [7:0][15:0]  cfg_quantum,
  output logic [47:0]       cfg_local_mac,
  output logic [47:0]       cfg_peer_mac,
  output logic              creg_valid,
  output logic              creg_write,
  output logic [31:0]       creg_addr,
  output logic [31:0]       creg_wdata,
  input  logic              creg_done,
  input  logic [35:0]       creg_rdata,
  input  logic              cutoff_event,
  input  logic [15:0]       core_info
);

  // ---- clocks and resets -------------------------------------------------------
  logic        tx_clk, host_clk, sram_clk, sram_rd_clk;
  logic        host_rst, tx_rst, sram_rst, host_rst_at_core;
  logic [7:0]  rx_rst, rx_hold, lost_event;
  logic [10:0] soft_reset;
  logic        quiesce_req, quiesce_ack;
  logic        sys_locked, sram_locked, tx_in_reset, core_in_reset;

  clock_reset #(.SRAM_RD_PHASE(SRAM_RD_PHASE)) u_clock_reset (
    .clk_ref(clk_ref),
    .tx_clk(tx_clk), .core_clk(core_clk), .host_clk(host_clk),
    .sram_clk(sram_clk), .sram_rd_clk(sram_rd_clk),
    .soft_reset(soft_reset), .rx_hold(rx_hold),
    .quiesce_req(quiesce_req), .quiesce_ack(quiesce_ack),
    .host_rst(host_rst), .rx_rst(rx_rst), .tx_rst(tx_rst), .core_rst(core_rst),
    .sram_rst(sram_rst), .host_rst_at_core(host_rst_at_core),
    .sys_locked(sys_locked), .sram_locked(sram_locked),
    .tx_in_reset(tx_in_reset), .core_in_reset(core_in_reset));

  // ---- register access -------------------------------------------------------
  logic [3:0]  qspi_out;
  logic        qspi_oe;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        bus_write, bus_read;

  assign qspi_io = qspi_oe ? qspi_out : 4'bzzzz;

  qspi_slave u_qspi (
    .host_clk(host_clk), .host_rst(host_rst),
    .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io),
    .qspi_io_out(qspi_out), .qspi_io_oe(qspi_oe),
    .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_write(bus_write),
    .bus_read(bus_read), .bus_rdata(bus_rdata));

  // ---- register file -----------------------------------------------------------
  logic [15:0]       core_info_host;
  logic [7:0]        port_up, port_uplink, port_enable;
  logic [7:0][6:0]   port_rx_delay;
  logic [7:0][15:0]  port_quantum;
  logic [47:0]       local_mac, peer_mac;
  logic              config_written, cutoff_seen, irq;
  logic [7:0]        phy_reset;
  logic              cmd_start, cmd_busy, cmd_done;
  logic [2:0]        cmd_op;
  logic [6:0]        cmd_tenant;
  logic [16:0]       cmd_bucket;
  logic [3:0]        cmd_slot;
  logic [127:0]      cmd_data;
  logic              sram_rst_at_host, lookups_ready;
  logic              core_start, core_write, core_busy, core_error;
  logic [31:0]       core_addr, core_wdata;
  logic [35:0]       core_rdata;
  logic [7:0]        cnt_start, cnt_done, cnt_error;
  logic [2:0]        cnt_sel;
  logic [7:0][31:0]  cnt_data;
  logic              mdio_start, mdio_busy, mdio_out, mdio_oe;
  logic [1:0]        mdio_request;
  logic [4:0]        mdio_phy, mdio_register;
  logic [15:0]       mdio_wdata, mdio_rdata;

  // The core drives core_info from constants, so two stages are enough.
  sync_bits #(.WIDTH(16)) u_core_info_sync (
    .clk(host_clk), .rst(host_rst), .d(core_info), .q(core_info_host));

  reg_file u_reg_file (
    .host_clk(host_clk), .host_rst(host_rst),
    .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_write(bus_write),
    .bus_read(bus_read), .bus_rdata(bus_rdata),
    .core_info(core_info_host), .soft_reset(soft_reset), .port_up(port_up),
    .sys_locked(sys_locked), .sram_locked(sram_locked),
    .tx_in_reset(tx_in_reset), .core_in_reset(core_in_reset),
    .sram_in_reset(sram_rst_at_host), .lookups_ready(lookups_ready),
    .port_lost(lost_event), .cutoff_seen(cutoff_seen), .irq(irq),
    .port_uplink(port_uplink), .port_enable(port_enable),
    .port_rx_delay(port_rx_delay), .port_quantum(port_quantum),
    .local_mac(local_mac), .peer_mac(peer_mac), .config_written(config_written),
    .phy_reset(phy_reset),
    .cmd_start(cmd_start), .cmd_op(cmd_op), .cmd_tenant(cmd_tenant),
    .cmd_bucket(cmd_bucket), .cmd_slot(cmd_slot), .cmd_data(cmd_data),
    .cmd_busy(cmd_busy), .cmd_done(cmd_done),
    .core_start(core_start), .core_write(core_write), .core_addr(core_addr),
    .core_wdata(core_wdata), .core_busy(core_busy), .core_error(core_error),
    .core_rdata(core_rdata),
    .cnt_start(cnt_start), .cnt_sel(cnt_sel), .cnt_done(cnt_done),
    .cnt_error(cnt_error), .cnt_data(cnt_data),
    .mdio_start(mdio_start), .mdio_request(mdio_request), .mdio_phy(mdio_phy),
    .mdio_register(mdio_register), .mdio_wdata(mdio_wdata),
    .mdio_busy(mdio_busy), .mdio_rdata(mdio_rdata));

  // ---- host pins ---------------------------------------------------------------
  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      port_up   <= '0;
      led       <= '0;
      phy_rst_n <= '0;
      irq_n     <= 1'b1;
    end else begin
      port_up   <= port_enable & ~(soft_reset[7:0] | rx_hold);
      led       <= port_up;
      phy_rst_n <= ~phy_reset;
      irq_n     <= !irq;
    end
  end

  // ---- MDIO --------------------------------------------------------------------
  assign mdio = mdio_oe ? mdio_out : 1'bz;

  mdio_master u_mdio (
    .host_clk(host_clk), .host_rst(host_rst), .start(mdio_start),
    .request(mdio_request), .phy_address(mdio_phy), .reg_address(mdio_register),
    .write_data(mdio_wdata), .busy(mdio_busy), .read_data(mdio_rdata),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio));

  // ---- core register bridge ----------------------------------------------------
  core_bridge u_core_bridge (
    .host_clk(host_clk), .host_rst(host_rst), .start(core_start), .write(core_write),
    .address(core_addr), .write_data(core_wdata), .core_in_reset(core_in_reset),
    .busy(core_busy), .error(core_error), .read_data(core_rdata),
    .core_clk(core_clk), .host_rst_at_core(host_rst_at_core), .core_rst(core_rst),
    .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr),
    .creg_wdata(creg_wdata), .creg_done(creg_done), .creg_rdata(creg_rdata));

  // ---- configuration copies and events -----------------------------------------
  core_sync u_core_sync (
    .host_clk(host_clk), .host_rst(host_rst), .config_written(config_written),
    .core_in_reset(core_in_reset), .port_uplink(port_uplink),
    .port_enable(port_enable), .port_quantum(port_quantum),
    .local_mac(local_mac), .peer_mac(peer_mac), .rx_rst(rx_rst),
    .cutoff_seen(cutoff_seen),
    .core_clk(core_clk), .host_rst_at_core(host_rst_at_core),
    .cfg_uplink(cfg_uplink), .cfg_enable(cfg_enable), .cfg_quantum(cfg_quantum),
    .cfg_local_mac(cfg_local_mac), .cfg_peer_mac(cfg_peer_mac),
    .port_down(port_down), .cutoff_event(cutoff_event));

  // ---- MACs and receive clock supervisor ---------------------------------------
  logic [7:0] rx_alive;

  lost_clock #(.PORTS(8)) u_lost_clock (
    .host_clk(host_clk), .host_rst(host_rst), .rx_alive(rx_alive),
    .rx_hold(rx_hold), .lost_event(lost_event));

  for (genvar n = 0; n < 8; n++) begin : g_mac
    /* verilator lint_off PINCONNECTEMPTY */
    rgmii_mac u_mac (
      .rgmii_rxc(rgmii_rxc[n]), .rgmii_rx_ctl(rgmii_rx_ctl[n]),
      .rgmii_rxd(rgmii_rxd[4*n +: 4]), .rgmii_txc(rgmii_txc[n]),
      .rgmii_tx_ctl(rgmii_tx_ctl[n]), .rgmii_txd(rgmii_txd[4*n +: 4]),
      .rx_clk_out(),
      .rx_rst(rx_rst[n]), .tx_clk(tx_clk), .tx_rst(tx_rst),
      .core_clk(core_clk), .core_rst(core_rst),
      .host_clk(host_clk), .host_rst(host_rst),
      .rx_delay(port_rx_delay[n]), .enable(port_enable[n]),
      .rx_entry(rx_entry[n]), .rx_valid(rx_valid[n]), .rx_ready(rx_ready[n]),
      .tx_entry(tx_entry[n]), .tx_valid(tx_valid[n]), .tx_ready(tx_ready[n]),
      .rx_alive(rx_alive[n]),
      .cnt_sel(cnt_sel), .cnt_start(cnt_start[n]), .cnt_busy(),
      .cnt_done(cnt_done[n]), .cnt_error(cnt_error[n]), .cnt_data(cnt_data[n]),
      .lost_event(lost_event[n]));
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // ---- SRAM controller -----------------------------------------------------------
  sram_ctrl u_sram_ctrl (
    .sram_clk(sram_clk), .sram_rd_clk(sram_rd_clk), .sram_rst(sram_rst),
    .host_clk(host_clk), .host_rst(host_rst),
    .core_clk(core_clk), .core_rst(core_rst),
    .cmd_start(cmd_start), .cmd_op(cmd_op), .cmd_tenant(cmd_tenant),
    .cmd_bucket(cmd_bucket), .cmd_slot(cmd_slot), .cmd_data(cmd_data),
    .cmd_busy(cmd_busy), .cmd_done(cmd_done),
    .sram_rst_at_host(sram_rst_at_host),
    .quiesce_req(quiesce_req), .quiesce_ack(quiesce_ack),
    .lookups_ready(lookups_ready),
    .lk_req(lk_req), .lk_req_valid(lk_req_valid), .lk_req_ready(lk_req_ready),
    .lk_rsp(lk_rsp), .lk_rsp_valid(lk_rsp_valid),
    .sram_clk_out(sram_clk_out), .sram_a(sram_a), .sram_dq(sram_dq),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n),
    .sram_adv_ld_n(sram_adv_ld_n), .sram_oe_n(sram_oe_n));

endmodule
