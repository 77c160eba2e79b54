// ===========================================================================
// handshake.sv : toggle request and acknowledge across two clocks
// ===========================================================================

// The source holds data stable from start until done. The destination sees
// one pulse per request and answers with ack, which returns as done.
module handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_start,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_done,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_pulse,
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_ack
);

  logic req_toggle, req_at_dst, ack_at_src, req_seen, ack_seen;
  /* verilator lint_off PROCASSINIT */
  logic ack_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [WIDTH-1:0] held;

  // ---- source --------------------------------------------------------------
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      req_toggle <= 1'b0;
      ack_seen   <= 1'b0;
      src_busy   <= 1'b0;
      src_done   <= 1'b0;
      held       <= '0;
    end else begin
      src_done <= 1'b0;
      ack_seen <= ack_at_src;
      if (!src_busy && src_start) begin
        held       <= src_data;
        req_toggle <= ~req_toggle;
        src_busy   <= 1'b1;
      end else if (src_busy && (ack_at_src != ack_seen)) begin
        src_busy <= 1'b0;
        src_done <= 1'b1;
      end
    end
  end

  sync_bits u_ack_sync (.clk(src_clk), .rst(1'b0), .d(ack_toggle), .q(ack_at_src));

  // ---- destination ---------------------------------------------------------
  sync_bits u_req_sync (.clk(dst_clk), .rst(dst_rst), .d(req_toggle), .q(req_at_dst));

  // held is stable for at least two destination cycles before the request
  // toggle is seen, so sampling it here is safe.
  assign dst_data = held;

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      req_seen  <= 1'b0;
      dst_pulse <= 1'b0;
    end else begin
      dst_pulse <= 1'b0;
      if (req_at_dst != req_seen) begin
        req_seen  <= req_at_dst;
        dst_pulse <= 1'b1;
      end
    end
  end

  // The acknowledge toggle and its synchroniser have no reset. A destination
  // reset that returned the toggle to zero would read at the source as an
  // acknowledge of a request that the destination never answered.
  always_ff @(posedge dst_clk) begin
    if (dst_ack) ack_toggle <= ~ack_toggle;
  end

endmodule
