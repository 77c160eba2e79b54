// ===========================================================================
// ooc_regbus.sv : QSPI slave and register file for timing alone
// ===========================================================================

module ooc_regbus (
  input  logic              host_clk,
  input  logic              host_rst,
  input  logic              qspi_sclk,
  input  logic              qspi_cs_n,
  input  logic [3:0]        qspi_io_in,
  output logic [3:0]        qspi_io_out,
  output logic              qspi_io_oe,
  input  logic [15:0]       core_info,
  output logic [10:0]       soft_reset,
  input  logic [7:0]        port_up,
  input  logic [5:0]        status,
  input  logic [7:0]        port_lost,
  input  logic              cutoff_seen,
  output logic              irq,
  output logic [7:0]        port_uplink,
  output logic [7:0]        port_enable,
  output logic [7:0][6:0]   port_rx_delay,
  output logic [7:0][15:0]  port_quantum,
  output logic [47:0]       local_mac,
  output logic [47:0]       peer_mac,
  output logic              config_written,
  output logic [7:0]        phy_reset,
  output logic              cmd_start,
  output logic [2:0]        cmd_op,
  output logic [6:0]        cmd_tenant,
  output logic [16:0]       cmd_bucket,
  output logic [3:0]        cmd_slot,
  output logic [127:0]      cmd_data,
  input  logic              cmd_busy,
  input  logic              cmd_done,
  output logic              core_start,
  output logic              core_write,
  output logic [31:0]       core_addr,
  output logic [31:0]       core_wdata,
  input  logic              core_busy,
  input  logic              core_error,
  input  logic [35:0]       core_rdata,
  output logic [7:0]        cnt_start,
  output logic [2:0]        cnt_sel,
  input  logic [7:0]        cnt_done,
  input  logic [7:0]        cnt_error,
  input  logic [7:0][31:0]  cnt_data,
  output logic              mdio_start,
  output logic [1:0]        mdio_request,
  output logic [4:0]        mdio_phy,
  output logic [4:0]        mdio_register,
  output logic [15:0]       mdio_wdata,
  input  logic              mdio_busy,
  input  logic [15:0]       mdio_rdata
);

  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        bus_write, bus_read;

  qspi_slave u_qspi (
    .host_clk(host_clk), .host_rst(host_rst),
    .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io_in),
    .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
    .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_write(bus_write),
    .bus_read(bus_read), .bus_rdata(bus_rdata));

  reg_file u_reg_file (
    .host_clk(host_clk), .host_rst(host_rst),
    .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_write(bus_write),
    .bus_read(bus_read), .bus_rdata(bus_rdata),
    .core_info(core_info), .soft_reset(soft_reset), .port_up(port_up),
    .sys_locked(status[0]), .sram_locked(status[1]), .tx_in_reset(status[2]),
    .core_in_reset(status[3]), .sram_in_reset(status[4]), .lookups_ready(status[5]),
    .port_lost(port_lost), .cutoff_seen(cutoff_seen), .irq(irq),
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

endmodule
