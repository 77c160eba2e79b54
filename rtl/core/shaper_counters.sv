// ===========================================================================
// shaper_counters.sv : per-tenant and per-reason frame counters
// ===========================================================================

module shaper_counters #(
  parameter int TENANTS = 64
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       count_valid,
  input  logic                       count_port,
  input  logic [$clog2(TENANTS)-1:0] count_tenant,
  input  logic [7:0]                 count_mask,
  input  logic [10:0]                count_length,
  input  logic [3:0]                 count_reason,
  output logic                       count_busy,

  input  logic                       read_valid,
  input  logic                       read_port,
  input  logic [$clog2(TENANTS)-1:0] read_tenant,
  input  logic [3:0]                 read_index,
  output logic                       read_done,
  output logic [35:0]                read_data
);

  localparam int TENANT_BITS = $clog2(TENANTS);
  localparam int WORDS       = TENANTS * 8;

  typedef enum logic [2:0] {
    C_IDLE, C_READ, C_LATCH, C_ADD, C_HOST, C_HOST_WAIT, C_HOST_DONE
  } state_t;

  state_t state;

  // ---- pending requests ----------------------------------------------------
  logic                   count_pending, read_pending;
  logic                   pending_port, pending_read_port;
  logic [TENANT_BITS-1:0] pending_tenant, pending_read_tenant;
  logic [7:0]             pending_mask;
  logic [10:0]            pending_length;
  logic [3:0]             pending_reason, pending_read_index;
  logic [2:0]             index;

  assign count_busy = count_pending;

  // ---- storage -------------------------------------------------------------
  logic [31:0] port_mem   [16];
  logic [TENANT_BITS+2:0] tenant_read_addr, tenant_write_addr;
  logic [35:0] tenant_read_data, tenant_value, tenant_write_data;
  logic        tenant_write;
  logic [3:0]  port_addr;
  logic [31:0] port_value;
  logic        port_write;
  logic        value_from_port;

  // Block RAM starts at zero after configuration, and the loops give
  // simulation the same start.
  initial for (int word = 0; word < 16; word++) port_mem[word] = '0;
  initial count_pending = 1'b0;

  // A collision in the add cycle reads a value that is never used, so no
  // bypass is built. Above 512 words the counters are split by width into
  // two halves of 1024 x 18, one DP16KD each, so that no select follows the
  // blocks.
  if (WORDS > 512) begin : split_mem
    (* no_rw_check *) logic [17:0] tenant_low  [WORDS];
    (* no_rw_check *) logic [17:0] tenant_high [WORDS];

    initial for (int word = 0; word < WORDS; word++) begin
      tenant_low[word]  = '0;
      tenant_high[word] = '0;
    end

    always_ff @(posedge clk) begin
      if (tenant_write) begin
        tenant_low[tenant_write_addr]  <= tenant_write_data[17:0];
        tenant_high[tenant_write_addr] <= tenant_write_data[35:18];
      end
      tenant_read_data <= {tenant_high[tenant_read_addr], tenant_low[tenant_read_addr]};
    end
  end else begin : whole_mem
    (* no_rw_check *) logic [35:0] tenant_mem [WORDS];

    initial for (int word = 0; word < WORDS; word++) tenant_mem[word] = '0;

    always_ff @(posedge clk) begin
      if (tenant_write) tenant_mem[tenant_write_addr] <= tenant_write_data;
      tenant_read_data <= tenant_mem[tenant_read_addr];
    end
  end

  assign port_value = port_mem[port_addr];

  always_ff @(posedge clk) begin
    if (port_write) port_mem[port_addr] <= tenant_write_data[31:0];
  end

  // Port and tenant values share one register and one adder. A host read
  // is latched there too and stays valid while the read state holds.
  assign read_done = (state == C_HOST_DONE);
  assign read_data = tenant_value;

  // ---- next counter in the mask --------------------------------------------
  logic [7:0] mask_after;
  logic       mask_left, more_left;
  logic [2:0] first_index, following_index;

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    logic [2:0] found;
    found = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      if (mask[bit_index]) found = 3'(bit_index);
    return found;
  endfunction

  assign mask_after      = pending_mask & ~(8'd1 << index);
  assign mask_left       = (pending_mask != 8'd0);
  assign more_left       = (mask_after != 8'd0);
  assign first_index     = lowest(pending_mask);
  assign following_index = lowest(mask_after);

  // ---- sequencer -----------------------------------------------------------
  // A host read waiting in the same cycle as new increments is served first,
  // so it returns the value before them.
  always_comb begin
    tenant_read_addr  = {pending_tenant, index};
    tenant_write_addr = {pending_tenant, index};
    tenant_write_data = tenant_value +
                        ((index == 3'd1 && !pending_port) ? {25'd0, pending_length} : 36'd1);
    tenant_write      = (state == C_ADD) && !pending_port;
    port_write        = (state == C_ADD) && pending_port;
    port_addr         = pending_reason;
    value_from_port   = pending_port;
    if (state == C_HOST || state == C_HOST_WAIT) begin
      tenant_read_addr = {pending_read_tenant, pending_read_index[2:0]};
      port_addr        = pending_read_index;
      value_from_port  = pending_read_port;
    end
  end

  always_ff @(posedge clk) begin
    if (state == C_LATCH || state == C_HOST_WAIT)
      tenant_value <= value_from_port ? {4'd0, port_value} : tenant_read_data;
    if (state == C_IDLE && !read_pending && count_pending)
      index <= pending_port ? 3'd0 : first_index;
    else if (state == C_ADD)
      index <= following_index;

    if (count_valid) begin
      pending_port   <= count_port;
      pending_tenant <= count_tenant;
      pending_length <= count_length;
      pending_reason <= count_reason;
    end
    if (count_valid)
      pending_mask <= count_mask;
    else if (state == C_ADD)
      pending_mask <= mask_after;

    if (read_valid) begin
      pending_read_port   <= read_port;
      pending_read_tenant <= read_tenant;
      pending_read_index  <= read_index;
    end
  end

  // A reset leaves a frame's count pending with the words not yet written
  // in pending_mask, and the sequence takes them up after the release, so
  // that FWD_FRAMES and FWD_BYTES never disagree. The clock can stop in
  // mid-sequence on a PLL_SYS lock loss, and the reset then arrives one edge
  // after it returns. count_pending is given its start value above for the
  // four-state run, as every flip-flop is cleared at configuration.
  always_ff @(posedge clk) begin
    if (count_valid)
      count_pending <= 1'b1;
    else if (state == C_IDLE && !pending_port && !mask_left)
      count_pending <= 1'b0;
    else if (state == C_ADD && !(!pending_port && more_left))
      count_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= C_IDLE;
      read_pending  <= 1'b0;
    end else begin
      if (read_valid)  read_pending  <= 1'b1;

      case (state)
        C_IDLE: begin
          if (read_pending)
            state <= C_HOST;
          else if (count_pending && (pending_port || mask_left))
            state <= C_READ;
        end

        // The block RAM output is registered before the adder because its
        // clock-to-output delay leaves no room for a 36-bit add.
        C_READ:  state <= C_LATCH;
        C_LATCH: state <= C_ADD;

        C_ADD: begin
          if (!pending_port && more_left) state <= C_READ;
          else                            state <= C_IDLE;
        end

        C_HOST:      state <= C_HOST_WAIT;
        C_HOST_WAIT: state <= C_HOST_DONE;
        C_HOST_DONE: begin
          read_pending <= 1'b0;
          state        <= C_IDLE;
        end

        default: state <= C_IDLE;
      endcase
    end
  end

endmodule
