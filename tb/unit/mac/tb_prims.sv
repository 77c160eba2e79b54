// ===========================================================================
// tb_prims.sv : checks of the ECP5 primitive models
// ===========================================================================

`timescale 1ns / 1ps

module tb_prims;

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, name);
    end
  endtask

  function automatic bit near(input real value, input real target, input real tolerance);
    return (value > target - tolerance) && (value < target + tolerance);
  endfunction

  // ---- PLLs as the clock plan sets them ------------------------------------
  logic clk_ref = 1'b0;
  logic ref_on  = 1'b1;

  always begin
    #20.0;
    clk_ref = ref_on ? !clk_ref : 1'b0;
  end

  logic tx_clk, core_clk, host_clk, sys_lock;
  logic sram_clk, sram_rd_clk, sram_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(6),   .CLKOP_CPHASE(5),   .CLKOP_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8),  .CLKOS2_CPHASE(7),  .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(15), .CLKOS3_CPHASE(14), .CLKOS3_FPHASE(0)
  ) pll_sys (
    .CLKI(clk_ref), .CLKFB(tx_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(), .CLKOS2(core_clk), .CLKOS3(host_clk),
    .LOCK(sys_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // CLKOS is 1.5 VCO cycles (2 ns) after CLKOP
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(6), .CLKOS_CPHASE(6), .CLKOS_FPHASE(4)
  ) pll_sram (
    .CLKI(clk_ref), .CLKFB(sram_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sram_clk), .CLKOS(sram_rd_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(sram_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // ---- edge timing ---------------------------------------------------------
  realtime tx_edge = 0, tx_period = 0, core_edge = 0, core_period = 0;
  realtime host_edge = 0, host_period = 0, sram_edge = 0, phase_gap = 0;

  always @(posedge tx_clk) begin
    tx_period = $realtime - tx_edge;
    tx_edge   = $realtime;
  end
  always @(posedge core_clk) begin
    core_period = $realtime - core_edge;
    core_edge   = $realtime;
  end
  always @(posedge host_clk) begin
    host_period = $realtime - host_edge;
    host_edge   = $realtime;
  end
  always @(posedge sram_clk)    sram_edge = $realtime;
  always @(posedge sram_rd_clk) phase_gap = $realtime - sram_edge;

  // ---- I/O cells -----------------------------------------------------------
  logic sclk = 1'b0, d = 1'b0, q0, q1;
  logic d0 = 1'b0, d1 = 1'b0, q;
  logic a = 1'b0, loadn = 1'b0, move = 1'b0, direction = 1'b0, z, cflag;

  always #4.0 sclk = !sclk;

  IDDRX1F iddr (.D(d), .SCLK(sclk), .RST(1'b0), .Q0(q0), .Q1(q1));
  ODDRX1F oddr (.SCLK(sclk), .RST(1'b0), .D0(d0), .D1(d1), .Q(q));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag));

  task automatic step(input logic down);
    direction = down;
    #5.0 move = 1'b1;
    #5.0 move = 1'b0;
    #5.0;
  endtask

  // ---- sequence ------------------------------------------------------------
  initial begin
    realtime start;
    int      ok;

    // lock and frequencies
    check(sys_lock === 1'b0, "PLL starts unlocked");
    wait (sys_lock === 1'b1);
    check($realtime > 2000.0 && $realtime < 3000.0, "lock after 64 reference cycles");
    repeat (4) @(posedge host_clk);
    check(near(tx_period, 8.0, 0.01), "CLKOP is 125 MHz");
    check(near(core_period, 32.0 / 3.0, 0.01), "CLKOS2 is 93.75 MHz");
    check(near(host_period, 20.0, 0.01), "CLKOS3 is 50 MHz");
    check(near(phase_gap, 2.0, 0.01), "CLKOS phase from CPHASE and FPHASE");

    // forced loss of lock
    pll_sys.force_unlock = 1'b1;
    #1.0;
    check(sys_lock === 1'b0, "force_unlock drops LOCK at once");
    start = tx_edge;
    #200.0;
    check(tx_edge - start < 20.0, "outputs stop while unlocked");
    pll_sys.force_unlock = 1'b0;
    wait (sys_lock === 1'b1);
    check(sram_lock === 1'b1, "other PLL unaffected");

    // reference stopped
    ref_on = 1'b0;
    #200.0;
    check(sys_lock === 1'b0 && sram_lock === 1'b0, "missing reference drops LOCK");
    ref_on = 1'b1;
    wait (sys_lock === 1'b1 && sram_lock === 1'b1);
    check(1'b1, "relock after the reference returns");

    // IDDRX1F pairs the rising sample with the following falling sample
    ok = 1;
    for (int i = 0; i < 8; i++) begin
      @(negedge sclk); #2.0 d = i[0];
      @(posedge sclk); #2.0 d = i[1];
      @(posedge sclk); #0.1;
      if (q0 !== i[0] || q1 !== i[1]) ok = 0;
    end
    check(ok == 1, "IDDRX1F Q0 rising and Q1 falling of one cycle");

    // ODDRX1F drives D0 in the high half and D1 in the low half
    ok = 1;
    for (int i = 0; i < 4; i++) begin
      @(negedge sclk);
      d0 = i[0];
      d1 = i[1];
      @(posedge sclk); #1.0;
      if (q !== i[0]) ok = 0;
      @(negedge sclk); #1.0;
      if (q !== i[1]) ok = 0;
    end
    check(ok == 1, "ODDRX1F halves");

    // DELAYF steps, limits and load
    #10.0 loadn = 1'b1;
    for (int i = 0; i < 40; i++) step(1'b0);
    a = 1'b1;
    start = $realtime;
    wait (z === 1'b1);
    check(near($realtime - start, 1.0, 0.002), "40 steps delay 1.0 ns");
    for (int i = 0; i < 100; i++) step(1'b0);
    check(delay.steps == 127 && cflag === 1'b1, "delay stops at 127 with CFLAG");
    loadn = 1'b0;
    #5.0;
    check(delay.steps == 0, "LOADN returns to DEL_VALUE");
    direction = 1'b1;
    #1.0;
    check(cflag === 1'b1, "CFLAG at zero going down");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200_000.0;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
