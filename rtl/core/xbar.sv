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

  input  logic [7:0]              cfg_uplink,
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
  logic [7:0][23:0]       push_copy;
  logic [7:0][7:0]        push_taken;
  logic [7:0][7:0]        request;
  logic [7:0][7:0]        grant;
  logic [7:0]             xfer_valid;
  logic [7:0]             xfer_last;
  logic [7:0][31:0]       xfer_data;
  logic [7:0][7:0]        xfer_to;
  logic [7:0][7:0]        cap_drop;

  logic [7:0]             request_valid;
  logic [7:0]             request_drop;
  logic [7:0][2:0]        request_port;
  logic [7:0][16:0]       request_copy;
  logic [7:0]             hold_drop;

  for (genvar n = 0; n < 8; n++) begin : g_ingress
    logic [7:0] taken;

    for (genvar m = 0; m < 8; m++) begin : g_link
      assign request[n][m] = request_valid[m] && request_port[m] == 3'(n);
      assign taken[m]      = push_taken[m][n];
    end

    xbar_ingress #(
      .CAP_PAGES   (CAP_PAGES),
      .ADMIT_PAGES (ADMIT_PAGES)
    ) u_ingress (
      .clk          (clk),
      .rst          (rst),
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
      .xfer_to      (xfer_to[n]),
      .cap_drop     (cap_drop[n])
    );
  end

  // ---- crossbar and egress side --------------------------------------------
  // Each ingress drives its word towards one egress at a time, so an AND-OR
  // select replaces the 8:1 multiplexer.
  for (genvar m = 0; m < 8; m++) begin : g_egress
    logic [7:0]        offered, granted_by;
    logic [7:0]        valid_term, last_term;
    logic [31:0]       data_term [8];
    logic              granted;
    logic              in_valid, in_last;
    logic [31:0]       in_data;
    logic              sel_valid, sel_last;
    logic [31:0]       sel_data;

    for (genvar n = 0; n < 8; n++) begin : g_source
      assign offered[n]    = push_valid[n][m];
      assign granted_by[n] = grant[n][m];
      assign valid_term[n] = xfer_valid[n] & xfer_to[n][m];
      assign last_term[n]  = xfer_last[n] & xfer_to[n][m];
      assign data_term[n]  = xfer_data[n] & {32{xfer_to[n][m]}};
    end

    assign sel_valid = |valid_term;
    assign sel_last  = |last_term;

    always_comb begin
      sel_data = '0;
      for (int n = 0; n < 8; n++) sel_data = sel_data | data_term[n];
    end

    // Grants, like the transfer words, cross the device and are registered
    // on arrival.
    always_ff @(posedge clk) begin
      if (rst) begin
        granted  <= 1'b0;
        in_valid <= 1'b0;
        in_last  <= 1'b0;
      end else begin
        granted  <= |granted_by;
        in_valid <= sel_valid;
        in_last  <= sel_last;
      end
      in_data <= sel_data;
    end

    xbar_egress #(
      .HOLD_CYCLES (HOLD_CYCLES)
    ) u_egress (
      .clk           (clk),
      .rst           (rst),
      .push_valid    (offered),
      .push_copy     (push_copy),
      .push_taken    (push_taken[m]),
      .uplink        (cfg_uplink),
      .quantum       (cfg_quantum),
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
  logic [31:0]      cap_in   [8];
  logic [31:0]      cap_out  [8];
  logic [31:0]      hold_out [8];

  for (genvar m = 0; m < 8; m++) begin : g_transpose
    for (genvar n = 0; n < 8; n++) begin : g_bit
      assign cap_drop_by_egress[m][n] = cap_drop[n][m];
    end
  end

  // The drop pulses come from all over the device, so they are counted one
  // cycle after they are registered here.
  logic [7:0][3:0] cap_in_add, cap_out_add;
  logic [7:0]      hold_add;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_in_add  <= '0;
      cap_out_add <= '0;
      hold_add    <= '0;
      for (int i = 0; i < 8; i++) begin
        cap_in[i]   <= '0;
        cap_out[i]  <= '0;
        hold_out[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        cap_in_add[i]  <= count_ones(cap_drop[i]);
        cap_out_add[i] <= count_ones(cap_drop_by_egress[i]);
        hold_add[i]    <= hold_drop[i];
        cap_in[i]      <= cap_in[i]   + {28'd0, cap_in_add[i]};
        cap_out[i]     <= cap_out[i]  + {28'd0, cap_out_add[i]};
        hold_out[i]    <= hold_out[i] + {31'd0, hold_add[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    case (stat_addr[4:3])
      2'd0:    stat_data <= cap_in[stat_addr[2:0]];
      2'd1:    stat_data <= cap_out[stat_addr[2:0]];
      2'd2:    stat_data <= hold_out[stat_addr[2:0]];
      default: stat_data <= '0;
    endcase
  end

endmodule
