// ===========================================================================
// ecp5_prims.sv : behavioural models of the ECP5 primitives used
// ===========================================================================

// Synthesis takes these cells from the tool's own library, so this file is
// only ever listed for simulation.
`ifndef SYNTHESIS

`timescale 1ns / 1ps

// Delays computed at run time may be zero, as a DELAYF at zero steps is.
/* verilator lint_off ZERODLY */

// ---------------------------------------------------------------------------
// IDDRX1F : D sampled on both edges, the pair presented on the next rise
// ---------------------------------------------------------------------------
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample = 1'b0;
  logic fall_sample = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  // Q0 is the rising-edge sample that precedes the falling-edge sample in Q1
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      Q0          <= 1'b0;
      Q1          <= 1'b0;
    end else begin
      Q0          <= rise_sample;
      Q1          <= fall_sample;
      rise_sample <= D;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

endmodule

// ---------------------------------------------------------------------------
// ODDRX1F : D0 driven while SCLK is high, D1 while it is low
// ---------------------------------------------------------------------------
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic high_half = 1'b0;
  logic low_next  = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      high_half <= 1'b0;
      low_next  <= 1'b0;
    end else begin
      high_half <= D0;
      low_next  <= D1;
    end
  end

  // The low half is taken from the register loaded at the rising edge. A
  // second register loaded at the falling edge would show the previous D1
  // for one delta there, which is where the forwarded SRAM clock rises.
  assign Q = SCLK ? high_half : low_next;

endmodule

// ---------------------------------------------------------------------------
// DELAYF : input delay of 25 ps a step, 128 steps
// ---------------------------------------------------------------------------
// LOADN low returns the cell to DEL_VALUE. A step is taken on the falling
// edge of MOVE, up when DIRECTION is 0 and down when it is 1, and stops at
// either end, where CFLAG is raised.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam real STEP_NS = 0.025;

  int   steps = DEL_VALUE;
  logic delayed;

  always @(negedge MOVE or negedge LOADN) begin
    if (!LOADN)                           steps <= DEL_VALUE;
    else if (!DIRECTION && steps < 127)   steps <= steps + 1;
    else if (DIRECTION && steps > 0)      steps <= steps - 1;
  end

  assign CFLAG = (!DIRECTION && steps == 127) || (DIRECTION && steps == 0);

  initial delayed = 1'b0;

  // Each edge is carried by its own process with the value taken at the
  // edge, because Verilator reads the right-hand side of an intra-assignment
  // delay when the delay ends. At zero steps A passes straight through.
  task automatic delay_edge(input logic value, input real delay_ns);
    fork
      begin
        #(delay_ns);
        delayed = value;
      end
    join_none
  endtask

  always @(A) begin
    if (steps != 0) delay_edge(A, steps * STEP_NS);
    else            delayed = A;
  end

  assign Z = (steps == 0) ? A : delayed;

endmodule

// ---------------------------------------------------------------------------
// EHXPLLL : dividers and phases from the parameters, lock after 64 inputs
// ---------------------------------------------------------------------------
// The VCO runs at CLKI / CLKI_DIV * CLKFB_DIV times the divider of the
// feedback output. An output's phase is its CPHASE + FPHASE / 8 in VCO
// cycles less that of the feedback output, which is aligned to CLKI. Lock is
// lost on RST or STDBY, when CLKI stops, or while the testbench sets
// force_unlock, and the outputs stop while it is lost.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  localparam int LOCK_EDGES = 64;

  // ---- feedback divider and phase ------------------------------------------
  function automatic int feedback_div();
    if (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  function automatic real feedback_phase();
    if (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  return CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    return CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
  endfunction

  // ---- input measurement and lock ------------------------------------------
  logic    force_unlock = 1'b0;
  logic    running      = 1'b0;
  real     in_period    = 0.0;
  realtime last_edge    = 0.0;
  int      good_edges   = 0;

  function automatic real vco_period();
    return in_period * CLKI_DIV / (CLKFB_DIV * feedback_div());
  endfunction

  initial LOCK = 1'b0;

  always @(posedge CLKI) begin
    if (last_edge > 0.0) in_period = $realtime - last_edge;
    last_edge = $realtime;
    if (RST || STDBY || force_unlock) begin
      good_edges = 0;
    end else if (in_period > 0.0 && good_edges < LOCK_EDGES) begin
      good_edges = good_edges + 1;
      if (good_edges == LOCK_EDGES / 2) running = 1'b1;
      if (good_edges == LOCK_EDGES)     LOCK    = 1'b1;
    end
  end

  always @(posedge RST or posedge STDBY or posedge force_unlock) begin
    good_edges = 0;
    running    = 1'b0;
    LOCK       = 1'b0;
  end

  // a missing CLKI edge drops lock
  always begin
    if (in_period > 0.0) #(in_period);
    else                 #(10.0);
    if (running && in_period > 0.0 && ($realtime - last_edge) > 2.5 * in_period) begin
      good_edges = 0;
      running    = 1'b0;
      LOCK       = 1'b0;
      in_period  = 0.0;
      last_edge  = 0.0;
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // ---- outputs -------------------------------------------------------------
  function automatic real start_delay(int div, int cphase, int fphase);
    real period, offset;
    period = vco_period() * div;
    offset = (cphase + fphase / 8.0 - feedback_phase()) * vco_period();
    while (offset < 0.0)     offset = offset + period;
    while (offset >= period) offset = offset - period;
    return offset;
  endfunction

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  always begin
    wait (running);
    #(start_delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    while (running) begin
      CLKOP = (CLKOP_ENABLE == "ENABLED");
      #(vco_period() * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      #(vco_period() * CLKOP_DIV / 2.0);
    end
  end

  always begin
    wait (running);
    #(start_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    while (running) begin
      CLKOS = (CLKOS_ENABLE == "ENABLED");
      #(vco_period() * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
      #(vco_period() * CLKOS_DIV / 2.0);
    end
  end

  always begin
    wait (running);
    #(start_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
    while (running) begin
      CLKOS2 = (CLKOS2_ENABLE == "ENABLED");
      #(vco_period() * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
      #(vco_period() * CLKOS2_DIV / 2.0);
    end
  end

  always begin
    wait (running);
    #(start_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
    while (running) begin
      CLKOS3 = (CLKOS3_ENABLE == "ENABLED");
      #(vco_period() * CLKOS3_DIV / 2.0);
      CLKOS3 = 1'b0;
      #(vco_period() * CLKOS3_DIV / 2.0);
    end
  end

endmodule

// ---------------------------------------------------------------------------
// DCCA : clock buffer with enable
// ---------------------------------------------------------------------------
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule

// ---------------------------------------------------------------------------
// BB and OBZ : I/O buffers, T high releases the pin
// ---------------------------------------------------------------------------
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

module OBZ (
  input  logic I,
  input  logic T,
  output wire  O
);

  assign O = T ? 1'bz : I;

endmodule

/* verilator lint_on ZERODLY */

`endif
