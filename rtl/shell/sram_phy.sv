// ===========================================================================
// sram_phy.sv : SRAM pin registers and forwarded clock
// ===========================================================================

module sram_phy (
  input  logic        sram_clk,
  input  logic        sram_rd_clk,
  input  logic        sram_rst,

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
  // Every pin has its own enable register, kept apart so that synthesis does
  // not merge the 36 equal registers into one, which nextpnr could not place
  // in any I/O cell. The register holds the pad's tristate control (high
  // releases the bus) and drives a BB buffer directly, because an inferred
  // tristate puts an inverter between register and pad. drive is the enable
  // of the next cycle. The three registers of a data pin share one reset,
  // because an I/O cell has one reset line.
  logic [35:0] data_out, captured, release_bus, pad_in;

  for (genvar i = 0; i < 36; i++) begin : data_pin
    ODDRX1F u_oddr (.SCLK(sram_clk), .RST(sram_rst), .D0(write_data[i]), .D1(write_data[i]),
                    .Q(data_out[i]));

    (* syn_useioff, keep *)
    always_ff @(posedge sram_clk or posedge sram_rst)
      if (sram_rst) release_bus[i] <= 1'b1;
      else          release_bus[i] <= !drive;

    BB u_pad (.I(data_out[i]), .T(release_bus[i]), .O(pad_in[i]), .B(sram_dq[i]));
    IDDRX1F u_iddr (.D(pad_in[i]), .SCLK(sram_clk), .RST(sram_rst), .Q0(captured[i]), .Q1());
  end

  always_ff @(posedge sram_clk) read_data <= captured;

endmodule

`ifdef SYNTHESIS
// ---- bidirectional pad -------------------------------------------------------
// synth_ecp5 maps BB to TRELLIS_IO, but its cell library does not declare it.
(* blackbox *)
module BB (input logic I, input logic T, output logic O, inout wire B);
endmodule
`endif
