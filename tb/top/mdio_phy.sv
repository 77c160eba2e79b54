// ===========================================================================
// mdio_phy.sv : clause 22 management side of the eight PHYs
// ===========================================================================

`timescale 1ns / 1fs

module mdio_phy #(
  parameter int PHYS = 8
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic master_driving,
  output int   frames,
  output int   errors
);

  // ---- limits --------------------------------------------------------------
  // Clause 22 minimums, and the figures of the specification's MDIO timing
  // table, which the master must give within TOLERANCE_NS. The last high of
  // a frame is one host cycle short, because the master ends the frame at
  // the last phase of the bit.
  localparam real PERIOD_MIN_NS     = 400.0;
  localparam real LEVEL_MIN_NS      = 160.0;
  localparam real SETUP_MIN_NS      = 10.0;
  localparam real HOLD_MIN_NS       = 10.0;
  localparam real SPEC_PERIOD_NS    = 480.0;
  localparam real SPEC_LEVEL_NS     = 240.0;
  localparam real SPEC_LAST_HIGH_NS = 220.0;
  localparam real TOLERANCE_NS      = 1.0;
  localparam real FRAME_GAP_NS      = 1000.0;
  localparam int  FRAME_BITS        = 64;

  // ---- registers -----------------------------------------------------------
  // Contents before any write, as the scenarios expect them.
  logic [15:0] registers [PHYS][32];

  function automatic logic [15:0] reset_value(int phy, int register);
    return 16'h8000 | 16'(phy << 9) | 16'(register << 4) | 16'h0005;
  endfunction

  initial begin
    for (int phy = 0; phy < PHYS; phy++)
      for (int register = 0; register < 32; register++)
        registers[phy][register] = reset_value(phy, register);
  end

  // ---- failures ------------------------------------------------------------
  string messages[$];

  task automatic fail(input string message);
    errors++;
    if (messages.size() < 20) messages.push_back(message);
    $display("mdio_phy: %0.1f ns: %s", $realtime / 1.0ns, message);
  endtask

  // ---- drive ---------------------------------------------------------------
  // A PHY drives each read bit drive_ns after the MDC rise that ends the
  // previous bit. The default is the 300 ns that clause 22 allows.
  real  drive_ns;
  logic drive_enable, drive_value;

  assign mdio = drive_enable ? drive_value : 1'bz;

  initial begin
    drive_enable = 1'b0;
    drive_value  = 1'b1;
    drive_ns     = 300.0;
    void'($value$plusargs("mdio_delay_ns=%f", drive_ns));
  end

  task automatic drive_later(input logic enable, input logic value);
    fork
      begin
        #(drive_ns * 1.0ns);
        drive_enable = enable;
        drive_value  = value;
      end
    join_none
  endtask

  always @(drive_enable or master_driving)
    if (drive_enable && master_driving) fail("master and PHY drive MDIO together");

  // ---- timing at the pins --------------------------------------------------
  realtime last_rise, last_fall, last_change;
  real     min_period, max_period, min_setup, min_hold;
  real     min_high, max_high, min_last_high, max_last_high, min_low, max_low;
  int      last_highs;

  initial begin
    frames        = 0;
    errors        = 0;
    last_rise     = -1.0e9 * 1.0ns;
    last_fall     = -1.0e9 * 1.0ns;
    last_change   = -1.0e9 * 1.0ns;
    min_period    = 1.0e9;
    max_period    = 0.0;
    min_high      = 1.0e9;
    max_high      = 0.0;
    min_last_high = 1.0e9;
    max_last_high = 0.0;
    min_low       = 1.0e9;
    max_low       = 0.0;
    min_setup     = 1.0e9;
    min_hold      = 1.0e9;
    last_highs    = 0;
  end

  always @(mdio) begin
    if (master_driving) begin
      if (($realtime - last_rise) / 1.0ns < min_hold) min_hold = ($realtime - last_rise) / 1.0ns;
      last_change = $realtime;
    end
  end

  // ---- frames --------------------------------------------------------------
  logic [FRAME_BITS-1:0] bits;
  int                    position;
  logic                  reading, present;
  logic [4:0]            phy, register;

  initial position = -1;

  task automatic end_frame();
    if (position < 0) return;
    if (position != FRAME_BITS)
      fail($sformatf("frame of %0d MDC cycles, not %0d", position, FRAME_BITS));
    position = -1;
  endtask

  task automatic decode();
    logic [15:0] data;
    if (bits[63:32] != 32'hFFFF_FFFF) fail($sformatf("preamble %08x", bits[63:32]));
    if (bits[31:30] != 2'b01)         fail($sformatf("start bits %b", bits[31:30]));
    if (bits[29:28] != 2'b01 && bits[29:28] != 2'b10)
      fail($sformatf("operation %b", bits[29:28]));
    data = bits[15:0];
    if (bits[29:28] == 2'b01) begin
      if (bits[17:16] != 2'b10) fail($sformatf("write turnaround %b", bits[17:16]));
      if (bits[27:23] < 5'(PHYS)) registers[bits[27:23]][bits[22:18]] = data;
    end
    frames++;
  endtask

  always @(posedge mdc) begin
    real since_rise;
    since_rise = ($realtime - last_rise) / 1.0ns;

    if (since_rise > FRAME_GAP_NS) begin
      end_frame();
      position = 0;
    end else begin
      if (since_rise < min_period) min_period = since_rise;
      if (since_rise > max_period) max_period = since_rise;
      if (($realtime - last_fall) / 1.0ns < min_low) min_low = ($realtime - last_fall) / 1.0ns;
      if (($realtime - last_fall) / 1.0ns > max_low) max_low = ($realtime - last_fall) / 1.0ns;
    end
    if (master_driving && ($realtime - last_change) / 1.0ns < min_setup)
      min_setup = ($realtime - last_change) / 1.0ns;
    last_rise = $realtime;

    if (position >= FRAME_BITS) begin
      fail("MDC rise after the last bit of a frame");
    end else begin
      bits[FRAME_BITS - 1 - position] = mdio;

      // operation and addresses are known after bit 45
      if (position == 45) begin
        reading  = (bits[29:28] == 2'b10);
        phy      = bits[27:23];
        register = bits[22:18];
        present  = (bits[27:23] < 5'(PHYS));
      end

      // a read turnaround begins with MDIO released by the master
      if (position == 46 && reading && master_driving)
        fail("master drives MDIO in the first turnaround bit of a read");

      if (reading && present) begin
        if (position == 46) drive_later(1'b1, 1'b0);
        else if (position >= 47 && position < 63)
          drive_later(1'b1, registers[phy][register][62 - position]);
        else if (position == 63) drive_later(1'b0, 1'b1);
      end

      position++;
      if (position == FRAME_BITS) decode();
    end
  end

  // ---- high times ----------------------------------------------------------
  // The high that follows the last rise of a frame is kept apart.
  always @(negedge mdc) begin
    real high_ns;
    high_ns = ($realtime - last_rise) / 1.0ns;

    if (position == FRAME_BITS) begin
      last_highs++;
      if (high_ns < min_last_high) min_last_high = high_ns;
      if (high_ns > max_last_high) max_last_high = high_ns;
    end else if (position > 0) begin
      if (high_ns < min_high) min_high = high_ns;
      if (high_ns > max_high) max_high = high_ns;
    end
    last_fall = $realtime;
  end

  // ---- end of run ----------------------------------------------------------
  // Called by the testbench; checks the last frame and the measured figures.
  task automatic finish(output string summary);
    if (position >= 0 && position != FRAME_BITS)
      fail($sformatf("run ended after %0d MDC cycles of a frame", position));
    if (frames > 0) begin
      if (min_period < PERIOD_MIN_NS)
        fail($sformatf("MDC period %0.1f ns below %0.0f ns", min_period, PERIOD_MIN_NS));
      if (min_high < LEVEL_MIN_NS || min_last_high < LEVEL_MIN_NS || min_low < LEVEL_MIN_NS)
        fail($sformatf("MDC high %0.1f ns, last high %0.1f ns, low %0.1f ns below %0.0f ns",
                       min_high, min_last_high, min_low, LEVEL_MIN_NS));
      if (min_setup < SETUP_MIN_NS || min_hold < HOLD_MIN_NS)
        fail($sformatf("MDIO setup %0.1f ns, hold %0.1f ns", min_setup, min_hold));
      if (min_period < SPEC_PERIOD_NS - TOLERANCE_NS || max_period > SPEC_PERIOD_NS + TOLERANCE_NS)
        fail($sformatf("MDC period %0.1f to %0.1f ns, specified %0.0f ns",
                       min_period, max_period, SPEC_PERIOD_NS));
      if (last_highs != frames)
        fail($sformatf("%0d last MDC highs measured for %0d frames", last_highs, frames));
      if (min_high < SPEC_LEVEL_NS - TOLERANCE_NS || max_high > SPEC_LEVEL_NS + TOLERANCE_NS)
        fail($sformatf("MDC high time %0.1f to %0.1f ns, specified %0.0f ns",
                       min_high, max_high, SPEC_LEVEL_NS));
      if (min_last_high < SPEC_LAST_HIGH_NS - TOLERANCE_NS ||
          max_last_high > SPEC_LAST_HIGH_NS + TOLERANCE_NS)
        fail($sformatf("last MDC high time of a frame %0.1f to %0.1f ns, specified %0.0f ns",
                       min_last_high, max_last_high, SPEC_LAST_HIGH_NS));
      if (min_low < SPEC_LEVEL_NS - TOLERANCE_NS || max_low > SPEC_LEVEL_NS + TOLERANCE_NS)
        fail($sformatf("MDC low time %0.1f to %0.1f ns, specified %0.0f ns",
                       min_low, max_low, SPEC_LEVEL_NS));
      if (min_setup < SPEC_LEVEL_NS - TOLERANCE_NS)
        fail($sformatf("MDIO setup %0.1f ns, specified %0.0f ns", min_setup, SPEC_LEVEL_NS));
      if (min_hold < SPEC_LEVEL_NS - TOLERANCE_NS)
        fail($sformatf("MDIO hold %0.1f ns, specified %0.0f ns", min_hold, SPEC_LEVEL_NS));
    end
    summary = $sformatf("MDIO %0d frames, %0d errors, MDC period %0.1f to %0.1f ns, high %0.1f to %0.1f, last high %0.1f to %0.1f, low %0.1f to %0.1f, setup %0.1f, hold %0.1f ns, PHY drive %0.0f ns",
                        frames, errors, min_period, max_period, min_high, max_high,
                        min_last_high, max_last_high, min_low, max_low,
                        min_setup, min_hold, drive_ns);
  endtask

endmodule
