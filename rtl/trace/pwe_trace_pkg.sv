// Trace capture formats

package pwe_trace_pkg;

  localparam int RECORDS      = 8192;
  localparam int RECORD_W     = 72;
  localparam int ADDRESS_W    = 13;
  localparam int POINTER_W    = 14;
  localparam int SOURCES      = 19;
  localparam int QUEUE_DEPTH  = 16;

  // record kinds written by the unit itself
  localparam logic [3:0] KIND_SKIP         = 4'd6;
  localparam logic [3:0] KIND_HOST_TRIGGER = 4'd9;
  localparam logic [3:0] KIND_RX_NETWORK   = 4'd10;
  localparam logic [3:0] KIND_RX_ATTACH    = 4'd11;
  localparam logic [3:0] KIND_TX_NETWORK   = 4'd12;
  localparam logic [3:0] KIND_TX_ATTACH    = 4'd13;

  typedef enum logic [1:0] {
    CAPTURE_IDLE      = 2'd0,
    CAPTURE_ARMED     = 2'd1,
    CAPTURE_TRIGGERED = 2'd2,
    CAPTURE_STOPPED   = 2'd3
  } capture_state_e;

  // bridge commands passed to the core
  typedef enum logic [1:0] {
    COMMAND_NONE    = 2'd0,
    COMMAND_ARM     = 2'd1,
    COMMAND_DISARM  = 2'd2,
    COMMAND_TRIGGER = 2'd3
  } bridge_command_e;

  // capture as the bridge sees it, held stable while it is announced
  typedef struct packed {
    capture_state_e       state;
    logic [POINTER_W-1:0] first;
    logic [ADDRESS_W-1:0] trigger_position;
    logic                 trigger_held;
    logic                 host_triggered;
    logic                 records_lost;
    logic                 arm_done;
    logic                 command_done;
  } capture_view_t;

  function automatic logic [POINTER_W-1:0] to_gray(logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    result[POINTER_W-1] = value[POINTER_W-1];
    for (int position = POINTER_W - 2; position >= 0; position--)
      result[position] = result[position+1] ^ value[position];
    return result;
  endfunction

endpackage
