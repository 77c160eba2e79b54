// ===========================================================================
// core_sync.sv : configuration copies and events across core_clk
// ===========================================================================

module core_sync (
  input  logic             host_clk,
  input  logic             host_rst,
  input  logic             config_written,
  input  logic             core_in_reset,
  input  logic [7:0]       port_uplink,
  input  logic [7:0]       port_enable,
  input  logic [7:0][15:0] port_quantum,
  input  logic [47:0]      local_mac,
  input  logic [47:0]      peer_mac,
  input  logic [7:0]       rx_rst,
  output logic             cutoff_seen,

  input  logic             core_clk,
  input  logic             host_rst_at_core,
  output logic [7:0]       cfg_uplink,
  output logic [7:0]       cfg_enable,
  output logic [7:0][15:0] cfg_quantum,
  output logic [47:0]      cfg_local_mac,
  output logic [47:0]      cfg_peer_mac,
  output logic [7:0]       port_down,
  input  logic             cutoff_event
);

  localparam int CONFIG_W = 8 + 8 + 128 + 48 + 48;

  // ---- configuration copy ------------------------------------------------------
  // The whole set is sent again after every register write and after every
  // core reset, so the copy never keeps a value the host has replaced.
  logic                core_reset_last, reload, copy_start, copy_busy;
  logic                copy_pulse;
  logic [CONFIG_W-1:0] host_config, core_config;

  assign host_config = {peer_mac, local_mac, port_quantum, port_enable, port_uplink};

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      core_reset_last <= 1'b1;
      reload          <= 1'b1;
    end else begin
      core_reset_last <= core_in_reset;
      if (config_written || (core_reset_last && !core_in_reset)) reload <= 1'b1;
      else if (copy_start)                                       reload <= 1'b0;
    end
  end

  assign copy_start = reload && !copy_busy;

  /* verilator lint_off PINCONNECTEMPTY */
  handshake #(.WIDTH(CONFIG_W)) u_config_handshake (
    .src_clk(host_clk), .src_rst(host_rst), .src_start(copy_start),
    .src_data(host_config), .src_busy(copy_busy), .src_done(),
    .dst_clk(core_clk), .dst_rst(host_rst_at_core), .dst_pulse(copy_pulse),
    .dst_data(core_config), .dst_ack(copy_pulse));

  always_ff @(posedge core_clk or posedge host_rst_at_core) begin
    if (host_rst_at_core) begin
      cfg_uplink    <= '0;
      cfg_enable    <= '1;
      cfg_quantum   <= {8{16'h0600}};
      cfg_local_mac <= '0;
      cfg_peer_mac  <= '0;
    end else if (copy_pulse) begin
      {cfg_peer_mac, cfg_local_mac, cfg_quantum, cfg_enable, cfg_uplink} <= core_config;
    end
  end

  // ---- port down ---------------------------------------------------------------
  sync_bits #(.WIDTH(8), .RESET_VALUE(8'hFF)) u_port_down_sync (
    .clk(core_clk), .rst(host_rst_at_core), .d(rx_rst), .q(port_down));

  // ---- cut-off events ----------------------------------------------------------
  // Events that arrive while one is in flight merge into the next one.
  logic event_pending, event_start, event_busy;

  assign event_start = event_pending && !event_busy;

  always_ff @(posedge core_clk or posedge host_rst_at_core) begin
    if (host_rst_at_core)  event_pending <= 1'b0;
    else if (cutoff_event) event_pending <= 1'b1;
    else if (event_start)  event_pending <= 1'b0;
  end

  handshake #(.WIDTH(1)) u_event_handshake (
    .src_clk(core_clk), .src_rst(host_rst_at_core), .src_start(event_start),
    .src_data(1'b0), .src_busy(event_busy), .src_done(),
    .dst_clk(host_clk), .dst_rst(host_rst), .dst_pulse(cutoff_seen),
    .dst_data(), .dst_ack(cutoff_seen));
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
