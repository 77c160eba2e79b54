// ===========================================================================
// tb_mdio.sv : MDIO master against a clause 22 PHY model
// ===========================================================================

`timescale 1ns / 1ps

module tb_mdio;

  // ---- clock and reset -----------------------------------------------------------
  logic host_clk = 1'b0;
  logic host_rst = 1'b1;

  always #10ns host_clk = !host_clk;

  // ---- design ----------------------------------------------------------------------
  logic        start = 1'b0;
  logic [1:0]  request = '0;
  logic [4:0]  phy_address = '0;
  logic [4:0]  reg_address = '0;
  logic [15:0] write_data = '0;
  logic        busy, mdc, mdio_out, mdio_oe;
  logic [15:0] read_data;
  tri1         mdio;

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  mdio_master u_mdio (
    .host_clk(host_clk), .host_rst(host_rst), .start(start), .request(request),
    .phy_address(phy_address), .reg_address(reg_address), .write_data(write_data),
    .busy(busy), .read_data(read_data),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio));

  // ---- PHY model -------------------------------------------------------------------
  // Decodes frames on MDC rising edges and answers reads 100 ns after each
  // rising edge, inside the 0 to 300 ns that clause 22 allows.
  logic        phy_drive = 1'b0;
  logic        phy_value = 1'b1;
  logic [15:0] phy_register_value = 16'hA5C3;
  int          ones = 0;
  int          frames_seen = 0;
  logic [1:0]  frame_op;
  logic [4:0]  frame_phy, frame_reg;
  logic [15:0] frame_data;

  assign mdio = phy_drive ? phy_value : 1'bz;

  task automatic phy_bit(output logic value);
    @(posedge mdc);
    value = mdio;
  endtask

  initial begin
    logic       value;
    logic [12:0] header;
    logic [17:0] tail;
    forever begin
      phy_bit(value);
      if (value) ones++;
      else if (ones >= 32) begin
        ones = 0;
        for (int i = 12; i >= 0; i--) phy_bit(header[i]);
        frame_op  = header[11:10];
        frame_phy = header[9:5];
        frame_reg = header[4:0];
        if (header[12] == 1'b1 && frame_op == 2'b10) begin
          phy_bit(value);
          #100ns;
          phy_drive = 1'b1;
          phy_value = 1'b0;
          for (int i = 15; i >= 0; i--) begin
            @(posedge mdc);
            #100ns;
            phy_value = phy_register_value[i];
          end
          @(posedge mdc);
          #100ns;
          phy_drive = 1'b0;
          frame_data = phy_register_value;
        end else begin
          for (int i = 17; i >= 0; i--) phy_bit(tail[i]);
          frame_data = (tail[17:16] == 2'b10) ? tail[15:0] : 16'hxxxx;
        end
        frames_seen++;
      end else begin
        ones = 0;
      end
    end
  end

  // ---- timing checks ---------------------------------------------------------------
  realtime last_rise = -1.0us, last_master_change = 0;
  int      timing_errors = 0;

  always @(posedge mdc) begin
    if (($realtime - last_rise) < 1000.0ns &&
        (($realtime - last_rise) < 479.99ns || ($realtime - last_rise) > 480.01ns)) begin
      timing_errors++;
      $display("MDC period %0t", $realtime - last_rise);
    end
    if (mdio_oe && ($realtime - last_master_change) < 10.0ns) timing_errors++;
    last_rise = $realtime;
  end


  always @(mdio_out or mdio_oe) begin
    if (mdio_oe && ($realtime - last_rise) < 10.0ns) timing_errors++;
    last_master_change = $realtime;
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

  task automatic transfer(input logic [1:0] kind, input logic [4:0] phy,
                          input logic [4:0] register_number, input logic [15:0] data);
    @(negedge host_clk);
    start       = 1'b1;
    request     = kind;
    phy_address = phy;
    reg_address = register_number;
    write_data  = data;
    @(negedge host_clk);
    start = 1'b0;
    @(negedge host_clk);
    while (busy) @(negedge host_clk);
    repeat (30) @(negedge host_clk);
  endtask

  // ---- sequence --------------------------------------------------------------------
  int frames_before;

  initial begin
    repeat (4) @(posedge host_clk);
    host_rst = 1'b0;
    repeat (4) @(posedge host_clk);

    transfer(2'd1, 5'd3, 5'd4, 16'h1234);
    check(frames_seen == 1, "write frame seen");
    check(frame_op == 2'b01 && frame_phy == 5'd3 && frame_reg == 5'd4 &&
          frame_data == 16'h1234, "write frame fields");

    transfer(2'd2, 5'd7, 5'd1, 16'h0000);
    check(frames_seen == 2, "read frame seen");
    check(frame_op == 2'b10 && frame_phy == 5'd7 && frame_reg == 5'd1, "read frame fields");
    check(read_data == 16'hA5C3, "read data returned");

    phy_register_value = 16'h0F0F;
    transfer(2'd2, 5'd31, 5'd31, 16'h0000);
    check(read_data == 16'h0F0F, "second read data returned");

    frames_before = frames_seen;
    transfer(2'd0, 5'd1, 5'd1, 16'h0000);
    transfer(2'd3, 5'd1, 5'd1, 16'h0000);
    check(frames_seen == frames_before, "invalid requests send nothing");

    // a start while busy is ignored
    frames_before = frames_seen;
    fork
      transfer(2'd1, 5'd2, 5'd2, 16'hBEEF);
      begin
        repeat (50) @(negedge host_clk);
        start = 1'b1;
        request = 2'd1;
        @(negedge host_clk);
        start = 1'b0;
      end
    join
    repeat (2000) @(negedge host_clk);
    check(frames_seen == frames_before + 1 && frame_data == 16'hBEEF, "start while busy ignored");

    check(timing_errors == 0, "MDC period 480 ns and MDIO 10 ns around MDC rise");
    check(!mdc && !mdio_oe, "MDC low and MDIO released when idle");

    $display("tb_mdio: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_mdio failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("tb_mdio: timeout, %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_mdio timed out");
  end

endmodule
