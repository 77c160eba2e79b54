// ===========================================================================
// tb_access_tenants.sv : uplink tenant bytes through parser and access check
// ===========================================================================

`timescale 1ns / 1ps

module tb_access_tenants;
  import tie_pkg::*;
  import parser_pkg::*;

  parameter int VARIANT = VARIANT_TAG;

  localparam int PORT = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5.333 clk = ~clk;
  always @(posedge clk) cycle++;

  // ---- design ---------------------------------------------------------------------
  logic [17:0] rx_entry = '0;
  logic        rx_valid = 1'b0, rx_ready;
  logic        port_down = 1'b0;
  logic [17:0] guarded;
  logic        guarded_valid;
  hdr_t        hdr;
  logic        hdr_valid;
  logic [7:0]  cfg_uplink = 8'h80 | (8'd1 << PORT);
  logic [7:0]  cfg_enable = 8'hFF;
  lk_req_t     lk_req;
  logic        lk_req_valid;
  logic        lk_req_ready = 1'b1;
  lk_rsp_t     lk_rsp = '0;
  logic        lk_rsp_valid = 1'b0;
  verdict_t    verdict;
  logic        verdict_valid;
  logic        verdict_ready = 1'b1;

  rx_guard u_guard (
    .clk(clk), .rst(rst), .rx_entry(rx_entry), .rx_valid(rx_valid), .rx_ready(rx_ready),
    .port_down(port_down), .entry(guarded), .valid(guarded_valid));

  parser #(.VARIANT(VARIANT)) u_parser (
    .clk(clk), .rst(rst), .entry(guarded), .valid(guarded_valid), .uplink(cfg_uplink[PORT]),
    .port_enable(cfg_enable), .port_uplink(cfg_uplink), .hdr(hdr), .hdr_valid(hdr_valid));

  access_check #(.VARIANT(VARIANT), .PORT(PORT)) u_access (
    .clk(clk), .rst(rst), .hdr(hdr), .hdr_valid(hdr_valid),
    .lk_req(lk_req), .lk_req_valid(lk_req_valid), .lk_req_ready(lk_req_ready),
    .lk_rsp(lk_rsp), .lk_rsp_valid(lk_rsp_valid),
    .verdict(verdict), .verdict_valid(verdict_valid), .verdict_ready(verdict_ready));

  int passed = 0, failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ---- lookup responder -------------------------------------------------------------
  // Every tenant has one destination entry to port 0, live in both
  // generations, so a lookup of any tenant hits. Answers return in order
  // after 20 cycles.
  lk_req_t queue_req [64];
  int      queue_due [64];
  int      queue_head = 0, queue_tail = 0;
  int      lookups [256];
  int      lookup_count = 0;

  lk_req_t served;

  always @(posedge clk) begin
    lk_rsp_valid <= 1'b0;
    if (lk_req_valid && lk_req_ready) begin
      queue_req[queue_tail % 64] = lk_req;
      queue_due[queue_tail % 64] = cycle + 20;
      queue_tail++;
      lookup_count++;
      if (lk_req.kind) lookups[lk_req.tenant]++;
    end
    if (queue_head != queue_tail && queue_due[queue_head % 64] <= cycle) begin
      served = queue_req[queue_head % 64];
      lk_rsp.seq   <= served.seq;
      lk_rsp.kind  <= served.kind;
      lk_rsp.hit   <= 1'b1;
      lk_rsp.gen   <= served.gen;
      lk_rsp.way   <= {2'b11, served.tenant, served.key, 8'h01};
      lk_rsp_valid <= 1'b1;
      queue_head++;
    end
  end

  // ---- frames ---------------------------------------------------------------------------
  // A tagged or encapsulated unicast IPv4 TCP frame naming tenant `byte_value`.
  logic [7:0] frame [128];
  int         frame_length;

  task automatic build(input int byte_value);
    int at;
    for (int i = 0; i < 128; i++) frame[i] = 8'(i * 37 + 11);
    at = 0;
    if (VARIANT == VARIANT_TUNNEL) begin
      frame[0] = 8'h02;
      frame[6] = 8'h02;
      frame[12] = 8'h88; frame[13] = 8'hB6; frame[14] = 8'h01; frame[15] = 8'(byte_value);
      frame[16] = 8'h05; frame[17] = 8'h00; frame[18] = 8'h00; frame[19] = 8'd64;
      for (int i = 20; i < 24; i++) frame[i] = 8'h00;
      at = 24;
      frame[at] = 8'h02;
      frame[at + 6] = 8'h02;
      frame[at + 12] = 8'h08; frame[at + 13] = 8'h00;
      frame[at + 14] = 8'h45; frame[at + 23] = 8'd6;
      frame_length = at + 64;
    end else begin
      frame[0] = 8'h02;
      frame[6] = 8'h02;
      frame[12] = 8'h88; frame[13] = 8'hB5; frame[14] = 8'h01; frame[15] = 8'(byte_value);
      frame[16] = 8'h03; frame[17] = 8'h00; frame[18] = 8'h00; frame[19] = 8'h00;
      frame[20] = 8'h08; frame[21] = 8'h00;
      frame_length = 72;
    end
  endtask

  task automatic send(input int byte_value);
    build(byte_value);
    @(posedge clk);
    rx_entry <= {RX_START, 16'(cycle)};
    rx_valid <= 1'b1;
    for (int i = 0; i < frame_length; i += 2) begin
      @(posedge clk);
      rx_entry <= {RX_DATA, frame[i], frame[i + 1]};
    end
    @(posedge clk);
    rx_entry <= {RX_END, 16'(frame_length)};
    @(posedge clk);
    rx_valid <= 1'b0;
    repeat (40) @(posedge clk);
  endtask

  // ---- header records ------------------------------------------------------------------
  int records = 0;
  int record_wrong = 0;

  always @(posedge clk) begin
    if (hdr_valid) begin
      if (records < 128) begin
        if (!(hdr.cls == (VARIANT == VARIANT_TUNNEL ? C_IPV4_TCP : C_TAG_UNICAST) &&
              hdr.tenant_valid && hdr.tenant == 7'(records)))
          record_wrong++;
      end else if (!(hdr.cls == C_NO_TENANT && !hdr.tenant_valid && hdr.tenant == 7'd0)) begin
        record_wrong++;
      end
      records++;
    end
  end

  // ---- verdicts ---------------------------------------------------------------------------
  int verdicts = 0;
  int wrong [4];
  int first_wrong = -1;

  always @(posedge clk) begin
    if (verdict_valid && verdict_ready) begin
      if (verdicts < 128) begin
        if (!(verdict.reason == R_NONE && verdict.tenant_known && verdict.tenant == 7'(verdicts) &&
              verdict.egress == 8'h01)) begin
          wrong[0]++;
          if (first_wrong < 0) first_wrong = verdicts;
        end
      end else if (verdicts < 256) begin
        if (!(verdict.reason == R_NO_TENANT && !verdict.tenant_known && verdict.egress == 8'd0)) begin
          wrong[1]++;
          if (first_wrong < 0) first_wrong = verdicts;
        end
      end else begin
        wrong[2]++;
      end
      if (verdict.egress_uplink != cfg_uplink) wrong[3]++;
      if (first_wrong == verdicts)
        $display("tenant byte %0d: reason %0d known %0d tenant %0d egress %02x", verdicts,
                 verdict.reason, verdict.tenant_known, verdict.tenant, verdict.egress);
      verdicts++;
    end
  end

  initial begin
    for (int i = 0; i < 4; i++) wrong[i] = 0;
    for (int t = 0; t < 256; t++) lookups[t] = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    for (int byte_value = 0; byte_value < 256; byte_value++) send(byte_value);
    repeat (400) @(posedge clk);

    check($sformatf("parser: a record per frame (%0d of 256)", records), records == 256);
    check($sformatf("parser: tenant 0 to 127 valid, 128 to 255 NO_TENANT (%0d wrong)",
                    record_wrong), record_wrong == 0);
    check($sformatf("a verdict per frame (%0d of 256)", verdicts), verdicts == 256);
    check($sformatf("tenant bytes 0 to 127 forwarded under their own tenant (%0d wrong)", wrong[0]),
          wrong[0] == 0);
    check($sformatf("tenant 127 looked up once (%0d)", lookups[127]), lookups[127] == 1);
    check($sformatf("tenant bytes 128 to 255 give NO_TENANT (%0d wrong)", wrong[1]),
          wrong[1] == 0);
    check($sformatf("no lookup for tenant bytes 128 to 255 (%0d lookups for 256 frames)",
                    lookup_count), lookup_count == 128);
    check($sformatf("egress_uplink of every verdict is the frame's uplink setting (%0d wrong)",
                    wrong[3]), wrong[3] == 0);
    $display("access tenants %s", VARIANT == VARIANT_TUNNEL ? "tunnel" : "tag");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
