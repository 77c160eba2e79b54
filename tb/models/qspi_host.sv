// ===========================================================================
// qspi_host.sv : QSPI master model with register tasks
// ===========================================================================

`timescale 1ns / 1ps

module qspi_host #(
  parameter real HALF_PERIOD_NS = 40.0,
  parameter real SETUP_NS       = 10.0
) (
  output logic       sclk,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  // Settable from the testbench between transactions. Time literals are
  // kept out of parameter defaults, which Icarus reads as zero.
  localparam realtime SETUP = SETUP_NS * 1.0ns;

  realtime     half_period = HALF_PERIOD_NS * 1.0ns;
  realtime     start_skew  = 0.0ns;
  int          setup_errors = 0;

  logic [3:0]  drive_value = 4'h0;
  logic        drive_enable = 1'b0;

  assign io = drive_enable ? drive_value : 4'bzzzz;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
  end

  // ---- one SCLK cycle ----------------------------------------------------------
  // The host changes IO while SCLK is low and samples on the rising edge.
  // Read data must also hold its value for SETUP before the edge.
  task automatic cycle_out(input logic [3:0] nibble);
    drive_enable = 1'b1;
    drive_value  = nibble;
    #(half_period);
    sclk = 1'b1;
    #(half_period);
    sclk = 1'b0;
  endtask

  task automatic cycle_release();
    drive_enable = 1'b0;
    #(half_period);
    sclk = 1'b1;
    #(half_period);
    sclk = 1'b0;
  endtask

  task automatic cycle_in(output logic [3:0] nibble);
    logic [3:0] early;
    drive_enable = 1'b0;
    #(half_period - SETUP);
    early = io;
    #(SETUP);
    sclk   = 1'b1;
    nibble = io;
    if (early !== nibble) begin
      setup_errors++;
      $display("qspi_host: read nibble moved less than %0.1f ns before the edge at %0t", SETUP / 1.0ns, $realtime);
    end
    #(half_period);
    sclk = 1'b0;
  endtask

  task automatic begin_transfer();
    #(start_skew);
    cs_n = 1'b0;
    #(half_period);
  endtask

  task automatic end_transfer();
    drive_enable = 1'b0;
    #(half_period);
    cs_n = 1'b1;
    #(2 * half_period);
  endtask

  // ---- register access ---------------------------------------------------------
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    write_nibbles(8'h02, address, data, 14);
  endtask

  // Sends the first count nibbles of a write-shaped transfer, so a test can
  // try another opcode or raise CS_N early.
  task automatic write_nibbles(input logic [7:0] opcode, input logic [15:0] address,
                               input logic [31:0] data, input int count);
    logic [55:0] bits;
    bits = {opcode, address, data};
    begin_transfer();
    for (int i = 13; i >= 14 - count; i--) cycle_out(bits[4*i +: 4]);
    end_transfer();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [23:0] bits;
    logic [3:0]  nibble;
    bits = {8'h0B, address};
    begin_transfer();
    for (int i = 5; i >= 0; i--) cycle_out(bits[4*i +: 4]);
    for (int i = 0; i < 4; i++) cycle_release();
    for (int i = 0; i < 8; i++) begin
      cycle_in(nibble);
      data = {data[27:0], nibble};
    end
    end_transfer();
  endtask

endmodule
