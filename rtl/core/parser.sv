// ===========================================================================
// parser.sv : microcoded header field capture, one word per cycle
// ===========================================================================

module parser
  import tie_pkg::*;
  import parser_pkg::*;
#(
  parameter int    VARIANT   = VARIANT_TAG,
  // The ROM image is opened relative to the working folder, so every tool
  // runs from the repository root or overrides this path.
  parameter        MICROCODE = (VARIANT == VARIANT_TUNNEL)
                               ? "rtl/core/microcode_tunnel.mem"
                               : "rtl/core/microcode_tag.mem"
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [17:0] entry,
  input  logic        valid,
  input  logic        uplink,
  input  logic [7:0]  port_enable,
  input  logic [7:0]  port_uplink,

  output hdr_t        hdr,
  output logic        hdr_valid
);

  // ---- word stage ------------------------------------------------------------
  // A word runs when the entry after it arrives, so that a last word holding
  // one byte (END with an odd length) is never taken for a whole field.
  logic        in_data, in_start, in_end, in_odd;
  logic [15:0] word;
  logic        pending;
  logic        is_vlan, is_tag, is_outer, is_version, is_group, is_tcp;
  logic        is_ipv4, is_arp, is_udp;

  assign in_data  = valid && entry[17:16] == RX_DATA;
  assign in_start = valid && entry[17:16] == RX_START;
  assign in_end   = valid && entry[17:16] == RX_END;
  assign in_odd   = entry[0];

  // pending and the sequencer's skip state and instruction are set at every
  // START and read only while running, so they take no reset.
  always_ff @(posedge clk) begin
    if (in_data) begin
      pending <= 1'b1;
    end else if (in_start || in_end) begin
      pending <= 1'b0;
    end

    if (in_data) begin
      word       <= entry[15:0];
      is_vlan    <= entry[15:0] == ETYPE_VLAN;
      is_tag     <= entry[15:0] == ETYPE_TAG;
      is_outer   <= entry[15:0] == ETYPE_TUNNEL;
      is_version <= entry[15:8] == EDIT_VERSION;
      is_group   <= entry[8];
      is_tcp     <= entry[7:0] == 8'd6;
      is_ipv4    <= entry[15:0] == ETYPE_IPV4;
      is_arp     <= entry[15:0] == ETYPE_ARP;
      is_udp     <= entry[7:0] == 8'd17;
    end
  end

  // ---- sequencer ---------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  instr_t      instr;           // its pair was already fetched
  /* verilator lint_on UNUSEDSIGNAL */
  instr_t      true_instr, false_instr, next_instr;
  logic        running, skipping;
  logic [4:0]  skip_count;
  logic        held_ipv4, held_arp, held_udp;
  logic [3:0]  ihl;
  logic [15:0] conditions;
  logic        consume, execute, advance, taken, finishing, run_next, rom_enable;
  logic [PAIR_W-1:0] rom_pair;

  always_comb begin
    conditions            = '0;
    conditions[P_ALWAYS]  = 1'b1;
    conditions[P_VLAN]    = is_vlan;
    conditions[P_TAG]     = is_tag;
    conditions[P_OUTER]   = is_outer;
    conditions[P_VERSION] = is_version;
    conditions[P_GROUP]   = is_group;
    conditions[P_TCP]     = is_tcp;
    conditions[P_H_IPV4]  = held_ipv4;
    conditions[P_H_ARP]   = held_arp;
    conditions[P_H_UDP]   = held_udp;
  end

  assign consume    = running && pending && (in_data || (in_end && !in_odd));
  assign execute    = consume && !skipping;
  assign advance    = in_start || execute;
  assign taken      = in_start ? uplink : conditions[instr.cond];
  assign next_instr = taken ? true_instr : false_instr;
  assign finishing  = running && ((execute && instr.done) || in_end);
  assign run_next   = in_start || (running && !finishing);

  // Both successors of the next instruction are fetched while it waits for
  // its word, so the loop holds one ROM read and one 2:1 select.
  assign rom_enable = advance || !run_next;
  assign rom_pair   = run_next ? next_instr.pair : ENTRY_PAIR;

  parser_rom #(.MICROCODE(MICROCODE)) u_rom (
    .clk        (clk),
    .enable     (rom_enable),
    .pair       (rom_pair),
    .true_instr (true_instr),
    .false_instr(false_instr)
  );

  always_ff @(posedge clk) begin
    if (rst) running <= 1'b0;
    else     running <= run_next;

    if (advance) instr <= next_instr;

    if (in_start) begin
      skipping <= 1'b0;
    end else if (consume && skipping) begin
      skipping <= skip_count != 5'd1;
    end else if (execute && instr.skip) begin
      skipping <= ihl > 4'd5;
    end
  end

  // ---- field capture ------------------------------------------------------------
  logic        ihl_bad, header_ok, end_not_ip, frame_uplink;
  logic [7:0]  frame_enable, frame_roles;
  logic [7:0]  tenant_byte;
  logic [15:0] src_word [3];
  logic [15:0] dst_word [3];

  always_ff @(posedge clk) begin
    if (in_start) begin
      frame_uplink <= uplink;
      frame_enable <= port_enable;
      frame_roles  <= port_uplink;
      held_ipv4    <= 1'b0;
      held_arp     <= 1'b0;
      held_udp     <= 1'b0;
      ihl          <= 4'd5;
      ihl_bad      <= 1'b0;
      header_ok    <= 1'b0;
      end_not_ip   <= 1'b0;
      tenant_byte  <= '0;
      for (int i = 0; i < 3; i++) begin
        src_word[i] <= '0;
        dst_word[i] <= '0;
      end
    end else if (execute) begin
      case (instr.action)
        A_HOLD, A_ETYPE, A_ETYPE2: begin
          held_ipv4 <= is_ipv4;
          held_arp  <= is_arp;
          held_udp  <= is_udp;
          if (instr.action == A_ETYPE) begin
            end_not_ip <= !is_ipv4 && !is_arp && !is_vlan;
          end else if (instr.action == A_ETYPE2) begin
            end_not_ip <= !is_ipv4 && !is_arp;
          end
        end
        A_IHL: begin
          ihl     <= word[11:8];
          ihl_bad <= word[11:8] < 4'd5;
        end
        A_TENANT: begin
          tenant_byte <= word[7:0];
          header_ok   <= is_version;
        end
        A_SRC0:   src_word[0] <= word;
        A_SRC1:   src_word[1] <= word;
        A_SRC2:   src_word[2] <= word;
        A_DST0:   dst_word[0] <= word;
        A_DST1:   dst_word[1] <= word;
        A_DST2:   dst_word[2] <= word;
        default: ;
      endcase
    end

    // (IHL - 5) * 2 words of IPv4 options
    if (consume && skipping) begin
      skip_count <= skip_count - 1'b1;
    end else if (execute && instr.skip) begin
      skip_count <= (ihl > 4'd5) ? {ihl - 4'd5, 1'b0} : 5'd0;
    end
  end

  // ---- header record --------------------------------------------------------------
  logic       finished, finish_done;
  logic [3:0] finish_class;
  class_t     final_class;
  logic       tenant_valid;
  logic [1:0] key_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
    end else begin
      finished <= finishing;
    end
    if (finishing) begin
      finish_done  <= execute && instr.done;
      finish_class <= instr.cond;
    end
  end

  // captures of the finishing word are visible here, one cycle later
  always_comb begin
    tenant_valid = frame_uplink && header_ok && tenant_byte < 8'(CORE_TENANTS);

    if (finish_done) begin
      final_class = class_t'(finish_class);
    end else if (end_not_ip) begin
      final_class = C_NOT_IP;
    end else begin
      final_class = C_PARSE;
    end
    if (ihl_bad && (final_class == C_IPV4_TCP || final_class == C_IPV4_UDP ||
                    final_class == C_IPV4_OTHER)) begin
      final_class = C_PARSE;
    end
    if (frame_uplink && !tenant_valid) begin
      final_class = C_NO_TENANT;
    end

    case (final_class)
      C_IPV4_TCP: key_class = 2'd1;
      C_IPV4_UDP: key_class = 2'd2;
      default:    key_class = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= finished;
    end
    if (finished) begin
      hdr.cls          <= final_class;
      hdr.uplink       <= frame_uplink;
      hdr.port_enable  <= frame_enable;
      hdr.port_uplink  <= frame_roles;
      hdr.tenant_valid <= tenant_valid;
      hdr.tenant       <= tenant_valid ? tenant_byte[TENANT_W-1:0] : '0;
      if (VARIANT == VARIANT_TUNNEL) begin
        hdr.src_key <= {1'b0, 2'd0, 16'd0, src_word[1], src_word[2]};
        hdr.dst_key <= {1'b1, key_class, (key_class != 2'd0) ? dst_word[0] : 16'd0,
                        dst_word[1], dst_word[2]};
      end else begin
        hdr.src_key <= {3'd0, src_word[0], src_word[1], src_word[2]};
        hdr.dst_key <= {3'd0, dst_word[0], dst_word[1], dst_word[2]};
      end
    end
  end

endmodule
