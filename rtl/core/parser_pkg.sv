// ===========================================================================
// parser_pkg.sv : parser instruction fields and header record
// ===========================================================================

package parser_pkg;

  // ---- frame classes --------------------------------------------------------
  typedef enum logic [3:0] {
    C_PARSE       = 4'd0,
    C_NO_TENANT   = 4'd1,
    C_NOT_IP      = 4'd2,
    C_TAG_UNICAST = 4'd3,
    C_TAG_FLOOD   = 4'd4,
    C_IPV4_TCP    = 4'd5,
    C_IPV4_UDP    = 4'd6,
    C_IPV4_OTHER  = 4'd7,
    C_ARP         = 4'd8
  } class_t;

  function automatic logic needs_lookup(class_t cls);
    case (cls)
      C_TAG_UNICAST, C_TAG_FLOOD, C_IPV4_TCP, C_IPV4_UDP, C_IPV4_OTHER, C_ARP:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // ---- instruction word -----------------------------------------------------
  localparam int INSTR_W   = 18;
  localparam int PAIR_W    = 8;
  localparam logic [PAIR_W-1:0] ENTRY_PAIR = '0;

  // conditions, tested on the current word or on the held word
  localparam logic [3:0] P_ALWAYS  = 4'd0;
  localparam logic [3:0] P_NEVER   = 4'd1;
  localparam logic [3:0] P_VLAN    = 4'd2;   // word == 0x8100
  localparam logic [3:0] P_TAG     = 4'd3;   // word == 0x88B5
  localparam logic [3:0] P_OUTER   = 4'd4;   // word == 0x88B6
  localparam logic [3:0] P_VERSION = 4'd5;   // word[15:8] == 0x01
  localparam logic [3:0] P_GROUP   = 4'd6;   // word[8], destination group bit
  localparam logic [3:0] P_TCP     = 4'd7;   // word[7:0] == 6
  localparam logic [3:0] P_H_IPV4  = 4'd8;   // held == 0x0800
  localparam logic [3:0] P_H_ARP   = 4'd9;   // held == 0x0806
  localparam logic [3:0] P_H_UDP   = 4'd10;  // held[7:0] == 17

  // actions on the current word
  localparam logic [3:0] A_NOP    = 4'd0;
  localparam logic [3:0] A_HOLD   = 4'd1;
  localparam logic [3:0] A_IHL    = 4'd2;
  localparam logic [3:0] A_TENANT = 4'd3;    // with the version check
  localparam logic [3:0] A_SRC0   = 4'd4;
  localparam logic [3:0] A_SRC1   = 4'd5;
  localparam logic [3:0] A_SRC2   = 4'd6;
  localparam logic [3:0] A_DST0   = 4'd7;
  localparam logic [3:0] A_DST1   = 4'd8;
  localparam logic [3:0] A_DST2   = 4'd9;
  localparam logic [3:0] A_ETYPE  = 4'd10;   // hold, a VLAN tag may follow
  localparam logic [3:0] A_ETYPE2 = 4'd11;   // hold, the EtherType after a tag

  typedef struct packed {
    logic              done;     // emit the record after this word
    logic              skip;     // then skip the IPv4 options
    logic [3:0]        action;
    logic [3:0]        cond;     // class when done
    logic [PAIR_W-1:0] pair;     // successors at 2*pair+1 (true), 2*pair
  } instr_t;

  // ---- header record ---------------------------------------------------------
  localparam int KEY_W = 51;

  typedef struct packed {
    class_t                      cls;
    logic                        uplink;
    logic [7:0]                  port_enable;   // port settings at the frame's START
    logic [7:0]                  port_uplink;
    logic                        tenant_valid;
    logic [tie_pkg::TENANT_W-1:0] tenant;
    logic [KEY_W-1:0]            src_key;
    logic [KEY_W-1:0]            dst_key;
  } hdr_t;

endpackage
