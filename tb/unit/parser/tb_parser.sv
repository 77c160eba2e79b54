// ===========================================================================
// tb_parser.sv : receive guard and parser against the frame table
// ===========================================================================

`timescale 1ns / 1ps

module tb_parser;
  import tie_pkg::*;
  import parser_pkg::*;

  parameter int VARIANT = VARIANT_TAG;

  localparam int MAX_FRAMES  = 4096;
  localparam int MAX_ENTRIES = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.333 clk = ~clk;

  // ---- frame table -------------------------------------------------------------
  int          frame_count, entry_count;
  logic        frame_uplink [MAX_FRAMES];
  int          frame_first  [MAX_FRAMES];
  int          frame_size   [MAX_FRAMES];
  int          want_class   [MAX_FRAMES];
  int          want_valid   [MAX_FRAMES];
  int          want_tenant  [MAX_FRAMES];
  logic [KEY_W-1:0] want_src [MAX_FRAMES];
  logic [KEY_W-1:0] want_dst [MAX_FRAMES];
  logic        check_keys   [MAX_FRAMES];
  string       frame_name   [MAX_FRAMES];
  int          entry_gap    [MAX_ENTRIES];
  logic        entry_down   [MAX_ENTRIES];
  logic [17:0] entry_value  [MAX_ENTRIES];

  task automatic load_table(string path);
    int    file, code, uplink, size, cls, tenant_valid, tenant, keys, gap, down;
    logic [KEY_W-1:0] source, destination;
    logic [17:0] value;
    string name, tag;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("tb_parser: cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    frame_count = 0;
    entry_count = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", tag);
      if (code != 1) break;
      if (tag == "F") begin
        code = $fscanf(file, "%d %d %d %d %d %h %h %d %s", uplink, size, cls, tenant_valid,
                       tenant, source, destination, keys, name);
        if (code != 9) $fatal(1, "tb_parser: bad frame line %0d", frame_count);
        frame_uplink[frame_count] = uplink != 0;
        frame_first[frame_count]  = entry_count;
        frame_size[frame_count]   = size;
        want_class[frame_count]   = cls;
        want_valid[frame_count]   = tenant_valid;
        want_tenant[frame_count]  = tenant;
        want_src[frame_count]     = source;
        want_dst[frame_count]     = destination;
        check_keys[frame_count]   = keys != 0;
        frame_name[frame_count]   = name;
        frame_count++;
      end else if (tag == "E") begin
        code = $fscanf(file, "%d %d %h", gap, down, value);
        if (code != 3) $fatal(1, "tb_parser: bad entry line %0d", entry_count);
        entry_gap[entry_count]   = gap;
        entry_down[entry_count]  = down != 0;
        entry_value[entry_count] = value;
        entry_count++;
      end else begin
        $fatal(1, "tb_parser: unknown line '%s'", tag);
      end
    end
    $fclose(file);
  endtask

  // ---- design --------------------------------------------------------------------
  logic [17:0] rx_entry;
  logic        rx_valid, rx_ready, port_down, uplink;
  logic [7:0]  port_enable, port_uplink;
  logic [17:0] guarded;
  logic        guarded_valid;
  hdr_t        hdr;
  logic        hdr_valid;

  rx_guard u_guard (
    .clk      (clk),
    .rst      (rst),
    .rx_entry (rx_entry),
    .rx_valid (rx_valid),
    .rx_ready (rx_ready),
    .port_down(port_down),
    .entry    (guarded),
    .valid    (guarded_valid)
  );

  // The settings are shown to the parser as the frame's own only with its
  // START and change in every other cycle, so a record holds the settings
  // of its START or fails. Every frame gets settings of its own.
  logic        start_out;
  logic        parser_uplink;
  logic [7:0]  parser_enable, parser_roles;
  logic [16:0] noise;

  function automatic logic [7:0] enable_of(int index);
    return 8'(index * 37 + 5);
  endfunction

  function automatic logic [7:0] roles_of(int index);
    return 8'(index * 91 + 3);
  endfunction

  assign start_out = guarded_valid && guarded[17:16] == RX_START;
  assign {parser_uplink, parser_enable, parser_roles} =
    start_out ? {uplink, port_enable, port_uplink} : noise;

  always @(posedge clk) noise <= 17'($urandom);

  parser #(.VARIANT(VARIANT)) u_parser (
    .clk        (clk),
    .rst        (rst),
    .entry      (guarded),
    .valid      (guarded_valid),
    .uplink     (parser_uplink),
    .port_enable(parser_enable),
    .port_uplink(parser_roles),
    .hdr        (hdr),
    .hdr_valid  (hdr_valid)
  );

  // ---- stimulus -------------------------------------------------------------------
  task automatic send(int index);
    for (int e = frame_first[index]; e < frame_first[index] + frame_size[index]; e++) begin
      port_down <= entry_down[e];
      repeat (entry_gap[e]) @(posedge clk);
      port_down <= 1'b0;
      rx_entry <= entry_value[e];
      rx_valid <= 1'b1;
      @(posedge clk);
      while (!rx_ready) @(posedge clk);
      rx_valid <= 1'b0;
    end
  endtask

  // ---- checking -------------------------------------------------------------------
  int passed = 0, failed = 0, received = 0;

  function automatic logic same(int index);
    if (int'(hdr.cls) != want_class[index] || hdr.uplink != frame_uplink[index] ||
        int'(hdr.tenant_valid) != want_valid[index] || int'(hdr.tenant) != want_tenant[index])
      return 1'b0;
    if (hdr.port_enable != enable_of(index) || hdr.port_uplink != roles_of(index))
      return 1'b0;
    if (check_keys[index] && (hdr.src_key != want_src[index] || hdr.dst_key != want_dst[index]))
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (hdr_valid) begin
      if (received >= frame_count) begin
        failed++;
        $display("FAIL extra record class %0d", hdr.cls);
      end else if (same(received)) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %0d %s: got class %0d tenant %0d/%0d src %h dst %h settings %h/%h, want class %0d tenant %0d/%0d src %h dst %h settings %h/%h",
                 received, frame_name[received], hdr.cls, hdr.tenant_valid, hdr.tenant,
                 hdr.src_key, hdr.dst_key, hdr.port_enable, hdr.port_uplink,
                 want_class[received], want_valid[received], want_tenant[received],
                 want_src[received], want_dst[received], enable_of(received), roles_of(received));
      end
      received++;
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("table=%s", path)) path = "parser.vec";
    load_table(path);

    rx_entry  = '0;
    rx_valid  = 1'b0;
    port_down = 1'b0;
    uplink    = 1'b0;
    port_enable = '0;
    port_uplink = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    for (int f = 0; f < frame_count; f++) begin
      uplink      <= frame_uplink[f];
      port_enable <= enable_of(f);
      port_uplink <= roles_of(f);
      send(f);
      // idle stamp between frames now and then
      if (f % 7 == 0) begin
        rx_entry <= {RX_IDLE, 16'h0100};
        rx_valid <= 1'b1;
        @(posedge clk);
        rx_valid <= 1'b0;
      end
    end
    repeat (400) @(posedge clk);

    if (received < frame_count) begin
      failed += frame_count - received;
      $display("FAIL %0d records missing", frame_count - received);
    end
    $display("parser %s: %0d frames", VARIANT == VARIANT_TUNNEL ? "tunnel" : "tag", frame_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
