// ===========================================================================
// tie_core.sv : per-port frame processing and crossbar
// ===========================================================================

module tie_core #(
  parameter int VARIANT = 0
) (
  input  logic               core_clk,
  input  logic               core_rst,

  input  logic [7:0][17:0]   rx_entry,
  input  logic [7:0]         rx_valid,
  output logic [7:0]         rx_ready,

  output logic [7:0][17:0]   tx_entry,
  output logic [7:0]         tx_valid,
  input  logic [7:0]         tx_ready,

  output logic [7:0][66:0]   lk_req,
  output logic [7:0]         lk_req_valid,
  input  logic [7:0]         lk_req_ready,
  input  logic [7:0][59:0]   lk_rsp,
  input  logic [7:0]         lk_rsp_valid,

  input  logic [7:0]         port_down,
  input  logic [7:0]         cfg_uplink,
  input  logic [7:0]         cfg_enable,
  input  logic [7:0][15:0]   cfg_quantum,
  input  logic [47:0]        cfg_local_mac,
  input  logic [47:0]        cfg_peer_mac,

  input  logic               creg_valid,
  input  logic               creg_write,
  input  logic [31:0]        creg_addr,
  input  logic [31:0]        creg_wdata,
  output logic               creg_done,
  output logic [35:0]        creg_rdata,

  output logic               cutoff_event,
  output logic [15:0]        core_info
);

  localparam logic [3:0] UNIT_CROSSBAR = 4'd4;

  logic clk, rst;
  assign clk = core_clk;
  assign rst = core_rst;

  assign core_info = {8'(tie_pkg::CORE_TENANTS), 7'd0, VARIANT == tie_pkg::VARIANT_TUNNEL};

  // ---- per-port signals ----------------------------------------------------
  logic [7:0][17:0]          guard_entry;
  logic [7:0]                guard_valid;
  logic [7:0][17:0]          buffer_entry;
  logic [7:0]                buffer_valid;

  tie_pkg::verdict_t [7:0]   verdict;
  logic [7:0]                verdict_valid, verdict_ready;
  tie_pkg::desc_t [7:0]      desc;
  logic [7:0]                desc_valid, desc_ready;
  logic [7:0]                admit_valid, admit_ok;
  logic [7:0]                cutoff;

  logic [7:0][15:0]          eg_data;
  logic [7:0]                eg_sof, eg_eof, eg_odd, eg_err, eg_valid, eg_ready;

  logic [7:0]                host_valid, host_done;
  logic                      host_write;
  logic [3:0]                host_unit;
  logic [7:0]                host_register;
  logic [6:0]                host_tenant;
  logic [20:0]               host_wdata;
  logic [7:0][35:0]          host_rdata;

  // ---- receive side of each port -------------------------------------------
  for (genvar n = 0; n < 8; n++) begin : g_port
    parser_pkg::hdr_t   hdr;
    logic               hdr_valid;
    tie_pkg::lk_req_t   request;
    tie_pkg::lk_rsp_t   response;

    assign lk_req[n] = request;
    assign response  = lk_rsp[n];

    // Each unit takes core_rst through a register of its own, placed with
    // it, so the reset reaches its LUTs from nearby and not from the shell.
    // Every unit leaves reset one cycle after the shell's core side.
    logic guard_rst, access_rst, shaper_rst, editor_rst;

    unit_reset u_guard_reset  (.clk(clk), .rst_in(rst), .rst_out(guard_rst));
    unit_reset u_access_reset (.clk(clk), .rst_in(rst), .rst_out(access_rst));
    unit_reset u_shaper_reset (.clk(clk), .rst_in(rst), .rst_out(shaper_rst));
    unit_reset u_editor_reset (.clk(clk), .rst_in(rst), .rst_out(editor_rst));

    rx_guard u_guard (
      .clk       (clk),
      .rst       (guard_rst),
      .rx_entry  (rx_entry[n]),
      .rx_valid  (rx_valid[n]),
      .rx_ready  (rx_ready[n]),
      .port_down (port_down[n]),
      .entry     (guard_entry[n]),
      .valid     (guard_valid[n])
    );

    // PORT_CONFIG takes effect for a port's frames at the START that leaves
    // its guard. Every unit judges and edits the frame with this copy, so a
    // role or enable change never splits one frame between two settings.
    logic        frame_start;
    logic [15:0] frame_setting, setting_next;

    assign frame_start  = guard_valid[n] && guard_entry[n][17:16] == tie_pkg::RX_START;
    assign setting_next = (frame_start || guard_rst) ? {cfg_enable, cfg_uplink} : frame_setting;

    always_ff @(posedge clk) frame_setting <= setting_next;

    // The guard sits beside its MAC and the parser beside its microcode
    // ROM, so the stream is registered once more on its way to the parser.
    // Its headers come one cycle later, and the frame waits in the ingress
    // buffer for its verdict as before. The crossbar's copy of the stream
    // is an equal register, so this one is kept apart to stay with the
    // parser. The settings ride along from the snapshot's input, so the
    // parser finds the frame's own settings with its START.
    logic [17:0] parser_entry;
    logic        parser_valid;
    logic [7:0]  parser_enable, parser_uplink;

    kept_register #(.WIDTH(35)) u_parser_input (
      .clk (clk),
      .d   ({guard_valid[n] && !guard_rst, guard_entry[n], setting_next}),
      .q   ({parser_valid, parser_entry, parser_enable, parser_uplink})
    );

    parser #(
      .VARIANT (VARIANT)
    ) u_parser (
      .clk         (clk),
      .rst         (guard_rst),
      .entry       (parser_entry),
      .valid       (parser_valid),
      .uplink      (parser_uplink[n]),
      .port_enable (parser_enable),
      .port_uplink (parser_uplink),
      .hdr         (hdr),
      .hdr_valid   (hdr_valid)
    );

    access_check #(
      .VARIANT (VARIANT),
      .PORT    (n)
    ) u_access (
      .clk           (clk),
      .rst           (access_rst),
      .hdr           (hdr),
      .hdr_valid     (hdr_valid),
      .lk_req        (request),
      .lk_req_valid  (lk_req_valid[n]),
      .lk_req_ready  (lk_req_ready[n]),
      .lk_rsp        (response),
      .lk_rsp_valid  (lk_rsp_valid[n]),
      .verdict       (verdict[n]),
      .verdict_valid (verdict_valid[n]),
      .verdict_ready (verdict_ready[n])
    );

    shaper #(
      .VARIANT (VARIANT),
      .PORT    (n)
    ) u_shaper (
      .clk           (clk),
      .rst           (shaper_rst),
      .entry         (guard_entry[n]),
      .entry_valid   (guard_valid[n]),
      .verdict       (verdict[n]),
      .verdict_valid (verdict_valid[n]),
      .verdict_ready (verdict_ready[n]),
      .admit_valid   (admit_valid[n]),
      .admit_ok      (admit_ok[n]),
      .cfg_uplink    (frame_setting[7:0]),
      .port_down     (port_down[n]),
      .host_valid    (host_valid[n]),
      .host_write    (host_write),
      .host_unit     (host_unit),
      .host_register (host_register),
      .host_tenant   (host_tenant),
      .host_wdata    (host_wdata),
      .host_done     (host_done[n]),
      .host_rdata    (host_rdata[n]),
      .desc          (desc[n]),
      .desc_valid    (desc_valid[n]),
      .desc_ready    (desc_ready[n]),
      .cutoff_event  (cutoff[n])
    );

    // The ingress buffers sit in the middle of the device, so the guarded
    // stream reaches them one cycle late. Only the admission bit depends on
    // it, and the shaper queues those bits.
    always_ff @(posedge clk) begin
      if (rst) buffer_valid[n] <= 1'b0;
      else     buffer_valid[n] <= guard_valid[n];
      buffer_entry[n] <= guard_entry[n];
    end

    editor #(
      .VARIANT (VARIANT),
      .PORT    (n)
    ) u_editor (
      .clk           (clk),
      .rst           (editor_rst),
      .eg_data       (eg_data[n]),
      .eg_sof        (eg_sof[n]),
      .eg_eof        (eg_eof[n]),
      .eg_odd        (eg_odd[n]),
      .eg_err        (eg_err[n]),
      .eg_valid      (eg_valid[n]),
      .eg_ready      (eg_ready[n]),
      .tx_entry      (tx_entry[n]),
      .tx_valid      (tx_valid[n]),
      .tx_ready      (tx_ready[n]),
      .cfg_local_mac (cfg_local_mac),
      .cfg_peer_mac  (cfg_peer_mac),
      .port_down     (port_down[n])
    );
  end

  // ---- crossbar ------------------------------------------------------------
  logic [4:0]  stat_addr;
  logic [31:0] stat_data;

  xbar u_xbar (
    .clk         (clk),
    .rst         (rst),
    .entry       (buffer_entry),
    .entry_valid (buffer_valid),
    .admit_valid (admit_valid),
    .admit_ok    (admit_ok),
    .desc        (desc),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .cfg_quantum (cfg_quantum),
    .eg_data     (eg_data),
    .eg_sof      (eg_sof),
    .eg_eof      (eg_eof),
    .eg_odd      (eg_odd),
    .eg_err      (eg_err),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready),
    .stat_addr   (stat_addr),
    .stat_data   (stat_data)
  );

  // ---- core registers ------------------------------------------------------
  // Unit 4 holds the crossbar drop counters and is answered here, four
  // cycles after the command: three for the crossbar's counter read and one
  // for the answer register. Every other unit goes to the shapers.
  logic        crossbar_command;
  logic [2:0]  crossbar_wait;
  logic        crossbar_zero;
  logic        crossbar_done;
  logic [31:0] crossbar_data;
  logic        regs_done;
  logic [35:0] regs_rdata;

  assign crossbar_command = creg_valid && creg_addr[31:28] == UNIT_CROSSBAR;
  assign stat_addr        = {creg_addr[1:0], creg_addr[26:24]};

  always_ff @(posedge clk) begin
    if (rst) begin
      crossbar_wait <= '0;
      crossbar_done <= 1'b0;
    end else begin
      crossbar_wait <= {crossbar_wait[1:0], crossbar_command};
      crossbar_done <= crossbar_wait[2];
    end
    if (crossbar_command) crossbar_zero <= creg_addr[7:2] != 6'd0;
    crossbar_data <= crossbar_zero ? 32'd0 : stat_data;
  end

  core_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .creg_valid    (creg_valid && !crossbar_command),
    .creg_write    (creg_write),
    .creg_addr     (creg_addr),
    .creg_wdata    (creg_wdata),
    .creg_done     (regs_done),
    .creg_rdata    (regs_rdata),
    .host_valid    (host_valid),
    .host_write    (host_write),
    .host_unit     (host_unit),
    .host_register (host_register),
    .host_tenant   (host_tenant),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_rdata    (host_rdata)
  );

  always_comb begin
    creg_done  = regs_done;
    creg_rdata = regs_rdata;
    if (crossbar_done) begin
      creg_done  = 1'b1;
      creg_rdata = {4'd0, crossbar_data};
    end
  end

  // ---- cut-off events ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) cutoff_event <= 1'b0;
    else     cutoff_event <= |cutoff;
  end

endmodule
