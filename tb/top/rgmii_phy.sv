// ===========================================================================
// rgmii_phy.sv : RGMII PHY model with a drifting receive clock
// ===========================================================================

`timescale 1ns / 1fs

module rgmii_phy #(
  parameter int PORT = 0
) (
  input  logic       start,
  input  logic       rx_reset,

  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,

  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,

  output int         sent_frames,
  output int         tx_errors
);

  localparam real BYTE_NS      = 8.0;
  localparam real SAMPLE_NS    = 2.0;
  localparam int  MIN_GAP      = 12;
  localparam int  INJECT_RX_ER = 2;
  localparam int  INJECT_PAUSE = 3;
  localparam int  INJECT_RELEASE = 5;
  localparam real RELEASE_WAIT_NS = 100000.0;

  // ---- settings ------------------------------------------------------------
  // The receive clock runs at ppm from the case file plus a slow sinusoidal
  // wander, clamped to the 100 ppm that the PHY is allowed.
  real   base_ppm;
  real   wander_ppm;
  real   wander_ns;
  string case_dir, out_dir;

  // ---- stimulus ------------------------------------------------------------
  int          frame_count;
  int          frame_gap[];
  int          frame_injection[];
  int          frame_offset[];
  int          frame_duration[];
  int          frame_length[];
  int          frame_first[];
  logic [7:0]  frame_bytes[];
  logic        release_missed[];
  int          receiving = -1;

  task automatic load_frames();
    int    fd, code, index, gap, injection, offset, duration, length, total, value;
    string name;

    name = $sformatf("%s/port%0d.txt", case_dir, PORT);
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $display("rgmii_phy %0d: cannot open %s", PORT, name);
      $fatal(1);
    end

    // first pass sizes the arrays
    frame_count = 0;
    total = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%d %d %d %d %d %d", index, gap, injection, offset, duration, length);
      if (code != 6) break;
      for (int i = 0; i < length; i++) code = $fscanf(fd, "%h", value);
      frame_count++;
      total += length;
    end
    $fclose(fd);

    frame_gap       = new[frame_count];
    frame_injection = new[frame_count];
    frame_offset    = new[frame_count];
    frame_duration  = new[frame_count];
    frame_length    = new[frame_count];
    frame_first     = new[frame_count];
    release_missed  = new[frame_count];
    frame_bytes     = new[total];

    fd = $fopen(name, "r");
    total = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      code = $fscanf(fd, "%d %d %d %d %d %d", index, gap, injection, offset, duration, length);
      if (code != 6 || index != frame) begin
        $display("rgmii_phy %0d: %s frame %0d unreadable", PORT, name, frame);
        $fatal(1);
      end
      frame_gap[frame]       = gap;
      frame_injection[frame] = injection;
      frame_offset[frame]    = offset;
      frame_duration[frame]  = duration;
      frame_length[frame]    = length;
      frame_first[frame]     = total;
      for (int i = 0; i < length; i++) begin
        code = $fscanf(fd, "%h", value);
        if (code != 1) begin
          $display("rgmii_phy %0d: %s frame %0d short", PORT, name, frame);
          $fatal(1);
        end
        frame_bytes[total] = value[7:0];
        total++;
      end
    end
    $fclose(fd);
  endtask

  // ---- receive clock -------------------------------------------------------
  function automatic real byte_period();
    real ppm;
    ppm = base_ppm + wander_ppm * $sin(6.283185307 * ($realtime / 1.0ns) / wander_ns);
    if (ppm > 100.0)  ppm = 100.0;
    if (ppm < -100.0) ppm = -100.0;
    return BYTE_NS / (1.0 + ppm * 1.0e-6);
  endfunction

  // Data changes a quarter period before each edge, which is the centring
  // that a PHY with its receive delay enabled gives.
  task automatic send_byte(input logic [7:0] data, input logic dv, input logic er);
    real quarter;
    quarter = byte_period() / 4.0;
    rxd    = data[3:0];
    rx_ctl = dv;
    #(quarter * 1.0ns);
    rxc    = 1'b1;
    #(quarter * 1.0ns);
    rxd    = data[7:4];
    rx_ctl = dv ^ er;
    #(quarter * 1.0ns);
    rxc    = 1'b0;
    #(quarter * 1.0ns);
  endtask

  // The clock stops low with the lines held, as a PHY losing its link does.
  task automatic stop_clock(input int byte_times);
    #(byte_times * BYTE_NS * 1.0ns);
  endtask

  // ---- receive frames ------------------------------------------------------
  // A release frame waits with idle bytes until the MAC's receive reset has
  // been asserted and released, and then starts at once, so its first
  // preamble byte is sampled at the first RXC edge after the release. A
  // frame that waits longer than RELEASE_WAIT_NS is sent anyway and marked.
  task automatic wait_release(input int frame);
    realtime started;
    started = $realtime;
    while (!rx_reset && $realtime - started < RELEASE_WAIT_NS * 1.0ns)
      send_byte(8'h00, 1'b0, 1'b0);
    while (rx_reset && $realtime - started < RELEASE_WAIT_NS * 1.0ns)
      send_byte(8'h00, 1'b0, 1'b0);
    release_missed[frame] = rx_reset || $realtime - started >= RELEASE_WAIT_NS * 1.0ns;
  endtask

  task automatic send_frame(input int frame);
    logic [7:0] data;
    logic       er;

    for (int i = 0; i < frame_gap[frame]; i++) send_byte(8'h00, 1'b0, 1'b0);
    if (frame_injection[frame] == INJECT_RELEASE) wait_release(frame);
    for (int i = 0; i < 7; i++) send_byte(8'h55, 1'b1, 1'b0);
    sent_frames = frame + 1;
    send_byte(8'hD5, 1'b1, 1'b0);
    receiving = frame;

    for (int i = 0; i < frame_length[frame]; i++) begin
      data = frame_bytes[frame_first[frame] + i];
      er   = (frame_injection[frame] == INJECT_RX_ER) && (i == frame_offset[frame]);
      send_byte(data, 1'b1, er);
      if (frame_injection[frame] == INJECT_PAUSE && i == frame_offset[frame])
        stop_clock(frame_duration[frame]);
    end
    receiving = -1;
  endtask

  initial begin
    rxc         = 1'b0;
    rx_ctl      = 1'b0;
    rxd         = 4'h0;
    sent_frames = 0;
    base_ppm    = 0.0;
    wander_ppm  = 10.0;
    wander_ns   = 40000.0 + 3000.0 * PORT;
    case_dir    = ".";
    void'($value$plusargs("case=%s", case_dir));
    if (!$value$plusargs($sformatf("ppm%0d=%%f", PORT), base_ppm)) base_ppm = 0.0;
    void'($value$plusargs("wander_ppm=%f", wander_ppm));
    load_frames();

    while (!start) send_byte(8'h00, 1'b0, 1'b0);
    for (int frame = 0; frame < frame_count; frame++) send_frame(frame);
    forever send_byte(8'h00, 1'b0, 1'b0);
  end

  // ---- transmit capture ----------------------------------------------------
  // The MAC forwards TXC edge-aligned with the data and the PHY adds its
  // transmit delay, so both halves are sampled 2 ns after their edge.
  int          tx_fd;
  logic [7:0]  tx_byte;
  logic        tx_en, tx_er;
  logic [7:0]  tx_data[$];
  logic        tx_active, tx_bad;
  int          idle_bytes;
  realtime     tx_start;

  // the last frame recorded, for the testbench's own checks
  int          tx_count;
  logic [7:0]  tx_last[$];
  logic        tx_last_good;
  realtime     tx_last_start;

  task automatic write_marker(input string kind);
    if (tx_fd != 0) $fdisplay(tx_fd, "M %0.1f %s", $realtime / 1.0ns, kind);
  endtask

  // Frames cut by a transmit or core reset are recorded as errored.
  task automatic mark_bad();
    if (tx_active) tx_bad = 1'b1;
  endtask

  task automatic finish_frame();
    string line;
    int    length;

    // A burst that a reset cut inside its preamble carries no frame.
    if (tx_bad && tx_data.size() < 8) begin
      $display("rgmii_phy %0d: %0.1f ns burst of %0d bytes cut by a reset", PORT, tx_start / 1.0ns, tx_data.size());
      return;
    end
    if (tx_data.size() < 8) begin
      tx_errors++;
      $display("rgmii_phy %0d: %0.1f ns transmit burst of %0d bytes", PORT, tx_start / 1.0ns, tx_data.size());
      return;
    end
    for (int i = 0; i < 7; i++) begin
      if (tx_data[i] != 8'h55) begin
        tx_errors++;
        $display("rgmii_phy %0d: %0.1f ns preamble byte %0d is %02x", PORT, tx_start / 1.0ns, i, tx_data[i]);
        break;
      end
    end
    if (tx_data[7] != 8'hD5) begin
      tx_errors++;
      $display("rgmii_phy %0d: %0.1f ns SFD is %02x", PORT, tx_start / 1.0ns, tx_data[7]);
    end

    length = tx_data.size() - 8;
    tx_last.delete();
    for (int i = 8; i < tx_data.size(); i++) tx_last.push_back(tx_data[i]);
    tx_last_good  = !tx_bad;
    tx_last_start = tx_start;
    tx_count++;
    line = $sformatf("%s %0.1f %0d", tx_bad ? "E" : "F", tx_start / 1.0ns, length);
    for (int i = 8; i < tx_data.size(); i++) line = {line, $sformatf(" %02x", tx_data[i])};
    if (tx_fd != 0) $fdisplay(tx_fd, "%s", line);
  endtask

  initial begin
    tx_fd      = 0;
    tx_errors  = 0;
    tx_count   = 0;
    tx_active  = 1'b0;
    tx_bad     = 1'b0;
    idle_bytes = MIN_GAP;
    out_dir    = "";
    if ($value$plusargs("out=%s", out_dir)) begin
      tx_fd = $fopen($sformatf("%s/tx%0d.txt", out_dir, PORT), "w");
    end

    forever begin
      @(posedge txc);
      #(SAMPLE_NS * 1.0ns);
      tx_byte[3:0] = txd;
      tx_en        = tx_ctl;
      @(negedge txc);
      #(SAMPLE_NS * 1.0ns);
      tx_byte[7:4] = txd;
      tx_er        = tx_ctl ^ tx_en;

      if (tx_en === 1'b1) begin
        if (!tx_active) begin
          if (idle_bytes < MIN_GAP) begin
            tx_errors++;
            $display("rgmii_phy %0d: %0.1f ns gap of %0d bytes", PORT, $realtime / 1.0ns, idle_bytes);
          end
          tx_active = 1'b1;
          tx_bad    = 1'b0;
          tx_start  = $realtime;
          tx_data.delete();
        end
        tx_data.push_back(tx_byte);
        if (tx_er) tx_bad = 1'b1;
      end else begin
        if (tx_active) begin
          tx_active  = 1'b0;
          idle_bytes = 0;
          finish_frame();
        end
        if (idle_bytes < MIN_GAP) idle_bytes++;
      end
    end
  end

  final if (tx_fd != 0) $fclose(tx_fd);

endmodule
