// ===========================================================================
// clock_reset.sv : PLLs, domain resets and SRAM quiesce sequencer
// ===========================================================================

module clock_reset #(
  parameter int SRAM_RD_PHASE = 0
) (
  input  logic        clk_ref,

  output logic        tx_clk,
  output logic        core_clk,
  output logic        host_clk,
  output logic        sram_clk,
  output logic        sram_rd_clk,

  input  logic [10:0] soft_reset,
  input  logic [7:0]  rx_hold,
  output logic        quiesce_req,
  input  logic        quiesce_ack,

  output logic        host_rst,
  output logic [7:0]  rx_rst,
  output logic        tx_rst,
  output logic        core_rst,
  output logic        sram_rst,
  output logic        host_rst_at_core,

  output logic        sys_locked,
  output logic        sram_locked,
  output logic        tx_in_reset,
  output logic        core_in_reset
);

  // ---- PLL settings ---------------------------------------------------------
  // VCO 750 MHz from 25 MHz with CLKOP feedback. A zero-phase output has
  // CPHASE = DIV - 1, and SRAM_RD_PHASE adds eighths of a VCO period.
  localparam int SYS_TX_DIV    = 6;
  localparam int SYS_CORE_DIV  = 8;
  localparam int SYS_HOST_DIV  = 15;
  localparam int SRAM_DIV      = 6;
  localparam int RD_CPHASE     = SRAM_DIV - 1 + SRAM_RD_PHASE / 8;
  localparam int RD_FPHASE     = SRAM_RD_PHASE % 8;

  // ---- PLL_SYS, lower left --------------------------------------------------
  // The reference pin is the lower-right PLL input, so this PLL takes the
  // reference from the primary clock network through a DCC.
  logic ref_global, sys_lock, sram_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  DCCA u_ref_dcc (.CLKI(clk_ref), .CE(1'b1), .CLKO(ref_global));

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV       (1),
    .CLKFB_DIV      (5),
    .FEEDBK_PATH    ("CLKOP"),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (SYS_TX_DIV),
    .CLKOP_CPHASE   (SYS_TX_DIV - 1),
    .CLKOP_FPHASE   (0),
    .CLKOS2_ENABLE  ("ENABLED"),
    .CLKOS2_DIV     (SYS_CORE_DIV),
    .CLKOS2_CPHASE  (SYS_CORE_DIV - 1),
    .CLKOS2_FPHASE  (0),
    .CLKOS3_ENABLE  ("ENABLED"),
    .CLKOS3_DIV     (SYS_HOST_DIV),
    .CLKOS3_CPHASE  (SYS_HOST_DIV - 1),
    .CLKOS3_FPHASE  (0)
  ) u_pll_sys (
    .CLKI(ref_global), .CLKFB(tx_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(), .CLKOS2(core_clk), .CLKOS3(host_clk),
    .LOCK(sys_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // ---- PLL_SRAM, lower right, dedicated reference input ----------------------
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV       (1),
    .CLKFB_DIV      (5),
    .FEEDBK_PATH    ("CLKOP"),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (SRAM_DIV),
    .CLKOP_CPHASE   (SRAM_DIV - 1),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("ENABLED"),
    .CLKOS_DIV      (SRAM_DIV),
    .CLKOS_CPHASE   (RD_CPHASE),
    .CLKOS_FPHASE   (RD_FPHASE)
  ) u_pll_sram (
    .CLKI(clk_ref), .CLKFB(sram_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sram_clk), .CLKOS(sram_rd_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(sram_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---- power-on delay --------------------------------------------------------
  // Both registers start from their configuration values, so no reset is
  // needed. The reset requests rise one reference cycle after configuration,
  // so every reset synchronizer sees an edge in simulation, and they are
  // held until the count ends, long before either PLL can lock.
  /* verilator lint_off PROCASSINIT */
  logic        power_started = 1'b0;
  logic [10:0] power_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic        power_good;

  assign power_good = power_count[10];

  always_ff @(posedge ref_global) begin
    power_started <= 1'b1;
    if (!power_good) power_count <= power_count + 1'b1;
  end

  // ---- host domain -----------------------------------------------------------
  // A PLL_SYS lock loss resets every domain, the register file included.
  logic system_reset;

  assign system_reset = power_started && (!power_good || !sys_lock);

  reset_sync u_host_rst (.clk(host_clk), .rst_in(system_reset), .rst_out(host_rst));

  // ---- SRAM quiesce sequencer ------------------------------------------------
  typedef enum logic [1:0] {
    SRAM_RUN,
    SRAM_QUIESCE,
    SRAM_HELD
  } sram_state_t;

  sram_state_t sram_state;
  logic [5:0]  quiesce_wait;
  logic        sram_hold;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      sram_state   <= SRAM_RUN;
      quiesce_req  <= 1'b0;
      quiesce_wait <= '0;
      sram_hold    <= 1'b0;
    end else begin
      case (sram_state)
        SRAM_RUN: begin
          if (soft_reset[10]) begin
            sram_state   <= SRAM_QUIESCE;
            quiesce_req  <= 1'b1;
            quiesce_wait <= '0;
          end
        end
        SRAM_QUIESCE: begin
          if (!soft_reset[10]) begin
            sram_state  <= SRAM_RUN;
            quiesce_req <= 1'b0;
          end else if (quiesce_ack || (quiesce_wait == 6'd63)) begin
            sram_state  <= SRAM_HELD;
            quiesce_req <= 1'b0;
            sram_hold   <= 1'b1;
          end else begin
            quiesce_wait <= quiesce_wait + 1'b1;
          end
        end
        default: begin
          if (!soft_reset[10]) begin
            sram_state <= SRAM_RUN;
            sram_hold  <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---- domain reset requests -------------------------------------------------
  // Requests leave host_clk registers and are ORed with the asynchronous
  // lock-loss terms, so a dead PLL still asserts every reset.
  logic [7:0] rx_request;
  logic       tx_request, core_request, sram_request;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      rx_request   <= '1;
      tx_request   <= 1'b1;
      core_request <= 1'b1;
    end else begin
      rx_request   <= soft_reset[7:0] | rx_hold;
      tx_request   <= soft_reset[8];
      core_request <= soft_reset[9];
    end
  end

  assign rx_rst       = rx_request | {8{system_reset}};
  assign sram_request = sram_hold || system_reset || (power_started && !sram_lock);

  reset_sync u_tx_rst   (.clk(tx_clk),   .rst_in(tx_request || system_reset),   .rst_out(tx_rst));
  reset_sync u_core_rst (.clk(core_clk), .rst_in(core_request || system_reset), .rst_out(core_rst));
  reset_sync u_sram_rst (.clk(sram_clk), .rst_in(sram_request),                 .rst_out(sram_rst));
  reset_sync u_host_rst_at_core (.clk(core_clk), .rst_in(system_reset), .rst_out(host_rst_at_core));

  // ---- status in host_clk ----------------------------------------------------
  // A domain counts as in reset from its request until its own release has
  // been seen back in host_clk. The SRAM domain reports its own state.
  logic tx_rst_seen, core_rst_seen;

  sync_bits #(.WIDTH(4), .RESET_VALUE(4'b1100)) u_status_sync (
    .clk(host_clk), .rst(host_rst),
    .d({tx_rst, core_rst, sys_lock, sram_lock}),
    .q({tx_rst_seen, core_rst_seen, sys_locked, sram_locked}));

  assign tx_in_reset   = tx_request || tx_rst_seen;
  assign core_in_reset = core_request || core_rst_seen;

endmodule
