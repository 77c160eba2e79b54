// ===========================================================================
// async_fifo.sv : gray-pointer FIFO, first word fall-through
// ===========================================================================

module async_fifo #(
  parameter int WIDTH = 18,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_used,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // ---- whole-FIFO reset ----------------------------------------------------
  // Either side's reset clears both pointers, so the side not in reset sees
  // full or empty until both are released.
  logic rd_rst_at_wr, wr_rst_at_rd, wr_hold, rd_hold;

  reset_sync u_rd_rst_at_wr (.clk(wr_clk), .rst_in(rd_rst), .rst_out(rd_rst_at_wr));
  reset_sync u_wr_rst_at_rd (.clk(rd_clk), .rst_in(wr_rst), .rst_out(wr_rst_at_rd));

  logic wr_rst_any, rd_rst_any;
  assign wr_rst_any = wr_rst | rd_rst_at_wr;
  assign rd_rst_any = rd_rst | wr_rst_at_rd;

  reset_sync u_wr_hold (.clk(wr_clk), .rst_in(wr_rst_any), .rst_out(wr_hold));
  reset_sync u_rd_hold (.clk(rd_clk), .rst_in(rd_rst_any), .rst_out(rd_hold));

  // The writer is not held by a reset of the read side, so wr_ready, the
  // full flag and wr_used take the hold through a copy made on the wr_clk
  // edge. Up to that edge they read only registers that the hold has not
  // cleared, and from it wr_ready is low. The pointers are still cleared at
  // once, also with the write clock stopped. A write in the first cycle of
  // the hold lands in an entry that is never read, because both pointers are
  // reset.
  logic wr_hold_q;

  always_ff @(posedge wr_clk) wr_hold_q <= wr_hold;

  // ---- storage -------------------------------------------------------------
  // A LUT RAM holds 16 words. A shallower FIFO repeats its index into the
  // upper address bits, so those pins take a routed signal instead of the
  // constant-zero net, which has no tie-off at a LUT RAM address.
  localparam int ADDRESS_BITS = (DEPTH_LOG2 < 4) ? 4 : DEPTH_LOG2;

  logic [WIDTH-1:0] mem [1 << ADDRESS_BITS];

  function automatic logic [ADDRESS_BITS-1:0] address_of(logic [DEPTH_LOG2-1:0] index);
    logic [ADDRESS_BITS-1:0] address;
    for (int i = 0; i < ADDRESS_BITS; i++) address[i] = index[i % DEPTH_LOG2];
    return address;
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // ---- write side ----------------------------------------------------------
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_gray_at_wr, rd_bin_at_wr;
  logic [DEPTH_LOG2:0] rd_bin, rd_gray, wr_gray_at_rd;
  logic                wr_fire;

  // decoded read pointer and full flag registered, off the write-enable path
  logic [DEPTH_LOG2:0] rd_bin_q;
  logic                wr_full;

  // wr_used subtracts rd_bin_q from wr_count, a copy of wr_bin cleared on the
  // same edge, so a reader never sees one pointer cleared and not the other
  logic [DEPTH_LOG2:0] wr_count;

  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
  assign wr_used      = wr_count - rd_bin_q;
  assign wr_ready     = !wr_hold_q && !wr_full;
  assign wr_fire      = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_hold_q) begin
      rd_bin_q <= '0;
      wr_count <= '0;
      wr_full  <= 1'b0;
    end else begin
      rd_bin_q <= rd_bin_at_wr;
      if (wr_fire) wr_count <= wr_count + 1'b1;
      wr_full  <= wr_fire ? (wr_used == (DEPTH_LOG2 + 1)'(DEPTH - 1))
                          : (wr_used == (DEPTH_LOG2 + 1)'(DEPTH));
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_fire) mem[address_of(wr_bin[DEPTH_LOG2-1:0])] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_fire) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_ptr_sync (
    .clk(wr_clk), .rst(wr_hold), .d(rd_gray), .q(rd_gray_at_wr));

  // ---- read side -----------------------------------------------------------
  logic                mem_has_data, load;

  assign mem_has_data = (rd_gray != wr_gray_at_rd);
  assign load         = mem_has_data && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk) begin
    if (load) rd_data <= mem[address_of(rd_bin[DEPTH_LOG2-1:0])];
  end

  always_ff @(posedge rd_clk or posedge rd_hold) begin
    if (rd_hold) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (load) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      if (load)          rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_ptr_sync (
    .clk(rd_clk), .rst(rd_hold), .d(wr_gray), .q(wr_gray_at_rd));

endmodule
