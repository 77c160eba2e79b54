// ===========================================================================
// tb_core_regs.sv : core register decode with eight shapers
// ===========================================================================

`timescale 1ns/1ps

module tb_core_regs;
  import tie_pkg::*;

  localparam int PORTS = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        creg_valid = 1'b0, creg_write = 1'b0, creg_done;
  logic [31:0] creg_addr = '0, creg_wdata = '0;
  logic [35:0] creg_rdata;

  logic [PORTS-1:0]       host_valid, host_done;
  logic                   host_write;
  logic [3:0]             host_unit;
  logic [7:0]             host_register;
  logic [6:0]             host_tenant;
  logic [20:0]            host_wdata;
  logic [PORTS-1:0][35:0] host_rdata;

  core_regs #(.PORTS(PORTS)) dut (
    .clk(clk), .rst(rst),
    .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr),
    .creg_wdata(creg_wdata), .creg_done(creg_done), .creg_rdata(creg_rdata),
    .host_valid(host_valid), .host_write(host_write), .host_unit(host_unit),
    .host_register(host_register), .host_tenant(host_tenant), .host_wdata(host_wdata),
    .host_done(host_done), .host_rdata(host_rdata));

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    desc_t unused_desc;
    logic  unused_valid, unused_event, unused_ready;
    shaper #(.VARIANT(VARIANT_TAG), .PORT(port)) u_shaper (
      .clk(clk), .rst(rst), .entry(18'd0), .entry_valid(1'b0),
      .verdict('0), .verdict_valid(1'b0), .verdict_ready(unused_ready),
      .admit_valid(1'b0), .admit_ok(1'b0), .cfg_uplink(8'h80), .port_down(1'b0),
      .host_valid(host_valid[port]), .host_write(host_write), .host_unit(host_unit),
      .host_register(host_register), .host_tenant(host_tenant), .host_wdata(host_wdata),
      .host_done(host_done[port]), .host_rdata(host_rdata[port]),
      .desc(unused_desc), .desc_valid(unused_valid), .desc_ready(1'b1),
      .cutoff_event(unused_event));
  end

  int passed = 0, failed = 0;

  task automatic access(input logic write, input int unit, input int port, input int tenant,
                        input int register, input int data, output logic [35:0] result,
                        output int cycles);
    @(negedge clk);
    creg_valid = 1'b1;
    creg_write = write;
    creg_addr  = (unit << 28) | (port << 24) | (tenant << 16) | register;
    creg_wdata = data;
    @(negedge clk);
    creg_valid = 1'b0;
    cycles = 1;
    while (!creg_done && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    result = creg_rdata;
  endtask

  task automatic expect_read(input string name, input int unit, input int port, input int tenant,
                             input int register, input logic [35:0] want);
    logic [35:0] got;
    int cycles;
    access(1'b0, unit, port, tenant, register, 0, got, cycles);
    if (got === want && cycles <= 40) begin
      passed++;
      $display("pass  %s (%0d cycles)", name, cycles);
    end else begin
      failed++;
      $display("FAIL  %s: got %0h, expected %0h, %0d cycles", name, got, want, cycles);
    end
  endtask

  initial begin
    logic [35:0] result;
    int cycles;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int port = 0; port < PORTS; port++)
      access(1'b1, 0, port, 3, 0, 1000 + port, result, cycles);
    access(1'b1, 0, 5, 63, 1, 4321, result, cycles);

    for (int port = 0; port < PORTS; port++)
      expect_read($sformatf("rate of tenant 3 on port %0d", port), 0, port, 3, 0, 36'(1000 + port));
    expect_read("burst of tenant 63 on port 5", 0, 5, 63, 1, 36'd4321);
    expect_read("burst of tenant 63 on port 4 untouched", 0, 4, 63, 1, 36'd0);
    expect_read("unit 4 reads zero", 4, 2, 3, 0, 36'd0);
    expect_read("unit 15 reads zero", 15, 7, 3, 0, 36'd0);
    expect_read("tenant counter starts at zero", 1, 6, 10, 7, 36'd0);
    expect_read("port counter starts at zero", 2, 1, 0, 15, 36'd0);
    expect_read("cut-off map starts clear", 3, 0, 0, 1, 36'd0);
    expect_read("tenant 64 reads zero", 0, 3, 64, 0, 36'd0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
