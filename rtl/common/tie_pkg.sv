// ===========================================================================
// tie_pkg.sv : shared constants and record layouts
// ===========================================================================

package tie_pkg;

  // ---- sizes --------------------------------------------------------------
  localparam int PORTS         = 8;
  localparam int SHELL_TENANTS = 128;
`ifdef TIE_CORE_TENANTS
  localparam int CORE_TENANTS  = `TIE_CORE_TENANTS;
`else
  localparam int CORE_TENANTS  = 128;
`endif
  localparam int TENANT_W      = 7;

  // ---- variant ------------------------------------------------------------
  localparam int VARIANT_TAG    = 0;
  localparam int VARIANT_TUNNEL = 1;

  function automatic int ins_bytes(int variant);
    return (variant == VARIANT_TUNNEL) ? 24 : 8;
  endfunction

  function automatic int key_width(int variant);
    return (variant == VARIANT_TUNNEL) ? 51 : 48;
  endfunction

  localparam logic [15:0] ETYPE_TAG    = 16'h88B5;
  localparam logic [15:0] ETYPE_TUNNEL = 16'h88B6;
  localparam logic [15:0] ETYPE_VLAN   = 16'h8100;
  localparam logic [15:0] ETYPE_IPV4   = 16'h0800;
  localparam logic [15:0] ETYPE_ARP    = 16'h0806;
  localparam logic [7:0]  EDIT_VERSION = 8'h01;

  localparam int MAX_SERVER_FRAME = 1522;
  localparam int MIN_FRAME        = 64;

  // ---- RX and TX FIFO entries ----------------------------------------------
  localparam logic [1:0] RX_DATA  = 2'd0;
  localparam logic [1:0] RX_START = 2'd1;
  localparam logic [1:0] RX_END   = 2'd2;
  localparam logic [1:0] RX_IDLE  = 2'd3;

  // END status bits; 12 and 11 are added by the core's receive guard
  localparam int ST_FCS_BAD   = 15;
  localparam int ST_RX_ERROR  = 14;
  localparam int ST_TOO_LONG  = 13;
  localparam int ST_STALLED   = 12;
  localparam int ST_PORT_DOWN = 11;

  localparam logic [1:0] TX_DATA  = 2'd0;
  localparam logic [1:0] TX_LAST2 = 2'd1;
  localparam logic [1:0] TX_LAST1 = 2'd2;

  localparam int RX_ADMIT_FREE = 800;

  // ---- way layout -----------------------------------------------------------
  localparam int WAY_W       = 54;
  localparam int BUCKET_W    = 108;
  localparam int STORED_W    = 37;
  localparam int BUCKET_IDX_W = 17;

  localparam int WAY_GEN_LO    = 52;   // 53:52 generation mask
  localparam int WAY_TENANT_LO = 45;   // 51:45 tenant
  localparam int WAY_KEY_LO    = 8;    // 44:8 stored key
  localparam int WAY_MASK_LO   = 0;    // 7:0 port mask

  // ---- lookup port ----------------------------------------------------------
  localparam int LK_REQ_W = 67;
  localparam int LK_RSP_W = 60;
  localparam int LK_OUTSTANDING = 4;

  typedef struct packed {
    logic [2:0]              seq;
    logic                    kind;        // 0 source, 1 destination
    logic                    use_active;
    logic                    gen;
    logic [TENANT_W-1:0]     tenant;
    logic [BUCKET_IDX_W-1:0] bucket;
    logic [STORED_W-1:0]     key;
  } lk_req_t;

  typedef struct packed {
    logic [2:0]       seq;
    logic             kind;
    logic             hit;
    logic             gen;
    logic [WAY_W-1:0] way;
  } lk_rsp_t;

  // ---- drop reasons ---------------------------------------------------------
  typedef enum logic [3:0] {
    R_NONE           = 4'd0,
    R_FCS            = 4'd1,
    R_RUNT           = 4'd2,
    R_OVERSIZE       = 4'd3,
    R_STALLED        = 4'd4,
    R_UNKNOWN_SOURCE = 4'd5,
    R_SPOOF          = 4'd6,
    R_NO_TENANT      = 4'd7,
    R_NOT_IP         = 4'd8,
    R_NO_ROUTE       = 4'd9,
    R_LOOKUP_LATE    = 4'd10,
    R_POLICED        = 4'd11,
    R_CUTOFF         = 4'd12,
    R_PARSE          = 4'd13,
    R_BUFFER_FULL    = 4'd14,
    R_PORT_DOWN      = 4'd15
  } reason_t;

  // ---- frame descriptor -----------------------------------------------------
  typedef struct packed {
    reason_t             reason;
    logic [TENANT_W-1:0] tenant;
    logic                gen;
    logic [7:0]          egress;
    logic                uplink_in;     // ingress role the frame was judged under
    logic [7:0]          insert;        // copies edited for an uplink egress
    logic [10:0]         length;
  } desc_t;

  // ---- egress frame header --------------------------------------------------
  typedef struct packed {
    logic [10:0]         length;
    logic [TENANT_W-1:0] tenant;
    logic [2:0]          ingress;
    logic                uplink_in;
    logic                insert;
    logic [8:0]          reserved;
  } eg_hdr_t;

  // ---- timing bounds (core_clk cycles) --------------------------------------
  localparam int STALL_TIMEOUT = 256;
  localparam int DST_BOUND     = 256;
  localparam int RSP_TIMEOUT   = 1024;
  localparam int HDR_QUEUE     = 8;

  // ---- access check verdict, one per frame in order -------------------------
  typedef struct packed {
    reason_t             reason;        // lookup-stage reason or R_NONE
    logic                tenant_known;
    logic [TENANT_W-1:0] tenant;
    logic                gen;
    logic [7:0]          egress;
    logic [7:0]          egress_uplink; // port roles the frame was judged under
  } verdict_t;

endpackage
