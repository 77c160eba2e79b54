// ===========================================================================
// sram_phy.sv : SRAM pin registers and read capture
// ===========================================================================

module sram_phy (
  input  logic        sram_clk,
  input  logic        sram_rd_clk,

  input  logic [18:0] address,
  input  logic        chip_enable_n,
  input  logic        write_enable_n,
  input  logic        output_enable_n,
  input  logic [35:0] write_data,
  input  logic        drive,
  output logic [35:0] read_data,

  output logic        sram_clk_out,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n
);

  // ---- forwarded clock -----------------------------------------------------
  // The clock leaves inverted, so the SRAM samples address and data half a
  // cycle after the output registers change them.
  ODDRX1F u_clock (.SCLK(sram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk_out));

  // ---- address and control -------------------------------------------------
  for (genvar i = 0; i < 19; i++) begin : address_pin
    ODDRX1F u_oddr (.SCLK(sram_clk), .RST(1'b0), .D0(address[i]), .D1(address[i]),
                    .Q(sram_a[i]));
  end

  ODDRX1F u_ce (.SCLK(sram_clk), .RST(1'b0), .D0(chip_enable_n), .D1(chip_enable_n),
                .Q(sram_ce_n));
  ODDRX1F u_we (.SCLK(sram_clk), .RST(1'b0), .D0(write_enable_n), .D1(write_enable_n),
                .Q(sram_we_n));
  ODDRX1F u_oe (.SCLK(sram_clk), .RST(1'b0), .D0(output_enable_n), .D1(output_enable_n),
                .Q(sram_oe_n));

  assign sram_adv_ld_n = 1'b0;

  // ---- data ----------------------------------------------------------------
  // The output enable comes from a fabric register one cycle behind the data,
  // which lines it up with the data register.
  logic [35:0] dq_out, dq_in, captured, captured_low;

  // Write data leaves from fabric registers, because the pin's one IOLOGIC
  // clock is taken by the read capture on sram_rd_clk.
  always_ff @(posedge sram_clk) dq_out <= write_data;

  for (genvar i = 0; i < 36; i++) begin : data_pin
    assign sram_dq[i] = drive ? dq_out[i] : 1'bz;
    assign dq_in[i]   = sram_dq[i];
    IDDRX1F u_iddr (.D(dq_in[i]), .SCLK(sram_rd_clk), .RST(1'b0), .Q0(captured[i]),
                    .Q1());
  end

  // ---- read transfer to sram_clk --------------------------------------------
  // The falling edge of sram_rd_clk re-times the capture so that the path to
  // sram_clk is about three quarters of a cycle long for the phase chosen in
  // the SRAM budget. Both edges are timed from routed delays.
  always_ff @(negedge sram_rd_clk) captured_low <= captured;
  always_ff @(posedge sram_clk)    read_data    <= captured_low;

endmodule
