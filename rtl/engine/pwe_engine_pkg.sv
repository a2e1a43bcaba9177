// Sequence engine formats

package pwe_engine_pkg;
  import pwe_pkg::*;

  // bad run that resynchronizes a context whose resync threshold is 0
  localparam int RESYNC_DEFAULT = 8;

  // context word, one table row per context
  typedef struct packed {
    logic                       enabled;
    logic                       sequenced;
    logic [PORT_W-1:0]          att_port;
    logic [7:0]                 resync_threshold;
    logic [15:0]                jitter_delay;
    logic [15:0]                loss_wait;
    logic [SEQ_W-1:0]           expected;
    logic [SLOT_W-1:0]          head;
    logic [SLOT_W-1:0]          tail;
    // head less the low bits of the window base, kept so that stage B
    // finds the window slot of an arrival without the distance subtraction
    logic [SLOT_W-1:0]          origin;
    logic [SLOTS-1:0][1:0]      state;
    logic [SLOTS-1:0]           lap;
    /* verilator lint_off SYMRSVDWORD */
    logic                       synchronized;
    /* verilator lint_on SYMRSVDWORD */
    logic                       first_pending;
    logic [SEQ_W-1:0]           first_sequence;
    logic                       loss_armed;
    logic [TIMER_W-1:0]         loss_start;
    logic [7:0]                 bad_run;
    logic                       hold_failed;
    logic                       resync_armed;
    logic                       head_ready;
  } context_word_t;

  // slot descriptor, one table row per context and slot
  typedef struct packed {
    logic [LEN_W-1:0]           length;
    logic [TIMER_W-1:0]         commit_time;
  } descriptor_t;

  // event kinds in arbitration order
  typedef enum logic [2:0] {
    EVENT_READ_DONE = 3'd0,
    EVENT_COMMIT    = 3'd1,
    EVENT_VERDICT   = 3'd2,
    EVENT_ALLOCATE  = 3'd3,
    EVENT_FOLLOW_ON = 3'd4,
    EVENT_SCAN      = 3'd5,
    EVENT_CONFIG    = 3'd6,
    EVENT_STATUS    = 3'd7
  } event_kind_e;

  typedef struct packed {
    event_kind_e                kind;
    logic [CTX_W-1:0]           ctx;
    logic [SLOT_W-1:0]          slot;
    logic [SEQ_W-1:0]           sequence_number;
    logic                       final_request;
    logic                       good;
    logic [LEN_W-1:0]           length;
    alloc_outcome_e             outcome;
    logic [1:0]                 source;
    logic                       scrub;
    ctx_config_t                setting;
  } event_t;

  // follow-on event, the context and the slot its plan names
  typedef struct packed {
    logic [CTX_W-1:0]           ctx;
    logic [SLOT_W-1:0]          slot;
  } follow_t;

  // which follow-on an event may start
  typedef enum logic [1:0] {
    FOLLOW_NONE   = 2'd0,
    FOLLOW_ANY    = 2'd1,
    FOLLOW_COMMIT = 2'd2
  } follow_mode_e;

endpackage
