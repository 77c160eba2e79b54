// ===========================================================================
// rgmii_mac.sv : one RGMII port with FIFOs and counters
// ===========================================================================

module rgmii_mac (
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        rx_clk_out,

  input  logic        rx_rst,
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        host_clk,
  input  logic        host_rst,

  input  logic [6:0]  rx_delay,
  input  logic        enable,

  output logic [17:0] rx_entry,
  output logic        rx_valid,
  input  logic        rx_ready,

  input  logic [17:0] tx_entry,
  input  logic        tx_valid,
  output logic        tx_ready,

  output logic        rx_alive,

  input  logic [2:0]  cnt_sel,
  input  logic        cnt_start,
  output logic        cnt_busy,
  output logic        cnt_done,
  output logic        cnt_error,
  output logic [31:0] cnt_data,
  input  logic        lost_event
);

  logic rx_clk;

  assign rx_clk     = rgmii_rxc;
  assign rx_clk_out = rx_clk;

  // ---- resets --------------------------------------------------------------
  logic rx_reset, tx_reset, alive_reset;

  reset_sync u_rx_reset    (.clk(rx_clk), .rst_in(rx_rst),   .rst_out(rx_reset));
  reset_sync u_tx_reset    (.clk(tx_clk), .rst_in(tx_rst),   .rst_out(tx_reset));
  reset_sync u_alive_reset (.clk(rx_clk), .rst_in(host_rst), .rst_out(alive_reset));

  // ---- receive delay -------------------------------------------------------
  logic delay_loadn, delay_move, delay_direction;

  delay_stepper u_delay_stepper (
    .clk(host_clk), .rst(host_rst), .target(rx_delay),
    .loadn(delay_loadn), .move(delay_move), .direction(delay_direction));

  // ---- receive capture -----------------------------------------------------
  logic [4:0] rx_pins, rx_delayed, rx_rise, rx_fall;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx_pin
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(rx_pins[i]), .LOADN(delay_loadn), .MOVE(delay_move),
      .DIRECTION(delay_direction), .Z(rx_delayed[i]),
      /* verilator lint_off PINCONNECTEMPTY */ .CFLAG() /* verilator lint_on PINCONNECTEMPTY */);

    // RST is left open, so nextpnr ties the I/O cell's reset inside the cell
    // (LSRIMUX 0) instead of routing the constant-zero net to it.
    /* verilator lint_off PINCONNECTEMPTY */
    IDDRX1F u_iddr (
      .D(rx_delayed[i]), .SCLK(rx_clk), .RST(),
      .Q0(rx_rise[i]), .Q1(rx_fall[i]));
    /* verilator lint_on PINCONNECTEMPTY */
  end

  logic       rx_dv, rx_er;
  logic [7:0] rx_byte;

  always_ff @(posedge rx_clk) begin
    rx_dv   <= rx_rise[4];
    rx_er   <= rx_rise[4] ^ rx_fall[4];
    rx_byte <= {rx_fall[3:0], rx_rise[3:0]};
  end

  // ---- alive toggle --------------------------------------------------------
  // Bit 2 holds each level for 32 ns, longer than a host cycle, so the
  // supervisor samples every level whatever the ratio of the two clocks.
  logic [2:0] alive_count;

  always_ff @(posedge rx_clk or posedge alive_reset) begin
    if (alive_reset) alive_count <= '0;
    else             alive_count <= alive_count + 1'b1;
  end

  assign rx_alive = alive_count[2];

  // ---- core reset near the port ---------------------------------------------
  // core_rst comes from the clock and reset unit at the bottom of the device
  // and asserts the reset synchronisers of this port's other domains
  // asynchronously. A copy registered here, inside the port's region, keeps
  // those cross-domain assertion paths short (clocks and resets, section 3.1);
  // the FIFOs' core sides leave reset one core cycle after the core. The
  // copy is kept apart from the other ports' copies by its attribute.
  (* keep *) logic core_rst_near;

  always_ff @(posedge core_clk) core_rst_near <= core_rst;

  // ---- receive framing -----------------------------------------------------
  logic        enable_rx;
  logic        rx_wr_valid, rx_wr_ready;
  logic [17:0] rx_wr_data;
  logic [11:0] rx_wr_used;
  logic        rx_frame, rx_bad, rx_drop;
  logic [10:0] rx_length;

  sync_bits u_enable_sync (.clk(rx_clk), .rst(rx_reset), .d(enable), .q(enable_rx));

  rgmii_rx #(.FIFO_DEPTH(2048)) u_rx (
    .rx_clk(rx_clk), .rx_rst(rx_reset),
    .rx_dv(rx_dv), .rx_er(rx_er), .rx_byte(rx_byte), .enable(enable_rx),
    .wr_valid(rx_wr_valid), .wr_data(rx_wr_data), .wr_ready(rx_wr_ready), .wr_used(rx_wr_used),
    .frame_event(rx_frame), .frame_length(rx_length), .frame_bad(rx_bad), .drop_event(rx_drop));

  mac_rx_fifo #(.DEPTH_LOG2(11)) u_rx_fifo (
    .rx_clk(rx_clk), .rx_rst(rx_reset),
    .wr_valid(rx_wr_valid), .wr_ready(rx_wr_ready), .wr_data(rx_wr_data), .wr_used(rx_wr_used),
    .core_clk(core_clk), .core_rst(core_rst_near),
    .rx_entry(rx_entry), .rx_valid(rx_valid), .rx_ready(rx_ready));

  // ---- transmit ------------------------------------------------------------
  logic        tx_fifo_hold, tx_frame_ready, tx_frame_start;
  logic        tx_entry_valid, tx_entry_take;
  logic [17:0] tx_entry_out;
  logic        tx_en, tx_er;
  logic [7:0]  tx_byte;
  logic        tx_frame, tx_underrun;
  logic [15:0] tx_length;

  mac_tx_fifo u_tx_fifo (
    .core_clk(core_clk), .core_rst(core_rst_near),
    .tx_entry(tx_entry), .tx_valid(tx_valid), .tx_ready(tx_ready),
    .tx_clk(tx_clk), .tx_rst(tx_reset), .fifo_hold(tx_fifo_hold),
    .frame_ready(tx_frame_ready), .frame_start(tx_frame_start),
    .entry_valid(tx_entry_valid), .entry(tx_entry_out), .entry_take(tx_entry_take));

  rgmii_tx u_tx (
    .tx_clk(tx_clk), .tx_rst(tx_reset),
    .frame_ready(tx_frame_ready), .frame_start(tx_frame_start),
    .entry_valid(tx_entry_valid), .entry(tx_entry_out), .entry_take(tx_entry_take),
    .fifo_hold(tx_fifo_hold),
    .tx_en(tx_en), .tx_er(tx_er), .tx_byte(tx_byte),
    .frame_event(tx_frame), .frame_length(tx_length), .underrun_event(tx_underrun));

  // ---- transmit pins -------------------------------------------------------
  logic [5:0] tx_rise, tx_fall, tx_pins;

  assign tx_rise = {1'b1, tx_en,         tx_byte[3:0]};
  assign tx_fall = {1'b0, tx_en ^ tx_er, tx_byte[7:4]};

  for (genvar i = 0; i < 6; i++) begin : g_tx_pin
    /* verilator lint_off PINCONNECTEMPTY */
    ODDRX1F u_oddr (
      .SCLK(tx_clk), .RST(), .D0(tx_rise[i]), .D1(tx_fall[i]), .Q(tx_pins[i]));
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign rgmii_txd    = tx_pins[3:0];
  assign rgmii_tx_ctl = tx_pins[4];
  assign rgmii_txc    = tx_pins[5];

  // ---- counters ------------------------------------------------------------
  mac_counters u_counters (
    .rx_clk(rx_clk), .rx_rst(rx_reset),
    .rx_frame(rx_frame), .rx_length(rx_length), .rx_bad(rx_bad), .rx_drop(rx_drop),
    .tx_clk(tx_clk), .tx_rst(tx_reset),
    .tx_frame(tx_frame), .tx_length(tx_length), .tx_underrun(tx_underrun),
    .host_clk(host_clk), .host_rst(host_rst), .lost_event(lost_event),
    .cnt_sel(cnt_sel), .cnt_start(cnt_start), .cnt_busy(cnt_busy), .cnt_done(cnt_done),
    .cnt_error(cnt_error), .cnt_data(cnt_data));

endmodule
