// ===========================================================================
// mac_rx_fifo.sv : RX FIFO with a registered core-side output
// ===========================================================================

module mac_rx_fifo #(
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                  rx_clk,
  input  logic                  rx_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [17:0]           wr_data,
  output logic [DEPTH_LOG2:0]   wr_used,

  input  logic                  core_clk,
  input  logic                  core_rst,
  output logic [17:0]           rx_entry,
  output logic                  rx_valid,
  input  logic                  rx_ready
);

  // ---- output register reset -----------------------------------------------
  // The core reads the output registers without being held by a receive
  // reset, so they are cleared on a core_clk edge from a copy of the hold
  // taken on that clock. The core then sees each entry whole or not at all.
  logic rx_at_core, core_hold, hold_q;

  reset_sync u_rx_at_core (.clk(core_clk), .rst_in(rx_rst), .rst_out(rx_at_core));
  reset_sync u_core_hold  (.clk(core_clk), .rst_in(core_rst | rx_at_core), .rst_out(core_hold));

  always_ff @(posedge core_clk) hold_q <= core_hold;

  // ---- FIFO ----------------------------------------------------------------
  logic        rd_valid, rd_ready;
  logic [17:0] rd_data;

  async_fifo #(.WIDTH(18), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
    .wr_data(wr_data), .wr_used(wr_used),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
    .rd_data(rd_data));

  // ---- core-side registers ------------------------------------------------
  // A skid register takes the entry popped in the cycle the core stops
  // taking, so rx_ready from the core reaches only register enables and
  // never the FIFO's read logic. No word is loaded under rd_valid, because a
  // FIFO reset clears rd_valid between edges and as an enable it could load
  // part of the word.
  logic        skid_valid;
  logic [17:0] skid_entry;
  logic        out_free;

  assign rd_ready = !skid_valid;
  assign out_free = !rx_valid || rx_ready;

  always_ff @(posedge core_clk) begin
    if (hold_q) begin
      rx_valid   <= 1'b0;
      rx_entry   <= '0;
      skid_valid <= 1'b0;
      skid_entry <= '0;
    end else if (out_free) begin
      rx_valid   <= skid_valid || rd_valid;
      rx_entry   <= skid_valid ? skid_entry : rd_data;
      skid_valid <= 1'b0;
    end else if (!skid_valid) begin
      skid_valid <= rd_valid;
      skid_entry <= rd_data;
    end
  end

endmodule
