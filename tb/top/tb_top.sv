// ===========================================================================
// tb_top.sv : self-checking testbench on the device pins
// ===========================================================================

`timescale 1ns / 1fs

// ---- probes into the design ---------------------------------------------------
`define SHELL            u_dut.u_shell
`define MAC(n)           u_dut.u_shell.g_mac[n].u_mac
`define SHAPER(n)        u_dut.u_core.g_port[n].u_shaper
`define XBAR             u_dut.u_core.u_xbar
`define EGRESS(m)        u_dut.u_core.u_xbar.g_egress[m].u_egress
`define PLL_SYS          u_dut.u_shell.u_clock_reset.u_pll_sys

module tb_top #(
  parameter int VARIANT = 0
);

  import tie_pkg::*;

  localparam int OP_WR   = 0;
  localparam int OP_RD   = 1;
  localparam int OP_POLL = 2;
  localparam int OP_LOG  = 3;
  localparam int OP_AT   = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_GO   = 6;
  localparam int OP_HOST_RESET = 7;

  localparam int INJECT_STALL   = 4;
  localparam int INJECT_RELEASE = 5;

  localparam int MARK_RX_RESET   = -1;
  localparam int MARK_CORE_RESET = -2;
  localparam int MARK_LOST_CLOCK = -3;
  localparam int MARK_HOST_RESET = -4;

  localparam logic [31:0] ID_VALUE = 32'h5449_4531;
  localparam real         HOST_NS  = 20.0;

  // ---- settings ------------------------------------------------------------
  string case_dir, out_dir;
  real   ref_ppm;
  real   limit_us;
  int    poll_limit;
  int    load_mode;
  int    first_required;
  int    mdio_frames_expected;
  int    delay_traffic_required;
  int    quiet_ports;
  int    busy_ports;

  initial begin
    case_dir   = ".";
    out_dir    = ".";
    ref_ppm    = -50.0;
    limit_us   = 5000.0;
    poll_limit = 4000;
    load_mode  = 0;
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("out=%s", out_dir));
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("poll_limit=%d", poll_limit));
    void'($value$plusargs("qspi_load=%d", load_mode));
    first_required         = 0;
    mdio_frames_expected   = -1;
    delay_traffic_required = 0;
    quiet_ports            = 0;
    busy_ports             = 0;
    void'($value$plusargs("first_cycle=%d", first_required));
    void'($value$plusargs("mdio_frames=%d", mdio_frames_expected));
    void'($value$plusargs("delay_traffic=%d", delay_traffic_required));
    void'($value$plusargs("quiet_ports=%d", quiet_ports));
    void'($value$plusargs("busy_ports=%d", busy_ports));
  end

  // ---- first transfers and receive delays -------------------------------------
  // Filled in by the monitors below and checked at the end of the run.
  localparam int ANSWER_CYCLES = 128;

  int         host_first_total, host_first_good;
  int         tx_resets, tx_resets_first, tx_first_ports, tx_first_sent;
  int         core_resets, core_resets_first, core_first_ports;
  int         sram_resets, sram_resets_first, sram_first_ports, sram_answered;
  logic       tx_active, tx_alone, tx_had_first, core_counted;
  logic       sram_active, sram_alone, sram_had_first;
  logic [7:0] tx_wait, sram_wait, tx_mid, tx_capture, tx_taking, tx_compare;
  logic [7:0] lk_ready_last, tx_ready_last;
  logic [7:0] tx_expected [8][$];
  realtime    tx_release_time;
  int         answer_due [8];
  int         release_frames [8][$];
  logic       release_late [8][$];
  int         core_first_frames [8][$];

  int         delay_now [8];
  int         delay_before [8];
  int         delay_expected [8];
  int         delay_serial [8];
  int         delay_moves [8];
  int         delay_planned [8];
  int         delay_inside [8];
  int         delay_frames [8][$];
  int         delay_unchecked = 0;

  initial begin
    host_first_total  = 0;
    host_first_good   = 0;
    tx_resets         = 0;
    tx_resets_first   = 0;
    tx_first_ports    = 0;
    tx_first_sent     = 0;
    core_resets       = 0;
    core_resets_first = 0;
    core_first_ports  = 0;
    sram_resets       = 0;
    sram_resets_first = 0;
    sram_first_ports  = 0;
    sram_answered     = 0;
    tx_active         = 1'b0;
    sram_active       = 1'b0;
    core_counted      = 1'b1;
    tx_mid            = '0;
    tx_capture        = '0;
    tx_taking         = '0;
    tx_compare        = '0;
    lk_ready_last     = '0;
    tx_ready_last     = '0;
    tx_release_time   = 0.0;
    for (int n = 0; n < 8; n++) begin
      answer_due[n]     = 0;
      delay_now[n]      = 0;
      delay_before[n]   = 0;
      delay_expected[n] = 0;
      delay_serial[n]   = 0;
      delay_moves[n]    = 0;
      delay_planned[n]  = 0;
      delay_inside[n]   = 0;
    end
  end

  // ---- transmit pins at a core reset ----------------------------------------
  // Counted from the first core reset written after go and checked at the
  // end of the run. A frame that a busy port ends with TX_ER must have been
  // on the wire by CUT_START_NS after core_rst rises. That allows the MAC's
  // own copy of core_rst one core_clk cycle later, the tx_clk edge at which
  // the transmit side takes the hold and the registers from there to the
  // PHY's sample of the first byte.
  localparam real PIN_SAMPLE_NS   = 2.0;
  localparam real CUT_START_NS    = 48.0;
  localparam real QUIET_BEFORE_NS = 10000.0;

  logic    core_written;
  realtime core_write_time, core_reset_time;
  int      pin_frames [8];
  int      pin_en_after [8];
  int      pin_er_after [8];
  int      pin_cut [8];
  realtime pin_last_time [8];
  realtime pin_first_after [8];

  initial begin
    core_written    = 1'b0;
    core_write_time = 0.0;
    core_reset_time = 0.0;
    for (int n = 0; n < 8; n++) begin
      pin_frames[n]      = 0;
      pin_en_after[n]    = 0;
      pin_er_after[n]    = 0;
      pin_cut[n]         = 0;
      pin_last_time[n]   = 0.0;
      pin_first_after[n] = 0.0;
    end
  end

  function automatic logic same_bytes(input logic [7:0] a [$], input logic [7:0] b [$]);
    if (a.size() != b.size()) return 1'b0;
    for (int i = 0; i < a.size(); i++) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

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

  // ---- reference clock -----------------------------------------------------
  real ref_half;

  initial begin
    clk_ref = 1'b0;
    #1;
    ref_half = 20.0 / (1.0 + ref_ppm * 1.0e-6);
    forever begin
      #(ref_half * 1.0ns) clk_ref = 1'b1;
      #(ref_half * 1.0ns) clk_ref = 1'b0;
    end
  end

  // ---- SRAM and host -------------------------------------------------------
  logic sram_driving;
  int   sram_errors;

  // board delays as in the SRAM unit bench
  localparam real BOARD_OUT_NS = 3.0;
  localparam real BOARD_IN_NS  = 1.25;
  wire         clk_board, ce_n_board, we_n_board, adv_board, oe_n_board;
  wire  [18:0] a_board;
  wire  [35:0] dq_board;
  logic [35:0] fpga_value_board, sram_value_board;
  logic        fpga_drive_board, sram_drive_board;
  assign #(BOARD_OUT_NS * 1.0ns) clk_board  = sram_clk;
  assign #(BOARD_OUT_NS * 1.0ns) a_board    = sram_a;
  assign #(BOARD_OUT_NS * 1.0ns) ce_n_board = sram_ce_n;
  assign #(BOARD_OUT_NS * 1.0ns) we_n_board = sram_we_n;
  assign #(BOARD_OUT_NS * 1.0ns) adv_board  = sram_adv_ld_n;
  assign #(BOARD_OUT_NS * 1.0ns) oe_n_board = sram_oe_n;
  assign #(BOARD_OUT_NS * 1.0ns) fpga_drive_board = !(&u_dut.u_shell.u_sram_ctrl.u_phy.release_bus);
  assign #(BOARD_OUT_NS * 1.0ns) fpga_value_board = sram_dq;
  assign #(BOARD_IN_NS * 1.0ns)  sram_drive_board = sram_driving;
  assign #(BOARD_IN_NS * 1.0ns)  sram_value_board = dq_board;
  assign dq_board = fpga_drive_board ? fpga_value_board : 'z;
  assign sram_dq  = sram_drive_board ? sram_value_board : 'z;

  sram_model u_sram (
    .clk(clk_board), .a(a_board), .dq(dq_board), .ce_n(ce_n_board), .we_n(we_n_board),
    .adv_ld_n(adv_board), .oe_n(oe_n_board), .driving(sram_driving),
    .errors(sram_errors));

  qspi_host u_host (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));

  // ---- PHYs ----------------------------------------------------------------
  logic        traffic_go;
  realtime     go_time;
  int          sent_frames [8];
  int          tx_errors [8];

  initial traffic_go = 1'b0;

  for (genvar n = 0; n < 8; n++) begin : g_phy
    rgmii_phy #(.PORT(n)) u_phy (
      .start(traffic_go), .rx_reset(`MAC(n).rx_reset),
      .rxc(rgmii_rxc[n]), .rx_ctl(rgmii_rx_ctl[n]), .rxd(rgmii_rxd[4*n +: 4]),
      .txc(rgmii_txc[n]), .tx_ctl(rgmii_tx_ctl[n]), .txd(rgmii_txd[4*n +: 4]),
      .sent_frames(sent_frames[n]), .tx_errors(tx_errors[n]));
  end

  // ---- PHY management ------------------------------------------------------
  int mdio_frames, mdio_errors;

  mdio_phy u_mdio_phy (
    .mdc(mdc), .mdio(mdio), .master_driving(`SHELL.mdio_oe),
    .frames(mdio_frames), .errors(mdio_errors));

  // ---- failures found by the testbench -------------------------------------
  int    tb_failures;
  int    tb_checks;
  int    status_fd;
  logic  timed_out;

  task automatic tb_fail(input string message);
    tb_failures++;
    $display("tb_top: %0.1f ns: %s", $realtime / 1.0ns, message);
    if (status_fd != 0) $fdisplay(status_fd, "FAIL %0.1f %s", $realtime / 1.0ns, message);
  endtask

  // ---- host operations -----------------------------------------------------
  int log_fd;

  task automatic log_op(input int file, input int index, input realtime start,
                        input logic [31:0] value);
    string name;
    name = (file == 0) ? "load" : (file == 1) ? "ops" : "readback";
    $fdisplay(log_fd, "%s %0d %0.1f %0.1f %08x", name, index, start / 1.0ns,
              $realtime / 1.0ns, value);
  endtask

  task automatic run_op(input int file, input int index, input int op,
                        input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] data;
    realtime     start;
    int          tries;

    start = $realtime;
    data  = 32'd0;
    case (op)
      OP_WR: begin
        if (a[15:3] == 13'h0002) delay_before[a[2:0]] = delay_now[a[2:0]];
        if (a[15:0] == 16'h0002 && b[9] && traffic_go && !core_written) begin
          core_written    = 1'b1;
          core_write_time = $realtime;
        end
        u_host.reg_write(a[15:0], b);
        data = b;
        if (a[15:3] == 13'h0002) begin
          delay_expected[a[2:0]] = int'(b[8:2]);
          delay_serial[a[2:0]]++;
        end
      end
      OP_RD: begin
        u_host.reg_read(a[15:0], data);
        tb_checks++;
        if ((data & b) != c)
          tb_fail($sformatf("read of 0x%04x gave 0x%08x, expected 0x%08x under mask 0x%08x",
                            a[15:0], data, c, b));
      end
      OP_POLL: begin
        tries = 0;
        do begin
          u_host.reg_read(a[15:0], data);
          tries++;
        end while ((data & b) != c && tries < poll_limit);
        tb_checks++;
        if ((data & b) != c)
          tb_fail($sformatf("poll of 0x%04x for 0x%08x under 0x%08x gave up at 0x%08x",
                            a[15:0], c, b, data));
      end
      OP_LOG: u_host.reg_read(a[15:0], data);
      OP_AT: begin
        if ($realtime < go_time + a * 1.0ns) #(go_time + a * 1.0ns - $realtime);
      end
      OP_WAIT: #(a * 1.0ns);
      OP_GO: begin
        go_time    = $realtime;
        start      = go_time;
        traffic_go = 1'b1;
      end
      // The lock loss resets every domain. The ID read starts in the first
      // host cycle after the host domain's release.
      OP_HOST_RESET: begin
`ifndef TB_NETLIST
        `PLL_SYS.force_unlock = 1'b1;
        #(a * 1.0ns);
        `PLL_SYS.force_unlock = 1'b0;
`else
        tb_fail("a PLL lock loss is not forced on the netlist");
`endif
        @(negedge `SHELL.host_rst);
        u_host.reg_read(16'h0000, data);
        host_first_total++;
        tb_checks++;
        if (data == ID_VALUE) host_first_good++;
        else tb_fail($sformatf("ID read from the first host cycle after the host reset gave 0x%08x",
                               data));
      end
      default: tb_fail($sformatf("unknown operation %0d", op));
    endcase
    log_op(file, index, start, data);
  endtask

  logic host_done;

  initial begin
    int          fd, code, file, index, op;
    logic [31:0] a, b, c;
    string       name;

    host_done   = 1'b0;
    go_time     = 0.0;
    tb_failures = 0;
    tb_checks   = 0;
    timed_out   = 1'b0;
    #0;
    status_fd = $fopen({out_dir, "/tb_status.txt"}, "w");
    log_fd    = $fopen({out_dir, "/host_log.txt"}, "w");
    // The tables are loaded behind the SRAM pins unless the case asks for
    // its table_load operations over QSPI.
    if (load_mode == 0) begin
      if (!$value$plusargs("image=%s", name)) name = {case_dir, "/sram_image.hex"};
      $readmemh(name, u_sram.memory);
    end

    // The host waits out configuration and PLL lock, then reads ID until
    // the register bus answers. These reads are not case operations.
    #(40us);
    for (int tries = 0; tries < 200; tries++) begin
      u_host.reg_read(16'h0000, a);
      if (a == 32'h5449_4531) break;
    end
    if (a != 32'h5449_4531) tb_fail("the register bus never answered with its ID");

    fd = $fopen({out_dir, "/tb_ops.txt"}, "r");
    if (fd == 0) begin
      tb_fail("cannot open tb_ops.txt");
    end else begin
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%d %d %d %h %h %h", file, index, op, a, b, c);
        if (code != 6) break;
        if (file == 0 && load_mode == 0) continue;
        run_op(file, index, op, a, b, c);
      end
      $fclose(fd);
    end

    #(2us);
    host_done = 1'b1;
  end

  // ---- receive records ----------------------------------------------------
  // A frame's record takes its place when the PHY drives its SFD, and a
  // marker when its reset begins. Fields are filled in as the frame meets
  // the MAC, the core and the shaper, and the lot is written at the end.
  int        record_item  [8][$];
  realtime   record_time  [8][$];
  int        frame_status [8][int];
  int        frame_stamp  [8][int];
  desc_t     frame_desc   [8][int];
  int        mac_index    [8][$];
  int        mac_stamp    [8][$];
  int        core_index   [8][$];

  // A netlist keeps no net for descriptor bits that nothing reads after the
  // shaper, so a netlist run names the bits it has. Only gen may be missing
  // from the recorded fields, and it is then recorded as unknown.
  desc_t                    desc_known;
  logic [$bits(desc_t)-1:0] known_bits;

  initial begin
    known_bits = '1;
    void'($value$plusargs("desc_known=%h", known_bits));
    desc_known = desc_t'(known_bits);
  end

  localparam int ST_LOST = 0;
  localparam int ST_CORE = 1;
  localparam int ST_DROP = 2;

  task automatic add_marker(input int port, input int kind);
    record_item[port].push_back(kind);
    record_time[port].push_back($realtime);
  endtask

  function automatic string marker_name(input int kind);
    if (kind == MARK_RX_RESET)   return "rx_reset";
    if (kind == MARK_CORE_RESET) return "core_reset";
    if (kind == MARK_HOST_RESET) return "host_reset";
    return "lost_clock";
  endfunction

  task automatic write_rx_records(input int port);
    int    fd, frame;
    desc_t desc;
    string line;

    fd = $fopen($sformatf("%s/rx%0d.txt", out_dir, port), "w");
    for (int i = 0; i < record_item[port].size(); i++) begin
      frame = record_item[port][i];
      if (frame < 0) begin
        $fdisplay(fd, "M %0.1f %s", record_time[port][i] / 1.0ns, marker_name(frame));
        continue;
      end
      case (frame_status[port][frame])
        ST_CORE: line = "core";
        ST_DROP: line = "mac_drop";
        default: line = "lost";
      endcase
      line = $sformatf("F %0d %s %0.1f", frame, line, record_time[port][i] / 1.0ns);
      if (frame_status[port][frame] == ST_CORE)
        line = {line, $sformatf(" %0d", frame_stamp[port][frame])};
      else
        line = {line, " -"};
      if (frame_desc[port].exists(frame)) begin
        desc = frame_desc[port][frame];
        line = {line, &desc_known.reason ? $sformatf(" %0d", desc.reason) : " -",
                      &desc_known.tenant ? $sformatf(" %0d", desc.tenant) : " -",
                      desc_known.gen     ? $sformatf(" %0d", desc.gen)    : " -",
                      &desc_known.egress ? $sformatf(" %02x", desc.egress) : " -"};
      end else begin
        line = {line, " - - - -"};
      end
      $fdisplay(fd, "%s", line);
    end
    $fclose(fd);
  endtask

  // ---- crossbar discards --------------------------------------------------
  // Every discard at the crossbar names its ingress port, so no line of the
  // file has an unknown one.
  int discard_count [8][8];

  initial begin
    for (int n = 0; n < 8; n++)
      for (int m = 0; m < 8; m++) discard_count[n][m] = 0;
  end

  task automatic write_discards();
    int fd;
    fd = $fopen({out_dir, "/discards.txt"}, "w");
    for (int n = 0; n < 8; n++)
      for (int m = 0; m < 8; m++)
        if (discard_count[n][m] != 0) $fdisplay(fd, "%0d %0d %0d", n, m, discard_count[n][m]);
    $fclose(fd);
  endtask

  always @(posedge u_dut.core_clk) begin
    if (!u_dut.core_rst) begin
      for (int n = 0; n < 8; n++)
        for (int m = 0; m < 8; m++)
          if (`XBAR.cap_drop[n][m]) discard_count[n][m]++;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_hold_drop
    always @(posedge u_dut.core_clk) begin
      if (!u_dut.core_rst && `EGRESS(m).request_valid && `EGRESS(m).request_drop
          && `EGRESS(m).granted)
        discard_count[`EGRESS(m).request_port][m]++;
    end
  end

  // ---- per-port monitors ---------------------------------------------------
  // core resets after traffic starts
  always @(posedge u_dut.core_rst) begin
    if (traffic_go) begin
      for (int n = 0; n < 8; n++) begin
        add_marker(n, MARK_CORE_RESET);
        core_index[n].delete();
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_port
    // markers on the transmit record
    always @(posedge u_dut.core_rst) if (traffic_go) begin
      g_phy[n].u_phy.mark_bad();
      g_phy[n].u_phy.write_marker("core_reset");
    end
    always @(posedge `SHELL.tx_rst) if (traffic_go) begin
      g_phy[n].u_phy.mark_bad();
      g_phy[n].u_phy.write_marker("tx_reset");
    end
    always @(posedge u_dut.port_down[n]) if (traffic_go) g_phy[n].u_phy.write_marker("port_down");
    always @(negedge u_dut.port_down[n]) if (traffic_go) g_phy[n].u_phy.write_marker("port_up");

    // frame records at the SFD
    always @(sent_frames[n]) begin
      if (sent_frames[n] > 0) begin
        record_item[n].push_back(sent_frames[n] - 1);
        record_time[n].push_back($realtime);
        frame_status[n][sent_frames[n] - 1] = ST_LOST;
        if (g_phy[n].u_phy.frame_injection[sent_frames[n] - 1] == INJECT_RELEASE) begin
          release_frames[n].push_back(sent_frames[n] - 1);
          release_late[n].push_back(g_phy[n].u_phy.release_missed[sent_frames[n] - 1]);
        end
      end
    end

    // receive reset, host reset and lost clock markers
    always @(posedge `SHELL.soft_reset[n]) if (traffic_go) add_marker(n, MARK_RX_RESET);
    always @(posedge `SHELL.host_rst) if (traffic_go) add_marker(n, MARK_HOST_RESET);
    always @(posedge `SHELL.host_clk) if (traffic_go && `SHELL.lost_event[n]) add_marker(n, MARK_LOST_CLOCK);

    // START written into the RX FIFO, or the frame dropped at the MAC
    always @(posedge `MAC(n).rx_clk) begin
      int frame;
      frame = sent_frames[n] - 1;
      if (`MAC(n).rx_wr_valid && `MAC(n).rx_wr_ready && `MAC(n).rx_wr_data[17:16] == RX_START
          && frame >= 0) begin
        frame_status[n][frame] = ST_CORE;
        frame_stamp[n][frame]  = `MAC(n).rx_wr_data[15:0];
        mac_index[n].push_back(frame);
        mac_stamp[n].push_back(`MAC(n).rx_wr_data[15:0]);
      end
      if (`MAC(n).rx_drop && frame >= 0 && frame_status[n][frame] != ST_CORE)
        frame_status[n][frame] = ST_DROP;
    end

    // START taken by the core, and the shaper's descriptor
    int   data_bytes;
    int   current;
    logic stall_due;
    int   stall_cycles;

    initial begin
      current   = -1;
      stall_due = 1'b0;
    end

    logic core_waiting = 1'b0;

    always @(posedge u_dut.core_rst) if (traffic_go) core_waiting = 1'b1;

    always @(posedge u_dut.core_clk) begin
      logic [17:0] entry;
      int          frame;
      logic        first_entry;

      if (u_dut.core_rst) begin
        core_index[n].delete();
        current = -1;
      end else begin
        if (`SHAPER(n).desc_valid && `SHAPER(n).desc_ready) begin
          if (core_index[n].size() == 0) begin
            tb_fail($sformatf("port %0d: descriptor with no frame in the core", n));
          end else begin
            frame = core_index[n].pop_front();
            frame_desc[n][frame] = `SHAPER(n).desc;
          end
        end

        entry       = u_dut.rx_entry[n];
        first_entry = core_waiting && u_dut.rx_valid[n];
        if (first_entry) begin
          core_waiting = 1'b0;
          core_first_entry(n, entry, u_dut.rx_ready[n]);
        end
        if (u_dut.rx_valid[n] && u_dut.rx_ready[n]) begin
          if (entry[17:16] == RX_START) begin
            frame = -1;
            while (mac_stamp[n].size() > 0 && frame < 0) begin
              if (mac_stamp[n][0] == int'(entry[15:0])) frame = mac_index[n][0];
              void'(mac_stamp[n].pop_front());
              void'(mac_index[n].pop_front());
            end
            if (frame < 0) tb_fail($sformatf("port %0d: START %04x matches no frame", n, entry[15:0]));
            core_index[n].push_back(frame);
            if (first_entry && frame >= 0) core_first_frames[n].push_back(frame);
            current    = frame;
            data_bytes = 0;
          end else if (entry[17:16] == RX_DATA && current >= 0) begin
            data_bytes += 2;
            if (g_phy[n].u_phy.frame_injection[current] == INJECT_STALL
                && data_bytes > g_phy[n].u_phy.frame_offset[current]) begin
              stall_due    = 1'b1;
              stall_cycles = g_phy[n].u_phy.frame_duration[current];
              current      = -1;
            end
          end else if (entry[17:16] == RX_END) begin
            current = -1;
          end
        end
      end
    end

    // Stall injection. STALLED cannot be caused at the pins, because a
    // receive clock that stops long enough is first seen as a lost clock.
    // The FIFO output is held back at the shell boundary instead, forcing
    // rx_valid and rx_ready together on a falling edge so that no entry is
    // taken by one side only.
    always @(posedge stall_due) begin
      @(negedge u_dut.core_clk);
      force u_dut.rx_valid[n] = 1'b0;
      force u_dut.rx_ready[n] = 1'b0;
      repeat (stall_cycles) @(negedge u_dut.core_clk);
      release u_dut.rx_valid[n];
      release u_dut.rx_ready[n];
      stall_due = 1'b0;
    end

    // ---- transmit pins at a core reset -----------------------------------------
    logic    pin_en;
    logic    pin_in_frame = 1'b0;
    realtime pin_frame_time = 0.0;

    always @(posedge rgmii_txc[n]) begin
      #(PIN_SAMPLE_NS * 1.0ns);
      pin_en = rgmii_tx_ctl[n];
    end

    always @(negedge rgmii_txc[n]) begin
      logic pin_er;
      #(PIN_SAMPLE_NS * 1.0ns);
      pin_er = rgmii_tx_ctl[n] ^ pin_en;
      if (pin_en && !pin_in_frame) begin
        pin_frame_time = $realtime;
        if (!core_written) pin_frames[n]++;
      end
      pin_in_frame = pin_en;

      if (!core_written) begin
        if (pin_en || pin_er) pin_last_time[n] = $realtime;
      end else if (quiet_ports[n]) begin
        if ((pin_en || pin_er) && pin_en_after[n] == 0 && pin_er_after[n] == 0)
          pin_first_after[n] = $realtime;
        if (pin_en) pin_en_after[n]++;
        if (pin_er) pin_er_after[n]++;
      end else if (busy_ports[n] && pin_er) begin
        if (!pin_en)
          tb_fail($sformatf("port %0d: TX_ER without TX_EN after the core reset", n));
        else if (core_reset_time == 0.0 || pin_frame_time > core_reset_time + CUT_START_NS * 1.0ns)
          tb_fail($sformatf("port %0d: frame started at %0.1f ns ended with TX_ER, %0.1f ns after core_rst rose",
                            n, pin_frame_time / 1.0ns, (pin_frame_time - core_reset_time) / 1.0ns));
        else
          pin_cut[n]++;
      end
    end

    // ---- first frame on the wire after a transmit reset ---------------------
    always @(g_phy[n].u_phy.tx_count) begin
      if (tx_compare[n] && g_phy[n].u_phy.tx_last_start > tx_release_time) begin
        tx_compare[n] = 1'b0;
        tb_checks++;
        if (!g_phy[n].u_phy.tx_last_good || tx_capture[n]
            || !same_bytes(g_phy[n].u_phy.tx_last, tx_expected[n]))
          tb_fail($sformatf("port %0d: first frame sent after the transmit reset (%0d bytes) is not the first one offered from the first cycle (%0d bytes)",
                            n, g_phy[n].u_phy.tx_last.size(), tx_expected[n].size()));
        else
          tx_first_sent++;
      end
    end

    // ---- receive delay steps -------------------------------------------------
    // All five cells of a port must reach the register's setting within four
    // host cycles a step, and DIRECTION must hold for a host cycle on both
    // sides of each MOVE pulse.
    realtime direction_time = 0.0;
    realtime move_fall_time = 0.0;

    // The netlist keeps no name for the delay cells' settings, so a netlist
    // run checks the stepping only through DIRECTION and MOVE.
`ifndef TB_NETLIST
    always @(`MAC(n).g_rx_pin[0].u_delay.steps) delay_now[n] = `MAC(n).g_rx_pin[0].u_delay.steps;
`endif

    always @(`MAC(n).delay_direction) begin
      if ($realtime > 0.0 && !`SHELL.host_rst
          && (`MAC(n).delay_move || $realtime - move_fall_time < (HOST_NS - 0.1) * 1.0ns))
        tb_fail($sformatf("port %0d: DELAYF DIRECTION changed within a host cycle of MOVE", n));
      direction_time = $realtime;
    end

    always @(posedge `MAC(n).delay_move) begin
      if ($realtime - direction_time < (HOST_NS - 0.1) * 1.0ns)
        tb_fail($sformatf("port %0d: DELAYF MOVE rose within a host cycle of DIRECTION", n));
    end

    always @(negedge `MAC(n).delay_move) begin
      move_fall_time = $realtime;
      if (!`SHELL.host_rst) begin
        delay_moves[n]++;
        if (g_phy[n].u_phy.receiving >= 0) begin
          delay_inside[n]++;
          delay_frames[n].push_back(g_phy[n].u_phy.receiving);
        end
      end
    end

    task automatic delay_deadline(input int serial, input int target, input int distance);
      fork
        begin
          #((distance * 4 + 8) * HOST_NS * 1.0ns);
`ifndef TB_NETLIST
          if (serial == delay_serial[n]) begin
            tb_checks++;
            if (`MAC(n).g_rx_pin[0].u_delay.steps != target || `MAC(n).g_rx_pin[1].u_delay.steps != target
                || `MAC(n).g_rx_pin[2].u_delay.steps != target || `MAC(n).g_rx_pin[3].u_delay.steps != target
                || `MAC(n).g_rx_pin[4].u_delay.steps != target)
              tb_fail($sformatf("port %0d: DELAYF cells at %0d %0d %0d %0d %0d steps, %0d expected",
                                n, `MAC(n).g_rx_pin[0].u_delay.steps, `MAC(n).g_rx_pin[1].u_delay.steps,
                                `MAC(n).g_rx_pin[2].u_delay.steps, `MAC(n).g_rx_pin[3].u_delay.steps,
                                `MAC(n).g_rx_pin[4].u_delay.steps, target));
          end
`else
          if (serial == delay_serial[n]) delay_unchecked++;
`endif
        end
      join_none
    endtask

    always @(delay_serial[n]) begin
      int distance;
      distance = delay_expected[n] - delay_before[n];
      if (distance < 0) distance = -distance;
      delay_planned[n] += distance;
      delay_deadline(delay_serial[n], delay_expected[n], distance);
    end

    // a host reset loads every cell with zero and the register with its reset value
    always @(negedge `SHELL.host_rst) begin
      if (traffic_go) begin
        delay_before[n]   = delay_now[n];
        delay_expected[n] = 0;
        delay_serial[n]++;
      end
    end

    // ---- transfers refused in reset ----------------------------------------
    // No boundary transfer may complete while the core is in reset, and no
    // lookup request may be taken while the SRAM domain is. The core's units
    // and the MAC FIFOs' core sides take core_rst one cycle late, so RX and
    // TX are checked against that copy, and lookups against both. The
    // self-test forces one RX transfer of port 0 in the first core reset, so
    // the run must fail.
    int   sram_reset_age = 0;
    logic units_rst = 1'b0;

    always @(posedge u_dut.core_clk) units_rst <= u_dut.core_rst;

    if (n == 0) begin : g_selftest
      initial begin
        if ($test$plusargs("reset_selftest")) begin
          wait (traffic_go);
          @(posedge u_dut.core_rst);
          @(posedge u_dut.core_clk);
          @(negedge u_dut.core_clk);
          force u_dut.rx_valid[0] = 1'b1;
          force u_dut.rx_ready[0] = 1'b1;
          @(negedge u_dut.core_clk);
          release u_dut.rx_valid[0];
          release u_dut.rx_ready[0];
        end
      end
    end

    always @(posedge u_dut.core_clk) begin
      if (units_rst) begin
        if (u_dut.rx_valid[n] && u_dut.rx_ready[n])
          tb_fail($sformatf("port %0d: RX entry taken while the core is in reset", n));
        if (u_dut.tx_valid[n] && u_dut.tx_ready[n])
          tb_fail($sformatf("port %0d: TX entry offered while the core is in reset", n));
      end
      if (u_dut.core_rst || units_rst) begin
        if (u_dut.lk_req_valid[n] && u_dut.lk_req_ready[n])
          tb_fail($sformatf("port %0d: lookup taken while the core is in reset", n));
      end
      sram_reset_age = `SHELL.sram_rst ? sram_reset_age + 1 : 0;
      if (sram_reset_age > 4 && u_dut.lk_req_valid[n] && u_dut.lk_req_ready[n])
        tb_fail($sformatf("port %0d: lookup taken while the SRAM domain is in reset", n));
    end
  end

  // ---- first transfer after each reset -------------------------------------
  // For a transmit or SRAM-domain reset alone, the first cycle after it is
  // the one in which each port's ready rises again. A transfer waiting there
  // must be taken: the first whole frame offered from that cycle must be the
  // first one sent, and a lookup must be answered. After a core reset the
  // first entry each RX FIFO offers must be a START or IDLE entry taken in
  // that cycle, and its frame must reach the shaper.
  task automatic core_first_entry(input int port, input logic [17:0] entry, input logic taken);
    core_first_ports++;
    if (!core_counted) begin
      core_resets_first++;
      core_counted = 1'b1;
    end
    tb_checks++;
    if (entry[17:16] == RX_DATA || entry[17:16] == RX_END)
      tb_fail($sformatf("port %0d: first RX entry after the core reset is a %s entry", port,
                        entry[17:16] == RX_DATA ? "DATA" : "END"));
    if (!taken)
      tb_fail($sformatf("port %0d: first RX entry after the core reset not taken in its first cycle",
                        port));
  endtask

  always @(posedge u_dut.core_rst) begin
    if (traffic_go) begin
      core_resets++;
      core_counted = 1'b0;
    end
  end

  always @(negedge `SHELL.tx_rst) tx_release_time = $realtime;

  always @(posedge u_dut.core_rst)
    if (core_written && core_reset_time == 0.0) core_reset_time = $realtime;

  always @(posedge u_dut.core_clk) begin
    logic [17:0] entry;
    logic        last;

    if (traffic_go) begin
      // transmit reset and the first ready cycle of each port
      if (`SHELL.tx_rst && !tx_active) begin
        tx_active    = 1'b1;
        tx_alone     = 1'b1;
        tx_had_first = 1'b0;
        tx_wait      = '1;
      end
      if (tx_active && (u_dut.core_rst || `SHELL.host_rst)) tx_alone = 1'b0;
      if (tx_active && !`SHELL.tx_rst) begin
        for (int n = 0; n < 8; n++) begin
          if (tx_wait[n] && u_dut.tx_ready[n] && !tx_ready_last[n]) begin
            tx_wait[n] = 1'b0;
            if (u_dut.tx_valid[n] && tx_alone) begin
              tx_first_ports++;
              tx_had_first  = 1'b1;
              tx_capture[n] = 1'b1;
              tx_taking[n]  = 1'b0;
              tx_compare[n] = 1'b1;
              tx_expected[n].delete();
            end
          end
        end
        if (tx_wait == '0) begin
          tx_active = 1'b0;
          if (tx_alone) begin
            tx_resets++;
            if (tx_had_first) tx_resets_first++;
          end
        end
      end

      // the core side's frames, and the first whole one from the first cycle
      for (int n = 0; n < 8; n++) begin
        if (u_dut.core_rst) begin
          tx_mid[n]     = 1'b0;
          tx_capture[n] = 1'b0;
          tx_taking[n]  = 1'b0;
        end else if (u_dut.tx_valid[n] && u_dut.tx_ready[n]) begin
          entry = u_dut.tx_entry[n];
          last  = (entry[17:16] == TX_LAST2) || (entry[17:16] == TX_LAST1);
          if (tx_capture[n] && (tx_taking[n] || !tx_mid[n])) begin
            tx_taking[n] = 1'b1;
            tx_expected[n].push_back(entry[15:8]);
            if (entry[17:16] != TX_LAST1) tx_expected[n].push_back(entry[7:0]);
            if (last) begin
              tx_capture[n] = 1'b0;
              tx_taking[n]  = 1'b0;
            end
          end
          tx_mid[n] = !last;
        end
      end

      // answers owed to lookups taken in the first cycle
      for (int n = 0; n < 8; n++) begin
        if (answer_due[n] > 0) begin
          if (u_dut.lk_rsp_valid[n]) begin
            answer_due[n] = 0;
            sram_answered++;
          end else begin
            answer_due[n]--;
            if (answer_due[n] == 0)
              tb_fail($sformatf("port %0d: lookup taken in the first cycle after the SRAM reset had no answer within %0d core cycles",
                                n, ANSWER_CYCLES));
          end
        end
      end

      // SRAM-domain reset and the first ready cycle of each port
      if (`SHELL.sram_rst && !sram_active) begin
        sram_active    = 1'b1;
        sram_alone     = 1'b1;
        sram_had_first = 1'b0;
        sram_wait      = '1;
        for (int n = 0; n < 8; n++) answer_due[n] = 0;
      end
      if (sram_active && (u_dut.core_rst || `SHELL.host_rst)) sram_alone = 1'b0;
      if (sram_active && !`SHELL.sram_rst) begin
        for (int n = 0; n < 8; n++) begin
          if (sram_wait[n] && u_dut.lk_req_ready[n] && !lk_ready_last[n]) begin
            sram_wait[n] = 1'b0;
            if (u_dut.lk_req_valid[n] && sram_alone) begin
              sram_first_ports++;
              sram_had_first = 1'b1;
              answer_due[n]  = ANSWER_CYCLES;
              tb_checks++;
            end
          end
        end
        if (sram_wait == '0) begin
          sram_active = 1'b0;
          if (sram_alone) begin
            sram_resets++;
            if (sram_had_first) sram_resets_first++;
          end
        end
      end
    end
    lk_ready_last = u_dut.lk_req_ready;
    tx_ready_last = u_dut.tx_ready;
  end

  // Checks at the end of the run, and the domains the case requires to have
  // had a transfer in their first cycle (bits as SOFT_RESET, host in bit 11).
  task automatic check_first_transfers(output string summary);
    int rx_total, rx_good, frame;
    rx_total = 0;
    rx_good  = 0;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < release_frames[n].size(); i++) begin
        frame = release_frames[n][i];
        rx_total++;
        tb_checks++;
        if (release_late[n][i])
          tb_fail($sformatf("port %0d frame %0d: no receive reset ended while it waited", n, frame));
        else if (frame_status[n][frame] != ST_CORE)
          tb_fail($sformatf("port %0d frame %0d, started in the first cycle after the receive reset, was not written to the RX FIFO",
                            n, frame));
        else if (!frame_desc[n].exists(frame))
          tb_fail($sformatf("port %0d frame %0d, started in the first cycle after the receive reset, got no descriptor",
                            n, frame));
        else
          rx_good++;
      end
      for (int i = 0; i < core_first_frames[n].size(); i++) begin
        tb_checks++;
        if (!frame_desc[n].exists(core_first_frames[n][i]))
          tb_fail($sformatf("port %0d frame %0d, the first entry after the core reset, got no descriptor",
                            n, core_first_frames[n][i]));
      end
      if (tx_compare[n])
        tb_fail($sformatf("port %0d: no frame sent after the transmit reset to compare", n));
      if (answer_due[n] > 0)
        tb_fail($sformatf("port %0d: run ended while a first-cycle lookup awaited its answer", n));
      if (first_required[n] && release_frames[n].size() == 0)
        tb_fail($sformatf("port %0d: no frame started in the first cycle after a receive reset", n));
    end
    if (first_required[8] && (tx_resets == 0 || tx_resets_first != tx_resets))
      tb_fail($sformatf("%0d of %0d transmit resets alone had a transfer in their first cycle",
                        tx_resets_first, tx_resets));
    if (first_required[9] && (core_resets == 0 || core_resets_first != core_resets))
      tb_fail($sformatf("%0d of %0d core resets had an RX entry in their first cycle",
                        core_resets_first, core_resets));
    if (first_required[10] && (sram_resets == 0 || sram_resets_first != sram_resets))
      tb_fail($sformatf("%0d of %0d SRAM-domain resets alone had a lookup in their first cycle",
                        sram_resets_first, sram_resets));
    if (first_required[11] && host_first_total == 0)
      tb_fail("no access in the first cycle after a host reset");
    summary = $sformatf("rx %0d of %0d frames, tx %0d of %0d resets (%0d ports, %0d first frames sent), core %0d of %0d resets (%0d ports), sram %0d of %0d resets (%0d ports, %0d answered), host %0d of %0d",
                        rx_good, rx_total, tx_resets_first, tx_resets, tx_first_ports, tx_first_sent,
                        core_resets_first, core_resets, core_first_ports,
                        sram_resets_first, sram_resets, sram_first_ports, sram_answered,
                        host_first_good, host_first_total);
  endtask

  // Every step counted against the settings written, every frame that a step
  // fell in received, and a step inside a frame on each port the case names.
  task automatic check_delays(output string summary);
    summary = "";
    for (int n = 0; n < 8; n++) begin
      if (delay_moves[n] != delay_planned[n])
        tb_fail($sformatf("port %0d: %0d DELAYF steps taken for settings %0d steps apart",
                          n, delay_moves[n], delay_planned[n]));
      for (int i = 0; i < delay_frames[n].size(); i++) begin
        tb_checks++;
        if (frame_status[n][delay_frames[n][i]] != ST_CORE
            || !frame_desc[n].exists(delay_frames[n][i]))
          tb_fail($sformatf("port %0d frame %0d, received while the delay stepped, did not reach the shaper",
                            n, delay_frames[n][i]));
      end
      if (delay_traffic_required[n] && delay_inside[n] == 0)
        tb_fail($sformatf("port %0d: no DELAYF step taken inside a frame", n));
      if (delay_planned[n] != 0 || delay_moves[n] != 0) begin
        if (summary != "") summary = {summary, ", "};
        summary = {summary, $sformatf("port %0d %0d steps, %0d inside frames", n,
                                      delay_moves[n], delay_inside[n])};
      end
    end
  endtask

  // Every quiet port sent a frame and then nothing for QUIET_BEFORE_NS before
  // the core reset write, and nothing from it on. Some busy port was inside
  // a frame at the reset.
  task automatic check_core_reset_pins(output string summary);
    int cut;
    summary = "";
    if (quiet_ports == 0 && busy_ports == 0) return;
    tb_checks++;
    if (!core_written) begin
      tb_fail("no core reset written after traffic started");
      return;
    end
    cut = 0;
    for (int n = 0; n < 8; n++) begin
      if (quiet_ports[n]) begin
        tb_checks++;
        if (pin_frames[n] == 0)
          tb_fail($sformatf("port %0d: no frame sent before the core reset write", n));
        else if (core_write_time - pin_last_time[n] < QUIET_BEFORE_NS * 1.0ns)
          tb_fail($sformatf("port %0d: TX_EN at %0.1f ns, less than %0.0f ns before the core reset write",
                            n, pin_last_time[n] / 1.0ns, QUIET_BEFORE_NS));
        if (pin_en_after[n] != 0 || pin_er_after[n] != 0)
          tb_fail($sformatf("port %0d: %0d byte times with TX_EN and %0d with TX_ER from %0.1f ns, after the core reset written at %0.1f ns with the port idle",
                            n, pin_en_after[n], pin_er_after[n], pin_first_after[n] / 1.0ns,
                            core_write_time / 1.0ns));
      end
      if (busy_ports[n]) cut += pin_cut[n];
    end
    if (busy_ports != 0 && cut == 0)
      tb_fail($sformatf("no port of 0x%02x was inside a frame at the core reset", busy_ports));
    summary = $sformatf("core reset written at %0.1f ns, core_rst at %0.1f ns, ports 0x%02x quiet, %0d frames ended with TX_ER on ports 0x%02x",
                        core_write_time / 1.0ns, core_reset_time / 1.0ns, quiet_ports, cut,
                        busy_ports);
  endtask

  // ---- end of run ----------------------------------------------------------
  task automatic finish_run();
    int    phy_errors;
    string summary;
    for (int n = 0; n < 8; n++) write_rx_records(n);
    write_discards();
    phy_errors = 0;
    for (int n = 0; n < 8; n++) phy_errors += tx_errors[n];
    if (phy_errors != 0) tb_fail($sformatf("%0d transmit framing errors at the PHYs", phy_errors));
    if (sram_errors != 0)
      tb_fail($sformatf("%0d timing or protocol errors at the SRAM pins", sram_errors));
    if (u_host.setup_errors != 0)
      tb_fail($sformatf("%0d QSPI read nibbles changed inside the setup time", u_host.setup_errors));
    if (!(&desc_known.reason && &desc_known.tenant && &desc_known.egress))
      tb_fail("the descriptor's reason, tenant or egress has bits that the run cannot observe");
    check_first_transfers(summary);
    $fdisplay(status_fd, "FIRST %s", summary);
    u_mdio_phy.finish(summary);
    for (int i = 0; i < u_mdio_phy.messages.size(); i++) tb_fail({"MDIO: ", u_mdio_phy.messages[i]});
    if (u_mdio_phy.errors > u_mdio_phy.messages.size())
      tb_fail($sformatf("MDIO: %0d errors in all", u_mdio_phy.errors));
    if (mdio_frames_expected >= 0 && u_mdio_phy.frames != mdio_frames_expected)
      tb_fail($sformatf("%0d MDIO frames, %0d commands taken", u_mdio_phy.frames,
                        mdio_frames_expected));
    if (u_mdio_phy.frames != 0 || mdio_frames_expected >= 0)
      $fdisplay(status_fd, "INFO %s", summary);
    check_core_reset_pins(summary);
    if (summary != "") $fdisplay(status_fd, "INFO %s", summary);
    check_delays(summary);
    if (summary != "") $fdisplay(status_fd, "INFO receive delay %s", summary);
    if (delay_unchecked != 0)
      $fdisplay(status_fd, "INFO %0d receive delay settings not checked, the netlist has no name for them",
                delay_unchecked);
    $fdisplay(status_fd, "CHECKS %0d", tb_checks);
    $fdisplay(status_fd, "FAILURES %0d", tb_failures);
    $fdisplay(status_fd, "TIMEOUT %0d", timed_out);
    $fdisplay(status_fd, "END %0.1f", $realtime / 1.0ns);
    $fclose(status_fd);
    $fclose(log_fd);
    $finish;
  endtask

  initial begin
    #1;
    fork
      wait (host_done);
      #(limit_us * 1.0us);
    join_any
    if (!host_done) begin
      timed_out = 1'b1;
      tb_fail($sformatf("run stopped at the limit of %0.0f us", limit_us));
    end
    finish_run();
  end

endmodule
