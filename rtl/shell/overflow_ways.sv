// ===========================================================================
// overflow_ways.sv : set-associative overflow ways in block RAM
// ===========================================================================

module overflow_ways
  import tie_pkg::*;
#(
  parameter int LEAD = 7
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     write_enable,
  input  logic [1:0]               write_slot,
  input  logic [BUCKET_IDX_W-1:0]  write_bucket,
  input  logic [WAY_W-1:0]         write_way,

  input  logic [SHELL_TENANTS-1:0] mirror,

  input  logic                     issue,
  input  logic [BUCKET_IDX_W-1:0]  issue_bucket,

  input  logic [BUCKET_IDX_W-1:0]  probe_bucket,
  input  logic [STORED_W-1:0]      probe_key,
  input  logic                     probe_kind,
  input  logic [TENANT_W-1:0]      probe_tenant,
  input  logic                     probe_gen,

  output logic                     hit,
  output logic                     hit_gen,
  output logic [WAY_W-1:0]         hit_way
);

  localparam int SET_W   = 8;
  localparam int TAG_W   = BUCKET_IDX_W - SET_W;
  localparam int ENTRY_W = TAG_W + WAY_W;

  typedef logic [ENTRY_W-1:0] entry_t;

  // ---- storage ---------------------------------------------------------------
  // Set s holds slots 0 to 3 of every bucket whose low eight bits are s.
  // Slot k is in row 2s + k[1] of the RAM for position k[0]. The RAMs start
  // free from configuration and no reset clears them, because they are table
  // contents like the SRAM.
  (* no_rw_check *) entry_t position0 [2**(SET_W+1)];
  (* no_rw_check *) entry_t position1 [2**(SET_W+1)];

  initial begin
    for (int i = 0; i < 2**(SET_W+1); i++) begin
      position0[i] = '0;
      position1[i] = '0;
    end
  end

  // The write is registered once, because the RAM write port is far from
  // the command word.
  logic             write_held, write_position;
  logic [SET_W:0]   write_row;
  entry_t           write_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_held <= 1'b0;
    else     write_held <= write_enable;
  end

  always_ff @(posedge clk) begin
    write_position <= write_slot[0];
    write_row      <= {write_bucket[SET_W-1:0], write_slot[1]};
    write_entry    <= {write_bucket[BUCKET_IDX_W-1:SET_W], write_way};
  end

  // ---- row reads, timed from the issue ---------------------------------------
  // The bucket completes LEAD + 3 cycles after its issue. Row 0 of its set is
  // read four cycles before that and row 1 in the next cycle, and the RAM
  // output is registered once more before the compare, because the DP16KD
  // clock to output alone takes most of a cycle at 167 MHz.
  logic [SET_W-1:0] set_line [LEAD+1];
  logic [LEAD:0]    issue_line;
  logic [SET_W:0]   read_row;
  entry_t           read0, read1, fetch0, fetch1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) issue_line <= '0;
    else     issue_line <= {issue_line[LEAD-1:0], issue};
  end

  always_ff @(posedge clk) begin
    set_line[0] <= issue_bucket[SET_W-1:0];
    for (int k = 1; k < LEAD + 1; k++) set_line[k] <= set_line[k-1];
  end

  assign read_row = issue_line[LEAD] ? {set_line[LEAD], 1'b1} : {set_line[LEAD-1], 1'b0};

  // Writes come only with no probe in flight, so a read never meets a write
  // to its row and the two ports are kept apart.
  always_ff @(posedge clk) begin
    if (write_held && !write_position) position0[write_row] <= write_entry;
    if (write_held &&  write_position) position1[write_row] <= write_entry;
  end

  always_ff @(posedge clk) begin
    read0  <= position0[read_row];
    read1  <= position1[read_row];
    fetch0 <= read0;
    fetch1 <= read1;
  end

  // ---- compare, one row a cycle ------------------------------------------------
  // Row 0 is in the entry registers in the cycle the bucket completes and
  // row 1 one cycle later, while the probe fields are still held.
  entry_t           entry [2];
  logic [1:0]       key_equal, tag_equal, tenant_equal;
  logic [15:0]      group [2];
  logic [3:0]       group_index [2];
  logic [WAY_W-1:0] way [2];
  logic             stage_kind, stage_gen;

  always_ff @(posedge clk) begin
    entry[0] <= fetch0;
    entry[1] <= fetch1;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      key_equal[k]    <= entry[k][WAY_KEY_LO +: STORED_W] == probe_key;
      tag_equal[k]    <= entry[k][WAY_W +: TAG_W] == probe_bucket[BUCKET_IDX_W-1:SET_W];
      tenant_equal[k] <= entry[k][WAY_TENANT_LO +: TENANT_W] == probe_tenant;
      group[k]        <= mirror[16*int'(entry[k][WAY_TENANT_LO + 4 +: 3]) +: 16];
      group_index[k]  <= entry[k][WAY_TENANT_LO +: 4];
      way[k]          <= entry[k][WAY_W-1:0];
    end
    stage_kind <= probe_kind;
    stage_gen  <= probe_gen;
  end

  // ---- match in the row, then the first of the four slots -----------------------
  // The matches are registered before any way is selected, so the 54-bit
  // selection never waits for the compare.
  logic [1:0]       match_now, gen_now, row_match, row_gen, earlier_match, earlier_gen;
  logic [WAY_W-1:0] row_way [2];
  logic [WAY_W-1:0] earlier_way [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      gen_now[k]   = stage_kind ? stage_gen : group[k][group_index[k]];
      match_now[k] = way[k][WAY_GEN_LO + int'(gen_now[k])] && key_equal[k] && tag_equal[k] &&
                     (!stage_kind || tenant_equal[k]);
    end
  end

  always_ff @(posedge clk) begin
    row_match     <= match_now;
    row_gen       <= gen_now;
    earlier_match <= row_match;
    earlier_gen   <= row_gen;
    for (int k = 0; k < 2; k++) begin
      row_way[k]     <= way[k];
      earlier_way[k] <= row_way[k];
    end
    hit           <= |{earlier_match, row_match};
    casez ({row_match, earlier_match})
      4'b??_?1: begin hit_gen <= earlier_gen[0]; hit_way <= earlier_way[0]; end
      4'b??_10: begin hit_gen <= earlier_gen[1]; hit_way <= earlier_way[1]; end
      4'b?1_00: begin hit_gen <= row_gen[0];     hit_way <= row_way[0];     end
      default:  begin hit_gen <= row_gen[1];     hit_way <= row_way[1];     end
    endcase
  end

endmodule
