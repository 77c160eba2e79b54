// ===========================================================================
// overflow_ways.sv : sixteen extra ways held in registers
// ===========================================================================

module overflow_ways
  import tie_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    write_enable,
  input  logic [3:0]              write_slot,
  input  logic [BUCKET_IDX_W-1:0] write_bucket,
  input  logic [WAY_W-1:0]        write_way,

  input  logic [SHELL_TENANTS-1:0] mirror,
  input  logic                    refresh_start,
  output logic                    refresh_busy,

  input  logic                    probe_valid,
  input  logic [BUCKET_IDX_W-1:0] probe_bucket,
  input  logic [STORED_W-1:0]     probe_key,
  input  logic                    probe_kind,
  input  logic [TENANT_W-1:0]     probe_tenant,
  input  logic                    probe_gen,

  output logic                    hit,
  output logic                    hit_gen,
  output logic [WAY_W-1:0]        hit_way
);

  localparam int SLOTS = OVERFLOW_WAYS;

  // ---- storage ---------------------------------------------------------------
  // Neither reset clears the ways, because they are table contents like the
  // SRAM. They start free from configuration.
  logic [WAY_W-1:0]        ways    [SLOTS];
  logic [BUCKET_IDX_W-1:0] buckets [SLOTS];

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      ways[i]    = '0;
      buckets[i] = '0;
    end
  end

  // The write is registered and decoded first, because each slot enables
  // 71 flip-flops. The refresh starts one cycle later to match.
  logic [SLOTS-1:0]        write_select;
  logic [WAY_W-1:0]        write_way_held;
  logic [BUCKET_IDX_W-1:0] write_bucket_held;
  logic                    refresh_go;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_select <= '0;
      refresh_go   <= 1'b0;
    end else begin
      for (int i = 0; i < SLOTS; i++) write_select[i] <= write_enable && write_slot == 4'(i);
      refresh_go <= refresh_start;
    end
  end

  always_ff @(posedge clk) begin
    write_way_held    <= write_way;
    write_bucket_held <= write_bucket;
    for (int i = 0; i < SLOTS; i++) begin
      if (write_select[i]) begin
        ways[i]    <= write_way_held;
        buckets[i] <= write_bucket_held;
      end
    end
  end

  // ---- active generation of each way's tenant --------------------------------
  // One shared mirror lookup is stepped over the slots after every change of
  // the mirror or of a way, in a four-stage pipeline that reads a group of
  // sixteen tenants and then one. No probe is compared while this runs.
  logic [SLOTS-1:0]    active_gen, active_live;
  logic [4:0]          refresh_slot;
  logic [3:0]          read_slot, group_slot, gen_slot;
  logic                read_valid, group_valid, gen_valid;
  logic [TENANT_W-1:0] read_tenant;
  logic [1:0]          read_mask, group_mask;
  logic [15:0]         group_bits;
  logic [3:0]          group_index;
  logic                gen_value, live_value;

  assign refresh_busy = !refresh_slot[4] || refresh_start || refresh_go || read_valid ||
                        group_valid || gen_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refresh_slot <= 5'h10;
      read_valid   <= 1'b0;
      group_valid  <= 1'b0;
      gen_valid    <= 1'b0;
      read_slot    <= '0;
      group_slot   <= '0;
      gen_slot     <= '0;
      group_mask   <= '0;
      group_bits   <= '0;
      group_index  <= '0;
      read_tenant  <= '0;
      read_mask    <= '0;
      gen_value    <= 1'b0;
      live_value   <= 1'b0;
      active_gen   <= '0;
      active_live  <= '0;
    end else begin
      if (refresh_go)             refresh_slot <= '0;
      else if (!refresh_slot[4])  refresh_slot <= refresh_slot + 1'b1;

      // read the way
      read_valid  <= !refresh_slot[4] && !refresh_go;
      read_slot   <= refresh_slot[3:0];
      read_tenant <= ways[refresh_slot[3:0]][WAY_TENANT_LO +: TENANT_W];
      read_mask   <= ways[refresh_slot[3:0]][WAY_GEN_LO +: 2];

      // look up its tenant's group, then its bit
      group_valid <= read_valid;
      group_slot  <= read_slot;
      group_mask  <= read_mask;
      group_bits  <= mirror[16*int'(read_tenant[6:4]) +: 16];
      group_index <= read_tenant[3:0];

      gen_valid  <= group_valid;
      gen_slot   <= group_slot;
      gen_value  <= group_bits[group_index];
      live_value <= group_mask[group_bits[group_index]];

      // store
      if (gen_valid) begin
        active_gen[gen_slot]  <= gen_value;
        active_live[gen_slot] <= live_value;
      end
    end
  end

  // ---- compare ---------------------------------------------------------------
  // The compare needs no SRAM data, so it starts a cycle before the bucket
  // ways' and takes two cycles: the field compares, then the match.
  logic [SLOTS-1:0] bucket_equal, key_equal, tenant_equal, match, match_gen;
  logic             compare_valid, compare_kind, compare_gen;

  always_ff @(posedge clk) begin
    compare_valid <= probe_valid;
    compare_kind  <= probe_kind;
    compare_gen   <= probe_gen;
    for (int i = 0; i < SLOTS; i++) begin
      bucket_equal[i] <= buckets[i] == probe_bucket;
      key_equal[i]    <= ways[i][WAY_KEY_LO +: STORED_W] == probe_key;
      tenant_equal[i] <= ways[i][WAY_TENANT_LO +: TENANT_W] == probe_tenant;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      logic live;
      live = compare_kind ? (ways[i][WAY_GEN_LO + int'(compare_gen)] && tenant_equal[i])
                          : active_live[i];
      match[i]     <= compare_valid && live && bucket_equal[i] && key_equal[i];
      match_gen[i] <= compare_kind ? compare_gen : active_gen[i];
    end
  end

  // ---- first match, then its way -------------------------------------------------
  logic [3:0] first, first_slot;
  logic       first_hit, first_gen;

  always_comb begin
    first = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (match[i]) first = 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    first_hit  <= |match;
    first_gen  <= match_gen[first];
    first_slot <= first;
    hit        <= first_hit;
    hit_gen    <= first_gen;
    hit_way    <= ways[first_slot];
  end

endmodule
