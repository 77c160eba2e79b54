// ===========================================================================
// mdio_master.sv : clause 22 management frames, MDC from enable
// ===========================================================================

module mdio_master #(
  parameter int MDC_DIV = 24
) (
  input  logic        host_clk,
  input  logic        host_rst,

  input  logic        start,
  input  logic [1:0]  request,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  reg_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int HALF = MDC_DIV / 2;

  // ---- command decode --------------------------------------------------------
  logic valid_request;

  assign valid_request = (request == 2'd1) || (request == 2'd2);

  // ---- input synchronizer ----------------------------------------------------
  logic mdio_sync;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_mdio_sync (
    .clk(host_clk), .rst(host_rst), .d(mdio_in), .q(mdio_sync));

  // ---- frame sequencer -------------------------------------------------------
  // Each bit lasts MDC_DIV host cycles. MDC falls and MDIO changes at phase
  // zero, and MDC rises at HALF, where the PHY and this master sample.
  logic [63:0] frame;
  logic [5:0]  bit_index;
  logic [$clog2(MDC_DIV)-1:0] phase;
  logic        reading;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      busy      <= 1'b0;
      read_data <= '0;
      frame     <= '0;
      bit_index <= '0;
      phase     <= '0;
      reading   <= 1'b0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start && valid_request) begin
        busy      <= 1'b1;
        reading   <= (request == 2'd2);
        frame     <= {32'hFFFF_FFFF, 2'b01, (request == 2'd2) ? 2'b10 : 2'b01,
                      phy_address, reg_address, 2'b10, write_data};
        bit_index <= '0;
        phase     <= '0;
      end
    end else begin
      phase <= (phase == $clog2(MDC_DIV)'(MDC_DIV - 1)) ? '0 : phase + 1'b1;

      if (phase == '0) begin
        mdc      <= 1'b0;
        mdio_out <= frame[63];
        mdio_oe  <= !(reading && (bit_index >= 6'd46));
        frame    <= {frame[62:0], 1'b0};
      end

      if (phase == $clog2(MDC_DIV)'(HALF)) begin
        mdc <= 1'b1;
        if (reading && (bit_index >= 6'd48)) read_data <= {read_data[14:0], mdio_sync};
      end

      if (phase == $clog2(MDC_DIV)'(MDC_DIV - 1)) begin
        bit_index <= bit_index + 1'b1;
        if (bit_index == 6'd63) begin
          busy    <= 1'b0;
          mdc     <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end
    end
  end

endmodule
