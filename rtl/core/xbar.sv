// ===========================================================================
// xbar.sv : ingress buffers, crossbar and egress queues
// ===========================================================================

module xbar #(
  parameter int CAP_PAGES   = 32,
  parameter int ADMIT_PAGES = 13,
  parameter int HOLD_CYCLES = 8192
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [7:0][17:0]        entry,
  input  logic [7:0]              entry_valid,
  output logic [7:0]              admit_valid,
  output logic [7:0]              admit_ok,

  input  tie_pkg::desc_t [7:0]    desc,
  input  logic [7:0]              desc_valid,
  output logic [7:0]              desc_ready,

  input  logic [7:0][15:0]        cfg_quantum,

  output logic [7:0][15:0]        eg_data,
  output logic [7:0]              eg_sof,
  output logic [7:0]              eg_eof,
  output logic [7:0]              eg_odd,
  output logic [7:0]              eg_err,
  output logic [7:0]              eg_valid,
  input  logic [7:0]              eg_ready,

  input  logic [4:0]              stat_addr,
  output logic [31:0]             stat_data
);

  // ---- ingress side --------------------------------------------------------
  logic [7:0][7:0]        push_valid;
  logic [7:0][32:0]       push_copy;
  logic [7:0][7:0]        push_taken;
  logic [7:0][7:0]        request;
  logic [7:0][7:0]        grant;
  logic [7:0][7:0]        xfer_valid;
  logic [7:0][7:0]        xfer_last;
  logic [7:0][31:0]       xfer_data;
  logic [7:0][7:0]        cap_drop;

  logic [7:0]             request_valid;
  logic [7:0]             request_drop;
  logic [7:0][2:0]        request_port;
  logic [7:0][16:0]       request_copy;
  logic [7:0]             hold_drop;

  // ---- local resets ----------------------------------------------------------
  // Every part takes the reset through a register of its own, placed with
  // it, and leaves reset one cycle after the shell's core side.
  logic scheduler_rst;

  unit_reset u_scheduler_reset (.clk(clk), .rst_in(rst), .rst_out(scheduler_rst));

  for (genvar n = 0; n < 8; n++) begin : g_ingress
    logic [7:0] taken;
    logic ingress_rst;

    unit_reset u_ingress_reset (.clk(clk), .rst_in(rst), .rst_out(ingress_rst));

    for (genvar m = 0; m < 8; m++) begin : g_link
      assign request[n][m] = request_valid[m] && request_port[m] == 3'(n);
      assign taken[m]      = push_taken[m][n];
    end

    xbar_ingress #(
      .CAP_PAGES   (CAP_PAGES),
      .ADMIT_PAGES (ADMIT_PAGES)
    ) u_ingress (
      .clk          (clk),
      .rst          (ingress_rst),
      .entry        (entry[n]),
      .entry_valid  (entry_valid[n]),
      .admit_valid  (admit_valid[n]),
      .admit_ok     (admit_ok[n]),
      .desc         (desc[n]),
      .desc_valid   (desc_valid[n]),
      .desc_ready   (desc_ready[n]),
      .push_valid   (push_valid[n]),
      .push_copy    (push_copy[n]),
      .push_taken   (taken),
      .request      (request[n]),
      .request_drop (request_drop),
      .request_copy (request_copy),
      .grant        (grant[n]),
      .xfer_valid   (xfer_valid[n]),
      .xfer_last    (xfer_last[n]),
      .xfer_data    (xfer_data[n]),
      .cap_drop     (cap_drop[n])
    );
  end

  // ---- quantum settings ----------------------------------------------------
  // The quantum of one ingress port a cycle is sent round, and every egress
  // keeps its own copy in distributed RAM in place of an 8:1 select. A new
  // quantum is in place within eight cycles, long before the first copy
  // after a reset can be captured.
  logic [2:0]  setting_port;
  logic [2:0]  setting_at;
  logic [15:0] setting;

  always_ff @(posedge clk) begin
    if (scheduler_rst) setting_port <= '0;
    else     setting_port <= setting_port + 3'd1;
    setting_at <= setting_port;
    setting    <= cfg_quantum[setting_port];
  end

  // ---- crossbar and egress side --------------------------------------------
  // Each egress takes words only from the ingress port it was granted by,
  // so a one-hot copy of its port register selects the transfer path. The
  // copy is taken two cycles late, through a register of its own, because
  // the port is settled several cycles before the first word of its
  // transfer arrives. The own register keeps the decode beside the select
  // flip-flops from sharing a LUT with the egress state logic.
  for (genvar m = 0; m < 8; m++) begin : g_egress
    logic egress_rst;

    unit_reset u_egress_reset (.clk(clk), .rst_in(rst), .rst_out(egress_rst));

    logic [7:0]        offered, granted_by;
    logic [7:0]        valid_from, last_from;
    logic [31:0]       data_term [8];
    logic [31:0]       data_from;
    logic              granted;
    logic              in_valid, in_last;
    logic [31:0]       in_data;
    logic [7:0]        source;
    logic [2:0]        port_seen;
    logic [7:0][25:0]  copy_to;

    for (genvar n = 0; n < 8; n++) begin : g_source
      // Each egress keeps only its own bit of the insert mask.
      assign copy_to[n]    = {push_copy[n][25 + m], push_copy[n][24:0]};
      assign offered[n]    = push_valid[n][m];
      assign granted_by[n] = grant[n][m];
      assign valid_from[n] = xfer_valid[n][m];
      assign last_from[n]  = xfer_last[n][m];
      assign data_term[n]  = xfer_data[n] & {32{source[n]}};
    end

    always_comb begin
      data_from = '0;
      for (int n = 0; n < 8; n++) data_from = data_from | data_term[n];
    end

    // Grants, like the transfer words, cross the device and are registered
    // on arrival. They follow registers that are reset, so they need no
    // reset of their own.
    always_ff @(posedge clk) begin
      port_seen <= request_port[m];
      source    <= 8'd1 << port_seen;
      granted  <= |granted_by;
      in_valid <= |(valid_from & source);
      in_last  <= |(last_from & source);
      in_data  <= data_from;
    end

    xbar_egress #(
      .HOLD_CYCLES (HOLD_CYCLES)
    ) u_egress (
      .clk           (clk),
      .rst           (egress_rst),
      .push_valid    (offered),
      .push_copy     (copy_to),
      .push_taken    (push_taken[m]),
      .setting_at    (setting_at),
      .setting       (setting),
      .request_valid (request_valid[m]),
      .request_drop  (request_drop[m]),
      .request_port  (request_port[m]),
      .request_copy  (request_copy[m]),
      .granted       (granted),
      .in_valid      (in_valid),
      .in_last       (in_last),
      .in_data       (in_data),
      .out_data      (eg_data[m]),
      .out_sof       (eg_sof[m]),
      .out_eof       (eg_eof[m]),
      .out_odd       (eg_odd[m]),
      .out_err       (eg_err[m]),
      .out_valid     (eg_valid[m]),
      .out_ready     (eg_ready[m]),
      .hold_drop     (hold_drop[m])
    );
  end

  // ---- drop counters -------------------------------------------------------
  function automatic logic [3:0] count_ones(logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) total = total + {3'd0, bits[i]};
    return total;
  endfunction

  logic [7:0][7:0]  cap_drop_by_egress;

  for (genvar m = 0; m < 8; m++) begin : g_transpose
    for (genvar n = 0; n < 8; n++) begin : g_bit
      assign cap_drop_by_egress[m][n] = cap_drop[n][m];
    end
  end

  // The drop pulses come from all over the device, so they are registered
  // here before they are counted. Counter k answers stat address k.
  logic [23:0][3:0] drop_add;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      drop_add[i]      <= count_ones(cap_drop[i]);
      drop_add[8 + i]  <= count_ones(cap_drop_by_egress[i]);
      drop_add[16 + i] <= {3'd0, hold_drop[i]};
    end
  end

  // The low byte of each counter is held in flip-flops and the upper 24 bits
  // in distributed RAM. A carry out of the low byte waits in a flag until a
  // sweep, which visits one counter a cycle, adds it to the upper bits. A
  // low byte gains at most 8 a cycle, so it carries at most once in 32
  // cycles and the 24-cycle sweep never misses one. A read adds the waiting
  // carry, so every read is exact.
  logic [23:0][7:0] low;
  logic [23:0]      carry;
  logic [23:0]      written;
  logic [4:0]       sweep;
  logic [23:0]      high [32];
  logic [23:0]      sweep_high;
  logic [23:0]      read_high;
  logic             read_counter;

  always_ff @(posedge clk) begin
    if (scheduler_rst) begin
      low     <= '0;
      carry   <= '0;
      written <= '0;
      sweep   <= '0;
    end else begin
      for (int k = 0; k < 24; k++) begin
        logic [8:0] sum;
        sum      = {1'b0, low[k]} + {5'd0, drop_add[k]};
        low[k]   <= sum[7:0];
        carry[k] <= sum[8] || (carry[k] && sweep != 5'(k));
      end
      written[sweep] <= 1'b1;
      sweep <= (sweep == 5'd23) ? 5'd0 : sweep + 5'd1;
    end
  end

  assign sweep_high = written[sweep] ? high[sweep] : 24'd0;

  always_ff @(posedge clk) begin
    high[sweep] <= sweep_high + {23'd0, carry[sweep]};
  end

  // A read takes three cycles: the address is registered where the counters
  // are, because it comes from the shell's register bridge across the
  // device; the counter's parts are taken together, so a sweep between the
  // two later cycles cannot split them; and the waiting carry is added last.
  logic [4:0]  stat_read;
  logic        stat_counter;
  logic [23:0] stat_high;
  logic        stat_carry;
  logic [7:0]  stat_low;

  assign read_counter = stat_read[4:3] != 2'd3;
  assign read_high    = (read_counter && written[stat_read]) ? high[stat_read] : 24'd0;

  always_ff @(posedge clk) begin
    stat_read    <= stat_addr;
    stat_counter <= read_counter;
    stat_high    <= read_high;
    stat_carry   <= read_counter && carry[stat_read];
    stat_low     <= read_counter ? low[stat_read] : 8'd0;
    stat_data    <= stat_counter ? {stat_high + {23'd0, stat_carry}, stat_low} : 32'd0;
  end

endmodule
