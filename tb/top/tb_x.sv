// ===========================================================================
// tb_x.sv : four-state run for unknown control outputs
// ===========================================================================

`timescale 1ns / 1fs

module tb_x #(
  parameter int VARIANT = 0
);

  // ---- pins ----------------------------------------------------------------
  logic        clk_ref;
  logic [7:0]  rgmii_rxc, rgmii_rx_ctl;
  logic [31:0] rgmii_rxd;
  wire  [7:0]  rgmii_txc, rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire         mdc;
  tri1         mdio;
  wire  [7:0]  phy_rst_n;
  wire         sram_clk;
  wire  [18:0] sram_a;
  wire  [35:0] sram_dq;
  wire         sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire         qspi_sclk, qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         irq_n;
  wire  [7:0]  led;

  tie_top #(.VARIANT(VARIANT)) u_dut (
    .clk_ref(clk_ref),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
    .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n(sram_oe_n),
    .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
    .irq_n(irq_n), .led(led));

  logic sram_driving;
  int   sram_errors;

  sram_model u_sram (
    .clk(sram_clk), .a(sram_a), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .adv_ld_n(sram_adv_ld_n), .oe_n(sram_oe_n), .driving(sram_driving),
    .errors(sram_errors));

  qspi_host u_host (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));

  logic traffic_go;
  int   sent_frames [8];
  int   tx_errors [8];

  for (genvar n = 0; n < 8; n++) begin : g_phy
    rgmii_phy #(.PORT(n)) u_phy (
      .start(traffic_go), .rx_reset(u_dut.u_shell.g_mac[n].u_mac.rx_reset),
      .rxc(rgmii_rxc[n]), .rx_ctl(rgmii_rx_ctl[n]), .rxd(rgmii_rxd[4*n +: 4]),
      .txc(rgmii_txc[n]), .tx_ctl(rgmii_tx_ctl[n]), .txd(rgmii_txd[4*n +: 4]),
      .sent_frames(sent_frames[n]), .tx_errors(tx_errors[n]));
  end

  initial begin
    clk_ref = 1'b0;
    forever #(20.0ns) clk_ref = !clk_ref;
  end

  // ---- control outputs -----------------------------------------------------
  logic [36:0] control;
  logic        watching;
  int          unknown_events;
  realtime     first_unknown;

  assign control = {rgmii_txc, rgmii_tx_ctl, sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n,
                    sram_oe_n, irq_n, mdc, phy_rst_n, led};

  initial begin
    watching       = 1'b0;
    unknown_events = 0;
  end

  always @(control) begin
    if (watching && $isunknown(control)) begin
      if (unknown_events == 0) first_unknown = $realtime;
      unknown_events++;
      if (unknown_events <= 10)
        $display("tb_x: %0.1f ns unknown control output %b", $realtime / 1.0ns, control);
    end
  end

  // ---- host sequence -------------------------------------------------------
  logic [31:0] data;
  int          failures;

  task automatic pulse_reset(input logic [31:0] bits, input string name);
    u_host.reg_write(16'h0002, bits);
    #(2us);
    u_host.reg_write(16'h0002, 32'h0);
    #(5us);
    if ($isunknown(control)) begin
      failures++;
      $display("tb_x: unknown control output after the %s reset", name);
    end
  endtask

  initial begin
    traffic_go = 1'b0;
    failures   = 0;

    // configuration and PLL lock, then the first answer from the bus
    #(40us);
    for (int tries = 0; tries < 100; tries++) begin
      u_host.reg_read(16'h0000, data);
      if (data == 32'h5449_4531) break;
    end
    if (data != 32'h5449_4531) begin
      failures++;
      $display("tb_x: register bus never answered, ID 0x%08x", data);
    end

    watching = 1'b1;
    if ($isunknown(control)) begin
      failures++;
      $display("tb_x: unknown control output after reset %b", control);
    end

    // A self-test drives IRQ_N unknown for 100 ns, so the run must fail.
    if ($test$plusargs("x_selftest")) begin
      force irq_n = 1'bx;
      #(100ns);
      release irq_n;
    end

    // ports up and a few frames
    u_host.reg_write(16'h0006, 32'h0);
    for (int n = 0; n < 8; n++) u_host.reg_write(16'h0010 + n, (n == 7) ? 32'h0600_0003 : 32'h0600_0002);
    u_host.reg_write(16'h0005, 32'h0000_000F);
    #(20us);
    traffic_go = 1'b1;
    #(20us);

    // each domain reset alone
    pulse_reset(32'h0000_0001, "receive port 0");
    pulse_reset(32'h0000_0100, "transmit");
    pulse_reset(32'h0000_0200, "core");
    pulse_reset(32'h0000_0400, "SRAM");

    if (unknown_events != 0) begin
      failures++;
      $display("tb_x: %0d unknown control output events, first at %0.1f ns",
               unknown_events, first_unknown / 1.0ns);
    end
    $display("tb_x: %0d frames sent, control outputs watched from reset to %0.1f ns",
             sent_frames[0] + sent_frames[1] + sent_frames[2] + sent_frames[7], $realtime / 1.0ns);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule
