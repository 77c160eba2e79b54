// ===========================================================================
// qspi_slave.sv : oversampled QSPI register access
// ===========================================================================

module qspi_slave (
  input  logic        host_clk,
  input  logic        host_rst,

  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_write,
  output logic        bus_read,
  input  logic [31:0] bus_rdata
);

  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ  = 8'h0B;

  // ---- pin synchronizers -----------------------------------------------------
  // IO passes through the same two stages as SCLK, so it is sampled as it
  // stood at the rising edge.
  logic       sclk_sync, cs_n_sync, sclk_last;
  logic [3:0] io_sync;
  logic       sclk_rise;

  sync_bits #(.WIDTH(6), .RESET_VALUE(6'b010000)) u_pin_sync (
    .clk(host_clk), .rst(host_rst),
    .d({qspi_sclk, qspi_cs_n, qspi_io_in}),
    .q({sclk_sync, cs_n_sync, io_sync}));

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) sclk_last <= 1'b0;
    else          sclk_last <= sclk_sync;
  end

  assign sclk_rise = sclk_sync && !sclk_last;

  // ---- transaction -----------------------------------------------------------
  // Nibble k is the one sampled on rising edge k after CS_N falls. A read
  // drives data nibble j after edge 9 + j and releases IO after edge 17.
  logic [4:0]  nibble;
  logic [7:0]  opcode;
  logic [27:0] shift_in;
  logic [31:0] shift_out;
  logic        read_capture;
  logic        is_read, is_write_op;

  assign is_read     = (opcode == OP_READ);
  assign is_write_op = (opcode == OP_WRITE);

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      nibble       <= '0;
      opcode       <= '0;
      shift_in     <= '0;
      shift_out    <= '0;
      read_capture <= 1'b0;
      qspi_io_out  <= '0;
      qspi_io_oe   <= 1'b0;
      bus_addr     <= '0;
      bus_wdata    <= '0;
      bus_write    <= 1'b0;
      bus_read     <= 1'b0;
    end else begin
      bus_write    <= 1'b0;
      bus_read     <= 1'b0;
      read_capture <= bus_read;

      if (read_capture) shift_out <= bus_rdata;

      if (cs_n_sync) begin
        nibble     <= '0;
        opcode     <= '0;
        qspi_io_oe <= 1'b0;
      end else if (sclk_rise) begin
        if (nibble != 5'd31) nibble <= nibble + 1'b1;
        shift_in <= {shift_in[23:0], io_sync};

        // opcode and address
        if (nibble == 5'd1) opcode <= {shift_in[3:0], io_sync};
        if (nibble == 5'd5) begin
          bus_addr <= {shift_in[11:0], io_sync};
          if (is_read) bus_read <= 1'b1;
        end

        // write data
        if (is_write_op && (nibble == 5'd13)) begin
          bus_wdata <= {shift_in[27:0], io_sync};
          bus_write <= 1'b1;
        end

        // read data
        if (is_read) begin
          if ((nibble >= 5'd9) && (nibble <= 5'd16)) begin
            qspi_io_oe  <= 1'b1;
            qspi_io_out <= shift_out[31:28];
            shift_out   <= {shift_out[27:0], 4'b0};
          end else if (nibble == 5'd17) begin
            qspi_io_oe <= 1'b0;
          end
        end
      end
    end
  end

endmodule
