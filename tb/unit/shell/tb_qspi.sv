// ===========================================================================
// tb_qspi.sv : QSPI slave and register file through the host model
// ===========================================================================

`timescale 1ns / 1ps

module tb_qspi;

  // ---- clocks and reset --------------------------------------------------------
  logic host_clk = 1'b0;
  logic host_rst = 1'b1;

  always #10ns host_clk = !host_clk;

  // ---- design --------------------------------------------------------------------
  logic        sclk, cs_n, io_oe;
  wire  [3:0]  io;
  logic [3:0]  io_out;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        bus_write, bus_read;

  assign io = io_oe ? io_out : 4'bzzzz;

  qspi_host u_host (.sclk(sclk), .cs_n(cs_n), .io(io));

  qspi_slave u_slave (
    .host_clk(host_clk), .host_rst(host_rst),
    .qspi_sclk(sclk), .qspi_cs_n(cs_n), .qspi_io_in(io),
    .qspi_io_out(io_out), .qspi_io_oe(io_oe),
    .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_write(bus_write),
    .bus_read(bus_read), .bus_rdata(bus_rdata));

  reg_file u_regs (
    .host_clk(host_clk), .host_rst(host_rst),
    .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_write(bus_write),
    .bus_read(bus_read), .bus_rdata(bus_rdata),
    .core_info(16'h4001), .soft_reset(), .port_up(8'h5A), .sys_locked(1'b1),
    .sram_locked(1'b1), .tx_in_reset(1'b0), .core_in_reset(1'b0),
    .sram_in_reset(1'b0), .lookups_ready(1'b1), .port_lost(8'h00),
    .cutoff_seen(1'b0), .irq(),
    .port_uplink(), .port_enable(), .port_rx_delay(), .port_quantum(),
    .local_mac(), .peer_mac(), .config_written(), .phy_reset(),
    .cmd_start(), .cmd_op(), .cmd_tenant(), .cmd_bucket(), .cmd_slot(),
    .cmd_data(), .cmd_busy(1'b0), .cmd_done(1'b0),
    .core_start(), .core_write(), .core_addr(), .core_wdata(),
    .core_busy(1'b0), .core_error(1'b0), .core_rdata(36'h0),
    .cnt_start(), .cnt_sel(), .cnt_done(8'h00), .cnt_error(8'h00),
    .cnt_data('0),
    .mdio_start(), .mdio_request(), .mdio_phy(), .mdio_register(),
    .mdio_wdata(), .mdio_busy(1'b0), .mdio_rdata(16'h0));

  // ---- checking ------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", name, $realtime);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected,
                             input string name);
    if (seen === expected) passed++;
    else begin
      failed++;
      $display("FAIL %s: read 0x%08h, expected 0x%08h", name, seen, expected);
    end
  endtask

  // ---- register sweep ------------------------------------------------------------
  // Writes and reads back the plain RW registers at the current SCLK rate,
  // with a fresh phase against host_clk for every transfer.
  logic [15:0] sweep_address [9] = '{16'h0008, 16'h0009, 16'h000A, 16'h000B,
                                     16'h0010, 16'h0017, 16'h0021, 16'h0023,
                                     16'h0041};
  logic [31:0] sweep_mask [9]    = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF,
                                     32'hFFFF_FFFF, 32'hFFFF_01FF, 32'hFFFF_01FF,
                                     32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

  task automatic sweep(input string label);
    logic [31:0] value, seen;
    logic [31:0] written [9];
    for (int i = 0; i < 9; i++) begin
      value = $urandom;
      written[i] = value & sweep_mask[i];
      u_host.start_skew = 1.0ns * ($urandom % 20000) / 1000.0;
      u_host.reg_write(sweep_address[i], value);
    end
    for (int i = 0; i < 9; i++) begin
      u_host.start_skew = 1.0ns * ($urandom % 20000) / 1000.0;
      u_host.reg_read(sweep_address[i], seen);
      check_value(seen, written[i], $sformatf("%s readback 0x%04h", label, sweep_address[i]));
    end
  endtask

  // ---- sequence ------------------------------------------------------------------
  logic [31:0] seen;

  initial begin
    repeat (5) @(posedge host_clk);
    host_rst = 1'b0;
    repeat (5) @(posedge host_clk);

    // identity and reset values
    u_host.reg_read(16'h0000, seen);
    check_value(seen, 32'h5449_4531, "ID");
    u_host.reg_read(16'h0001, seen);
    check_value(seen, 32'h0000_4001, "BUILD");
    u_host.reg_read(16'h0006, seen);
    check_value(seen, 32'h0000_00FF, "PHY_RESET reset value");
    u_host.reg_read(16'h0013, seen);
    check_value(seen, 32'h0600_0002, "PORT_CONFIG reset value");
    u_host.reg_read(16'h0003, seen);
    check_value(seen, 32'h0000_235A, "STATUS");

    // the fastest rate and two slower ones
    u_host.half_period = 40.0ns;
    sweep("12.5 MHz");
    u_host.half_period = 100.0ns;
    sweep("5 MHz");
    u_host.half_period = 500.0ns;
    sweep("1 MHz");
    u_host.half_period = 40.0ns;
    check(u_host.setup_errors == 0, "read data settled before every edge up to 12.5 MHz");

    // back to back, alternating write and read of one register
    for (int i = 0; i < 16; i++) begin
      logic [31:0] value;
      value = $urandom;
      u_host.start_skew = 0.0ns;
      u_host.reg_write(16'h0022, value);
      u_host.reg_read(16'h0022, seen);
      check_value(seen, value, "back-to-back TBL_DATA1");
    end

    // an unknown opcode and a write cut short leave the register alone
    u_host.reg_write(16'h0009, 32'h1234_5678);
    u_host.write_nibbles(8'h03, 16'h0009, 32'hDEAD_BEEF, 14);
    u_host.reg_read(16'h0009, seen);
    check_value(seen, 32'h1234_5678, "unknown opcode ignored");
    u_host.write_nibbles(8'h02, 16'h0009, 32'hDEAD_BEEF, 13);
    u_host.reg_read(16'h0009, seen);
    check_value(seen, 32'h1234_5678, "write cut short by CS_N ignored");

    // above the limit the model must see the read data move too late
    u_host.half_period = 30.0ns;
    for (int i = 0; i < 20; i++) begin
      u_host.start_skew = 1.0ns * i;
      u_host.reg_read(16'h0000, seen);
    end
    check(u_host.setup_errors != 0, "setup check trips at 16.7 MHz");

    $display("tb_qspi: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_qspi failed");
    $finish;
  end

endmodule
