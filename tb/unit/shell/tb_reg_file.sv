// ===========================================================================
// tb_reg_file.sv : table commands and commit against a stub SRAM side
// ===========================================================================

`timescale 1ns / 1ps

module tb_reg_file;

  localparam int DRAIN = 1024;

  // ---- clock and reset -----------------------------------------------------------
  logic host_clk = 1'b0;
  logic host_rst = 1'b1;

  always #10ns host_clk = !host_clk;

  // ---- register bus --------------------------------------------------------------
  logic [15:0]  bus_addr = '0;
  logic [31:0]  bus_wdata = '0;
  logic         bus_write = 1'b0;
  logic         bus_read = 1'b0;
  logic [31:0]  bus_rdata;

  // ---- stub SRAM side --------------------------------------------------------------
  // Follows the controller's command port: a start is taken only while the
  // domain is out of reset, busy rises next cycle and falls with done or
  // when the reset is seen. The test can stall a command in flight.
  logic         cmd_start, cmd_busy, cmd_done;
  logic [2:0]   cmd_op;
  logic [6:0]   cmd_tenant;
  logic [16:0]  cmd_bucket;
  logic [3:0]   cmd_slot;
  logic [127:0] cmd_data;
  logic         sram_rst_at_host = 1'b1;
  logic         lookups_ready = 1'b0;
  logic         stall = 1'b0;
  logic         irq;
  logic [127:0] mirror = '0;
  int           countdown = 0;

  typedef struct packed {
    logic [2:0]   op;
    logic [6:0]   tenant;
    logic [16:0]  bucket;
    logic [3:0]   slot;
    logic [127:0] data;
  } command_t;

  logic [$bits(command_t)-1:0] log_queue [$];
  command_t in_flight;

  initial cmd_busy = 1'b0;
  initial cmd_done = 1'b0;

  always @(posedge host_clk) begin
    cmd_done <= 1'b0;
    if (sram_rst_at_host) begin
      cmd_busy      <= 1'b0;
      lookups_ready <= 1'b0;
    end else if (cmd_start && !cmd_busy) begin
      in_flight = {cmd_op, cmd_tenant, cmd_bucket, cmd_slot, cmd_data};
      cmd_busy  <= 1'b1;
      countdown <= 3 + ($urandom % 5);
    end else if (cmd_busy && !stall) begin
      if (countdown == 0) begin
        log_queue.push_back(in_flight);
        if (in_flight.op == 3'd3) mirror[in_flight.tenant] = in_flight.data[0];
        if (in_flight.op == 3'd4) begin
          mirror = in_flight.data;
          lookups_ready <= 1'b1;
        end
        cmd_busy <= 1'b0;
        cmd_done <= 1'b1;
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  task automatic sram_reset(input logic value);
    @(negedge host_clk);
    sram_rst_at_host = value;
  endtask

  // ---- design ----------------------------------------------------------------------
  reg_file #(.DRAIN(DRAIN)) u_regs (
    .host_clk(host_clk), .host_rst(host_rst),
    .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_write(bus_write),
    .bus_read(bus_read), .bus_rdata(bus_rdata),
    .core_info(16'h4001), .soft_reset(), .port_up(8'h00), .sys_locked(1'b1),
    .sram_locked(1'b1), .tx_in_reset(1'b0), .core_in_reset(1'b0),
    .sram_in_reset(sram_rst_at_host), .lookups_ready(lookups_ready),
    .port_lost(8'h00), .cutoff_seen(1'b0), .irq(irq),
    .port_uplink(), .port_enable(), .port_rx_delay(), .port_quantum(),
    .local_mac(), .peer_mac(), .config_written(), .phy_reset(),
    .cmd_start(cmd_start), .cmd_op(cmd_op), .cmd_tenant(cmd_tenant),
    .cmd_bucket(cmd_bucket), .cmd_slot(cmd_slot), .cmd_data(cmd_data),
    .cmd_busy(cmd_busy), .cmd_done(cmd_done),
    .core_start(), .core_write(), .core_addr(), .core_wdata(),
    .core_busy(1'b0), .core_error(1'b0), .core_rdata(36'h0),
    .cnt_start(), .cnt_sel(), .cnt_done(8'h00), .cnt_error(8'h00),
    .cnt_data('0),
    .mdio_start(), .mdio_request(), .mdio_phy(), .mdio_register(),
    .mdio_wdata(), .mdio_busy(1'b0), .mdio_rdata(16'h0));

  // ---- bus tasks -------------------------------------------------------------------
  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    @(negedge host_clk);
    bus_addr  = address;
    bus_wdata = data;
    bus_write = 1'b1;
    @(negedge host_clk);
    bus_write = 1'b0;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    @(negedge host_clk);
    bus_addr = address;
    bus_read = 1'b1;
    @(negedge host_clk);
    bus_read = 1'b0;
    data = bus_rdata;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  // ---- checking --------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  bit verbose;

  initial verbose = $test$plusargs("verbose");

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
      if (verbose) $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $realtime);
    end
  endtask

  function automatic logic bit_of(input logic [31:0] word, input int index);
    return word[index];
  endfunction

  task automatic table_write(input logic [1:0] op, input logic [6:0] tenant,
                             input logic [16:0] bucket, input logic [3:0] slot,
                             input logic [107:0] data);
    write_reg(16'h0020, {4'b0, slot, 7'b0, bucket});
    write_reg(16'h0021, data[31:0]);
    write_reg(16'h0022, data[63:32]);
    write_reg(16'h0023, data[95:64]);
    write_reg(16'h0024, {20'b0, data[107:96]});
    write_reg(16'h0025, {17'b0, tenant, 6'b0, op});
  endtask

  task automatic wait_table_idle();
    logic [31:0] status;
    do read_reg(16'h0026, status); while (status[0]);
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    do read_reg(16'h0029, status); while (status[0]);
  endtask

  task automatic wait_ready();
    wait (lookups_ready);
    wait_cycles(2);
  endtask

  // ---- sequence --------------------------------------------------------------------
  logic [31:0]  word;
  logic [107:0] bucket_data;
  command_t     entry;
  int           start_time;

  initial begin
    wait_cycles(5);
    host_rst = 1'b0;
    wait_cycles(5);
    sram_reset(1'b0);

    // first command after reset
    wait_ready();
    check(log_queue.size() == 1, "one command after the first release");
    entry = log_queue.pop_front();
    check(entry.op == 3'd4 && entry.data == '0, "first command is LOAD_ACTIVE of zeros");

    // bucket and overflow writes
    bucket_data = {$urandom, $urandom, $urandom, $urandom};
    table_write(2'd1, 7'd5, 17'h1ABCD, 4'd0, bucket_data);
    read_reg(16'h0026, word);
    check(word[0], "TBL_STATUS busy while the write is outstanding");
    wait_table_idle();
    entry = log_queue.pop_front();
    check(entry.op == 3'd1 && entry.tenant == 7'd5 && entry.bucket == 17'h1ABCD &&
          entry.data == {20'b0, bucket_data}, "WRITE_BUCKET payload");
    read_reg(16'h0026, word);
    check(word[1:0] == 2'b00, "TBL_STATUS clear after acknowledge");

    table_write(2'd2, 7'd6, 17'h00123, 4'd11, bucket_data);
    wait_table_idle();
    entry = log_queue.pop_front();
    check(entry.op == 3'd2 && entry.tenant == 7'd6 && entry.slot == 4'd11 &&
          entry.bucket == 17'h00123 && entry.data == {74'b0, bucket_data[53:0]},
          "WRITE_OVERFLOW payload");

    // a second TBL_CMD while busy is ignored
    stall = 1'b1;
    table_write(2'd1, 7'd5, 17'h00001, 4'd0, bucket_data);
    write_reg(16'h0025, {17'b0, 7'd6, 6'b0, 2'd1});
    stall = 1'b0;
    wait_table_idle();
    wait_cycles(20);
    check(log_queue.size() == 1, "TBL_CMD while busy ignored");
    void'(log_queue.pop_front());

    // commit of tenant 5
    write_reg(16'h0005, 32'h0000_000F);
    write_reg(16'h0028, {22'b0, 2'd0, 1'b0, 7'd5});
    start_time = $time;
    read_reg(16'h0029, word);
    check(word[0], "COMMIT_STATUS busy after commit");
    wait_commit_idle();
    check(($time - start_time) >= DRAIN * 20, "commit busy for at least the drain time");
    entry = log_queue.pop_front();
    check(entry.op == 3'd3 && entry.tenant == 7'd5 && entry.data[0] == 1'b1,
          "SET_ACTIVE to generation 1");
    read_reg(16'h0029, word);
    check(word[2:0] == 3'b100, "commit done");
    read_reg(16'h0030, word);
    check(bit_of(word, 5), "ACTIVE_GEN flipped");
    read_reg(16'h0038, word);
    check(bit_of(word, 5), "UNSYNCED set at done");
    read_reg(16'h0004, word);
    check(word[0] && irq, "commit done interrupt");
    write_reg(16'h0004, 32'h1);
    read_reg(16'h0004, word);
    check(!word[0], "IRQ_STATUS cleared by writing one");
    wait_cycles(2);
    check(!irq, "irq falls after clear");

    // commit refused until the sync is reported
    write_reg(16'h0028, {22'b0, 2'd0, 1'b0, 7'd5});
    read_reg(16'h0029, word);
    check(word[1:0] == 2'b10, "commit refused while UNSYNCED");
    wait_cycles(20);
    check(log_queue.size() == 0, "refused commit sends nothing");
    write_reg(16'h0028, {22'b0, 2'd1, 1'b0, 7'd5});
    read_reg(16'h0038, word);
    check(!bit_of(word, 5), "sync done clears UNSYNCED");
    write_reg(16'h0028, {22'b0, 2'd0, 1'b0, 7'd5});
    wait_commit_idle();
    entry = log_queue.pop_front();
    check(entry.op == 3'd3 && entry.data[0] == 1'b0, "second commit returns to generation 0");
    write_reg(16'h0028, {22'b0, 2'd1, 1'b0, 7'd5});

    // commit refused while a table write is busy
    stall = 1'b1;
    table_write(2'd1, 7'd8, 17'h00002, 4'd0, bucket_data);
    write_reg(16'h0028, {22'b0, 2'd0, 1'b0, 7'd8});
    read_reg(16'h0029, word);
    check(word[1:0] == 2'b10, "commit refused while a table write is busy");
    stall = 1'b0;
    wait_table_idle();
    void'(log_queue.pop_front());

    // SRAM-domain reset in the middle of a write
    write_reg(16'h0004, 32'hF);
    stall = 1'b1;
    table_write(2'd1, 7'd7, 17'h00003, 4'd0, bucket_data);
    wait_cycles(4);
    sram_reset(1'b1);
    stall = 1'b0;
    wait_cycles(2);
    read_reg(16'h0026, word);
    check(word[1:0] == 2'b10, "write lost to SRAM reset");
    read_reg(16'h0034, word);
    check(bit_of(word, 7), "ABORTED set by lost write");
    read_reg(16'h0004, word);
    check(word[2], "write lost interrupt");

    table_write(2'd1, 7'd9, 17'h00004, 4'd0, bucket_data);
    read_reg(16'h0026, word);
    check(word[1:0] == 2'b10, "write during SRAM reset lost at once");
    read_reg(16'h0034, word);
    check(bit_of(word, 9), "ABORTED set by write during reset");

    write_reg(16'h0028, {22'b0, 2'd0, 1'b0, 7'd7});
    read_reg(16'h0029, word);
    check(word[1], "commit refused while SRAM in reset");

    // release: LOAD_ACTIVE comes first and carries ACTIVE_GEN
    stall = 1'b1;
    sram_reset(1'b0);
    table_write(2'd1, 7'd3, 17'h00005, 4'd0, bucket_data);
    read_reg(16'h0026, word);
    check(word[1], "write before lookups are ready is lost");
    stall = 1'b0;
    wait_ready();
    entry = log_queue.pop_front();
    check(entry.op == 3'd4 && entry.data == '0, "LOAD_ACTIVE first after release");
    check(log_queue.size() == 0, "nothing else sent with the reload");

    write_reg(16'h0028, {22'b0, 2'd0, 1'b0, 7'd7});
    read_reg(16'h0029, word);
    check(word[1:0] == 2'b10, "commit refused while ABORTED");
    write_reg(16'h0028, {22'b0, 2'd2, 1'b0, 7'd7});
    read_reg(16'h0034, word);
    check(!bit_of(word, 7), "clear aborted");
    table_write(2'd1, 7'd7, 17'h00003, 4'd0, bucket_data);
    wait_table_idle();
    void'(log_queue.pop_front());
    write_reg(16'h0028, {22'b0, 2'd0, 1'b0, 7'd7});
    wait_commit_idle();
    entry = log_queue.pop_front();
    check(entry.op == 3'd3 && entry.tenant == 7'd7, "commit accepted after rewrite");
    write_reg(16'h0028, {22'b0, 2'd1, 1'b0, 7'd7});
    write_reg(16'h0028, {22'b0, 2'd2, 1'b0, 7'd9});
    write_reg(16'h0028, {22'b0, 2'd2, 1'b0, 7'd3});

    // SRAM-domain reset while SET_ACTIVE is outstanding
    write_reg(16'h0004, 32'hF);
    stall = 1'b1;
    write_reg(16'h0028, {22'b0, 2'd0, 1'b0, 7'd40});
    wait_cycles(6);
    sram_reset(1'b1);
    stall = 1'b0;
    wait_cycles(2);
    read_reg(16'h0029, word);
    check(word[2:0] == 3'b000, "commit lost to SRAM reset");
    read_reg(16'h0031, word);
    check(!bit_of(word, 8), "ACTIVE_GEN unchanged by a lost commit");
    read_reg(16'h0035, word);
    check(bit_of(word, 8), "ABORTED set by lost commit");
    sram_reset(1'b0);
    wait_ready();
    entry = log_queue.pop_front();
    check(entry.op == 3'd4 && entry.data[40] == 1'b0, "reload restores the old generation");
    write_reg(16'h0028, {22'b0, 2'd2, 1'b0, 7'd40});

    // SRAM-domain reset during the drain does not stop the commit
    write_reg(16'h0028, {22'b0, 2'd0, 1'b0, 7'd41});
    while (log_queue.size() == 0) @(posedge host_clk);
    entry = log_queue.pop_front();
    wait_cycles(100);
    sram_reset(1'b1);
    wait_cycles(50);
    sram_reset(1'b0);
    wait_commit_idle();
    read_reg(16'h0029, word);
    check(word[2:0] == 3'b100, "commit done despite reset in drain");
    read_reg(16'h0031, word);
    check(bit_of(word, 9), "ACTIVE_GEN holds the new generation");
    wait_ready();
    entry = log_queue.pop_front();
    check(entry.op == 3'd4 && entry.data[41] == 1'b1, "reload carries the new generation");
    write_reg(16'h0028, {22'b0, 2'd1, 1'b0, 7'd41});

    // acknowledge and reset in one cycle: the command counts as done
    stall = 1'b1;
    table_write(2'd1, 7'd12, 17'h00006, 4'd0, bucket_data);
    wait_cycles(10);
    @(negedge host_clk);
    force cmd_done = 1'b1;
    sram_rst_at_host = 1'b1;
    @(negedge host_clk);
    release cmd_done;
    stall = 1'b0;
    read_reg(16'h0026, word);
    check(word[1:0] == 2'b00, "acknowledge wins over reset in the same cycle");
    read_reg(16'h0034, word);
    check(!bit_of(word, 12), "no ABORTED when acknowledged");
    sram_reset(1'b0);
    wait_ready();
    while (log_queue.size() != 0) void'(log_queue.pop_front());

    $display("tb_reg_file: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_reg_file failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_reg_file: timeout, %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_reg_file timed out");
  end

endmodule
