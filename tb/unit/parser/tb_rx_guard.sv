// ===========================================================================
// tb_rx_guard.sv : receive guard directed and random checks
// ===========================================================================

`timescale 1ns / 1ps

module tb_rx_guard;
  import tie_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.333 clk = ~clk;

  logic [17:0] rx_entry = '0;
  logic        rx_valid = 1'b0;
  logic        rx_ready;
  logic        port_down = 1'b0;
  logic [17:0] entry;
  logic        valid;

  rx_guard u_guard (
    .clk      (clk),
    .rst      (rst),
    .rx_entry (rx_entry),
    .rx_valid (rx_valid),
    .rx_ready (rx_ready),
    .port_down(port_down),
    .entry    (entry),
    .valid    (valid)
  );

  // ---- output log ------------------------------------------------------------------
  localparam int LOG_SIZE = 200000;

  logic [17:0] out_entry [LOG_SIZE];
  int          out_cycle [LOG_SIZE];
  int          out_count = 0;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (valid) begin
      out_entry[out_count] = entry;
      out_cycle[out_count] = cycle;
      out_count++;
    end
  end

  // ---- helpers --------------------------------------------------------------------
  int passed = 0, failed = 0;

  task automatic check(string name, logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Inputs change 1 ns after the clock edge, so that no simulator can see
  // them in the edge at which they are set.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic put(logic [1:0] kind, logic [15:0] value, int gap = 0);
    logic taken;
    repeat (gap) tick();
    rx_entry = {kind, value};
    rx_valid = 1'b1;
    do begin
      @(posedge clk);
      taken = rx_ready;
      #1;
    end while (!taken);
    rx_valid = 1'b0;
  endtask

  task automatic put_frame(int words, logic [15:0] first = 16'h1000);
    put(RX_START, 16'h00AA);
    for (int i = 0; i < words; i++) put(RX_DATA, first + 16'(i));
    put(RX_END, 16'(2 * words));
  endtask

  task automatic settle();
    repeat (8) tick();
  endtask

  function automatic logic [17:0] end_entry(int flag_bit, int bytes);
    logic [15:0] status = 16'(bytes);
    status[flag_bit] = 1'b1;
    return {RX_END, status};
  endfunction

  // ---- random stream checker ---------------------------------------------------------
  int   starts = 0, ends = 0, order_errors = 0;
  logic open_frame = 1'b0;

  always @(posedge clk) begin
    if (valid) begin
      case (entry[17:16])
        RX_START: begin
          if (open_frame) order_errors++;
          open_frame = 1'b1;
          starts++;
        end
        RX_END: begin
          if (!open_frame) order_errors++;
          open_frame = 1'b0;
          ends++;
        end
        RX_DATA: if (!open_frame) order_errors++;
        default: if (open_frame) order_errors++;
      endcase
    end
  end

  // ---- scenarios ---------------------------------------------------------------------
  initial begin
    int mark, ready_low, pick, gap;

    repeat (3) tick();
    check("ready low in reset", rx_ready == 1'b0);
    rst = 1'b0;
    tick();
    check("ready high after reset", rx_ready == 1'b1);

    // normal frame passes unchanged
    mark = out_count;
    put(RX_IDLE, 16'h0200);
    put_frame(5);
    settle();
    check("normal count", out_count - mark == 8);
    check("idle passes", out_entry[mark] == {RX_IDLE, 16'h0200});
    check("start passes", out_entry[mark + 1] == {RX_START, 16'h00AA});
    check("data passes", out_entry[mark + 2] == {RX_DATA, 16'h1000} &&
                         out_entry[mark + 6] == {RX_DATA, 16'h1004});
    check("end passes", out_entry[mark + 7] == {RX_END, 16'd10});

    // gap of STALL_TIMEOUT - 1 cycles is no stall
    mark = out_count;
    put(RX_START, 16'h0001);
    put(RX_DATA, 16'h2000);
    put(RX_DATA, 16'h2001, STALL_TIMEOUT - 1);
    put(RX_END, 16'd4);
    settle();
    check("no stall below timeout", out_count - mark == 4 && out_entry[mark + 3] == {RX_END, 16'd4});

    // stall ends the frame after STALL_TIMEOUT quiet cycles
    mark = out_count;
    put(RX_START, 16'h0002);
    put(RX_DATA, 16'h3000);
    put(RX_DATA, 16'h3001);
    repeat (STALL_TIMEOUT + 20) tick();
    check("stall ends frame", out_count - mark == 4 && out_entry[mark + 3] == end_entry(ST_STALLED, 4));
    check("stall timing", out_cycle[mark + 3] - out_cycle[mark + 2] == STALL_TIMEOUT);
    mark = out_count;
    put(RX_DATA, 16'h3002);
    put(RX_END, 16'd6);
    put(RX_IDLE, 16'h0300);
    settle();
    check("rest of stalled frame dropped", out_count - mark == 1 && out_entry[mark] == {RX_IDLE, 16'h0300});

    // port down inside a frame
    mark = out_count;
    put(RX_START, 16'h0003);
    put(RX_DATA, 16'h4000);
    put(RX_DATA, 16'h4001);
    put(RX_DATA, 16'h4002);
    port_down = 1'b1;
    repeat (3) tick();
    port_down = 1'b0;
    put(RX_DATA, 16'h4003);
    put(RX_END, 16'd8);
    settle();
    check("port down ends frame", out_count - mark == 5 && out_entry[mark + 4] == end_entry(ST_PORT_DOWN, 6));

    // port down between frames does nothing
    mark = out_count;
    port_down = 1'b1;
    repeat (3) tick();
    port_down = 1'b0;
    settle();
    check("port down idle", out_count == mark);

    // START inside a frame: synthetic END, one cycle of back-pressure, new frame
    mark = out_count;
    ready_low = 0;
    put(RX_START, 16'h0004);
    put(RX_DATA, 16'h5000);
    fork
      begin
        put(RX_START, 16'h0005);
        put(RX_DATA, 16'h6000);
        put(RX_END, 16'd2);
      end
      begin
        repeat (6) begin
          @(negedge clk);
          if (!rx_ready) ready_low++;
        end
      end
    join
    settle();
    check("start in frame count", out_count - mark == 6);
    check("start in frame ends", out_entry[mark + 2] == end_entry(ST_STALLED, 2));
    check("start in frame keeps new start", out_entry[mark + 3] == {RX_START, 16'h0005} &&
                                            out_entry[mark + 5] == {RX_END, 16'd2});
    check("start in frame holds one cycle", ready_low == 1);

    // port down with a START in the same cycle
    mark = out_count;
    put(RX_START, 16'h0006);
    put(RX_DATA, 16'h7000);
    port_down = 1'b1;
    put(RX_START, 16'h0007);
    port_down = 1'b0;
    put(RX_DATA, 16'h7100);
    put(RX_END, 16'd2);
    settle();
    check("down and start", out_count - mark == 6 && out_entry[mark + 2] == end_entry(ST_PORT_DOWN, 2)
                             && out_entry[mark + 3] == {RX_START, 16'h0007});

    // stray entries between frames and an idle stamp inside a frame
    mark = out_count;
    put(RX_DATA, 16'h8000);
    put(RX_END, 16'd2);
    put(RX_START, 16'h0008);
    put(RX_IDLE, 16'h0400);
    put(RX_DATA, 16'h8001);
    put(RX_END, 16'd2);
    settle();
    check("stray entries dropped", out_count - mark == 3 && out_entry[mark] == {RX_START, 16'h0008}
                                   && out_entry[mark + 1] == {RX_DATA, 16'h8001});

    // length saturates in a synthetic END
    mark = out_count;
    put(RX_START, 16'h0009);
    for (int i = 0; i < 1100; i++) put(RX_DATA, 16'(i));
    port_down = 1'b1;
    tick();
    port_down = 1'b0;
    settle();
    check("length saturates", out_entry[out_count - 1] == end_entry(ST_PORT_DOWN, 2047));

    // reset inside a frame, then a START in the first cycle after reset
    put(RX_START, 16'h000A);
    put(RX_DATA, 16'h9000);
    rst = 1'b1;
    repeat (2) tick();
    rst = 1'b0;
    mark = out_count;
    put(RX_START, 16'h000B);
    put(RX_DATA, 16'h9100);
    put(RX_END, 16'd2);
    settle();
    check("start right after reset", out_count - mark == 3 && out_entry[mark] == {RX_START, 16'h000B});
    open_frame = 1'b0;
    starts = 0;
    ends = 0;
    order_errors = 0;

    // random stream: every START gets one END and the order holds
    for (int n = 0; n < 3000; n++) begin
      pick = $urandom_range(0, 99);
      gap  = ($urandom_range(0, 99) < 3) ? $urandom_range(200, 320) : $urandom_range(0, 2);
      if (pick < 4) begin
        port_down = 1'b1;
        repeat ($urandom_range(1, 5)) tick();
        port_down = 1'b0;
      end else if (pick < 14) begin
        put(RX_START, 16'(n), gap);
      end else if (pick < 24) begin
        put(RX_END, 16'(n), gap);
      end else if (pick < 28) begin
        put(RX_IDLE, 16'(n), gap);
      end else begin
        put(RX_DATA, 16'(n), gap);
      end
    end
    put(RX_END, 16'd0);
    repeat (STALL_TIMEOUT + 10) tick();
    check("random order", order_errors == 0);
    check("random one END per START", starts == ends && !open_frame);
    $display("random stream: %0d frames", starts);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
