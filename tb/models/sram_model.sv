// ===========================================================================
// sram_model.sv : 512K x 36 pipelined SRAM, no turnaround cycles
// ===========================================================================

`timescale 1ns / 1ps

// Address and control are registered at the rising edge. Read data leaves
// the output register at the next rising edge and is sampled at the second,
// and write data is taken at the second rising edge, so a read and a write
// hold the data bus in the same cycle. OE_N acts at once. Reads see every
// write whose address came earlier, as the real part forwards pending writes.
module sram_model #(
  parameter real T_CO      = 3.2,
  parameter real T_DOH     = 1.0,
  parameter real T_CHZ     = 3.0,
  parameter real T_SETUP   = 1.4,
  parameter real T_HOLD    = 0.4,
  parameter bit  INIT_ZERO = 1'b1
) (
  input  logic        clk,
  input  logic [18:0] a,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  output logic        driving,
  output int          errors
);

  localparam int WORDS = 1 << 19;

  logic [35:0] memory [WORDS];

  initial begin
    errors = 0;
    if (INIT_ZERO) begin
      for (int i = 0; i < WORDS; i++) memory[i] = '0;
    end
  end

  // ---- pipeline ----------------------------------------------------------
  // Stage 1 holds the operation of the last edge, stage 2 the one before.
  logic        read1, write1, write2;
  logic [18:0] addr1, addr2;

  initial begin
    read1  = 1'b0;
    write1 = 1'b0;
    write2 = 1'b0;
    addr1  = '0;
    addr2  = '0;
  end

  logic [35:0] out_value;
  logic        out_enable;

  initial begin
    out_value  = '0;
    out_enable = 1'b0;
  end

  assign dq      = (out_enable && !oe_n) ? out_value : 'z;
  assign driving = out_enable && !oe_n;

  // Between the hold time and the access time the outputs carry a scrambled
  // word rather than X, so a late or early capture also fails in two-state
  // simulators. The delays run in forked processes with their value taken
  // at the edge, which every simulator orders the same way.
  localparam logic [35:0] SCRAMBLE = 36'hA_5A5A_5A5A;

  task automatic drive_word(input logic [35:0] value);
    fork
      begin
        #(T_DOH * 1ns);
        out_value  = value ^ SCRAMBLE;
        out_enable = 1'b1;
        #((T_CO - T_DOH) * 1ns);
        out_value  = value;
      end
    join_none
  endtask

  task automatic release_bus();
    fork
      begin
        #(T_DOH * 1ns);
        out_value = out_value ^ SCRAMBLE;
        #((T_CHZ - T_DOH) * 1ns);
        out_enable = 1'b0;
      end
    join_none
  endtask

  // ---- setup and hold at the pins -------------------------------------------
  realtime last_edge, last_control, last_data;

  initial begin
    last_edge    = -100.0;
    last_control = -100.0;
    last_data    = -100.0;
  end

  always @(a or ce_n or we_n) begin
    last_control = $realtime;
    if ($realtime - last_edge < T_HOLD && $realtime > T_HOLD) begin
      errors = errors + 1;
      $display("%t sram_model: control hold violated", $realtime);
    end
  end

  logic data_edge;

  initial data_edge = 1'b0;

  always @(dq) begin
    if (!driving) begin
      last_data = $realtime;
      if (data_edge && $realtime - last_edge < T_HOLD) begin
        errors = errors + 1;
        $display("%t sram_model: write data hold violated", $realtime);
      end
    end
  end

  // ---- clock edge ------------------------------------------------------------
  always @(posedge clk) begin
    if (ce_n === 1'b0 && $realtime - last_control < T_SETUP) begin
      errors = errors + 1;
      $display("%t sram_model: control setup violated", $realtime);
    end
    if (write2 && $realtime - last_data < T_SETUP) begin
      errors = errors + 1;
      $display("%t sram_model: write data setup violated", $realtime);
    end
    last_edge = $realtime;
    data_edge = write2;

    // write data of the operation two edges back
    if (write2) begin
      if ($isunknown(dq)) begin
        errors = errors + 1;
        $display("%t sram_model: unknown write data at %h", $realtime, addr2);
      end
      memory[addr2] = dq;
    end

    // read data of the operation one edge back, after any write above
    if (read1)           drive_word(memory[addr1]);
    else if (out_enable) release_bus();

    write2 = write1;
    addr2  = addr1;

    read1  = 1'b0;
    write1 = 1'b0;
    if (ce_n === 1'b0) begin
      if (adv_ld_n !== 1'b0 || $isunknown(a) || $isunknown(we_n)) begin
        errors = errors + 1;
        $display("%t sram_model: bad control, a=%h we_n=%b adv_ld_n=%b",
                 $realtime, a, we_n, adv_ld_n);
      end
      read1  = (we_n === 1'b1);
      write1 = (we_n === 1'b0);
      addr1  = a;
    end else if (ce_n !== 1'b1) begin
      errors = errors + 1;
      $display("%t sram_model: unknown chip enable", $realtime);
    end
  end

endmodule
