// ===========================================================================
// sram_ctrl.sv : SRAM controller, lookup arbiter and table commands
// ===========================================================================

module sram_ctrl
  import tie_pkg::*;
#(
  parameter int HOLDOFF     = 512,
  parameter int READ_STAGES = 7
) (
  input  logic                              sram_clk,
  input  logic                              sram_rd_clk,
  input  logic                              sram_rst,
  input  logic                              host_clk,
  input  logic                              host_rst,
  input  logic                              core_clk,
  input  logic                              core_rst,

  input  logic                              cmd_start,
  input  logic [2:0]                        cmd_op,
  input  logic [TENANT_W-1:0]               cmd_tenant,
  input  logic [BUCKET_IDX_W-1:0]           cmd_bucket,
  input  logic [3:0]                        cmd_slot,
  input  logic [127:0]                      cmd_data,
  output logic                              cmd_busy,
  output logic                              cmd_done,
  output logic                              sram_rst_at_host,
  input  logic                              quiesce_req,
  output logic                              quiesce_ack,
  output logic                              lookups_ready,

  input  logic [PORTS-1:0][LK_REQ_W-1:0]    lk_req,
  input  logic [PORTS-1:0]                  lk_req_valid,
  output logic [PORTS-1:0]                  lk_req_ready,
  output logic [PORTS-1:0][LK_RSP_W-1:0]    lk_rsp,
  output logic [PORTS-1:0]                  lk_rsp_valid,

  output logic                              sram_clk_out,
  output logic [18:0]                       sram_a,
  inout  wire  [35:0]                       sram_dq,
  output logic                              sram_ce_n,
  output logic                              sram_we_n,
  output logic                              sram_adv_ld_n,
  output logic                              sram_oe_n
);

  localparam logic [2:0] OP_WRITE_BUCKET   = 3'd1;
  localparam logic [2:0] OP_WRITE_OVERFLOW = 3'd2;
  localparam logic [2:0] OP_SET_ACTIVE     = 3'd3;
  localparam logic [2:0] OP_LOAD_ACTIVE    = 3'd4;

  localparam int CMD_W   = 3 + TENANT_W + BUCKET_IDX_W + 4 + 128;
  localparam int DEPTH   = LK_OUTSTANDING;
  localparam int PORT_W  = $clog2(PORTS);

  // =========================================================================
  // Command channel from host_clk
  // =========================================================================

  // Every status that the host samples leaves a synchronizer whose only
  // reset is host_rst, so it changes on host_clk edges alone.
  logic             command_pulse, command_ack;
  logic [CMD_W-1:0] command_held;
  logic             request_toggle, acknowledge_toggle, acknowledge_at_host, acknowledge_seen;
  logic             host_busy, host_start;

  sync_bits #(.RESET_VALUE(1'b1)) u_sram_rst_at_host (
    .clk(host_clk), .rst(host_rst), .d(sram_rst), .q(sram_rst_at_host));
  sync_bits u_acknowledge_at_host (.clk(host_clk), .rst(host_rst), .d(acknowledge_toggle),
                                   .q(acknowledge_at_host));

  assign host_start = cmd_start && !host_busy && !sram_rst_at_host;
  assign cmd_busy   = host_busy && !sram_rst_at_host;

  // An acknowledge wins over a reset seen in the same cycle, because the
  // toggle moves only after the command has taken effect.
  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      request_toggle   <= 1'b0;
      acknowledge_seen <= 1'b0;
      host_busy        <= 1'b0;
      cmd_done         <= 1'b0;
    end else begin
      cmd_done         <= 1'b0;
      acknowledge_seen <= acknowledge_at_host;
      if (host_busy && (acknowledge_at_host != acknowledge_seen)) begin
        host_busy <= 1'b0;
        cmd_done  <= 1'b1;
      end else if (sram_rst_at_host) begin
        host_busy <= 1'b0;
      end else if (host_start) begin
        request_toggle <= !request_toggle;
        host_busy      <= 1'b1;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_start) command_held <= {cmd_op, cmd_tenant, cmd_bucket, cmd_slot, cmd_data};
  end

  // ---- sram_clk end ------------------------------------------------------------
  // The toggles are reset only with the host side, never by sram_rst alone,
  // so an SRAM-domain reset cannot fake an acknowledge. A request seen while
  // sram_rst is high is dropped, and the host counts that command as lost.
  logic link_rst, request_at_sram, request_seen;

  reset_sync u_link_rst (.clk(sram_clk), .rst_in(host_rst), .rst_out(link_rst));
  sync_bits u_request_at_sram (.clk(sram_clk), .rst(link_rst), .d(request_toggle),
                               .q(request_at_sram));

  always_ff @(posedge sram_clk or posedge link_rst) begin
    if (link_rst) begin
      request_seen       <= 1'b0;
      command_pulse      <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen  <= request_at_sram;
      command_pulse <= (request_at_sram != request_seen) && !sram_rst;
      if (command_ack) acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  logic [2:0]              command_op;
  logic [TENANT_W-1:0]     command_tenant;
  logic [BUCKET_IDX_W-1:0] command_bucket;
  logic [3:0]              command_slot;
  logic [127:0]            command_data;

  // The host holds the word from the request toggle until the acknowledge.
  assign {command_op, command_tenant, command_bucket, command_slot, command_data} = command_held;

  // ---- status into host_clk ------------------------------------------------
  logic accepting, quiesced, quiesce_seen, quiesced_at_host, ready_at_host;

  sync_bits u_ready_at_host (.clk(host_clk), .rst(host_rst), .d(accepting), .q(ready_at_host));
  sync_bits u_quiesced_at_host (.clk(host_clk), .rst(host_rst), .d(quiesced),
                                .q(quiesced_at_host));
  sync_bits u_quiesce_seen (.clk(sram_clk), .rst(sram_rst), .d(quiesce_req),
                            .q(quiesce_seen));

  assign lookups_ready = ready_at_host && !sram_rst_at_host;
  assign quiesce_ack   = quiesce_req && quiesced_at_host && !sram_rst_at_host;

  // =========================================================================
  // Lookup FIFOs
  // =========================================================================

  // An SRAM-domain reset reaches the core side through a synchronizer, so
  // every output toward the core changes only on core_clk edges. A request
  // taken in the two cycles before ready falls is lost with the FIFO.
  logic sram_rst_at_core, accept_at_core;

  sync_bits #(.RESET_VALUE(1'b1)) u_sram_rst_at_core (
    .clk(core_clk), .rst(core_rst), .d(sram_rst), .q(sram_rst_at_core));
  sync_bits u_accept_at_core (.clk(core_clk), .rst(core_rst), .d(accepting),
                              .q(accept_at_core));

  logic [PORTS-1:0]    req_head_valid, req_pop;
  logic [LK_REQ_W-1:0] req_head [PORTS];
  logic [PORTS-1:0]    rsp_push;
  logic                rsp_valid;
  logic [PORT_W-1:0]   rsp_port;
  logic [LK_RSP_W-1:0] rsp_word;
  logic [2:0]          rsp_used [PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : port
    logic [2:0] req_used;
    logic [3:0] used_next;
    logic       ready;

    // ---- requests, ready from a register --------------------------------------
    assign used_next = {1'b0, req_used} + {3'b0, lk_req_valid[n] && ready};

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) ready <= 1'b0;
      else          ready <= accept_at_core && !sram_rst_at_core && (used_next < 4'(DEPTH));
    end

    assign lk_req_ready[n] = ready;

    async_fifo #(.WIDTH(LK_REQ_W), .DEPTH_LOG2(2)) u_request (
      .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(lk_req_valid[n] && ready),
      .wr_ready(), .wr_data(lk_req[n]), .wr_used(req_used),
      .rd_clk(sram_clk), .rd_rst(sram_rst), .rd_valid(req_head_valid[n]),
      .rd_ready(req_pop[n]), .rd_data(req_head[n]));
  end

  // ---- answers, one block RAM for all ports -----------------------------------
  // Answers are written one at a time in sram_clk, so the eight answer FIFOs
  // share one RAM, each with its own gray pointers. A round robin in core_clk
  // reads one answer a cycle, more than twice the rate the SRAM can give.
  // Either reset clears every pointer, as in async_fifo, so the side not in
  // reset sees empty or full until both are released.
  function automatic logic [2:0] to_gray(logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  logic core_rst_at_answers, sram_rst_at_answers, answer_write_hold, answer_read_hold;

  reset_sync u_core_rst_at_answers (.clk(sram_clk), .rst_in(core_rst),
                                    .rst_out(core_rst_at_answers));
  reset_sync u_sram_rst_at_answers (.clk(core_clk), .rst_in(sram_rst),
                                    .rst_out(sram_rst_at_answers));
  reset_sync u_answer_write_hold (.clk(sram_clk), .rst_in(sram_rst | core_rst_at_answers),
                                  .rst_out(answer_write_hold));
  reset_sync u_answer_read_hold (.clk(core_clk), .rst_in(core_rst | sram_rst_at_answers),
                                 .rst_out(answer_read_hold));

  (* ram_style = "block" *) logic [LK_RSP_W-1:0] answer_mem [PORTS * DEPTH];

  logic [2:0]          answer_write_bin [PORTS];
  logic [PORTS-1:0]    answer_waiting, answer_eligible, answer_take;
  logic [2:0]          answer_read_bin [PORTS];
  logic                answer_grant, answer_valid;
  logic [PORT_W-1:0]   answer_grant_port, answer_port;
  logic [LK_RSP_W-1:0] answer_q;

  always_ff @(posedge sram_clk) begin
    if (rsp_valid && !answer_write_hold)
      answer_mem[{rsp_port, answer_write_bin[rsp_port][1:0]}] <= rsp_word;
  end

  for (genvar n = 0; n < PORTS; n++) begin : answer
    logic [2:0] write_gray, read_at_write, read_bin_at_write;
    logic [2:0] read_gray, write_at_read;

    // ---- sram_clk side ------------------------------------------------------------
    always_ff @(posedge sram_clk or posedge answer_write_hold) begin
      if (answer_write_hold) begin
        answer_write_bin[n] <= '0;
        write_gray          <= '0;
        read_bin_at_write   <= '0;
      end else begin
        read_bin_at_write <= from_gray(read_at_write);
        if (rsp_push[n]) begin
          answer_write_bin[n] <= answer_write_bin[n] + 1'b1;
          write_gray          <= to_gray(answer_write_bin[n] + 1'b1);
        end
      end
    end

    sync_bits #(.WIDTH(3)) u_answer_read_sync (
      .clk(sram_clk), .rst(answer_write_hold), .d(read_gray), .q(read_at_write));

    assign rsp_used[n] = answer_write_bin[n] - read_bin_at_write;

    // ---- core_clk side ------------------------------------------------------------
    always_ff @(posedge core_clk or posedge answer_read_hold) begin
      if (answer_read_hold) begin
        answer_read_bin[n] <= '0;
        read_gray          <= '0;
      end else if (answer_take[n]) begin
        answer_read_bin[n] <= answer_read_bin[n] + 1'b1;
        read_gray          <= to_gray(answer_read_bin[n] + 1'b1);
      end
    end

    sync_bits #(.WIDTH(3)) u_answer_write_sync (
      .clk(core_clk), .rst(answer_read_hold), .d(write_gray), .q(write_at_read));

    assign answer_waiting[n] = (read_gray != write_at_read);
    assign answer_take[n]    = answer_grant && (answer_grant_port == PORT_W'(n));
  end

  // Eligibility is registered, so the pointer compare stays off the path to
  // the RAM address. A port just served sits out one cycle, because its own
  // pointer has not yet moved.
  always_ff @(posedge core_clk or posedge answer_read_hold) begin
    if (answer_read_hold) answer_eligible <= '0;
    else                  answer_eligible <= answer_waiting & ~answer_take;
  end

  sram_arbiter #(.PORTS(PORTS)) u_answer_arbiter (
    .clk(core_clk), .rst(answer_read_hold), .request(answer_eligible), .enable(1'b1),
    .grant_valid(answer_grant), .grant_port(answer_grant_port));

  always_ff @(posedge core_clk) begin
    answer_q    <= answer_mem[{answer_grant_port, answer_read_bin[answer_grant_port][1:0]}];
    answer_port <= answer_grant_port;
  end

  always_ff @(posedge core_clk or posedge answer_read_hold) begin
    if (answer_read_hold) answer_valid <= 1'b0;
    else                  answer_valid <= answer_grant;
  end

  // The read side is cleared at once by an SRAM-domain reset, so the answers
  // are registered again before they reach the core.
  for (genvar n = 0; n < PORTS; n++) begin : answer_out
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) lk_rsp_valid[n] <= 1'b0;
      else          lk_rsp_valid[n] <= answer_valid && (answer_port == PORT_W'(n)) &&
                                       !sram_rst_at_core;
    end

    always_ff @(posedge core_clk) lk_rsp[n] <= answer_q;
  end

  // =========================================================================
  // Mirror, hold-off and command state (sram_clk)
  // =========================================================================

  logic [SHELL_TENANTS-1:0] mirror;
  logic                     loaded;
  logic [$clog2(HOLDOFF+1)-1:0] holdoff_count;
  logic                     command_pending;

  // accepting is a register: loaded, and the hold-off has run out

  // =========================================================================
  // Arbiter and next probe
  // =========================================================================

  logic [2:0]            port_inflight [PORTS];
  logic [PORTS-1:0]      eligible;
  logic                  grant_valid, fetched_valid, next_valid, issue_probe;
  logic [PORT_W-1:0]     grant_port, fetched_port, next_port;
  lk_req_t               next_request;

  // Eligibility is registered. A port is popped one cycle after its grant
  // and grants are at least two cycles apart, so eligibility always reflects
  // the pop and the credit of the previous grant.
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) eligible <= '0;
    else begin
      for (int n = 0; n < PORTS; n++) begin
        eligible[n] <= req_head_valid[n] && !req_pop[n] &&
                       ({1'b0, rsp_used[n]} + {1'b0, port_inflight[n]} < 4'(DEPTH));
      end
    end
  end

  sram_arbiter #(.PORTS(PORTS)) u_arbiter (
    .clk(sram_clk), .rst(sram_rst), .request(eligible),
    .enable(accepting && !fetched_valid && !next_valid),
    .grant_valid(grant_valid), .grant_port(grant_port));

  // ---- next probe, taken from its FIFO one cycle after the grant ----------------
  lk_req_t granted_request;

  always_comb begin
    req_pop         = '0;
    granted_request = '0;
    for (int n = 0; n < PORTS; n++) begin
      if (fetched_port == PORT_W'(n)) begin
        req_pop[n]      = fetched_valid;
        granted_request = req_head[n];
      end
    end
  end

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      fetched_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      fetched_valid <= grant_valid;
      if (fetched_valid)    next_valid <= 1'b1;
      else if (issue_probe) next_valid <= 1'b0;
    end
  end

  always_ff @(posedge sram_clk) begin
    if (grant_valid) fetched_port <= grant_port;
    if (fetched_valid) begin
      next_port    <= fetched_port;
      next_request <= granted_request;
    end
  end

  // =========================================================================
  // Sequencer
  // =========================================================================

  typedef enum logic [3:0] {
    S_IDLE,
    S_READ0,
    S_READ1,
    S_READ2,
    S_TURN0,
    S_TURN1,
    S_WRITE0,
    S_WRITE1,
    S_WRITE2,
    S_DRAIN,
    S_ACK
  } state_t;

  state_t state, state_next;

  logic       command_started, bus_free_next, start_write, start_register;
  logic [2:0] probes_in_flight;
  logic [2:0] write_settle;
  logic       apply_register, overflow_write;

  // The bus is free from the next cycle on when it idles now or ends a read
  // burst now, so probes follow each other without a gap. A write burst is
  // followed by one idle cycle, because the last write word is still driven
  // when the SRAM would start driving the data of a read issued next.
  // The waiting flags are registered and so one cycle late. A started
  // command is never started twice, because the cycle after a start is never
  // one that frees the bus.
  logic waiting_write, waiting_register, probe_allowed;

  assign bus_free_next  = (state == S_IDLE) || (state == S_READ2);
  assign start_write    = bus_free_next && waiting_write;
  assign start_register = bus_free_next && waiting_register;
  assign issue_probe    = bus_free_next && !waiting_write && !waiting_register &&
                          next_valid && probe_allowed;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE, S_READ2: begin
        if (start_write)         state_next = S_TURN0;
        else if (start_register) state_next = S_DRAIN;
        else if (issue_probe)    state_next = S_READ0;
        else                     state_next = S_IDLE;
      end
      S_READ0:  state_next = S_READ1;
      S_READ1:  state_next = S_READ2;
      S_TURN0:  state_next = S_TURN1;
      S_TURN1:  state_next = S_WRITE0;
      S_WRITE0: state_next = S_WRITE1;
      S_WRITE1: state_next = S_WRITE2;
      S_WRITE2: state_next = S_IDLE;
      S_DRAIN:  if (probes_in_flight == '0) state_next = S_ACK;
      S_ACK:    state_next = S_IDLE;
      default:  state_next = S_IDLE;
    endcase
  end

  // Register commands change the mirror or an overflow way only with no probe
  // between its first read and its compare, so a probe never sees two views.
  assign apply_register = (state == S_DRAIN) && (probes_in_flight == '0);
  assign overflow_write = apply_register && (command_op == OP_WRITE_OVERFLOW);

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      state           <= S_IDLE;
      command_pending <= 1'b0;
      command_started <= 1'b0;
      command_ack     <= 1'b0;
      write_settle    <= '0;
      mirror          <= '0;
      loaded          <= 1'b0;
      holdoff_count   <= '0;
      accepting       <= 1'b0;
      quiesced        <= 1'b0;
      waiting_write    <= 1'b0;
      waiting_register <= 1'b0;
      probe_allowed    <= 1'b0;
    end else begin
      state       <= state_next;
      command_ack <= 1'b0;

      waiting_write    <= command_pending && !command_started && !quiesce_seen &&
                          (command_op == OP_WRITE_BUCKET) && !start_write;
      waiting_register <= command_pending && !command_started && !quiesce_seen &&
                          (command_op != OP_WRITE_BUCKET) && !start_register;
      probe_allowed    <= accepting && !quiesce_seen;
      accepting        <= loaded && (holdoff_count == '0) && !apply_register;

      if (command_pulse) begin
        command_pending <= 1'b1;
        command_started <= 1'b0;
      end
      if (start_write || start_register) command_started <= 1'b1;

      // a bucket write is acknowledged once the SRAM has taken its last word
      if (state == S_WRITE2) write_settle <= 3'd4;
      else if (write_settle != '0) begin
        write_settle <= write_settle - 1'b1;
        if (write_settle == 3'd1) begin
          command_ack     <= 1'b1;
          command_pending <= 1'b0;
        end
      end

      if (apply_register) begin
        case (command_op)
          OP_SET_ACTIVE:  mirror[command_tenant] <= command_data[0];
          OP_LOAD_ACTIVE: begin
            mirror        <= command_data[SHELL_TENANTS-1:0];
            loaded        <= 1'b1;
            holdoff_count <= ($clog2(HOLDOFF+1))'(HOLDOFF);
          end
          default: ;
        endcase
      end else if (holdoff_count != '0) begin
        holdoff_count <= holdoff_count - 1'b1;
      end

      if (state == S_ACK) begin
        command_ack     <= 1'b1;
        command_pending <= 1'b0;
      end

      quiesced <= quiesce_seen && (state == S_IDLE) && (write_settle == '0) &&
                  !(command_pending && command_started);
    end
  end

  // =========================================================================
  // Pin registers
  // =========================================================================

  logic [18:0] pin_address;
  logic        pin_ce_n, pin_we_n, pin_oe_n;
  logic [35:0] pin_write_data;
  logic [18:0] probe_base, write_base, probe_plus1, probe_plus2;
  logic [35:0] write_stage1, write_stage2;
  logic        write_valid1, write_valid2, write_valid3;

  // bucket b starts at SRAM word 3b
  assign probe_base = {1'b0, next_request.bucket, 1'b0} + {2'b0, next_request.bucket};

  // Only the first cycle of a burst is a decision. The pin registers of the
  // later cycles follow from the present state, which keeps the decision
  // logic off their paths.
  // ---- controls, reset to an idle bus -----------------------------------------
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      pin_ce_n     <= 1'b1;
      pin_we_n     <= 1'b1;
      pin_oe_n     <= 1'b1;
      write_valid1 <= 1'b0;
      write_valid2 <= 1'b0;
      write_valid3 <= 1'b0;
    end else begin
      pin_oe_n     <= 1'b0;
      pin_ce_n     <= !(issue_probe || (state == S_READ0) || (state == S_READ1) ||
                        (state == S_TURN1) || (state == S_WRITE0) || (state == S_WRITE1));
      pin_we_n     <= !((state == S_TURN1) || (state == S_WRITE0) || (state == S_WRITE1));
      write_valid1 <= (state == S_TURN1) || (state == S_WRITE0) || (state == S_WRITE1);

      // write data two cycles behind its address
      write_valid2 <= write_valid1;
      write_valid3 <= write_valid2;
    end
  end

  // ---- address and data --------------------------------------------------------
  always_ff @(posedge sram_clk) begin
    // bucket b starts at SRAM word 3b, and the command word is stable
    write_base <= {1'b0, command_bucket, 1'b0} + {2'b0, command_bucket};

    if (issue_probe) begin
      pin_address <= probe_base;
      probe_plus1 <= probe_base + 19'd1;
      probe_plus2 <= probe_base + 19'd2;
    end

    case (state)
      S_READ0:  pin_address <= probe_plus1;
      S_READ1:  pin_address <= probe_plus2;
      S_TURN1: begin
        pin_address  <= write_base;
        write_stage1 <= command_data[35:0];
      end
      S_WRITE0: begin
        pin_address  <= write_base + 19'd1;
        write_stage1 <= command_data[71:36];
      end
      S_WRITE1: begin
        pin_address  <= write_base + 19'd2;
        write_stage1 <= command_data[107:72];
      end
      default: ;
    endcase

    write_stage2   <= write_stage1;
    pin_write_data <= write_stage2;
  end

  logic [35:0] read_data;

  // The enable registers sit in the data pins' I/O cells, so the bus is
  // driven from one cycle before the first write word to the last.
  sram_phy u_phy (
    .sram_clk(sram_clk), .sram_rd_clk(sram_rd_clk), .sram_rst(sram_rst),
    .address(pin_address), .chip_enable_n(pin_ce_n), .write_enable_n(pin_we_n),
    .output_enable_n(pin_oe_n), .write_data(pin_write_data), .drive(write_valid2 || write_valid3),
    .read_data(read_data),
    .sram_clk_out(sram_clk_out), .sram_a(sram_a), .sram_dq(sram_dq),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n(sram_oe_n));

  // =========================================================================
  // Probes in flight
  // =========================================================================

  typedef struct packed {
    logic [PORT_W-1:0]       port;
    logic [2:0]              seq;
    logic                    kind;
    logic                    gen;
    logic [TENANT_W-1:0]     tenant;
    logic [BUCKET_IDX_W-1:0] bucket;
    logic [STORED_W-1:0]     key;
  } probe_t;

  probe_t                probe_ring [8];
  logic [2:0]            ring_write, ring_read;
  logic [READ_STAGES-1:0] word_marker, last_marker;
  probe_t                issued;

  // The active generation of a destination lookup is read from the mirror in
  // two steps, sixteen tenants and then one, and the descriptor is written
  // two cycles after the issue.
  logic                    issued_valid;
  logic [PORT_W-1:0]       issued_port;
  lk_req_t                 issued_request;
  logic [15:0]             issued_group;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) issued_valid <= 1'b0;
    else          issued_valid <= issue_probe;
  end

  always_ff @(posedge sram_clk) begin
    issued_port    <= next_port;
    issued_request <= next_request;
    issued_group   <= mirror[16*int'(next_request.tenant[6:4]) +: 16];
  end

  always_comb begin
    issued.port   = issued_port;
    issued.seq    = issued_request.seq;
    issued.kind   = issued_request.kind;
    issued.gen    = issued_request.use_active ? issued_group[issued_request.tenant[3:0]]
                                              : issued_request.gen;
    issued.tenant = issued_request.tenant;
    issued.bucket = issued_request.bucket;
    issued.key    = issued_request.key;
  end

  always_ff @(posedge sram_clk) begin
    if (issued_valid) probe_ring[ring_write] <= issued;
  end

  // ---- read data alignment ---------------------------------------------------
  logic                word_valid, word_last, bucket_done;
  logic [BUCKET_W-1:0] bucket_data;

  assign word_valid = word_marker[READ_STAGES-1];
  assign word_last  = last_marker[READ_STAGES-1];

  always_ff @(posedge sram_clk) begin
    if (word_valid) bucket_data <= {read_data, bucket_data[BUCKET_W-1:36]};
  end

  // =========================================================================
  // Compare
  // =========================================================================

  probe_t           probe;
  logic [WAY_W-1:0] way0, way1;

  // The descriptor of the next bucket is read ahead, since ring_read moves at
  // least three cycles before the bucket it points to completes.
  always_ff @(posedge sram_clk) probe <= probe_ring[ring_read];
  assign way0  = bucket_data[WAY_W-1:0];
  assign way1  = bucket_data[BUCKET_W-1:WAY_W];

  // The mirror lookup of each way's tenant is split like the one at issue.
  // The sixteen-tenant group is taken in the cycle the bucket completes, the
  // final bit and the key compare one cycle later, the match one more.
  typedef struct packed {
    logic             gen;
    logic             key_equal;
    logic             tenant_equal;
    logic [WAY_W-1:0] way;
  } way_stage_t;

  function automatic way_stage_t way_stage(input logic [WAY_W-1:0] way, input probe_t p,
                                           input logic [15:0] group);
    way_stage_t result;
    result.gen          = p.kind ? p.gen : group[way[WAY_TENANT_LO +: 4]];
    result.key_equal    = way[WAY_KEY_LO +: STORED_W] == p.key;
    result.tenant_equal = way[WAY_TENANT_LO +: TENANT_W] == p.tenant;
    result.way          = way;
    return result;
  endfunction

  function automatic logic way_hit(input way_stage_t w, input logic kind);
    logic live;
    live = w.gen ? w.way[WAY_GEN_LO + 1] : w.way[WAY_GEN_LO];
    return live && w.key_equal && (!kind || w.tenant_equal);
  endfunction

  logic [WAY_W-1:0] c0_way0, c0_way1;
  logic [15:0]      c0_group0, c0_group1;
  probe_t           c0_probe;
  logic             c0_valid;
  way_stage_t       c1_stage0, c1_stage1;
  logic             c3_hit0, c3_hit1, c3_gen0, c3_gen1;
  logic [WAY_W-1:0] c3_way0, c3_way1;
  probe_t           c1_probe;
  logic             c1_valid;
  logic             overflow_hit, overflow_gen;
  logic [WAY_W-1:0] overflow_way;

  always_ff @(posedge sram_clk) begin
    c0_way0   <= way0;
    c0_way1   <= way1;
    c0_group0 <= mirror[16*int'(way0[WAY_TENANT_LO + 4 +: 3]) +: 16];
    c0_group1 <= mirror[16*int'(way1[WAY_TENANT_LO + 4 +: 3]) +: 16];
    c0_probe  <= probe;
    c1_stage0 <= way_stage(c0_way0, c0_probe, c0_group0);
    c1_stage1 <= way_stage(c0_way1, c0_probe, c0_group1);
    c1_probe  <= c0_probe;
  end

  // The overflow ways answer four cycles after the bucket completes, so the
  // bucket ways wait for them.
  logic             c2_hit0, c2_hit1, c2_gen0, c2_gen1, c2_valid, c3_valid;
  logic [WAY_W-1:0] c2_way0, c2_way1;
  probe_t           c2_probe, c3_probe;

  always_ff @(posedge sram_clk) begin
    c2_hit0  <= way_hit(c1_stage0, c1_probe.kind);
    c2_hit1  <= way_hit(c1_stage1, c1_probe.kind);
    c2_gen0  <= c1_stage0.gen;
    c2_gen1  <= c1_stage1.gen;
    c2_way0  <= c1_stage0.way;
    c2_way1  <= c1_stage1.way;
    c2_probe <= c1_probe;
    c3_hit0  <= c2_hit0;
    c3_hit1  <= c2_hit1;
    c3_gen0  <= c2_gen0;
    c3_gen1  <= c2_gen1;
    c3_way0  <= c2_way0;
    c3_way1  <= c2_way1;
    c3_probe <= c2_probe;
  end

  overflow_ways #(.LEAD(READ_STAGES)) u_overflow (
    .clk(sram_clk), .rst(sram_rst),
    .write_enable(overflow_write), .write_slot(command_slot[1:0]),
    .write_bucket(command_bucket), .write_way(command_data[WAY_W-1:0]),
    .mirror(mirror), .issue(issue_probe), .issue_bucket(next_request.bucket),
    .probe_bucket(probe.bucket), .probe_key(probe.key),
    .probe_kind(probe.kind), .probe_tenant(probe.tenant), .probe_gen(probe.gen),
    .hit(overflow_hit), .hit_gen(overflow_gen), .hit_way(overflow_way));

  // ---- response ------------------------------------------------------------------
  lk_rsp_t           response;

  always_comb begin
    response.seq  = c3_probe.seq;
    response.kind = c3_probe.kind;
    if (c3_hit0) begin
      response.hit = 1'b1;
      response.gen = c3_gen0;
      response.way = c3_way0;
    end else if (c3_hit1) begin
      response.hit = 1'b1;
      response.gen = c3_gen1;
      response.way = c3_way1;
    end else if (overflow_hit) begin
      response.hit = 1'b1;
      response.gen = overflow_gen;
      response.way = overflow_way;
    end else begin
      response.hit = 1'b0;
      response.gen = c3_probe.kind ? c3_probe.gen : 1'b0;
      response.way = '0;
    end
  end

  always_ff @(posedge sram_clk) begin
    rsp_word <= response;
    rsp_port <= c3_probe.port;
  end

  always_comb begin
    rsp_push = '0;
    rsp_push[rsp_port] = rsp_valid;
  end

  // ---- pipeline control ------------------------------------------------------------
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      ring_write       <= '0;
      ring_read        <= '0;
      word_marker      <= '0;
      last_marker      <= '0;
      bucket_done      <= 1'b0;
      c0_valid         <= 1'b0;
      c1_valid         <= 1'b0;
      c2_valid         <= 1'b0;
      c3_valid         <= 1'b0;
      rsp_valid        <= 1'b0;
      probes_in_flight <= '0;
      for (int n = 0; n < PORTS; n++) port_inflight[n] <= '0;
    end else begin
      word_marker <= {word_marker[READ_STAGES-2:0],
                      issue_probe || (state == S_READ0) || (state == S_READ1)};
      last_marker <= {last_marker[READ_STAGES-2:0], state == S_READ1};
      bucket_done <= word_valid && word_last;
      c0_valid    <= bucket_done;
      c1_valid    <= c0_valid;
      c2_valid    <= c1_valid;
      c3_valid    <= c2_valid;
      rsp_valid   <= c3_valid;

      if (issued_valid) ring_write <= ring_write + 1'b1;
      if (bucket_done) ring_read  <= ring_read + 1'b1;

      probes_in_flight <= probes_in_flight + 3'(issue_probe) - 3'(rsp_valid);

      for (int n = 0; n < PORTS; n++) begin
        port_inflight[n] <= port_inflight[n] + 3'(req_pop[n]) -
                            3'(rsp_valid && rsp_port == PORT_W'(n));
      end
    end
  end

endmodule
