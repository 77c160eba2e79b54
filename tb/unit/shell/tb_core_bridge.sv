// ===========================================================================
// tb_core_bridge.sv : core register bridge with a stub core
// ===========================================================================

`timescale 1ns / 1ps

module tb_core_bridge;

  // ---- clocks and resets -----------------------------------------------------------
  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic host_rst = 1'b1;
  logic host_rst_at_core = 1'b1;
  logic core_rst = 1'b0;
  logic core_in_reset = 1'b0;

  always #10ns host_clk = !host_clk;
  always #5.333ns core_clk = !core_clk;

  // ---- design ------------------------------------------------------------------------
  logic        start = 1'b0;
  logic        write = 1'b0;
  logic [31:0] address = '0;
  logic [31:0] write_data = '0;
  logic        busy, error;
  logic [35:0] read_data;
  logic        creg_valid, creg_write, creg_done;
  logic [31:0] creg_addr, creg_wdata;
  logic [35:0] creg_rdata;

  core_bridge u_bridge (
    .host_clk(host_clk), .host_rst(host_rst), .start(start), .write(write),
    .address(address), .write_data(write_data), .core_in_reset(core_in_reset),
    .busy(busy), .error(error), .read_data(read_data),
    .core_clk(core_clk), .host_rst_at_core(host_rst_at_core), .core_rst(core_rst),
    .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr),
    .creg_wdata(creg_wdata), .creg_done(creg_done), .creg_rdata(creg_rdata));

  // ---- stub core ---------------------------------------------------------------------
  // Answers after latency cycles, zero meaning in the cycle of creg_valid,
  // and never when latency is negative.
  int          latency = 0;
  int          valid_count = 0;
  int          countdown = -1;
  logic        last_write;
  logic [31:0] last_address, last_data;

  function automatic logic [35:0] answer(input logic [31:0] value);
    return {value[3:0], ~value};
  endfunction

  assign creg_done  = (creg_valid && latency == 0) || (countdown == 0);
  assign creg_rdata = !creg_done ? 36'h0 :
                      creg_valid ? answer(creg_addr) : answer(last_address);

  always @(posedge core_clk) begin
    if (creg_valid) begin
      valid_count++;
      last_write   <= creg_write;
      last_address <= creg_addr;
      last_data    <= creg_wdata;
      countdown    <= (latency > 0) ? latency : -1;
    end else if (countdown >= 0) begin
      countdown <= countdown - 1;
    end
  end

  // ---- checking ----------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", name, $realtime);
    end
  endtask

  // Starts a command and returns the host cycles until busy falls.
  task automatic command(input logic is_write, input logic [31:0] at,
                         input logic [31:0] data, output int cycles);
    @(negedge host_clk);
    start      = 1'b1;
    write      = is_write;
    address    = at;
    write_data = data;
    @(negedge host_clk);
    start  = 1'b0;
    cycles = 1;
    while (busy) begin
      @(negedge host_clk);
      cycles++;
    end
  endtask

  // ---- sequence ----------------------------------------------------------------------
  int cycles, valid_before;

  initial begin
    repeat (4) @(posedge host_clk);
    host_rst = 1'b0;
    host_rst_at_core = 1'b0;
    repeat (4) @(posedge host_clk);

    // read answered in the same cycle
    valid_before = valid_count;
    latency = 0;
    command(1'b0, 32'h2300_0105, 32'h0, cycles);
    check(valid_count == valid_before + 1, "one creg_valid per read");
    check(!last_write && last_address == 32'h2300_0105, "read address carried");
    check(!error && read_data == answer(32'h2300_0105), "read data returned");
    check(cycles < 40, "read under 40 host cycles");

    // write answered later
    valid_before = valid_count;
    latency = 12;
    command(1'b1, 32'h0102_0001, 32'hCAFE_F00D, cycles);
    check(valid_count == valid_before + 1, "one creg_valid per write");
    check(last_write && last_data == 32'hCAFE_F00D, "write data carried");
    check(!error, "write completes without error");

    // the slowest answer the core may give
    latency = 40;
    command(1'b0, 32'h1000_0003, 32'h0, cycles);
    check(!error && read_data == answer(32'h1000_0003), "answer after 40 core cycles");
    check(cycles < 40, "slowest answer under 40 host cycles");

    // no answer at all
    latency = -1;
    command(1'b0, 32'h1000_0004, 32'h0, cycles);
    check(error && read_data == 36'h0, "missing answer ends in error");
    check(cycles < 40, "timeout under 40 host cycles");

    // core reset seen from the host: error at once, nothing sent
    latency = 0;
    core_in_reset = 1'b1;
    core_rst = 1'b1;
    valid_before = valid_count;
    command(1'b0, 32'h1000_0005, 32'h0, cycles);
    check(error && cycles == 1, "command during core reset ends at once");
    repeat (20) @(posedge core_clk);
    check(valid_count == valid_before, "nothing reaches a core in reset");
    core_in_reset = 1'b0;
    core_rst = 1'b0;

    // core reset that the host has not yet seen
    latency = -1;
    fork
      command(1'b1, 32'h1000_0006, 32'h1, cycles);
      begin
        @(posedge creg_valid);
        repeat (3) @(posedge core_clk);
        core_rst = 1'b1;
      end
    join
    check(error, "core reset while waiting ends in error");
    check(cycles < 40, "reset while waiting under 40 host cycles");
    core_rst = 1'b0;

    // the reset arrives with the request
    core_rst = 1'b1;
    valid_before = valid_count;
    command(1'b0, 32'h1000_0007, 32'h0, cycles);
    check(error && valid_count == valid_before, "request meeting a core reset ends in error");
    core_rst = 1'b0;

    // start while busy is ignored
    latency = 20;
    valid_before = valid_count;
    fork
      command(1'b0, 32'h1000_0008, 32'h0, cycles);
      begin
        repeat (3) @(negedge host_clk);
        start = 1'b1;
        address = 32'h1000_0009;
        @(negedge host_clk);
        start = 1'b0;
      end
    join
    repeat (60) @(posedge core_clk);
    check(valid_count == valid_before + 1 && read_data == answer(32'h1000_0008),
          "start while busy ignored");

    $display("tb_core_bridge: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_core_bridge failed");
    $finish;
  end

  initial begin
    #1ms;
    $display("tb_core_bridge: timeout, %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_core_bridge timed out");
  end

endmodule
