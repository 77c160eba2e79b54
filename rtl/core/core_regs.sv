// ===========================================================================
// core_regs.sv : core register decode to the port shapers
// ===========================================================================

module core_regs #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   creg_valid,
  input  logic                   creg_write,
  input  logic [31:0]            creg_addr,
  input  logic [31:0]            creg_wdata,
  output logic                   creg_done,
  output logic [35:0]            creg_rdata,

  output logic [PORTS-1:0]       host_valid,
  output logic                   host_write,
  output logic [3:0]             host_unit,
  output logic [7:0]             host_register,
  output logic [6:0]             host_tenant,
  output logic [20:0]            host_wdata,
  input  logic [PORTS-1:0]       host_done,
  input  logic [PORTS-1:0][35:0] host_rdata
);

  localparam int PORT_BITS = $clog2(PORTS);

  logic                 waiting;
  logic [PORT_BITS-1:0] port;

  logic unused_bits;
  assign unused_bits = ^{creg_addr[27], creg_addr[23], creg_addr[15:8], creg_wdata[31:21]};

  // The command fields and the read data lie behind host_valid and creg_done.
  always_ff @(posedge clk) begin
    host_valid <= '0;
    creg_done  <= 1'b0;

    // decode
    if (creg_valid && !waiting) begin
      host_write    <= creg_write;
      host_unit     <= creg_addr[31:28];
      host_register <= creg_addr[7:0];
      host_tenant   <= creg_addr[22:16];
      host_wdata    <= creg_wdata[20:0];
      port          <= creg_addr[24 +: PORT_BITS];
      if (creg_addr[31:28] <= 4'd3) begin
        host_valid[creg_addr[24 +: PORT_BITS]] <= 1'b1;
        waiting <= 1'b1;
      end else begin
        creg_rdata <= '0;
        creg_done  <= 1'b1;
      end
    end

    // completion
    if (waiting && host_done[port]) begin
      creg_rdata <= host_rdata[port];
      creg_done  <= 1'b1;
      waiting    <= 1'b0;
    end

    if (rst) begin
      host_valid <= '0;
      waiting    <= 1'b0;
      creg_done  <= 1'b0;
    end
  end

endmodule
