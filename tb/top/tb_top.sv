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

  localparam int INJECT_STALL = 4;

  localparam int MARK_RX_RESET   = -1;
  localparam int MARK_CORE_RESET = -2;
  localparam int MARK_LOST_CLOCK = -3;

  // ---- settings ------------------------------------------------------------
  string case_dir, out_dir;
  real   ref_ppm;
  real   limit_us;
  int    poll_limit;
  int    load_mode;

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
  end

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
      .start(traffic_go),
      .rxc(rgmii_rxc[n]), .rx_ctl(rgmii_rx_ctl[n]), .rxd(rgmii_rxd[4*n +: 4]),
      .txc(rgmii_txc[n]), .tx_ctl(rgmii_tx_ctl[n]), .txd(rgmii_txd[4*n +: 4]),
      .sent_frames(sent_frames[n]), .tx_errors(tx_errors[n]));
  end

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
        u_host.reg_write(a[15:0], b);
        data = b;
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
        line = {line, $sformatf(" %0d %0d %0d %02x", desc.reason, desc.tenant, desc.gen,
                                desc.egress)};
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
      end
    end

    // receive reset and lost clock markers
    always @(posedge `SHELL.soft_reset[n]) if (traffic_go) add_marker(n, MARK_RX_RESET);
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

    always @(posedge u_dut.core_clk) begin
      logic [17:0] entry;
      int          frame;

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

        entry = u_dut.rx_entry[n];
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
  // Counts the transmit and SRAM-domain resets after which a transfer was
  // waiting when the released interface first became ready, and was taken in
  // that first cycle.
  int         first_seen [2];
  int         first_reset [2];
  logic [7:0] lk_ready_last, tx_ready_last;
  logic       sram_rst_seen, tx_rst_seen;

  initial begin
    first_seen    = '{0, 0};
    first_reset   = '{0, 0};
    sram_rst_seen = 1'b0;
    tx_rst_seen   = 1'b0;
    lk_ready_last = '0;
    tx_ready_last = '0;
  end

  always @(posedge u_dut.core_clk) begin
    if (traffic_go) begin
      if (`SHELL.sram_rst) sram_rst_seen = 1'b1;
      if (`SHELL.tx_rst)   tx_rst_seen   = 1'b1;
      if (sram_rst_seen && !`SHELL.sram_rst && (u_dut.lk_req_ready & ~lk_ready_last) != 0) begin
        first_reset[1]++;
        if ((u_dut.lk_req_valid & u_dut.lk_req_ready & ~lk_ready_last) != 0) first_seen[1]++;
        sram_rst_seen = 1'b0;
      end
      if (tx_rst_seen && !`SHELL.tx_rst && (u_dut.tx_ready & ~tx_ready_last) != 0) begin
        first_reset[0]++;
        if ((u_dut.tx_valid & u_dut.tx_ready & ~tx_ready_last) != 0) first_seen[0]++;
        tx_rst_seen = 1'b0;
      end
    end
    lk_ready_last = u_dut.lk_req_ready;
    tx_ready_last = u_dut.tx_ready;
  end

  // ---- end of run ----------------------------------------------------------
  task automatic finish_run();
    int phy_errors;
    for (int n = 0; n < 8; n++) write_rx_records(n);
    write_discards();
    phy_errors = 0;
    for (int n = 0; n < 8; n++) phy_errors += tx_errors[n];
    if (phy_errors != 0) tb_fail($sformatf("%0d transmit framing errors at the PHYs", phy_errors));
    if (sram_errors != 0)
      tb_fail($sformatf("%0d timing or protocol errors at the SRAM pins", sram_errors));
    if (u_host.setup_errors != 0)
      tb_fail($sformatf("%0d QSPI read nibbles changed inside the setup time", u_host.setup_errors));
    $fdisplay(status_fd, "FIRST tx %0d of %0d, sram %0d of %0d",
              first_seen[0], first_reset[0], first_seen[1], first_reset[1]);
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
