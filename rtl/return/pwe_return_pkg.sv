// Return direction formats

package pwe_return_pkg;
  import pwe_pkg::CTX_W, pwe_pkg::SEQ_W, pwe_pkg::PORT_W;

  localparam int ENCAPSULATORS  = 4;
  localparam int RING_LOG2      = 10;
  localparam int MAP_LOG2       = 12;
  localparam int ENCAP_COUNTERS = 7;
  localparam int PAYLOAD_WORDS  = 384;  // 1,536 bytes
  localparam int TABLE_USERS    = 2 * ENCAPSULATORS;
  localparam int DESCRIPTOR_WORDS = 6;

  // CTX_RETURN fields, in register order from bit 27 down
  typedef struct packed {
    logic              tunnel;
    logic              control_word;
    logic              sequenced;
    logic              enable;
    logic [PORT_W-1:0] port;
    logic [19:0]       label;
  } return_settings_t;

  // one return table row
  typedef struct packed {
    return_settings_t  settings;
    logic [19:0]       tunnel_label;
    logic [SEQ_W-1:0]  next_number;
  } return_entry_t;

  // NEXT_HOP of one network port
  typedef struct packed {
    logic              vlan_tagged;
    logic [11:0]       vlan;
    logic [47:0]       address;
  } next_hop_t;

  // header registers of a frame's network port, taken with its table row
  typedef struct packed {
    logic [10:0]       labels;
    next_hop_t         next_hop;
    logic [47:0]       source;
  } header_t;

  // frame descriptor, kept in the six ring words ahead of the payload
  typedef struct packed {
    logic [29:0]       spare;
    logic [8:0]        words;
    logic [1:0]        bytes;
    logic [CTX_W-1:0]  ctx;
    return_settings_t  settings;
    logic [19:0]       tunnel_label;
    header_t           header;
  } descriptor_t;

  // counter indices
  localparam int COUNT_SEEN     = 0;
  localparam int COUNT_SENT     = 1;
  localparam int COUNT_MAC      = 2;
  localparam int COUNT_LONG     = 3;
  localparam int COUNT_NO_MAP   = 4;
  localparam int COUNT_DISABLED = 5;
  localparam int COUNT_REFUSED  = 6;

  // table fields as the host addresses them
  typedef enum logic [1:0] {
    FIELD_RETURN   = 2'd0,
    FIELD_TUNNEL   = 2'd1,
    FIELD_SEQUENCE = 2'd2
  } table_field_e;

  // next sequence number, 65,535 is followed by 1
  function automatic logic [SEQ_W-1:0] step_number(logic [SEQ_W-1:0] number);
    return number == '1 ? SEQ_W'(1) : number + 1'b1;
  endfunction

endpackage
