// ===========================================================================
// sram_phy.sv : SRAM pin registers and forwarded clock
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
  // The SRAM clock is the phase-shifted sram_rd_clk, so every data pin can
  // keep sram_clk as the one clock of its I/O cell in both directions.
  ODDRX1F u_clock (.SCLK(sram_rd_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk_out));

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
  // drive comes from a fabric register, because the flow merges the 36 equal
  // enable registers into one that no I/O cell can take. It rises one cycle
  // ahead of the first write word, so its longer route bounds only the
  // turnaround and never the write data setup.
  logic [35:0] data_out, captured;

  for (genvar i = 0; i < 36; i++) begin : data_pin
    ODDRX1F u_oddr (.SCLK(sram_clk), .RST(1'b0), .D0(write_data[i]), .D1(write_data[i]),
                    .Q(data_out[i]));
    assign sram_dq[i] = drive ? data_out[i] : 1'bz;
    IDDRX1F u_iddr (.D(sram_dq[i]), .SCLK(sram_clk), .RST(1'b0), .Q0(captured[i]), .Q1());
  end

  always_ff @(posedge sram_clk) read_data <= captured;

endmodule
