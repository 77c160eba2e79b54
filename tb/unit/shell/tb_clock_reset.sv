// ===========================================================================
// tb_clock_reset.sv : PLL outputs, domain resets and SRAM quiesce
// ===========================================================================

`timescale 1ns / 1ps

module tb_clock_reset;

  localparam int RD_PHASE = 12;

  // ---- reference -------------------------------------------------------------------
  logic clk_ref = 1'b0;

  always #20ns clk_ref = !clk_ref;

  // ---- design ----------------------------------------------------------------------
  logic        tx_clk, core_clk, host_clk, sram_clk, sram_rd_clk;
  logic [10:0] soft_reset = '0;
  logic [7:0]  rx_hold = '0;
  logic        quiesce_req;
  logic        quiesce_ack = 1'b0;
  logic        auto_ack = 1'b1;
  logic        host_rst, tx_rst, core_rst, sram_rst, host_rst_at_core;
  logic [7:0]  rx_rst;
  logic        sys_locked, sram_locked, tx_in_reset, core_in_reset;

  clock_reset #(.SRAM_RD_PHASE(RD_PHASE)) u_clocks (
    .clk_ref(clk_ref),
    .tx_clk(tx_clk), .core_clk(core_clk), .host_clk(host_clk),
    .sram_clk(sram_clk), .sram_rd_clk(sram_rd_clk),
    .soft_reset(soft_reset), .rx_hold(rx_hold),
    .quiesce_req(quiesce_req), .quiesce_ack(quiesce_ack),
    .host_rst(host_rst), .rx_rst(rx_rst), .tx_rst(tx_rst), .core_rst(core_rst),
    .sram_rst(sram_rst), .host_rst_at_core(host_rst_at_core),
    .sys_locked(sys_locked), .sram_locked(sram_locked),
    .tx_in_reset(tx_in_reset), .core_in_reset(core_in_reset));

  // The stub controller acknowledges a quiesce a few host cycles later.
  always @(posedge host_clk) begin
    if (!quiesce_req) quiesce_ack <= 1'b0;
    else if (auto_ack) quiesce_ack <= 1'b1;
  end

  // ---- checking --------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", name, $realtime);
    end
  endtask

  task automatic clock_edge(input int which);
    case (which)
      0:       @(posedge tx_clk);
      1:       @(posedge core_clk);
      2:       @(posedge host_clk);
      3:       @(posedge sram_clk);
      default: @(posedge sram_rd_clk);
    endcase
  endtask

  task automatic measure(input int which, output realtime period);
    realtime first;
    clock_edge(which);
    first = $realtime;
    repeat (10) clock_edge(which);
    period = ($realtime - first) / 10.0;
  endtask

  function automatic logic near(input realtime value, input realtime target);
    return (value > target - 0.01ns) && (value < target + 0.01ns);
  endfunction

  task automatic host_cycles(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  // ---- sequence --------------------------------------------------------------------
  realtime period, rise_sram, rise_read;
  int      cycles;

  initial begin
    // power-on: every domain in reset until the delay and both locks
    #1us;
    check(host_rst && tx_rst && core_rst && sram_rst && rx_rst == 8'hFF,
          "every domain in reset before lock");
    wait (!host_rst);
    check($realtime > 40.96us, "host reset held for the power-on delay");
    host_cycles(10);
    check(!tx_rst && !core_rst && !sram_rst && rx_rst == 8'h00 && !host_rst_at_core,
          "every domain released");
    check(sys_locked && sram_locked, "both locks reported");

    // frequencies and read clock phase
    measure(0, period);
    check(near(period, 8.0ns), "tx_clk 125 MHz");
    measure(1, period);
    check(near(period, 10.6667ns), "core_clk 93.75 MHz");
    measure(2, period);
    check(near(period, 20.0ns), "host_clk 50 MHz");
    measure(3, period);
    check(near(period, 8.0ns), "sram_clk 125 MHz");
    measure(4, period);
    check(near(period, 8.0ns), "sram_rd_clk 125 MHz");
    @(posedge sram_clk);
    rise_sram = $realtime;
    @(posedge sram_rd_clk);
    rise_read = $realtime;
    check(near(rise_read - rise_sram, RD_PHASE * 8.0ns / 48.0),
          "sram_rd_clk phase from SRAM_RD_PHASE");

    // single domains from SOFT_RESET and the supervisor
    soft_reset = 11'h200;
    host_cycles(3);
    check(core_rst && core_in_reset && !tx_rst && !sram_rst && rx_rst == 8'h00,
          "core reset alone");
    soft_reset = 11'h000;
    host_cycles(1);
    check(core_in_reset, "core counts as in reset until its release is seen");
    host_cycles(8);
    check(!core_rst && !core_in_reset, "core released");

    soft_reset = 11'h100;
    host_cycles(3);
    check(tx_rst && tx_in_reset && !core_rst, "tx reset alone");
    soft_reset = 11'h000;
    host_cycles(8);
    check(!tx_rst && !tx_in_reset, "tx released");

    soft_reset = 11'h004;
    rx_hold    = 8'h40;
    host_cycles(3);
    check(rx_rst == 8'h44 && !core_rst && !tx_rst, "receive resets per port");
    soft_reset = 11'h000;
    rx_hold    = 8'h00;
    host_cycles(3);
    check(rx_rst == 8'h00, "receive resets released");

    // SRAM reset through the quiesce handshake
    soft_reset = 11'h400;
    @(posedge quiesce_req);
    check(!sram_rst, "no SRAM reset before the acknowledge");
    @(posedge quiesce_ack);
    host_cycles(3);
    check(sram_rst && !quiesce_req && !core_rst, "SRAM reset after the acknowledge");
    soft_reset = 11'h000;
    host_cycles(3);
    check(!sram_rst, "SRAM released");

    // a controller that never answers
    auto_ack = 1'b0;
    soft_reset = 11'h400;
    @(posedge quiesce_req);
    cycles = 0;
    while (!sram_rst) begin
      @(posedge host_clk);
      cycles++;
    end
    check(cycles >= 64 && cycles <= 68, "quiesce timeout after 64 host cycles");
    soft_reset = 11'h000;
    host_cycles(3);

    // a request withdrawn before the acknowledge
    soft_reset = 11'h400;
    host_cycles(10);
    soft_reset = 11'h000;
    host_cycles(80);
    check(!sram_rst && !quiesce_req, "withdrawn request takes no reset");
    auto_ack = 1'b1;

    // PLL_SRAM lock loss resets only the SRAM domain, at once
    u_clocks.u_pll_sram.force_unlock = 1'b1;
    #1ns;
    check(sram_rst && !core_rst && !host_rst && !tx_rst, "PLL_SRAM loss resets SRAM only");
    host_cycles(3);
    check(!sram_locked, "PLL_SRAM loss reported");
    u_clocks.u_pll_sram.force_unlock = 1'b0;
    wait (!sram_rst);
    check(!host_rst, "host kept through PLL_SRAM loss");

    // PLL_SYS lock loss resets every domain
    host_cycles(10);
    u_clocks.u_pll_sys.force_unlock = 1'b1;
    #1ns;
    check(host_rst && tx_rst && core_rst && sram_rst && rx_rst == 8'hFF &&
          host_rst_at_core, "PLL_SYS loss resets every domain");
    u_clocks.u_pll_sys.force_unlock = 1'b0;
    wait (!host_rst);
    host_cycles(10);
    check(!tx_rst && !core_rst && !sram_rst && rx_rst == 8'h00, "every domain back after relock");

    $display("tb_clock_reset: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_clock_reset failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("tb_clock_reset: timeout, %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_clock_reset timed out");
  end

endmodule
