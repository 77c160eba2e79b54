// ===========================================================================
// reg_file.sv : shell registers, table commands and commit
// ===========================================================================

module reg_file #(
  parameter int DRAIN = 1024
) (
  input  logic                host_clk,
  input  logic                host_rst,

  input  logic [15:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  input  logic                bus_write,
  input  logic                bus_read,
  output logic [31:0]         bus_rdata,

  input  logic [15:0]         core_info,
  output logic [10:0]         soft_reset,
  input  logic [7:0]          port_up,
  input  logic                sys_locked,
  input  logic                sram_locked,
  input  logic                tx_in_reset,
  input  logic                core_in_reset,
  input  logic                sram_in_reset,
  input  logic                lookups_ready,
  input  logic [7:0]          port_lost,
  input  logic                cutoff_seen,
  output logic                irq,

  output logic [7:0]          port_uplink,
  output logic [7:0]          port_enable,
  output logic [7:0][6:0]     port_rx_delay,
  output logic [7:0][15:0]    port_quantum,
  output logic [47:0]         local_mac,
  output logic [47:0]         peer_mac,
  output logic                config_written,
  output logic [7:0]          phy_reset,

  output logic                cmd_start,
  output logic [2:0]          cmd_op,
  output logic [6:0]          cmd_tenant,
  output logic [16:0]         cmd_bucket,
  output logic [3:0]          cmd_slot,
  output logic [127:0]        cmd_data,
  input  logic                cmd_busy,
  input  logic                cmd_done,

  output logic                core_start,
  output logic                core_write,
  output logic [31:0]         core_addr,
  output logic [31:0]         core_wdata,
  input  logic                core_busy,
  input  logic                core_error,
  input  logic [35:0]         core_rdata,

  output logic [7:0]          cnt_start,
  output logic [2:0]          cnt_sel,
  input  logic [7:0]          cnt_done,
  input  logic [7:0]          cnt_error,
  input  logic [7:0][31:0]    cnt_data,

  output logic                mdio_start,
  output logic [1:0]          mdio_request,
  output logic [4:0]          mdio_phy,
  output logic [4:0]          mdio_register,
  output logic [15:0]         mdio_wdata,
  input  logic                mdio_busy,
  input  logic [15:0]         mdio_rdata
);

  // ---- addresses -------------------------------------------------------------
  localparam logic [15:0] A_ID            = 16'h0000;
  localparam logic [15:0] A_BUILD         = 16'h0001;
  localparam logic [15:0] A_SOFT_RESET    = 16'h0002;
  localparam logic [15:0] A_STATUS        = 16'h0003;
  localparam logic [15:0] A_IRQ_STATUS    = 16'h0004;
  localparam logic [15:0] A_IRQ_ENABLE    = 16'h0005;
  localparam logic [15:0] A_PHY_RESET     = 16'h0006;
  localparam logic [15:0] A_LOCAL_MAC_HI  = 16'h0008;
  localparam logic [15:0] A_LOCAL_MAC_LO  = 16'h0009;
  localparam logic [15:0] A_PEER_MAC_HI   = 16'h000A;
  localparam logic [15:0] A_PEER_MAC_LO   = 16'h000B;
  localparam logic [15:0] A_PORT_CONFIG   = 16'h0010;
  localparam logic [15:0] A_TBL_INDEX     = 16'h0020;
  localparam logic [15:0] A_TBL_DATA0     = 16'h0021;
  localparam logic [15:0] A_TBL_DATA1     = 16'h0022;
  localparam logic [15:0] A_TBL_DATA2     = 16'h0023;
  localparam logic [15:0] A_TBL_DATA3     = 16'h0024;
  localparam logic [15:0] A_TBL_CMD       = 16'h0025;
  localparam logic [15:0] A_TBL_STATUS    = 16'h0026;
  localparam logic [15:0] A_COMMIT        = 16'h0028;
  localparam logic [15:0] A_COMMIT_STATUS = 16'h0029;
  localparam logic [15:0] A_ACTIVE_GEN    = 16'h0030;
  localparam logic [15:0] A_ABORTED       = 16'h0034;
  localparam logic [15:0] A_UNSYNCED      = 16'h0038;
  localparam logic [15:0] A_CORE_ADDR     = 16'h0040;
  localparam logic [15:0] A_CORE_WDATA    = 16'h0041;
  localparam logic [15:0] A_CORE_CMD      = 16'h0042;
  localparam logic [15:0] A_CORE_STATUS   = 16'h0043;
  localparam logic [15:0] A_CORE_RDATA_LO = 16'h0044;
  localparam logic [15:0] A_CORE_RDATA_HI = 16'h0045;
  localparam logic [15:0] A_MAC_SEL       = 16'h0050;
  localparam logic [15:0] A_MAC_CMD       = 16'h0051;
  localparam logic [15:0] A_MAC_STATUS    = 16'h0052;
  localparam logic [15:0] A_MAC_DATA      = 16'h0053;
  localparam logic [15:0] A_MDIO_CMD      = 16'h0060;
  localparam logic [15:0] A_MDIO_STATUS   = 16'h0061;

  localparam logic [31:0] ID_VALUE          = 32'h5449_4531;
  localparam logic [31:0] PORT_CONFIG_RESET = 32'h0600_0002;

  localparam logic [2:0] OP_WRITE_BUCKET   = 3'd1;
  localparam logic [2:0] OP_WRITE_OVERFLOW = 3'd2;
  localparam logic [2:0] OP_SET_ACTIVE     = 3'd3;
  localparam logic [2:0] OP_LOAD_ACTIVE    = 3'd4;

  // Call this only inside processes. A continuous assignment is not
  // sensitive to the bus signals that the function reads.
  function automatic logic is_write(logic [15:0] address);
    return bus_write && (bus_addr == address);
  endfunction

  // ---- interrupt events ------------------------------------------------------
  logic commit_event, write_lost;
  logic [3:0] irq_status, irq_enable;

  // ---- plain registers -------------------------------------------------------
  logic [31:0] core_address_reg, core_wdata_reg;
  logic [2:0]  mac_port;
  logic [3:0]  mac_counter;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      soft_reset       <= '0;
      irq_enable       <= '0;
      phy_reset        <= '1;
      local_mac        <= '0;
      peer_mac         <= '0;
      port_uplink      <= '0;
      port_enable      <= '1;
      port_rx_delay    <= '0;
      port_quantum     <= {8{PORT_CONFIG_RESET[31:16]}};
      core_address_reg <= '0;
      core_wdata_reg   <= '0;
      mac_port         <= '0;
      mac_counter      <= '0;
      config_written   <= 1'b0;
    end else begin
      config_written <= 1'b0;

      if (is_write(A_SOFT_RESET)) soft_reset <= bus_wdata[10:0];
      if (is_write(A_IRQ_ENABLE)) irq_enable <= bus_wdata[3:0];
      if (is_write(A_PHY_RESET))  phy_reset  <= bus_wdata[7:0];

      if (is_write(A_LOCAL_MAC_HI)) local_mac[47:32] <= bus_wdata[15:0];
      if (is_write(A_LOCAL_MAC_LO)) local_mac[31:0]  <= bus_wdata;
      if (is_write(A_PEER_MAC_HI))  peer_mac[47:32]  <= bus_wdata[15:0];
      if (is_write(A_PEER_MAC_LO))  peer_mac[31:0]   <= bus_wdata;

      for (int n = 0; n < 8; n++) begin
        if (is_write(A_PORT_CONFIG + 16'(n))) begin
          port_uplink[n]   <= bus_wdata[0];
          port_enable[n]   <= bus_wdata[1];
          port_rx_delay[n] <= bus_wdata[8:2];
          port_quantum[n]  <= bus_wdata[31:16];
        end
      end

      if (bus_write && ((bus_addr[15:2] == A_LOCAL_MAC_HI[15:2]) ||
                        (bus_addr[15:3] == A_PORT_CONFIG[15:3])))
        config_written <= 1'b1;

      if (is_write(A_CORE_ADDR))  core_address_reg <= bus_wdata;
      if (is_write(A_CORE_WDATA)) core_wdata_reg   <= bus_wdata;

      if (is_write(A_MAC_SEL)) begin
        mac_port    <= bus_wdata[2:0];
        mac_counter <= bus_wdata[7:4];
      end
    end
  end

  // ---- interrupts --------------------------------------------------------------
  logic [3:0] irq_set;

  assign irq_set = {|port_lost, write_lost, cutoff_seen, commit_event};

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      if (is_write(A_IRQ_STATUS)) irq_status <= (irq_status & ~bus_wdata[3:0]) | irq_set;
      else                        irq_status <= irq_status | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // ---- table staging ---------------------------------------------------------
  logic [16:0] tbl_bucket;
  logic [3:0]  tbl_slot;
  logic [31:0] tbl_data0, tbl_data1, tbl_data2;
  logic [11:0] tbl_data3;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      tbl_bucket <= '0;
      tbl_slot   <= '0;
      tbl_data0  <= '0;
      tbl_data1  <= '0;
      tbl_data2  <= '0;
      tbl_data3  <= '0;
    end else begin
      if (is_write(A_TBL_INDEX)) begin
        tbl_bucket <= bus_wdata[16:0];
        tbl_slot   <= bus_wdata[27:24];
      end
      if (is_write(A_TBL_DATA0)) tbl_data0 <= bus_wdata;
      if (is_write(A_TBL_DATA1)) tbl_data1 <= bus_wdata;
      if (is_write(A_TBL_DATA2)) tbl_data2 <= bus_wdata;
      if (is_write(A_TBL_DATA3)) tbl_data3 <= bus_wdata[11:0];
    end
  end

  // ---- table commands and commit ---------------------------------------------
  // One command is outstanding on the channel at a time. LOAD_ACTIVE goes
  // first after every SRAM-domain reset, then a waiting commit, then a
  // waiting table write, which keeps the order the host asked for.
  typedef enum logic [1:0] {
    CHAN_IDLE,
    CHAN_LOAD,
    CHAN_TABLE,
    CHAN_COMMIT
  } channel_t;

  channel_t     channel;
  logic         load_pending, table_pending, commit_pending;
  logic         tbl_busy, tbl_lost;
  logic         commit_busy, commit_refused, commit_done;
  logic [127:0] active_gen;

  logic [2:0]   table_op;
  logic [6:0]   table_tenant;
  logic [16:0]  table_bucket;
  logic [3:0]   table_slot;
  logic [107:0] table_data;
  logic [6:0]   commit_tenant;
  logic         draining;
  logic [$clog2(DRAIN)-1:0] drain_count;

  logic [6:0]   tbl_cmd_tenant, commit_req_tenant;
  logic [1:0]   tbl_cmd_op, commit_req_op;
  logic         table_refused_now, commit_blocked;

  assign tbl_cmd_op        = bus_wdata[1:0];
  assign tbl_cmd_tenant    = bus_wdata[14:8];
  assign commit_req_op     = bus_wdata[9:8];
  assign commit_req_tenant = bus_wdata[6:0];

  assign table_refused_now = sram_in_reset || !lookups_ready || load_pending ||
                             (channel == CHAN_LOAD);
  logic         aborted_now, unsynced_now;

  // ---- events of this cycle ----------------------------------------------------
  logic table_request, commit_write, commit_request, sync_request, clear_request;
  logic table_accept, table_refuse, commit_accept;
  logic command_acked, command_aborted, table_loss, commit_loss, gen_flip, drain_end;
  logic send_ready;

  assign table_request  = bus_write && (bus_addr == A_TBL_CMD) && !tbl_busy &&
                          (({1'b0, tbl_cmd_op} == OP_WRITE_BUCKET) ||
                           ({1'b0, tbl_cmd_op} == OP_WRITE_OVERFLOW));
  assign table_refuse   = table_request && table_refused_now;
  assign table_accept   = table_request && !table_refused_now;

  assign commit_write   = bus_write && (bus_addr == A_COMMIT) && !commit_busy;
  assign commit_request = commit_write && (commit_req_op == 2'd0);
  assign commit_accept  = commit_request && !commit_blocked;
  assign sync_request   = commit_write && (commit_req_op == 2'd1);
  assign clear_request  = commit_write && (commit_req_op == 2'd2);

  // An acknowledge wins over a reset seen in the same cycle, because the
  // command has then taken effect.
  assign command_acked   = (channel != CHAN_IDLE) && cmd_done;
  assign command_aborted = (channel != CHAN_IDLE) && !cmd_done && sram_in_reset;

  assign table_loss  = table_refuse ||
                       (command_aborted && (channel == CHAN_TABLE)) ||
                       ((channel == CHAN_IDLE) && sram_in_reset && table_pending);
  assign commit_loss = (command_aborted && (channel == CHAN_COMMIT)) ||
                       ((channel == CHAN_IDLE) && sram_in_reset && commit_pending);
  assign gen_flip    = command_acked && (channel == CHAN_COMMIT);
  assign drain_end   = draining && (drain_count == '0);
  assign send_ready  = (channel == CHAN_IDLE) && !sram_in_reset && !cmd_busy;

  // ---- active generation ---------------------------------------------------------
  // Kept in flip-flops, because LOAD_ACTIVE sends all 128 bits at once.
  logic [3:0]  flip_word;
  logic [31:0] commit_bit;

  always_comb begin
    for (int w = 0; w < 4; w++) flip_word[w] = gen_flip && (commit_tenant[6:5] == 2'(w));
    for (int b = 0; b < 32; b++) commit_bit[b] = (commit_tenant[4:0] == 5'(b));
  end

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) active_gen <= '0;
    else
      for (int w = 0; w < 4; w++)
        if (flip_word[w]) active_gen[32*w +: 32] <= active_gen[32*w +: 32] ^ commit_bit;
  end

  // The word read for the bus also gives the generation of a tenant asking
  // to commit. It is taken when the commit is accepted, and no flip of that
  // tenant can come before SET_ACTIVE is sent.
  logic [1:0]  active_port;
  logic [31:0] active_read;
  logic        commit_gen;

  assign active_port = bus_write ? commit_req_tenant[6:5] : bus_addr[1:0];
  assign active_read = active_gen[32*active_port +: 32];

  // ---- aborted and unsynced words --------------------------------------------------
  // Each flag is four 32-bit words with one read-modify-write port. A host
  // clear is written in its bus cycle. A set from the SRAM side is written
  // at once when the bus is idle and otherwise waits in its own slot, and
  // waiting sets are seen by the commit check. Sets commute with each other,
  // and a clear cancels an older waiting set of its tenant, so the order of
  // the events is kept. Two sets in one cycle reach the register one cycle
  // apart.
  logic [3:0][31:0] aborted_words, unsynced_words;
  logic [1:0]       aborted_port, unsynced_port;
  logic [31:0]      aborted_read, unsynced_read, aborted_new, unsynced_new;
  logic [6:0]       loss_tenant;
  logic             bus_idle;

  logic       table_loss_waiting, commit_loss_waiting, drain_waiting;
  logic [6:0] table_loss_slot, commit_loss_slot, drain_slot;
  logic       table_loss_due, commit_loss_due, drain_due;
  logic [6:0] table_loss_target, commit_loss_target, drain_target;
  logic       pick_table_loss, pick_commit_loss, pick_drain;
  logic [6:0] aborted_target;
  logic       aborted_set, aborted_write, unsynced_write;
  logic [4:0] aborted_bit, unsynced_bit;

  assign bus_idle    = !bus_write && !bus_read;
  assign loss_tenant = table_refuse ? tbl_cmd_tenant : table_tenant;

  // pending sets
  assign table_loss_due     = table_loss || table_loss_waiting;
  assign commit_loss_due    = commit_loss || commit_loss_waiting;
  assign drain_due          = drain_end || drain_waiting;
  assign table_loss_target  = table_loss_waiting  ? table_loss_slot  : loss_tenant;
  assign commit_loss_target = commit_loss_waiting ? commit_loss_slot : commit_tenant;
  assign drain_target       = drain_waiting       ? drain_slot       : commit_tenant;

  assign pick_table_loss  = bus_idle && table_loss_due;
  assign pick_commit_loss = bus_idle && !table_loss_due && commit_loss_due;
  assign pick_drain       = bus_idle && drain_due;

  // aborted port
  assign aborted_target = table_loss_due ? table_loss_target : commit_loss_target;
  assign aborted_port   = bus_write ? commit_req_tenant[6:5] :
                          bus_read  ? bus_addr[1:0] : aborted_target[6:5];
  assign aborted_read   = aborted_words[aborted_port];
  assign aborted_set    = pick_table_loss || pick_commit_loss;
  assign aborted_write  = aborted_set || clear_request;
  assign aborted_bit    = aborted_set ? aborted_target[4:0] : commit_req_tenant[4:0];

  always_comb begin
    for (int b = 0; b < 32; b++)
      aborted_new[b] = (aborted_bit == 5'(b)) ? aborted_set : aborted_read[b];
  end

  // unsynced port
  assign unsynced_port  = bus_write ? commit_req_tenant[6:5] :
                          bus_read  ? bus_addr[1:0] : drain_target[6:5];
  assign unsynced_read  = unsynced_words[unsynced_port];
  assign unsynced_write = pick_drain || sync_request;
  assign unsynced_bit   = pick_drain ? drain_target[4:0] : commit_req_tenant[4:0];

  always_comb begin
    for (int b = 0; b < 32; b++)
      unsynced_new[b] = (unsynced_bit == 5'(b)) ? pick_drain : unsynced_read[b];
  end

  // flags of the requesting tenant, for the commit check
  assign aborted_now  = aborted_read[commit_req_tenant[4:0]] ||
                        (table_loss_waiting && (table_loss_slot == commit_req_tenant)) ||
                        (commit_loss_waiting && (commit_loss_slot == commit_req_tenant));
  assign unsynced_now = unsynced_read[commit_req_tenant[4:0]] ||
                        (drain_waiting && (drain_slot == commit_req_tenant));

  assign commit_blocked = tbl_busy || aborted_now || unsynced_now || table_refused_now;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      aborted_words       <= '0;
      unsynced_words      <= '0;
      table_loss_waiting  <= 1'b0;
      commit_loss_waiting <= 1'b0;
      drain_waiting       <= 1'b0;
      table_loss_slot     <= '0;
      commit_loss_slot    <= '0;
      drain_slot          <= '0;
    end else begin
      if (aborted_write)  aborted_words[aborted_port]   <= aborted_new;
      if (unsynced_write) unsynced_words[unsynced_port] <= unsynced_new;

      if (table_loss && !pick_table_loss) begin
        table_loss_waiting <= 1'b1;
        table_loss_slot    <= loss_tenant;
      end else if (pick_table_loss ||
                   (clear_request && (table_loss_slot == commit_req_tenant))) begin
        table_loss_waiting <= 1'b0;
      end

      if (commit_loss && !pick_commit_loss) begin
        commit_loss_waiting <= 1'b1;
        commit_loss_slot    <= commit_tenant;
      end else if (pick_commit_loss ||
                   (clear_request && (commit_loss_slot == commit_req_tenant))) begin
        commit_loss_waiting <= 1'b0;
      end

      if (drain_end && !pick_drain) begin
        drain_waiting <= 1'b1;
        drain_slot    <= commit_tenant;
      end else if (pick_drain ||
                   (sync_request && (drain_slot == commit_req_tenant))) begin
        drain_waiting <= 1'b0;
      end
    end
  end

  // ---- command channel and status --------------------------------------------------
  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      channel        <= CHAN_IDLE;
      load_pending   <= 1'b1;
      table_pending  <= 1'b0;
      commit_pending <= 1'b0;
      tbl_busy       <= 1'b0;
      tbl_lost       <= 1'b0;
      commit_busy    <= 1'b0;
      commit_refused <= 1'b0;
      commit_done    <= 1'b0;
      table_op       <= '0;
      table_tenant   <= '0;
      table_bucket   <= '0;
      table_slot     <= '0;
      table_data     <= '0;
      commit_tenant  <= '0;
      commit_gen     <= 1'b0;
      draining       <= 1'b0;
      drain_count    <= '0;
      cmd_start      <= 1'b0;
      cmd_op         <= '0;
      cmd_tenant     <= '0;
      cmd_bucket     <= '0;
      cmd_slot       <= '0;
      cmd_data       <= '0;
      commit_event   <= 1'b0;
      write_lost     <= 1'b0;
    end else begin
      cmd_start    <= 1'b0;
      commit_event <= drain_end;
      write_lost   <= table_loss || commit_loss;

      // host table write
      if (table_refuse) tbl_lost <= 1'b1;
      if (table_accept) begin
        tbl_busy      <= 1'b1;
        table_pending <= 1'b1;
        table_op      <= {1'b0, tbl_cmd_op};
        table_tenant  <= tbl_cmd_tenant;
        table_bucket  <= tbl_bucket;
        table_slot    <= tbl_slot;
        table_data    <= {tbl_data3, tbl_data2, tbl_data1, tbl_data0};
      end

      // host commit requests, refused while a commit is busy
      if (commit_request) commit_refused <= commit_blocked;
      if (bus_write && (bus_addr == A_COMMIT) && commit_busy) commit_refused <= 1'b1;
      if (sync_request || clear_request) commit_refused <= 1'b0;
      if (commit_accept) begin
        commit_done    <= 1'b0;
        commit_busy    <= 1'b1;
        commit_pending <= 1'b1;
        commit_tenant  <= commit_req_tenant;
        commit_gen     <= active_read[commit_req_tenant[4:0]];
      end

      // drain timer, which an SRAM-domain reset does not stop
      if (draining) drain_count <= drain_count - 1'b1;
      if (drain_end) begin
        draining    <= 1'b0;
        commit_busy <= 1'b0;
        commit_done <= 1'b1;
      end

      // outstanding command
      if (command_acked || command_aborted) channel <= CHAN_IDLE;
      if (command_acked && (channel == CHAN_TABLE)) begin
        tbl_busy <= 1'b0;
        tbl_lost <= 1'b0;
      end
      if (gen_flip) begin
        draining    <= 1'b1;
        drain_count <= $clog2(DRAIN)'(DRAIN - 1);
      end

      // losses
      if (table_loss && !table_refuse) begin
        table_pending <= 1'b0;
        tbl_busy      <= 1'b0;
        tbl_lost      <= 1'b1;
      end
      if (commit_loss) begin
        commit_pending <= 1'b0;
        commit_busy    <= 1'b0;
      end

      // next command: LOAD_ACTIVE, then a waiting commit, then a table write
      if (send_ready) begin
        if (load_pending) begin
          load_pending <= 1'b0;
          channel      <= CHAN_LOAD;
          cmd_start    <= 1'b1;
          cmd_op       <= OP_LOAD_ACTIVE;
          cmd_tenant   <= '0;
          cmd_bucket   <= '0;
          cmd_slot     <= '0;
          cmd_data     <= active_gen;
        end else if (commit_pending) begin
          commit_pending <= 1'b0;
          channel        <= CHAN_COMMIT;
          cmd_start      <= 1'b1;
          cmd_op         <= OP_SET_ACTIVE;
          cmd_tenant     <= commit_tenant;
          cmd_bucket     <= '0;
          cmd_slot       <= '0;
          cmd_data       <= {127'b0, !commit_gen};
        end else if (table_pending) begin
          table_pending <= 1'b0;
          channel       <= CHAN_TABLE;
          cmd_start     <= 1'b1;
          cmd_op        <= table_op;
          cmd_tenant    <= table_tenant;
          cmd_bucket    <= table_bucket;
          cmd_slot      <= table_slot;
          cmd_data      <= (table_op == OP_WRITE_OVERFLOW) ? {74'b0, table_data[53:0]}
                                                           : {20'b0, table_data};
        end
      end

      if (sram_in_reset) load_pending <= 1'b1;
    end
  end

  // ---- core register bridge ----------------------------------------------------
  assign core_start = bus_write && (bus_addr == A_CORE_CMD);
  assign core_write = bus_wdata[0];
  assign core_addr  = core_address_reg;
  assign core_wdata = core_wdata_reg;

  // ---- MAC counters --------------------------------------------------------------
  logic        mac_busy, mac_error;
  logic [31:0] mac_data;
  logic [2:0]  mac_active;

  assign cnt_sel = mac_counter[2:0];

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      mac_busy   <= 1'b0;
      mac_error  <= 1'b0;
      mac_data   <= '0;
      mac_active <= '0;
      cnt_start  <= '0;
    end else begin
      cnt_start <= '0;
      if (mac_busy) begin
        if (cnt_done[mac_active]) begin
          mac_busy  <= 1'b0;
          mac_error <= cnt_error[mac_active];
          mac_data  <= cnt_error[mac_active] ? 32'd0 : cnt_data[mac_active];
        end
      end else if (is_write(A_MAC_CMD)) begin
        if (mac_counter[3]) begin
          mac_error <= 1'b1;
          mac_data  <= '0;
        end else begin
          mac_busy             <= 1'b1;
          mac_active           <= mac_port;
          cnt_start[mac_port]  <= 1'b1;
        end
      end
    end
  end

  // ---- MDIO --------------------------------------------------------------------
  assign mdio_start    = bus_write && (bus_addr == A_MDIO_CMD);
  assign mdio_request  = bus_wdata[31:30];
  assign mdio_phy      = bus_wdata[29:25];
  assign mdio_register = bus_wdata[24:20];
  assign mdio_wdata    = bus_wdata[15:0];

  // ---- read data -------------------------------------------------------------
  // Each block of 16 addresses is selected by the low nibble first, which
  // keeps the address compare out of every data bit.
  logic [31:0] misc_value, port_value, table_value, flag_value;
  logic [31:0] core_value, mac_value, mdio_value, read_value;
  logic [3:0]  offset;
  logic [2:0]  port_index;

  assign offset     = bus_addr[3:0];
  assign port_index = bus_addr[2:0];

  always_comb begin
    misc_value = '0;
    case (offset)
      A_ID[3:0]:             misc_value = ID_VALUE;
      A_BUILD[3:0]:          misc_value = {16'b0, core_info};
      A_SOFT_RESET[3:0]:     misc_value = {21'b0, soft_reset};
      A_STATUS[3:0]:         misc_value = {18'b0, lookups_ready, sram_in_reset,
                                           core_in_reset, tx_in_reset, sram_locked,
                                           sys_locked, port_up};
      A_IRQ_STATUS[3:0]:     misc_value = {28'b0, irq_status};
      A_IRQ_ENABLE[3:0]:     misc_value = {28'b0, irq_enable};
      A_PHY_RESET[3:0]:      misc_value = {24'b0, phy_reset};
      A_LOCAL_MAC_HI[3:0]:   misc_value = {16'b0, local_mac[47:32]};
      A_LOCAL_MAC_LO[3:0]:   misc_value = local_mac[31:0];
      A_PEER_MAC_HI[3:0]:    misc_value = {16'b0, peer_mac[47:32]};
      A_PEER_MAC_LO[3:0]:    misc_value = peer_mac[31:0];
      default:               misc_value = '0;
    endcase
  end

  assign port_value = offset[3] ? '0 :
                      {port_quantum[port_index], 7'b0, port_rx_delay[port_index],
                       port_enable[port_index], port_uplink[port_index]};

  always_comb begin
    table_value = '0;
    case (offset)
      A_TBL_INDEX[3:0]:      table_value = {4'b0, tbl_slot, 7'b0, tbl_bucket};
      A_TBL_DATA0[3:0]:      table_value = tbl_data0;
      A_TBL_DATA1[3:0]:      table_value = tbl_data1;
      A_TBL_DATA2[3:0]:      table_value = tbl_data2;
      A_TBL_DATA3[3:0]:      table_value = {20'b0, tbl_data3};
      A_TBL_STATUS[3:0]:     table_value = {30'b0, tbl_lost, tbl_busy};
      A_COMMIT_STATUS[3:0]:  table_value = {29'b0, commit_done, commit_refused, commit_busy};
      default:               table_value = '0;
    endcase
  end

  always_comb begin
    flag_value = '0;
    case (offset[3:2])
      A_ACTIVE_GEN[3:2]:     flag_value = active_read;
      A_ABORTED[3:2]:        flag_value = aborted_read;
      A_UNSYNCED[3:2]:       flag_value = unsynced_read;
      default:               flag_value = '0;
    endcase
  end

  always_comb begin
    core_value = '0;
    case (offset)
      A_CORE_ADDR[3:0]:      core_value = core_address_reg;
      A_CORE_WDATA[3:0]:     core_value = core_wdata_reg;
      A_CORE_STATUS[3:0]:    core_value = {30'b0, core_error, core_busy};
      A_CORE_RDATA_LO[3:0]:  core_value = core_rdata[31:0];
      A_CORE_RDATA_HI[3:0]:  core_value = {28'b0, core_rdata[35:32]};
      default:               core_value = '0;
    endcase
  end

  always_comb begin
    mac_value = '0;
    case (offset)
      A_MAC_SEL[3:0]:        mac_value = {24'b0, mac_counter, 1'b0, mac_port};
      A_MAC_STATUS[3:0]:     mac_value = {30'b0, mac_error, mac_busy};
      A_MAC_DATA[3:0]:       mac_value = mac_data;
      default:               mac_value = '0;
    endcase
  end

  assign mdio_value = (offset == A_MDIO_STATUS[3:0]) ? {mdio_rdata, 15'b0, mdio_busy} : '0;

  always_comb begin
    read_value = '0;
    case (bus_addr[15:4])
      A_ID[15:4]:          read_value = misc_value;
      A_PORT_CONFIG[15:4]: read_value = port_value;
      A_TBL_INDEX[15:4]:   read_value = table_value;
      A_ACTIVE_GEN[15:4]:  read_value = flag_value;
      A_CORE_ADDR[15:4]:   read_value = core_value;
      A_MAC_SEL[15:4]:     read_value = mac_value;
      A_MDIO_CMD[15:4]:    read_value = mdio_value;
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst)      bus_rdata <= '0;
    else if (bus_read) bus_rdata <= read_value;
  end

endmodule
