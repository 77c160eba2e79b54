// ===========================================================================
// lost_clock.sv : receive clock supervisor for every port
// ===========================================================================

module lost_clock #(
  parameter int PORTS       = 8,
  parameter int LOSS_CYCLES = 32,
  parameter int RUN_CYCLES  = 1000,
  parameter int GAP_CYCLES  = 4
) (
  input  logic             host_clk,
  input  logic             host_rst,
  input  logic [PORTS-1:0] rx_alive,
  output logic [PORTS-1:0] rx_hold,
  output logic [PORTS-1:0] lost_event
);

  localparam int QUIET_W = $clog2(LOSS_CYCLES + 1);
  localparam int RUN_W   = $clog2(RUN_CYCLES + 1);

  logic [PORTS-1:0] alive_sync, alive_last;

  sync_bits #(.WIDTH(PORTS)) u_alive_sync (
    .clk(host_clk), .rst(host_rst), .d(rx_alive), .q(alive_sync));

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    logic [QUIET_W-1:0] quiet;
    logic [RUN_W-1:0]   run;
    logic               toggled;

    assign toggled = alive_sync[n] ^ alive_last[n];

    // ---- quiet time since the last toggle ----------------------------------
    always_ff @(posedge host_clk or posedge host_rst) begin
      if (host_rst) begin
        alive_last[n] <= 1'b0;
        quiet         <= '0;
      end else begin
        alive_last[n] <= alive_sync[n];
        if (toggled)                         quiet <= '0;
        else if (quiet != QUIET_W'(LOSS_CYCLES)) quiet <= quiet + 1'b1;
      end
    end

    // ---- hold and release --------------------------------------------------
    // A port starts held, so a PHY that comes out of reset late is not
    // counted as a lost clock.
    always_ff @(posedge host_clk or posedge host_rst) begin
      if (host_rst) begin
        rx_hold[n]    <= 1'b1;
        lost_event[n] <= 1'b0;
        run           <= '0;
      end else begin
        lost_event[n] <= 1'b0;
        if (!rx_hold[n]) begin
          run <= '0;
          if (quiet == QUIET_W'(LOSS_CYCLES)) begin
            rx_hold[n]    <= 1'b1;
            lost_event[n] <= 1'b1;
          end
        end else if (quiet >= QUIET_W'(GAP_CYCLES)) begin
          run <= '0;
        end else if (run == RUN_W'(RUN_CYCLES - 1)) begin
          rx_hold[n] <= 1'b0;
        end else begin
          run <= run + 1'b1;
        end
      end
    end
  end

endmodule
