// ===========================================================================
// tb_core_regs_tenants.sv : core register decode of tenants 64 to 127
// ===========================================================================

`timescale 1ns/1ps

module tb_core_regs_tenants;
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

  task automatic access(input logic write, input logic [31:0] address, input int data,
                        output logic [35:0] result, output int cycles);
    @(negedge clk);
    creg_valid = 1'b1;
    creg_write = write;
    creg_addr  = address;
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

  function automatic logic [31:0] address(input int unit, input int port, input int tenant,
                                          input int register, input bit bit23 = 1'b0);
    return (unit << 28) | (port << 24) | (int'(bit23) << 23) | (tenant << 16) | register;
  endfunction

  task automatic expect_read(input string name, input logic [31:0] where, input logic [35:0] want);
    logic [35:0] got;
    int cycles;
    access(1'b0, where, 0, got, cycles);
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
    int cycles, wrong;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // RATE of tenants 64, 100 and 127 on every port, each value its own
    for (int port = 0; port < PORTS; port++) begin
      access(1'b1, address(0, port, 64, 0), 2000 + port, result, cycles);
      access(1'b1, address(0, port, 100, 0), 3000 + port, result, cycles);
      access(1'b1, address(0, port, 127, 0), 4000 + port, result, cycles);
    end
    wrong = 0;
    for (int port = 0; port < PORTS; port++)
      for (int tenant = 0; tenant < 128; tenant++) begin
        access(1'b0, address(0, port, tenant, 0), 0, result, cycles);
        case (tenant)
          64:      wrong += (result !== 36'(2000 + port));
          100:     wrong += (result !== 36'(3000 + port));
          127:     wrong += (result !== 36'(4000 + port));
          default: wrong += (result !== 36'd0);
        endcase
      end
    if (wrong == 0) passed++;
    else            failed++;
    $display("%s  RATE of tenants 64, 100 and 127 on every port, no other tenant written (%0d wrong)",
             wrong == 0 ? "pass" : "FAIL", wrong);

    // address bit 23 is ignored
    access(1'b1, address(0, 3, 100, 1, 1'b1), 777, result, cycles);
    expect_read("BURST written with bit 23 reaches tenant 100", address(0, 3, 100, 1), 36'd777);
    expect_read("BURST read with bit 23 names tenant 100", address(0, 3, 100, 1, 1'b1), 36'd777);
    expect_read("tenant 36 untouched by the bit 23 write", address(0, 3, 36, 1), 36'd0);
    access(1'b1, address(0, 6, 0, 1, 1'b1), 555, result, cycles);
    expect_read("a write with bit 23 and tenant 0 programs tenant 0", address(0, 6, 0, 1), 36'd555);
    expect_read("tenant 127 untouched by it", address(0, 6, 127, 1), 36'd0);

    // counters and the cut-off map of the upper half start at zero
    expect_read("FWD_BYTES of tenant 127 on port 7", address(1, 7, 127, 1), 36'd0);
    expect_read("CUTOFF_EVENTS of tenant 64 on port 0", address(1, 0, 64, 7), 36'd0);
    expect_read("CUTOFF_MAP[2] on port 4", address(3, 4, 0, 3), 36'd0);
    expect_read("CUTOFF_MAP[3] on port 4", address(3, 4, 0, 4), 36'd0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
