// Trace capture, core side

module pwe_trace_capture
  import pwe_pkg::*;
  import pwe_trace_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TIME_W-1:0]    now,
  input  logic [5:0]           cycle,

  input  logic [1:0]           engine_valid,
  input  trace_event_t         engine_event [2],
  input  logic [7:0]           rx_end_valid,
  input  logic [7:0][2:0]      rx_end_flags,
  input  logic [7:0][10:0]     rx_end_bytes,
  input  logic [7:0]           tx_sent_valid,
  input  logic [7:0]           tx_sent_bad_fcs,
  input  logic [7:0][10:0]     tx_sent_bytes,

  input  logic                 trace_request,
  input  logic                 reg_write,
  input  logic [23:2]          reg_address,
  input  logic [31:0]          reg_write_data,
  output logic                 trace_ack,
  output logic [31:0]          trace_read_data,

  output logic                 buffer_write,
  output logic [ADDRESS_W-1:0] buffer_address,
  output logic [RECORD_W-1:0]  buffer_data,
  output logic [POINTER_W-1:0] write_gray,
  input  logic [POINTER_W-1:0] read_count_gray,
  output capture_view_t        view,
  output logic                 view_toggle,
  input  logic                 view_answer,
  output logic                 arm_request,
  input  logic                 arm_answer,
  input  logic                 command_toggle,
  input  bridge_command_e      command_code,
  input  logic                 usb_in_reset
);

  localparam int STAMP_W = TIME_W + 6;
  localparam int COUNT_W = $clog2(SOURCES + 1);
  // cycles for a host trigger record to pass a full queue into the buffer
  localparam int TRIGGER_SETTLE = 20;

  typedef struct packed {
    trace_event_t [1:0]      engine;
    logic [7:0][2:0]         rx_flags;
    logic [7:0][10:0]        rx_bytes;
    logic [7:0]              tx_bad_fcs;
    logic [7:0][10:0]        tx_bytes;
    logic                    from_bridge;
  } payload_t;

  typedef struct packed {
    logic [STAMP_W-1:0]      stamp;
    logic [SOURCES-1:0]      valid;
    payload_t                payload;
  } group_t;

  // Capture state, written in stage 4

  capture_state_e       state;
  logic                 capturing;
  logic [POINTER_W-1:0] write_pointer, first, kept;
  logic [ADDRESS_W-1:0] pre_limit, post_left, trigger_position;
  logic                 trigger_held, host_triggered, records_lost;
  logic [31:0]          written, lost;
  logic [7:0]           dropped;

  assign capturing = state == CAPTURE_ARMED || state == CAPTURE_TRIGGERED;

  // Registers

  logic [CTX_W-1:0]     trigger_context;
  logic                 trigger_any, trigger_on_skip;
  logic [ADDRESS_W-1:0] pre_setting, post_setting;
  logic [15:0]          mask;
  logic [3:0]           offset;
  logic                 register_write, register_command;
  logic [2:0]           command_bits;

  // the decoder has already matched the upper address bits
  logic unused;
  assign unused = ^{reg_address[23:6], reg_write_data[31:18]};

  assign offset           = reg_address[5:2];
  assign register_write   = trace_request && reg_write;
  assign command_bits     = reg_write_data[2:0];
  assign register_command = register_write && offset == 4'd0 &&
                            (command_bits == 3'b001 || command_bits == 3'b010 || command_bits == 3'b100);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_context <= '0;
      trigger_any     <= 1'b1;
      trigger_on_skip <= 1'b1;
      pre_setting     <= 13'd4095;
      post_setting    <= 13'd4096;
      mask            <= 16'hFFFE;
    end else if (register_write) begin
      case (offset)
        4'd2: begin
          trigger_context <= reg_write_data[8:0];
          trigger_any     <= reg_write_data[16];
          trigger_on_skip <= reg_write_data[17];
        end
        4'd3: pre_setting  <= reg_write_data[12:0];
        4'd4: post_setting <= reg_write_data[12:0];
        4'd5: mask         <= {reg_write_data[15:1], 1'b0};
        default: ;
      endcase
    end
  end

  // Take one command per cycle, the register port first

  logic arm_pending, arm_go, arm_done, disarm_go, trigger_go, trigger_from_bridge;
  logic command_seen, command_done, bridge_arm_wait, take_bridge;
  logic [4:0] trigger_settle;

  // Hold a bridge command back in the cycle a pending arm goes ahead, so a
  // bridge arm always starts a capture of its own.
  assign arm_go      = arm_pending && (arm_answer == arm_request || usb_in_reset);
  assign take_bridge = command_toggle != command_seen && !register_command && !arm_go;

  always_comb begin
    disarm_go           = 1'b0;
    trigger_go          = 1'b0;
    trigger_from_bridge = 1'b0;
    if (register_command) begin
      disarm_go  = command_bits == 3'b010;
      trigger_go = command_bits == 3'b100;
    end else if (take_bridge) begin
      disarm_go           = command_code == COMMAND_DISARM;
      trigger_go          = command_code == COMMAND_TRIGGER;
      trigger_from_bridge = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_pending     <= 1'b0;
      arm_request     <= 1'b0;
      arm_done        <= 1'b0;
      command_seen    <= 1'b0;
      command_done    <= 1'b0;
      bridge_arm_wait <= 1'b0;
      trigger_settle  <= '0;
    end else begin
      if (arm_go) begin
        arm_pending <= 1'b0;
        arm_done    <= arm_request;
      end else if (!arm_pending && ((register_command && command_bits == 3'b001) ||
                                    (take_bridge && command_code == COMMAND_ARM))) begin
        arm_pending <= 1'b1;
        arm_request <= !arm_request;
      end

      // answer a bridge command once it has taken effect
      // a usb reset returns the bridge's command toggle to 0
      if (usb_in_reset) begin
        command_seen    <= 1'b0;
        command_done    <= 1'b0;
        bridge_arm_wait <= 1'b0;
        trigger_settle  <= '0;
      end else if (take_bridge) begin
        command_seen    <= command_toggle;
        bridge_arm_wait <= command_code == COMMAND_ARM;
        trigger_settle  <= command_code == COMMAND_TRIGGER ? 5'(TRIGGER_SETTLE) : 5'd0;
        if (command_code == COMMAND_NONE || command_code == COMMAND_DISARM) command_done <= command_toggle;
      end else begin
        if (arm_go && bridge_arm_wait) begin
          bridge_arm_wait <= 1'b0;
          command_done    <= command_seen;
        end
        if (trigger_settle != '0) begin
          trigger_settle <= trigger_settle - 1'b1;
          if (trigger_settle == 5'd1) command_done <= command_seen;
        end
      end
    end
  end

  // Gather the records of this cycle, stage 1

  function automatic logic kind_enabled(logic [15:0] enabled, logic [3:0] kind);
    return enabled[kind];
  endfunction

  logic [SOURCES-1:0] in_valid;
  logic [STAMP_W-1:0] in_stamp;
  payload_t           in_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else if (arm_go) begin
      in_valid <= '0;
    end else begin
      for (int i = 0; i < 2; i++)
        in_valid[i] <= capturing && engine_valid[i] && kind_enabled(mask, engine_event[i].kind);
      for (int m = 0; m < MAC_PORTS; m++) begin
        in_valid[2 + m]  <= capturing && rx_end_valid[m] &&
                            kind_enabled(mask, m < NET_PORTS ? KIND_RX_NETWORK : KIND_RX_ATTACH);
        in_valid[10 + m] <= capturing && tx_sent_valid[m] &&
                            kind_enabled(mask, m < NET_PORTS ? KIND_TX_NETWORK : KIND_TX_ATTACH);
      end
      in_valid[18] <= trigger_go && state == CAPTURE_ARMED && kind_enabled(mask, KIND_HOST_TRIGGER);
    end
  end

  always_ff @(posedge clk) begin
    in_stamp               <= {now, cycle};
    in_payload.engine[0]   <= engine_event[0];
    in_payload.engine[1]   <= engine_event[1];
    in_payload.rx_flags    <= rx_end_flags;
    in_payload.rx_bytes    <= rx_end_bytes;
    in_payload.tx_bad_fcs  <= tx_sent_bad_fcs;
    in_payload.tx_bytes    <= tx_sent_bytes;
    in_payload.from_bridge <= trigger_from_bridge;
  end

  // Queue the records that fit, stage 2

  // A cycle's records are kept as one group with a shared stamp, so every
  // source has its own field and only the group is addressed.
  group_t             groups [QUEUE_DEPTH];
  logic [3:0]         group_head, group_tail;
  logic [4:0]         occupancy, room;
  logic [SOURCES-1:0] keep, drained, remaining, chosen;
  logic [COUNT_W-1:0] offered, accepted;
  logic               drain;

  assign room    = 5'(QUEUE_DEPTH) - occupancy;
  assign offered = COUNT_W'($countones(in_valid));

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      keep[s] = in_valid[s] && COUNT_W'($countones(in_valid & ((SOURCES'(1) << s) - 1'b1))) < COUNT_W'(room);
    accepted = offered < COUNT_W'(room) ? offered : COUNT_W'(room);
  end

  always_ff @(posedge clk) begin
    if (keep != '0) groups[group_tail] <= '{stamp: in_stamp, valid: keep, payload: in_payload};
  end

  // Drain the oldest record, stage 3

  group_t head_group;

  assign head_group = groups[group_head];
  assign remaining  = head_group.valid & ~drained;
  assign chosen     = remaining & -remaining;
  assign drain      = occupancy != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_head <= '0;
      group_tail <= '0;
      occupancy  <= '0;
      drained    <= '0;
    end else if (arm_go) begin
      group_head <= '0;
      group_tail <= '0;
      occupancy  <= '0;
      drained    <= '0;
    end else begin
      if (keep != '0) group_tail <= group_tail + 1'b1;
      occupancy <= occupancy + 5'(accepted) - 5'(drain);
      if (drain) begin
        if (remaining == chosen) begin
          group_head <= group_head + 1'b1;
          drained    <= '0;
        end else begin
          drained    <= drained | chosen;
        end
      end
    end
  end

  // Build the record of the chosen source
  logic [RECORD_W-1:0] record;
  trace_event_t        body;

  // chosen is one-hot, so the sources are merged by OR rather than a priority chain
  always_comb begin
    payload_t     held_payload;
    trace_event_t candidate;

    held_payload = head_group.payload;
    body         = '0;
    for (int i = 0; i < 2; i++) body |= chosen[i] ? held_payload.engine[i] : '0;
    for (int m = 0; m < MAC_PORTS; m++) begin
      candidate = '{kind: m < NET_PORTS ? KIND_RX_NETWORK : KIND_RX_ATTACH, context_id: '0,
                    slot: {1'b0, held_payload.rx_flags[m]}, sequence_number: '0, port: PORT_W'(m),
                    detail: held_payload.rx_bytes[m]};
      body |= chosen[2 + m] ? candidate : '0;
      candidate = '{kind: m < NET_PORTS ? KIND_TX_NETWORK : KIND_TX_ATTACH, context_id: '0,
                    slot: {3'b000, held_payload.tx_bad_fcs[m]}, sequence_number: '0, port: PORT_W'(m),
                    detail: held_payload.tx_bytes[m]};
      body |= chosen[10 + m] ? candidate : '0;
    end
    candidate = '{kind: KIND_HOST_TRIGGER, context_id: '0, slot: '0, sequence_number: '0, port: '0,
                  detail: LEN_W'(held_payload.from_bridge)};
    body |= chosen[18] ? candidate : '0;
    record = {body.kind, head_group.stamp, body.context_id, body.slot, body.sequence_number, body.port,
              body.detail};
  end

  logic                record_valid, record_match, record_host;
  logic [RECORD_W-1:0] record_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)      record_valid <= 1'b0;
    else if (arm_go) record_valid <= 1'b0;
    else             record_valid <= drain;
  end

  always_ff @(posedge clk) begin
    record_data  <= record;
    record_host  <= body.kind == KIND_HOST_TRIGGER;
    record_match <= body.kind == KIND_HOST_TRIGGER ||
                    (body.kind == KIND_SKIP && trigger_on_skip &&
                     (trigger_any || body.context_id == trigger_context));
  end

  // Write the buffer and follow the capture, stage 4

  assign buffer_write   = record_valid && capturing && !disarm_go && !arm_go;
  assign buffer_address = write_pointer[ADDRESS_W-1:0];
  assign buffer_data    = record_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= CAPTURE_IDLE;
      write_pointer    <= '0;
      write_gray       <= '0;
      first            <= '0;
      kept             <= '0;
      pre_limit        <= '0;
      post_left        <= '0;
      trigger_position <= '0;
      trigger_held     <= 1'b0;
      host_triggered   <= 1'b0;
      records_lost     <= 1'b0;
      written          <= '0;
      lost             <= '0;
      dropped          <= '0;
    end else if (arm_go) begin
      // keep the last P records before the trigger, P = min(TRACE_PRE, 8191 - TRACE_POST)
      state            <= CAPTURE_ARMED;
      first            <= write_pointer;
      kept             <= '0;
      pre_limit        <= pre_setting < ~post_setting ? pre_setting : ~post_setting;
      post_left        <= post_setting;
      trigger_position <= '0;
      trigger_held     <= 1'b0;
      host_triggered   <= 1'b0;
      records_lost     <= 1'b0;
      written          <= '0;
      lost             <= '0;
      dropped          <= '0;
    end else begin
      if (offered != accepted) begin
        lost         <= lost + 32'(offered - accepted);
        records_lost <= 1'b1;
      end

      // count the records still on their way when the capture stopped
      if (record_valid && !buffer_write) dropped <= dropped + 1'b1;

      if (disarm_go && capturing) begin
        state <= CAPTURE_STOPPED;
      end else if (buffer_write) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
        written       <= written + 1'b1;
        if (state == CAPTURE_ARMED) begin
          if (record_match) begin
            trigger_position <= ADDRESS_W'(kept);
            trigger_held     <= 1'b1;
            host_triggered   <= record_host;
            state            <= post_left == '0 ? CAPTURE_STOPPED : CAPTURE_TRIGGERED;
          end else if (kept == POINTER_W'(pre_limit)) begin
            first <= first + 1'b1;
          end else begin
            kept  <= kept + 1'b1;
          end
        end else begin
          post_left <= post_left - 1'b1;
          if (post_left == 13'd1) state <= CAPTURE_STOPPED;
        end
      end
    end
  end

  // Follow the bridge's read position

  // The count jumps back on a rewind, an arm or a usb reset, so a value is
  // used only once two samples in a row agree.
  logic [POINTER_W-1:0] read_count_last, read_count, held, unread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count_last <= '0;
      read_count      <= '0;
    end else begin
      read_count_last <= read_count_gray;
      if (read_count_gray == read_count_last) read_count <= from_gray(read_count_gray);
    end
  end

  assign held   = write_pointer - first;
  assign unread = (state == CAPTURE_TRIGGERED || state == CAPTURE_STOPPED) && read_count <= held ?
                  held - read_count : held;

  // Announce the capture to the bridge

  capture_view_t live;
  logic          resend;

  assign live = '{state: state, first: first, trigger_position: trigger_position,
                  trigger_held: trigger_held, host_triggered: host_triggered, records_lost: records_lost,
                  arm_done: arm_done, command_done: command_done};

  // A usb reset clears the bridge's copy, so the view is sent again once
  // the reset has ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view        <= '0;
      view_toggle <= 1'b0;
      resend      <= 1'b1;
    end else if (usb_in_reset) begin
      resend <= 1'b1;
    end else if (view_answer == view_toggle && (resend || live != view)) begin
      view        <= live;
      view_toggle <= !view_toggle;
      resend      <= 1'b0;
    end
  end

  // Answer register reads

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_ack       <= 1'b0;
      trace_read_data <= '0;
    end else begin
      trace_ack       <= trace_request;
      trace_read_data <= '0;
      if (trace_request && !reg_write) begin
        case (offset)
          4'd1: trace_read_data <= {2'b00, held, 11'd0, host_triggered, trigger_held, arm_pending, state};
          4'd2: trace_read_data <= {14'd0, trigger_on_skip, trigger_any, 7'd0, trigger_context};
          4'd3: trace_read_data <= {19'd0, pre_setting};
          4'd4: trace_read_data <= {19'd0, post_setting};
          4'd5: trace_read_data <= {16'd0, mask};
          4'd6: trace_read_data <= {2'b00, unread, 3'b000, trigger_position};
          4'd7: trace_read_data <= written;
          4'd8: trace_read_data <= lost;
          4'd9: trace_read_data <= 32'(dropped);
          default: ;
        endcase
      end
    end
  end

endmodule
