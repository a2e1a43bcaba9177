// Trace capture unit testbench

`timescale 1ns / 1ps

module tb_trace;
  import pwe_pkg::*;

  localparam logic [23:0] ADDRESS_COMMAND  = 24'h000300;
  localparam logic [23:0] ADDRESS_STATUS   = 24'h000304;
  localparam logic [23:0] ADDRESS_TRIGGER  = 24'h000308;
  localparam logic [23:0] ADDRESS_PRE      = 24'h00030C;
  localparam logic [23:0] ADDRESS_POST     = 24'h000310;
  localparam logic [23:0] ADDRESS_MASK     = 24'h000314;
  localparam logic [23:0] ADDRESS_POSITION = 24'h000318;
  localparam logic [23:0] ADDRESS_WRITTEN  = 24'h00031C;
  localparam logic [23:0] ADDRESS_LOST     = 24'h000320;
  localparam logic [23:0] ADDRESS_DROPPED  = 24'h000324;

  localparam int BUFFER_RECORDS = 8192;
  localparam int QUEUE_RECORDS  = 16;
  localparam int ACK_LIMIT      = 24;
  localparam longint STAMP_MODULUS = 64'd50 * (64'd1 << 20);

  localparam byte unsigned COMMAND_READ    = 8'h52;
  localparam byte unsigned COMMAND_STATUS  = 8'h53;
  localparam byte unsigned COMMAND_ARM     = 8'h41;
  localparam byte unsigned COMMAND_DISARM  = 8'h44;
  localparam byte unsigned COMMAND_TRIGGER = 8'h54;
  localparam byte unsigned COMMAND_REWIND  = 8'h5A;

  localparam int STATE_IDLE      = 0;
  localparam int STATE_ARMED     = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_STOPPED   = 3;

  // Score
  int passed = 0;
  int failed = 0;

  function automatic void check(string what, longint got, longint expected);
    if (got == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got 0x%0x (%0d), expected 0x%0x (%0d) at %0t", what, got, got, expected, expected, $time);
    end
  endfunction

  function automatic void check_true(string what, bit condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endfunction

  // Core clock and reset
  logic clk_core = 1'b0;
  logic rst_n    = 1'b0;
  always #10 clk_core = !clk_core;

  // Time and cycle stamp, driven from one running count of core cycles
  longint      core_count = 64'd50 * ((64'd1 << 20) - 64'd40);
  logic [19:0] now;
  logic [5:0]  cycle;
  assign now   = 20'((core_count / 50) % (64'd1 << 20));
  assign cycle = 6'(core_count % 50);
  always @(posedge clk_core) core_count <= core_count + 1;

  // USB clock from the bridge model, stoppable for one test
  wire  bridge_clock;
  logic usb_clock_run = 1'b1;
  logic clk_usb;
  always @(bridge_clock) if (usb_clock_run || !bridge_clock) clk_usb = bridge_clock;
  logic rst_usb_n = 1'b0;

  // Unit ports
  logic [1:0]           engine_valid = '0;
  trace_event_t         engine_event [2];
  logic [7:0]           rx_end_valid = '0;
  logic [7:0][2:0]      rx_end_flags = '0;
  logic [7:0][10:0]     rx_end_bytes = '0;
  logic [7:0]           tx_sent_valid = '0;
  logic [7:0]           tx_sent_bad_fcs = '0;
  logic [7:0][10:0]     tx_sent_bytes = '0;
  logic                 trace_request = 1'b0;
  logic                 reg_write = 1'b0;
  logic [23:2]          reg_address = '0;
  logic [31:0]          reg_write_data = '0;
  logic                 trace_ack;
  logic [31:0]          trace_read_data;
  logic [7:0]           usb_data_in;
  logic [7:0]           usb_data_out;
  logic                 usb_data_oe;
  wire                  usb_rxf_n, usb_txe_n;
  logic                 usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]           usb_data;

  assign usb_data    = usb_data_oe ? usb_data_out : 8'bz;
  assign usb_data_in = usb_data;

  initial begin
    engine_event[0] = '0;
    engine_event[1] = '0;
  end

  pwe_trace dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .now             (now),
    .cycle           (cycle),
    .engine_valid    (engine_valid),
    .engine_event    (engine_event),
    .rx_end_valid    (rx_end_valid),
    .rx_end_flags    (rx_end_flags),
    .rx_end_bytes    (rx_end_bytes),
    .tx_sent_valid   (tx_sent_valid),
    .tx_sent_bad_fcs (tx_sent_bad_fcs),
    .tx_sent_bytes   (tx_sent_bytes),
    .trace_request   (trace_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .trace_ack       (trace_ack),
    .trace_read_data (trace_read_data),
    .clk_usb         (clk_usb),
    .rst_usb_n       (rst_usb_n),
    .usb_data_in     (usb_data_in),
    .usb_data_out    (usb_data_out),
    .usb_data_oe     (usb_data_oe),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n)
  );

  usb_fifo_bridge bridge (
    .clkout (bridge_clock),
    .data   (usb_data),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (usb_siwu_n)
  );

  // Expected records
  typedef struct {
    logic [71:0] bits;
    bit          host;
    longint      stamp_low;
    longint      stamp_high;
    bit          trigger_match;
  } record_t;

  function automatic logic [71:0] stamp_bits(longint count);
    logic [71:0] bits = '0;
    bits[67:48] = 20'((count / 50) % (64'd1 << 20));
    bits[47:42] = 6'(count % 50);
    return bits;
  endfunction

  function automatic longint stamp_of(logic [71:0] bits);
    return longint'(bits[67:48]) * 50 + longint'(bits[47:42]);
  endfunction

  // Testbench copy of the trigger, mask and size settings
  logic [8:0]  trigger_context = '0;
  bit          trigger_any = 1'b1;
  bit          trigger_skip = 1'b1;
  logic [15:0] mask = 16'hFFFE;
  int          pre_setting = 4095;
  int          post_setting = 4096;

  // Records since the arm took effect, with the settings taken at that arm
  bit          recording = 1'b0;
  bit          model_idle = 1'b1;
  record_t     since_arm [$];
  int          arm_pre = 4095;
  int          arm_post = 4096;
  int          disarm_at = -1;
  int          read_pointer = 0;

  function automatic int p_of(int pre, int post);
    return pre < BUFFER_RECORDS - 1 - post ? pre : BUFFER_RECORDS - 1 - post;
  endfunction

  // Offer one record to the scoreboard as the unit should see it
  function automatic void offer(logic [71:0] bits);
    record_t record;
    int kind = int'(bits[71:68]);
    if (!mask[kind]) return;
    record.bits = bits;
    record.host = 1'b0;
    record.stamp_low = 0;
    record.stamp_high = 0;
    record.trigger_match = kind == 6 && trigger_skip && (trigger_any || bits[41:33] == trigger_context);
    if (recording) since_arm.push_back(record);
  endfunction

  function automatic void offer_host(bit from_bridge, longint low, longint high);
    record_t record;
    if (!mask[9]) return;
    record.bits = '0;
    record.bits[71:68] = 4'd9;
    record.bits[0] = from_bridge;
    record.host = 1'b1;
    record.stamp_low = low;
    record.stamp_high = high;
    record.trigger_match = 1'b1;
    if (recording) since_arm.push_back(record);
  endfunction

  // Expected capture from the records since the arm
  typedef struct {
    int     state;
    int     position;
    bit     trigger_held;
    bit     host;
    longint written;
    int     first;
    int     last;
  } capture_t;

  function automatic capture_t model_capture();
    capture_t capture;
    int limit = disarm_at >= 0 ? disarm_at : since_arm.size();
    int p = p_of(arm_pre, arm_post);
    int trigger = -1;
    for (int i = 0; i < limit; i++)
      if (since_arm[i].trigger_match) begin
        trigger = i;
        break;
      end
    capture.host = 1'b0;
    if (model_idle) begin
      capture.state = STATE_IDLE;
      capture.position = 0;
      capture.trigger_held = 1'b0;
      capture.written = 0;
      capture.first = 0;
      capture.last = -1;
    end else if (trigger < 0) begin
      capture.state = disarm_at >= 0 ? STATE_STOPPED : STATE_ARMED;
      capture.position = 0;
      capture.trigger_held = 1'b0;
      capture.written = limit;
      capture.first = limit > p ? limit - p : 0;
      capture.last = limit - 1;
    end else begin
      capture.trigger_held = 1'b1;
      capture.host = since_arm[trigger].host;
      capture.position = trigger < p ? trigger : p;
      capture.first = trigger - capture.position;
      capture.last = trigger + arm_post < limit - 1 ? trigger + arm_post : limit - 1;
      capture.written = capture.last + 1;
      capture.state = capture.last == trigger + arm_post || disarm_at >= 0 ? STATE_STOPPED : STATE_TRIGGERED;
    end
    return capture;
  endfunction

  function automatic int held_of(capture_t capture);
    return capture.last - capture.first + 1;
  endfunction

  // records held as the status shows them, the last P while armed
  function automatic int status_held(capture_t capture);
    int p = p_of(arm_pre, arm_post);
    if (capture.state == STATE_IDLE) return 0;
    if (capture.state == STATE_ARMED) return capture.written < p ? int'(capture.written) : p;
    return held_of(capture);
  endfunction

  function automatic int readable_of(capture_t capture);
    return capture.state == STATE_TRIGGERED || capture.state == STATE_STOPPED ? held_of(capture) : 0;
  endfunction

  // Stimulus, one planned cycle at a time
  typedef struct {
    logic [1:0]       engine_valid;
    trace_event_t     engine0;
    trace_event_t     engine1;
    logic [7:0]       rx_valid;
    logic [7:0][2:0]  rx_flags;
    logic [7:0][10:0] rx_bytes;
    logic [7:0]       tx_valid;
    logic [7:0]       tx_bad_fcs;
    logic [7:0][10:0] tx_bytes;
  } cycle_plan_t;

  cycle_plan_t plan [$];

  function automatic cycle_plan_t empty_cycle();
    cycle_plan_t entry;
    entry.engine_valid = '0;
    entry.engine0 = '0;
    entry.engine1 = '0;
    entry.rx_valid = '0;
    entry.rx_flags = '0;
    entry.rx_bytes = '0;
    entry.tx_valid = '0;
    entry.tx_bad_fcs = '0;
    entry.tx_bytes = '0;
    return entry;
  endfunction

  function automatic logic [71:0] engine_bits(trace_event_t event_in, longint count);
    logic [71:0] bits = stamp_bits(count);
    logic [45:0] raw = event_in;
    bits[71:68] = raw[45:42];
    bits[41:0]  = raw[41:0];
    return bits;
  endfunction

  // Events are built as vectors, the struct's bits [41:0] being the record's
  function automatic trace_event_t make_event(int kind, logic [8:0] context_id, logic [3:0] slot,
                                              logic [15:0] sequence_number, logic [1:0] port, logic [10:0] detail);
    return trace_event_t'({4'(kind), context_id, slot, sequence_number, port, detail});
  endfunction

  function automatic trace_event_t garbage_event();
    return make_event($urandom, 9'($urandom), 4'($urandom), 16'($urandom), 2'($urandom), 11'($urandom));
  endfunction

  function automatic logic [8:0] context_of(trace_event_t event_in);
    logic [45:0] raw = event_in;
    return raw[41:33];
  endfunction

  // Drive a cycle and score its records in the fixed order
  always @(negedge clk_core) begin
    cycle_plan_t entry;
    logic [71:0] bits;
    if (plan.size() > 0) entry = plan.pop_front();
    else entry = empty_cycle();

    engine_valid = entry.engine_valid;
    engine_event[0] = entry.engine_valid[0] ? entry.engine0 : garbage_event();
    engine_event[1] = entry.engine_valid[1] ? entry.engine1 : garbage_event();
    rx_end_valid = entry.rx_valid;
    tx_sent_valid = entry.tx_valid;
    for (int m = 0; m < 8; m++) begin
      rx_end_flags[m] = entry.rx_valid[m] ? entry.rx_flags[m] : 3'($urandom);
      rx_end_bytes[m] = entry.rx_valid[m] ? entry.rx_bytes[m] : 11'($urandom);
      tx_sent_bad_fcs[m] = entry.tx_valid[m] ? entry.tx_bad_fcs[m] : 1'($urandom);
      tx_sent_bytes[m] = entry.tx_valid[m] ? entry.tx_bytes[m] : 11'($urandom);
    end

    if (entry.engine_valid[0]) offer(engine_bits(entry.engine0, core_count));
    if (entry.engine_valid[1]) offer(engine_bits(entry.engine1, core_count));
    for (int m = 0; m < 8; m++)
      if (entry.rx_valid[m]) begin
        bits = stamp_bits(core_count);
        bits[71:68] = m < 4 ? 4'd10 : 4'd11;
        bits[31:29] = entry.rx_flags[m];
        bits[12:11] = 2'(m % 4);
        bits[10:0] = entry.rx_bytes[m];
        offer(bits);
      end
    for (int m = 0; m < 8; m++)
      if (entry.tx_valid[m]) begin
        bits = stamp_bits(core_count);
        bits[71:68] = m < 4 ? 4'd12 : 4'd13;
        bits[29] = entry.tx_bad_fcs[m];
        bits[12:11] = 2'(m % 4);
        bits[10:0] = entry.tx_bytes[m];
        offer(bits);
      end
  end

  // Engine events with the fields that their kind names, zero elsewhere
  function automatic trace_event_t random_engine(int kind, int context_id = -1);
    logic [8:0]  context_value = context_id >= 0 ? 9'(context_id) : 9'($urandom);
    logic [3:0]  slot = '0;
    logic [15:0] sequence_number = '0;
    logic [10:0] detail = '0;
    logic [2:0]  outcome;
    case (kind)
      1: begin
        outcome = 3'($urandom_range(0, 6));
        slot = outcome == 3'd0 ? 4'($urandom) : 4'd0;
        sequence_number = 16'($urandom);
        detail = {7'd0, 1'($urandom), outcome};
      end
      2: detail = {7'd0, 1'($urandom), 3'($urandom_range(1, 5))};
      3, 4, 5: begin
        slot = 4'($urandom);
        sequence_number = 16'($urandom);
        detail = 11'($urandom_range(0, 1536));
      end
      6: begin
        slot = 4'($urandom);
        sequence_number = 16'($urandom);
        detail = 11'($urandom_range(1, 16));
      end
      7: slot = 4'($urandom);
      8: begin
        sequence_number = 16'($urandom);
        detail = {9'd0, 2'($urandom)};
      end
      default: ;
    endcase
    return make_event(kind, context_value, slot, sequence_number, 2'($urandom), detail);
  endfunction

  // Plan a cycle holding exactly one random record, never a skip unless asked
  function automatic cycle_plan_t random_cycle(bit allow_skip);
    cycle_plan_t entry = empty_cycle();
    int source = $urandom_range(0, 2);
    int kind;
    int m = $urandom_range(0, 7);
    case (source)
      0: begin
        do kind = $urandom_range(1, 8); while (kind == 6 && !allow_skip);
        entry.engine_valid = 2'b01;
        entry.engine0 = random_engine(kind);
      end
      1: begin
        entry.rx_valid[m] = 1'b1;
        entry.rx_flags[m] = 3'($urandom);
        entry.rx_bytes[m] = 11'($urandom);
      end
      default: begin
        entry.tx_valid[m] = 1'b1;
        entry.tx_bad_fcs[m] = 1'($urandom);
        entry.tx_bytes[m] = 11'($urandom);
      end
    endcase
    return entry;
  endfunction

  // Plan COUNT records, one per busy cycle, no skip record
  task automatic plan_records(int count, int idle_percent = 20);
    for (int i = 0; i < count; i++) begin
      while ($urandom_range(0, 99) < idle_percent) plan.push_back(empty_cycle());
      plan.push_back(random_cycle(1'b0));
    end
  endtask

  function automatic cycle_plan_t skip_cycle(int context_id);
    cycle_plan_t entry = empty_cycle();
    entry.engine_valid = 2'b01;
    entry.engine0 = random_engine(6, context_id);
    return entry;
  endfunction

  // Wait until every planned record has left the queue
  task automatic wait_plan(int settle = 40);
    while (plan.size() > 0) @(posedge clk_core);
    repeat (settle) @(posedge clk_core);
  endtask

  // Register port
  int         requests = 0;
  int         acks = 0;
  bit         ack_before = 1'b0;
  longint     request_stamp = 0;
  longint     ack_stamp = 0;

  always @(posedge clk_core) begin
    if (rst_n) begin
      if (trace_ack) acks++;
      if (trace_ack && ack_before) check_true("trace_ack is a one-cycle pulse", 1'b0);
    end
    ack_before = trace_ack;
  end

  task automatic register_access(bit write, logic [23:0] address, logic [31:0] data,
                                 output logic [31:0] read_data, input bit first_cycle = 1'b0);
    int waited = 0;
    bit acked = 1'b0;
    if (!first_cycle) begin
      @(negedge clk_core);
      trace_request = 1'b1;
      reg_write = write;
      reg_address = address[23:2];
      reg_write_data = data;
    end
    request_stamp = core_count;
    requests++;
    forever begin
      @(posedge clk_core);
      if (trace_ack) begin
        acked = 1'b1;
        read_data = trace_read_data;
        break;
      end
      waited++;
      @(negedge clk_core);
      trace_request = 1'b0;
      if (waited > 3 * ACK_LIMIT) break;
    end
    ack_stamp = core_count;
    @(negedge clk_core);
    trace_request = 1'b0;
    reg_write = 1'($urandom);
    reg_address = 22'($urandom);
    reg_write_data = $urandom;
    if (!acked) begin
      check_true($sformatf("register 0x%06x acknowledged", address), 1'b0);
      read_data = 'x;
    end else if (waited > ACK_LIMIT) begin
      check_true($sformatf("register 0x%06x acknowledged within %0d cycles (took %0d)", address, ACK_LIMIT, waited), 1'b0);
    end
  endtask

  task automatic write_register(logic [23:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
    case (address)
      ADDRESS_TRIGGER: begin
        trigger_context = data[8:0];
        trigger_any = data[16];
        trigger_skip = data[17];
      end
      ADDRESS_PRE:  pre_setting = int'(data[12:0]);
      ADDRESS_POST: post_setting = int'(data[12:0]);
      ADDRESS_MASK: mask = {data[15:1], 1'b0};
      default: ;
    endcase
  endtask

  task automatic read_register(logic [23:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'($urandom), data);
  endtask

  task automatic expect_register(string what, logic [23:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check(what, data, expected);
  endtask

  // Wait for the status register to show a state with no arm pending
  task automatic wait_state(int state, string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_register(ADDRESS_STATUS, status);
      if (int'(status[1:0]) == state && !status[2]) break;
    end
    check(what, status[1:0], state);
  endtask

  // Commands by register, with the scoreboard following them
  task automatic start_arm();
    model_idle = 1'b0;
    since_arm.delete();
    disarm_at = -1;
    read_pointer = 0;
    arm_pre = pre_setting;
    arm_post = post_setting;
  endtask

  task automatic arm_by_register(string what);
    wait_plan();
    write_register(ADDRESS_COMMAND, 32'h1);
    wait_state(STATE_ARMED, {what, ": armed"});
    start_arm();
    recording = 1'b1;
  endtask

  task automatic disarm_by_register();
    capture_t capture = model_capture();
    wait_plan();
    write_register(ADDRESS_COMMAND, 32'h2);
    if (capture.state == STATE_ARMED || capture.state == STATE_TRIGGERED) disarm_at = since_arm.size();
  endtask

  task automatic trigger_by_register();
    capture_t capture = model_capture();
    write_register(ADDRESS_COMMAND, 32'h4);
    if (capture.state == STATE_ARMED) offer_host(1'b0, request_stamp, ack_stamp + ACK_LIMIT);
  endtask

  // Register view of the expected capture
  task automatic check_registers(string what);
    capture_t capture = model_capture();
    logic [31:0] status, position, written, lost;
    logic [31:0] expected_status;
    int held = status_held(capture);
    read_register(ADDRESS_STATUS, status);
    read_register(ADDRESS_POSITION, position);
    read_register(ADDRESS_WRITTEN, written);
    read_register(ADDRESS_LOST, lost);
    expected_status = {2'b00, 14'(held), 11'd0, capture.host, capture.trigger_held, 1'b0, 2'(capture.state)};
    check({what, ": TRACE_STATUS"}, status, expected_status);
    if (capture.trigger_held) check({what, ": TRACE_POSITION[12:0]"}, position[12:0], capture.position);
    check({what, ": TRACE_POSITION[29:16] unread"}, position[29:16], held - read_pointer);
    check({what, ": TRACE_POSITION unnamed bits"}, {position[31:30], position[15:13]}, 0);
    check({what, ": TRACE_WRITTEN"}, written, capture.written);
    check({what, ": TRACE_LOST"}, lost, 0);
  endtask

  int   stall_cycles = 0;
  bit   backpressure = 1'b0;

  // Bridge host
  typedef struct {
    byte unsigned command;
    int           count;
    logic [7:0]   flags;
    int           unread;
    int           position;
    bit           complete;
  } header_t;

  longint      usb_cycles = 0;
  always @(posedge bridge_clock) usb_cycles++;

  task automatic bridge_send(byte unsigned value);
    bridge.send_to_device(value);
  endtask

  task automatic usb_wait(int count);
    repeat (count) @(posedge bridge_clock);
  endtask

  // Wait for LENGTH bytes from the unit, at most LIMIT bridge cycles
  task automatic bridge_collect(int length, int limit, ref byte unsigned bytes[$]);
    int waited = 0;
    while (bridge.from_device.size() < length && waited < limit) begin
      @(posedge bridge_clock);
      waited++;
    end
    while (bridge.from_device.size() > 0 && bytes.size() < length) bytes.push_back(bridge.from_device.pop_front());
  endtask

  task automatic wait_bytes(int length, string what);
    int waited = 0;
    while (bridge.from_device.size() < length && waited < 20 * length + 2000) begin
      @(posedge bridge_clock);
      waited++;
    end
    check_true({what, ": response under way"}, bridge.from_device.size() >= length);
  endtask

  task automatic bridge_response(byte unsigned command, output header_t header, ref logic [71:0] records[$],
                                 input int limit = 4000, input bit pause_records = 1'b0);
    byte unsigned bytes [$];
    int stalls = stall_cycles;
    records.delete();
    header.complete = 1'b0;
    header.count = 0;
    bridge_collect(9, limit, bytes);
    if (bytes.size() < 9) begin
      check_true($sformatf("response to 0x%02x: header arrives (%0d bytes)", command, bytes.size()), 1'b0);
      return;
    end
    check($sformatf("response to 0x%02x: byte 0", command), bytes[0], 8'hA5);
    check($sformatf("response to 0x%02x: byte 1", command), bytes[1], command);
    header.command = bytes[1];
    header.count = {bytes[2], bytes[3]};
    header.flags = bytes[4];
    header.unread = {bytes[5], bytes[6]};
    header.position = {bytes[7], bytes[8]};
    bytes.delete();
    backpressure = pause_records;
    bridge_collect(9 * header.count, limit + 40 * header.count, bytes);
    backpressure = 1'b0;
    if (bytes.size() < 9 * header.count) begin
      check_true($sformatf("response to 0x%02x: %0d records arrive (%0d bytes)", command, header.count, bytes.size()), 1'b0);
      return;
    end
    for (int i = 0; i < header.count; i++) begin
      logic [71:0] bits;
      for (int b = 0; b < 9; b++) bits = {bits[63:0], bytes[9 * i + b]};
      records.push_back(bits);
    end
    header.complete = 1'b1;
    usb_wait(3);
    check_true($sformatf("response to 0x%02x: one byte per cycle while usb_txe_n is low (%0d breaks)", command,
                         stall_cycles - stalls - 1), stall_cycles - stalls <= 1);
  endtask

  // Nothing more may come after a response or a command without one
  task automatic expect_silence(string what, int cycles = 60);
    usb_wait(cycles);
    if (bridge.from_device.size() > 0)
      $display("FAIL %s: %0d bytes after the end, starting %02x %02x %02x %02x", what, bridge.from_device.size(),
               bridge.from_device[0], bridge.from_device.size() > 1 ? bridge.from_device[1] : 8'h0,
               bridge.from_device.size() > 2 ? bridge.from_device[2] : 8'h0,
               bridge.from_device.size() > 3 ? bridge.from_device[3] : 8'h0);
    check({what, ": no further bytes from the unit"}, bridge.from_device.size(), 0);
    bridge.from_device.delete();
  endtask

  task automatic bridge_command(byte unsigned value, string what);
    bridge_send(value);
    usb_wait(8);
    expect_silence(what, 20);
  endtask

  // Compare records read with the capture from READ_POINTER on
  function automatic void compare_records(string what, logic [71:0] records[$]);
    capture_t capture = model_capture();
    int mismatches = 0;
    for (int i = 0; i < records.size(); i++) begin
      int index = capture.first + read_pointer + i;
      record_t expected;
      logic [71:0] want, got;
      bit good;
      if (index > capture.last) begin
        mismatches++;
        if (mismatches == 1) $display("FAIL %s: record %0d is beyond the capture", what, read_pointer + i);
        continue;
      end
      expected = since_arm[index];
      got = records[i];
      want = expected.bits;
      if (expected.host) begin
        longint stamp = stamp_of(got);
        longint distance = (stamp - expected.stamp_low % STAMP_MODULUS + STAMP_MODULUS) % STAMP_MODULUS;
        want[67:42] = got[67:42];
        good = got == want && distance <= expected.stamp_high - expected.stamp_low && got[47:42] < 50;
      end else begin
        good = got == want;
      end
      if (!good) begin
        mismatches++;
        if (mismatches == 1)
          $display("FAIL %s: record %0d of the capture, got %018x, expected %018x%s", what, read_pointer + i,
                   got, want, expected.host ? " (host trigger, stamp in a window)" : "");
      end
    end
    if (mismatches == 0) passed++;
    else begin
      failed++;
      $display("FAIL %s: %0d of %0d records differ", what, mismatches, records.size());
    end
  endfunction

  // Read N records through the bridge and check header and records
  task automatic bridge_read(int count, string what, bit pause_records = 1'b0);
    header_t header;
    logic [71:0] records [$];
    capture_t capture = model_capture();
    int readable = readable_of(capture) - read_pointer;
    int expected_count = count == 0 || count > readable ? readable : count;
    int held = status_held(capture);
    bridge_send(COMMAND_READ);
    bridge_send(byte'(count >> 8));
    bridge_send(byte'(count));
    bridge_response(COMMAND_READ, header, records, 4000, pause_records);
    if (!header.complete) return;
    check({what, ": read count"}, header.count, expected_count);
    begin
      check({what, ": header state"}, header.flags[1:0], capture.state);
      check({what, ": header trigger held"}, header.flags[2], capture.trigger_held);
      check({what, ": header host trigger"}, header.flags[3], capture.host);
      check({what, ": header lost"}, header.flags[4], 0);
      check({what, ": header unused bits"}, header.flags[7:5], 0);
      check({what, ": header unread after"}, header.unread, held - read_pointer - header.count);
      check({what, ": header position"}, header.position, capture.trigger_held ? capture.position : 0);
    end
    compare_records(what, records);
    read_pointer += header.count;
    expect_silence(what);
  endtask

  task automatic bridge_status(string what, output header_t header, input bit send = 1'b1);
    logic [71:0] records [$];
    if (send) bridge_send(COMMAND_STATUS);
    bridge_response(COMMAND_STATUS, header, records);
    if (header.complete) check({what, ": status count"}, header.count, 0);
    expect_silence(what);
  endtask

  task automatic check_bridge_status(string what, bit send = 1'b1);
    header_t header;
    capture_t capture = model_capture();
    int held = status_held(capture);
    bridge_status(what, header, send);
    if (!header.complete) return;
    check({what, ": status state"}, header.flags[1:0], capture.state);
    check({what, ": status trigger held"}, header.flags[2], capture.trigger_held);
    check({what, ": status host trigger"}, header.flags[3], capture.host);
    check({what, ": status unread"}, header.unread, held - read_pointer);
    check({what, ": status position"}, header.position, capture.trigger_held ? capture.position : 0);
  endtask

  // Bridge handshake rules, seen at the falling edge of each bridge cycle
  bit   usb_checking = 1'b0;
  logic oe_before = 1'b1, oe_before2 = 1'b1, rd_before = 1'b1;
  logic rxf_captured_before = 1'b1, txe_captured_before = 1'b1;
  int   handshake_faults = 0;
  logic wr_before = 1'b1;
  longint release_cycle = -10;

  function automatic void handshake_fault(string text);
    handshake_faults++;
    if (handshake_faults <= 10) $display("FAIL bridge handshake: %s at %0t", text, $time);
  endfunction

  always @(negedge clk_usb) begin
    if (usb_checking && rst_usb_n) begin
      if (usb_siwu_n !== 1'b1) handshake_fault("usb_siwu_n not high");
      if (usb_oe_n === 1'b0 && usb_wr_n === 1'b0) handshake_fault("usb_oe_n and usb_wr_n low together");
      if (usb_rd_n === 1'b0 && !(usb_oe_n === 1'b0 && oe_before === 1'b0 && rxf_captured_before === 1'b0 && rd_before === 1'b1))
        handshake_fault("usb_rd_n low against its rule");
      if (usb_wr_n === 1'b0 && !(usb_oe_n === 1'b1 && usb_data_oe === 1'b1 && txe_captured_before === 1'b0))
        handshake_fault("usb_wr_n low against its rule");
      if (usb_data_oe === 1'b1 && !(usb_oe_n === 1'b1 && oe_before === 1'b1 && oe_before2 === 1'b1))
        handshake_fault("usb_data driven too soon after usb_oe_n low");
      if (usb_oe_n === 1'b0 && usb_cycles == release_cycle)
        handshake_fault("usb_oe_n low in the first cycle after the usb reset");
      if (^{usb_oe_n, usb_rd_n, usb_wr_n, usb_siwu_n, usb_data_oe} === 1'bx) handshake_fault("strobe unknown");
      if (wr_before === 1'b0 && usb_wr_n === 1'b1 && txe_captured_before === 1'b0) stall_cycles++;
    end
    oe_before2 = oe_before;
    oe_before = usb_oe_n;
    rd_before = usb_rd_n;
    wr_before = usb_wr_n;
    rxf_captured_before = usb_rxf_n;
    txe_captured_before = usb_txe_n;
  end

  // Random pauses of the host PC while records are sent
  int pause_left = 0;
  always @(posedge bridge_clock) begin
    if (backpressure && pause_left == 0 && $urandom_range(0, 299) == 0) pause_left = $urandom_range(1, 20);
    bridge.host_paused = backpressure && pause_left > 0;
    if (pause_left > 0) pause_left--;
  end

  // Resets
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_n = 1'b0;
    rst_usb_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic usb_reset_assert();
    @(posedge bridge_clock);
    #2;
    rst_usb_n = 1'b0;
    #0.1;
    check_true("usb reset: strobes high and bus released at once",
               usb_rd_n === 1'b1 && usb_wr_n === 1'b1 && usb_oe_n === 1'b1 && usb_siwu_n === 1'b1 && usb_data_oe === 1'b0);
  endtask

  // Release away from the clock edge, so that the first edge out of reset is the next one
  task automatic usb_reset_release();
    @(negedge clk_usb);
    rst_usb_n = 1'b1;
    release_cycle = usb_cycles;
  endtask

  // Release the core reset with a register request in the same cycle
  task automatic release_with_access(bit write, logic [23:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk_core);
    rst_n = 1'b1;
    trace_request = 1'b1;
    reg_write = write;
    reg_address = address[23:2];
    reg_write_data = data;
    register_access(write, address, data, read_data, 1'b1);
  endtask

  always @(negedge clk_usb) begin
    if (usb_checking && !rst_usb_n &&
        !(usb_rd_n === 1'b1 && usb_wr_n === 1'b1 && usb_oe_n === 1'b1 && usb_siwu_n === 1'b1 && usb_data_oe === 1'b0))
      handshake_fault("strobe or bus active while the usb domain is in reset");
  end

  // Tests

  task automatic test_reset_values();
    logic [31:0] data;
    $display("tb_trace: reset values, access in the first cycle after the core reset");
    release_with_access(1'b0, ADDRESS_PRE, 0, data);
    check("TRACE_PRE read in the first cycle after the core reset", data, 32'd4095);
    expect_register("TRACE_COMMAND after reset", ADDRESS_COMMAND, 32'h0);
    expect_register("TRACE_STATUS after reset", ADDRESS_STATUS, 32'h0);
    expect_register("TRACE_TRIGGER after reset", ADDRESS_TRIGGER, 32'h0003_0000);
    expect_register("TRACE_PRE after reset", ADDRESS_PRE, 32'd4095);
    expect_register("TRACE_POST after reset", ADDRESS_POST, 32'd4096);
    expect_register("TRACE_MASK after reset", ADDRESS_MASK, 32'h0000_FFFE);
    expect_register("TRACE_POSITION after reset", ADDRESS_POSITION, 32'h0);
    expect_register("TRACE_WRITTEN after reset", ADDRESS_WRITTEN, 32'h0);
    expect_register("TRACE_LOST after reset", ADDRESS_LOST, 32'h0);
    expect_register("TRACE_DROPPED after reset", ADDRESS_DROPPED, 32'h0);
    for (int a = 'h328; a <= 'h33C; a += 4)
      expect_register($sformatf("unlisted 0x%06x after reset", a), 24'(a), 32'h0);
  endtask

  task automatic test_register_access();
    logic [31:0] data;
    $display("tb_trace: register access types");
    write_register(ADDRESS_TRIGGER, 32'hFFFF_FFFF);
    expect_register("TRACE_TRIGGER keeps [17:16] and [8:0]", ADDRESS_TRIGGER, 32'h0003_01FF);
    write_register(ADDRESS_TRIGGER, 32'h0001_00A5);
    expect_register("TRACE_TRIGGER read back", ADDRESS_TRIGGER, 32'h0001_00A5);
    write_register(ADDRESS_PRE, 32'hFFFF_FFFF);
    expect_register("TRACE_PRE keeps [12:0]", ADDRESS_PRE, 32'h1FFF);
    write_register(ADDRESS_POST, 32'hFFFF_E001);
    expect_register("TRACE_POST keeps [12:0]", ADDRESS_POST, 32'h0001);
    write_register(ADDRESS_MASK, 32'hFFFF_FFFF);
    expect_register("TRACE_MASK keeps [15:1]", ADDRESS_MASK, 32'h0000_FFFE);
    write_register(ADDRESS_MASK, 32'h0000_0001);
    expect_register("TRACE_MASK [0] reads 0", ADDRESS_MASK, 32'h0);

    // read-only and unlisted registers ignore writes
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_POSITION, 32'hFFFF_FFFF);
    write_register(ADDRESS_WRITTEN, 32'hFFFF_FFFF);
    write_register(ADDRESS_LOST, 32'hFFFF_FFFF);
    write_register(ADDRESS_DROPPED, 32'hFFFF_FFFF);
    for (int a = 'h328; a <= 'h33C; a += 4) write_register(24'(a), 32'hFFFF_FFFF);
    expect_register("TRACE_STATUS ignores a write", ADDRESS_STATUS, 32'h0);
    expect_register("TRACE_POSITION ignores a write", ADDRESS_POSITION, 32'h0);
    expect_register("TRACE_WRITTEN ignores a write", ADDRESS_WRITTEN, 32'h0);
    expect_register("TRACE_LOST ignores a write", ADDRESS_LOST, 32'h0);
    expect_register("TRACE_DROPPED ignores a write", ADDRESS_DROPPED, 32'h0);
    for (int a = 'h328; a <= 'h33C; a += 4)
      expect_register($sformatf("unlisted 0x%06x ignores a write", a), 24'(a), 32'h0);

    // a command with more than one bit set, or none, does nothing
    write_register(ADDRESS_COMMAND, 32'h3);
    write_register(ADDRESS_COMMAND, 32'h5);
    write_register(ADDRESS_COMMAND, 32'hFFFF_FFFF);
    write_register(ADDRESS_COMMAND, 32'h0);
    repeat (100) @(posedge clk_core);
    expect_register("TRACE_STATUS after multi-bit commands", ADDRESS_STATUS, 32'h0);
    expect_register("TRACE_COMMAND reads 0", ADDRESS_COMMAND, 32'h0);

    write_register(ADDRESS_TRIGGER, 32'h0003_0000);
    write_register(ADDRESS_PRE, 32'd4095);
    write_register(ADDRESS_POST, 32'd4096);
    write_register(ADDRESS_MASK, 32'h0000_FFFE);
  endtask

  task automatic test_idle();
    header_t header;
    $display("tb_trace: idle capture");
    plan_records(40);
    wait_plan();
    write_register(ADDRESS_COMMAND, 32'h4);
    write_register(ADDRESS_COMMAND, 32'h2);
    bridge_command(COMMAND_TRIGGER, "idle trigger by bridge");
    bridge_command(COMMAND_DISARM, "idle disarm by bridge");
    bridge_command(COMMAND_REWIND, "idle rewind");
    repeat (50) @(posedge clk_core);
    expect_register("idle: TRACE_STATUS after traffic, trigger and disarm", ADDRESS_STATUS, 32'h0);
    expect_register("idle: TRACE_WRITTEN", ADDRESS_WRITTEN, 32'h0);
    expect_register("idle: TRACE_POSITION", ADDRESS_POSITION, 32'h0);
    bridge_read(0, "idle read");
    bridge_status("idle status", header);
    if (header.complete) begin
      check("idle status: flags", header.flags, 0);
      check("idle status: unread", header.unread, 0);
      check("idle status: position", header.position, 0);
    end

    // ignored bytes
    bridge_command(8'h00, "byte 0x00 ignored");
    bridge_command(8'hFF, "byte 0xff ignored");
    bridge_command(8'h72, "byte 0x72 ignored");
    bridge_command(8'hA5, "byte 0xa5 ignored");
    bridge_read(5, "read after ignored bytes");
  endtask

  // Every kind and source, several records in one cycle, stamps across the time wrap
  task automatic test_record_format();
    cycle_plan_t entry;
    $display("tb_trace: record format, kinds, fixed order, stamps");
    write_register(ADDRESS_TRIGGER, 32'h0000_0000);
    core_count = 64'd50 * ((64'd1 << 20) - 64'd3) + 7;
    arm_by_register("record format");

    for (int kind = 1; kind <= 8; kind++)
      for (int i = 0; i < 6; i++) begin
        entry = empty_cycle();
        entry.engine_valid = 2'b01;
        entry.engine0 = random_engine(kind);
        plan.push_back(entry);
        repeat ($urandom_range(0, 3)) plan.push_back(empty_cycle());
      end
    for (int m = 0; m < 8; m++)
      for (int flags = 0; flags < 8; flags++) begin
        entry = empty_cycle();
        entry.rx_valid[m] = 1'b1;
        entry.rx_flags[m] = 3'(flags);
        entry.rx_bytes[m] = flags == 0 ? 11'h7FF : 11'($urandom);
        plan.push_back(entry);
      end
    for (int m = 0; m < 8; m++)
      for (int bad = 0; bad < 2; bad++) begin
        entry = empty_cycle();
        entry.tx_valid[m] = 1'b1;
        entry.tx_bad_fcs[m] = 1'(bad);
        entry.tx_bytes[m] = bad == 0 ? 11'h7FF : 11'($urandom);
        plan.push_back(entry);
      end

    // one cycle with 16 records into an empty queue, then a lap commit pair
    repeat (20) plan.push_back(empty_cycle());
    entry = empty_cycle();
    entry.engine_valid = 2'b11;
    entry.engine0 = random_engine(1);
    entry.engine1 = random_engine(5);
    entry.rx_valid = 8'hFF;
    entry.tx_valid = 8'h3F;
    for (int m = 0; m < 8; m++) begin
      entry.rx_flags[m] = 3'($urandom);
      entry.rx_bytes[m] = 11'($urandom);
      entry.tx_bad_fcs[m] = 1'($urandom);
      entry.tx_bytes[m] = 11'($urandom);
    end
    plan.push_back(entry);
    repeat (20) plan.push_back(empty_cycle());
    entry = empty_cycle();
    entry.engine_valid = 2'b11;
    entry.engine0 = random_engine(6);
    entry.engine1 = random_engine(3, int'(context_of(entry.engine0)));
    entry.rx_valid = 8'hA5;
    entry.tx_valid = 8'h5A;
    for (int m = 0; m < 8; m++) begin
      entry.rx_flags[m] = 3'($urandom);
      entry.rx_bytes[m] = 11'($urandom);
      entry.tx_bad_fcs[m] = 1'($urandom);
      entry.tx_bytes[m] = 11'($urandom);
    end
    plan.push_back(entry);
    repeat (20) plan.push_back(empty_cycle());
    for (int i = 0; i < 30; i++) begin
      entry = empty_cycle();
      entry.rx_valid = 8'($urandom);
      entry.tx_valid = 8'($urandom) & 8'h0F;
      for (int m = 0; m < 8; m++) begin
        entry.rx_flags[m] = 3'($urandom);
        entry.rx_bytes[m] = 11'($urandom);
        entry.tx_bad_fcs[m] = 1'($urandom);
        entry.tx_bytes[m] = 11'($urandom);
      end
      plan.push_back(entry);
      repeat (12) plan.push_back(empty_cycle());
    end
    wait_plan();
    check_registers("record format, armed");
    check_bridge_status("record format, armed");
    bridge_read(0, "record format, read while armed");
    trigger_by_register();
    wait_plan();
    check_registers("record format, triggered by register");
    bridge_read(0, "record format, all records");
    bridge_read(0, "record format, read at its end");
    write_register(ADDRESS_TRIGGER, 32'h0003_0000);
  endtask

  // Stopped capture: disarm and trigger do nothing, reads in parts, rewind
  task automatic test_read_and_rewind();
    $display("tb_trace: read in parts, rewind, commands on a stopped capture");
    write_register(ADDRESS_PRE, 32'd30);
    write_register(ADDRESS_POST, 32'd25);
    arm_by_register("read and rewind");
    plan_records(50);
    plan.push_back(skip_cycle(3));
    plan_records(40);
    wait_plan();
    check_registers("read and rewind, stopped");
    disarm_by_register();
    trigger_by_register();
    bridge_command(COMMAND_DISARM, "stopped, disarm by bridge");
    bridge_command(COMMAND_TRIGGER, "stopped, trigger by bridge");
    repeat (40) @(posedge clk_core);
    check_registers("read and rewind, disarm and trigger on a stopped capture");
    bridge_read(7, "read 7");
    check_registers("read and rewind, after reading 7");
    bridge_read(1, "read 1");
    bridge_read(16'h4153, "read with count bytes that look like commands");
    bridge_read(0, "read at the end");
    bridge_command(COMMAND_REWIND, "rewind");
    read_pointer = 0;
    check_bridge_status("after rewind");
    bridge_read(0, "read all after rewind");
    bridge_command(COMMAND_REWIND, "rewind");
    read_pointer = 0;
    bridge_read(20, "read 20 after rewind");

    // a usb reset alone, with a status byte waiting at the release
    usb_reset_assert();
    usb_wait(10);
    bridge.from_device.delete();
    bridge.to_device.delete();
    bridge_send(COMMAND_STATUS);
    usb_wait(5);
    usb_reset_release();
    read_pointer = 0;
    check_bridge_status("usb reset with 56 records held, status waiting at the release", 1'b0);
    bridge_read(0, "usb reset with 56 records held, read all");
  endtask

  // Skip trigger on one context, P from TRACE_PRE, TRACE_POST and stop
  task automatic test_context_trigger();
    cycle_plan_t entry;
    $display("tb_trace: skip trigger on one context");
    write_register(ADDRESS_TRIGGER, 32'h0002_0000 | 32'd500);
    write_register(ADDRESS_PRE, 32'd10);
    write_register(ADDRESS_POST, 32'd20);
    arm_by_register("context trigger");

    // the trigger applies to the next record, the sizes only to the next arm
    write_register(ADDRESS_TRIGGER, 32'h0002_0000 | 32'd37);
    write_register(ADDRESS_PRE, 32'd1000);
    write_register(ADDRESS_POST, 32'd3);
    plan_records(30);
    for (int i = 0; i < 10; i++) begin
      plan.push_back(skip_cycle(i == 5 ? 36 : 38 + i));
      entry = empty_cycle();
      entry.engine_valid = 2'b01;
      entry.engine0 = random_engine($urandom_range(1, 5), 37);
      plan.push_back(entry);
      plan_records(2);
    end
    wait_plan();
    check_registers("context trigger, no match yet");
    plan.push_back(skip_cycle(37));
    plan_records(10);
    wait_plan();
    check_registers("context trigger, triggered");
    plan_records(30);
    plan.push_back(skip_cycle(37));
    wait_plan();
    check_registers("context trigger, stopped after TRACE_POST");
    bridge_read(0, "context trigger, capture");
    plan_records(20);
    wait_plan();
    expect_register("context trigger: TRACE_WRITTEN after the stop", ADDRESS_WRITTEN, 32'(model_capture().written));
  endtask

  // Any-context trigger with fewer records before it than P, then no trigger with [17] clear
  task automatic test_any_trigger();
    $display("tb_trace: skip trigger on any context, short pre-trigger");
    write_register(ADDRESS_TRIGGER, 32'h0003_0000 | 32'd12);
    write_register(ADDRESS_PRE, 32'd100);
    write_register(ADDRESS_POST, 32'd5);
    arm_by_register("any trigger");
    plan_records(3);
    plan.push_back(skip_cycle(300));
    plan_records(12);
    wait_plan();
    check_registers("any trigger, position 3");
    check_bridge_status("any trigger");
    bridge_read(0, "any trigger, capture");

    $display("tb_trace: skip records with TRACE_TRIGGER[17] clear");
    write_register(ADDRESS_TRIGGER, 32'h0001_0000);
    write_register(ADDRESS_PRE, 32'd0);
    write_register(ADDRESS_POST, 32'd3);
    arm_by_register("no skip trigger");
    for (int i = 0; i < 5; i++) plan.push_back(skip_cycle($urandom_range(0, 511)));
    plan_records(5);
    wait_plan();
    check_registers("no skip trigger, still armed");
    trigger_by_register();
    plan_records(8);
    wait_plan();
    check_registers("no skip trigger, host trigger with P 0");
    bridge_read(0, "no skip trigger, capture");
    write_register(ADDRESS_TRIGGER, 32'h0003_0000);
  endtask

  // P limited by TRACE_POST, a wrap of the buffer while armed, full buffer read
  // with backpressure and a usb reset in the middle of it
  task automatic test_wrap();
    header_t header;
    logic [71:0] records [$];
    int taken;
    $display("tb_trace: P = 8191 - TRACE_POST, buffer wrap, full read with backpressure");
    write_register(ADDRESS_PRE, 32'd8191);
    write_register(ADDRESS_POST, 32'd4000);
    arm_by_register("wrap");
    plan_records(12000, 5);
    plan.push_back(skip_cycle(77));
    plan_records(4100, 5);
    wait_plan();
    check_registers("wrap, stopped with 8192 records");
    plan_records(50);
    wait_plan();
    check_registers("wrap, records after the stop are not counted");

    bridge_read(0, "wrap, full buffer under backpressure", 1'b1);
    check_registers("wrap, after the full read");

    $display("tb_trace: usb reset alone in the middle of a read");
    bridge.host_paused = 1'b0;
    bridge_command(COMMAND_REWIND, "rewind before the cut read");
    read_pointer = 0;
    bridge_send(COMMAND_READ);
    bridge_send(8'h00);
    bridge_send(8'h00);
    wait_bytes(9 + 9 * 300, "usb reset in a read");
    usb_reset_assert();
    taken = bridge.writes;
    usb_wait(30);
    check("usb reset: nothing sent while in reset", bridge.writes, taken);
    check_registers("usb reset: the capture runs on");
    bridge.from_device.delete();
    bridge.to_device.delete();

    // a status byte waiting at the release is taken as the first command
    bridge_send(COMMAND_STATUS);
    usb_wait(5);
    check("usb reset: no byte taken while in reset", bridge.to_device.size(), 1);
    usb_reset_release();
    check_bridge_status("usb reset: status waiting at the release, read position back at the first record", 1'b0);
    bridge_read(40, "usb reset: read from the first record after the release");
    bridge_read(0, "usb reset: rest of the capture");
    check_registers("usb reset: after reading the whole capture again");
  endtask

  // Host trigger from the bridge, arm and status back to back
  task automatic test_bridge_trigger();
    header_t header;
    logic [71:0] header_records [$];
    longint sent_stamp;
    $display("tb_trace: arm and trigger through the bridge");
    write_register(ADDRESS_PRE, 32'd20);
    write_register(ADDRESS_POST, 32'd10);
    wait_plan();
    bridge_send(COMMAND_ARM);
    bridge_send(COMMAND_STATUS);
    bridge_response(COMMAND_STATUS, header, header_records);
    if (header.complete) check("bridge arm: the status behind it shows armed", header.flags[1:0], STATE_ARMED);
    expect_silence("bridge arm and status");
    start_arm();
    recording = 1'b1;
    check_registers("bridge arm");
    plan_records(30);
    wait_plan();
    sent_stamp = core_count;
    bridge_send(COMMAND_TRIGGER);
    bridge_send(COMMAND_STATUS);
    bridge_response(COMMAND_STATUS, header, header_records);
    expect_silence("bridge trigger and status");
    offer_host(1'b1, sent_stamp, core_count);
    if (header.complete) check("bridge trigger: the status behind it shows triggered", header.flags[3:0], 4'b1110);
    plan_records(15);
    wait_plan();
    check_registers("bridge trigger");
    check_bridge_status("bridge trigger");
    bridge_read(0, "bridge trigger, capture");
  endtask

  // A host trigger in a busy cycle goes behind that cycle's frame ends
  task automatic test_host_order();
    cycle_plan_t entry;
    logic [31:0] data;
    logic [71:0] records [$];
    header_t header;
    int found = -1;
    longint low, high;
    record_t host_record;
    $display("tb_trace: host trigger queued behind the records of its cycle");
    write_register(ADDRESS_PRE, 32'd200);
    write_register(ADDRESS_POST, 32'd40);
    arm_by_register("host order");
    for (int i = 0; i < 120; i++) begin
      entry = empty_cycle();
      entry.tx_valid[7] = 1'b1;
      entry.tx_bytes[7] = 11'(i);
      plan.push_back(entry);
    end
    repeat (30) @(posedge clk_core);
    write_register(ADDRESS_COMMAND, 32'h4);
    low = request_stamp;
    high = ack_stamp + ACK_LIMIT;
    wait_plan();

    // place the host record after every record of its own cycle
    bridge_send(COMMAND_READ);
    bridge_send(8'h00);
    bridge_send(8'h00);
    bridge_response(COMMAND_READ, header, records);
    expect_silence("host order");
    for (int i = 0; i < records.size(); i++)
      if (records[i][71:68] == 4'd9) found = i;
    check_true("host order: a host trigger record is read", found >= 0);
    if (found < 0) return;
    if (found > 0) check_true("host order: host record behind the frame end of its own cycle",
                              stamp_of(records[found - 1]) == stamp_of(records[found]));
    if (found + 1 < records.size()) check_true("host order: next record from a later cycle",
                                               stamp_of(records[found + 1]) > stamp_of(records[found]));
    host_record.bits = '0;
    host_record.bits[71:68] = 4'd9;
    host_record.host = 1'b1;
    host_record.stamp_low = low;
    host_record.stamp_high = high;
    host_record.trigger_match = 1'b1;
    for (int i = 0; i <= since_arm.size(); i++)
      if (i == since_arm.size() || stamp_of(since_arm[i].bits) % STAMP_MODULUS > stamp_of(records[found])) begin
        since_arm.insert(i, host_record);
        break;
      end
    compare_records("host order, capture", records);
    check("host order: count", records.size(), held_of(model_capture()));
    read_pointer = records.size();
    check_registers("host order");
  endtask

  // Disarm in the armed and the triggered state, and re-arm dropping unread records
  task automatic test_disarm();
    $display("tb_trace: disarm while armed");
    write_register(ADDRESS_PRE, 32'd50);
    write_register(ADDRESS_POST, 32'd100);
    arm_by_register("disarm armed");
    plan_records(80);
    wait_plan();
    check_registers("disarm armed, before");
    bridge_read(0, "disarm armed, nothing readable while armed");
    disarm_by_register();
    repeat (20) @(posedge clk_core);
    plan_records(10);
    wait_plan();
    check_registers("disarm armed, stopped with the last P records");
    bridge_read(0, "disarm armed, last P records");

    $display("tb_trace: disarm while triggered");
    arm_by_register("disarm triggered");
    plan_records(15);
    plan.push_back(skip_cycle(1));
    plan_records(40);
    wait_plan();
    check_registers("disarm triggered, before");
    bridge_read(5, "disarm triggered, read 5 while triggered");
    bridge_command(COMMAND_DISARM, "disarm by bridge");
    disarm_at = since_arm.size();
    plan_records(10);
    wait_plan();
    check_registers("disarm triggered, stopped");
    bridge_read(10, "disarm triggered, read 10 more");

    $display("tb_trace: re-arm drops the unread records");
    arm_by_register("re-arm");
    check_registers("re-arm, empty");
    bridge_read(0, "re-arm, nothing readable");
    write_register(ADDRESS_PRE, 32'd5);
    write_register(ADDRESS_POST, 32'd5);
    bridge_command(COMMAND_ARM, "re-arm by bridge");
    wait_state(STATE_ARMED, "re-arm by bridge: armed");
    start_arm();
    plan_records(8);
    plan.push_back(skip_cycle(2));
    plan_records(8);
    wait_plan();
    check_registers("re-arm by bridge, stopped");
    bridge_read(0, "re-arm by bridge, capture");
    write_register(ADDRESS_PRE, 32'd4095);
    write_register(ADDRESS_POST, 32'd4096);
  endtask

  // Masked kinds are neither written nor seen by the trigger
  task automatic test_mask();
    cycle_plan_t entry;
    $display("tb_trace: TRACE_MASK");
    write_register(ADDRESS_MASK, 32'h0000_FFFE & ~(32'h1 << 3) & ~(32'h1 << 6) & ~(32'h1 << 10) & ~(32'h1 << 13));
    write_register(ADDRESS_PRE, 32'd500);
    write_register(ADDRESS_POST, 32'd20);
    arm_by_register("mask");
    for (int kind = 1; kind <= 8; kind++)
      for (int i = 0; i < 4; i++) begin
        entry = empty_cycle();
        entry.engine_valid = 2'b01;
        entry.engine0 = random_engine(kind);
        plan.push_back(entry);
        plan.push_back(empty_cycle());
      end
    plan_records(60);
    wait_plan();
    check_registers("mask, masked skips do not trigger");
    write_register(ADDRESS_MASK, 32'h0000_FFFE & ~(32'h1 << 9));
    trigger_by_register();
    repeat (40) @(posedge clk_core);
    check_registers("mask, masked host trigger does nothing");
    write_register(ADDRESS_MASK, 32'h0000_FFFE & ~(32'h1 << 12));
    trigger_by_register();
    plan_records(30);
    wait_plan();
    check_registers("mask, host trigger");
    bridge_read(0, "mask, capture");
    write_register(ADDRESS_MASK, 32'h0000_FFFE);
  endtask

  // Queue of 16 and TRACE_LOST
  task automatic test_queue();
    cycle_plan_t entry;
    logic [31:0] lost, written, status;
    logic [71:0] records [$];
    header_t header;
    longint burst_stamp;
    int records_in_burst [$];
    int mismatches = 0;
    int index = 0;
    $display("tb_trace: queue of 16 and TRACE_LOST");
    write_register(ADDRESS_PRE, 32'd4095);
    write_register(ADDRESS_POST, 32'd4096);
    arm_by_register("queue");
    recording = 1'b0;

    // one cycle of 18 records into an empty queue
    entry = empty_cycle();
    entry.engine_valid = 2'b11;
    entry.engine0 = random_engine(7);
    entry.engine1 = random_engine(8);
    entry.rx_valid = 8'hFF;
    entry.tx_valid = 8'hFF;
    for (int m = 0; m < 8; m++) begin
      entry.rx_flags[m] = 3'($urandom);
      entry.rx_bytes[m] = 11'(m);
      entry.tx_bytes[m] = 11'(m + 8);
    end
    plan.push_back(entry);
    wait_plan();
    read_register(ADDRESS_LOST, lost);
    read_register(ADDRESS_WRITTEN, written);
    check("queue: 18 records in one cycle, written + lost", written + lost, 18);
    check("queue: 18 records in one cycle into an empty queue lose 2", lost, 2);

    // overload, then a matching skip that finds the queue full
    for (int i = 0; i < 6; i++) plan.push_back(entry);
    entry.engine_valid = 2'b11;
    entry.engine0 = random_engine(7);
    entry.engine1 = random_engine(6, 99);
    plan.push_back(entry);
    wait_plan();
    read_register(ADDRESS_STATUS, status);
    check("queue: a lost skip does not trigger", status[1:0], STATE_ARMED);
    read_register(ADDRESS_LOST, lost);
    read_register(ADDRESS_WRITTEN, written);
    check("queue: 144 records, written + lost", written + lost, 18 + 7 * 18);
    check_true($sformatf("queue: written %0d within 32 to 40 after the overload", written), written >= 32 && written <= 40);

    // the header shows the loss once the capture is readable
    write_register(ADDRESS_COMMAND, 32'h4);
    repeat (40) @(posedge clk_core);
    bridge_send(COMMAND_READ);
    bridge_send(8'h00);
    bridge_send(8'h00);
    bridge_response(COMMAND_READ, header, records);
    expect_silence("queue read");
    if (!header.complete) return;
    check("queue: header lost flag", header.flags[4], 1);
    check("queue: records read", header.count, written + 1);

    // every record read is the next one of its cycle in the fixed order
    for (int i = 0; i + 1 < records.size(); i++) begin
      logic [71:0] got = records[i];
      int kind = int'(got[71:68]);
      bit good = kind == 7 || kind == 8 || kind >= 10;
      if (i > 0 && stamp_of(got) == stamp_of(records[i - 1])) begin
        logic [71:0] previous = records[i - 1];
        int rank_before = previous[71:68] == 4'd7 ? 0 : previous[71:68] == 4'd8 ? 1 :
                          previous[71:68] >= 4'd12 ? 10 + int'(previous[71:68] - 4'd12) * 4 + int'(previous[12:11]) :
                          2 + int'(previous[71:68] - 4'd10) * 4 + int'(previous[12:11]);
        int rank = kind == 7 ? 0 : kind == 8 ? 1 : kind >= 12 ? 10 + (kind - 12) * 4 + int'(got[12:11]) :
                   2 + (kind - 10) * 4 + int'(got[12:11]);
        good = good && rank == rank_before + 1;
      end else begin
        good = good && kind == 7;
      end
      if (!good) begin
        mismatches++;
        if (mismatches == 1) $display("FAIL queue: record %0d %018x is not the next of its cycle", i, got);
      end
    end
    check("queue: records kept are the first of each cycle in order", mismatches, 0);
    check("queue: last record is the host trigger", records[records.size() - 1][71:68], 9);
    recording = 1'b0;
  endtask

  // Records queued behind the last one of a capture
  task automatic test_stop_drops();
    cycle_plan_t entry;
    logic [31:0] lost, written, dropped, status;
    $display("tb_trace: records dropped when the capture stops");
    write_register(ADDRESS_TRIGGER, 32'h0003_0000);
    write_register(ADDRESS_PRE, 32'd100);
    write_register(ADDRESS_POST, 32'd2);
    arm_by_register("stop drops");
    recording = 1'b0;

    // a matching skip leads a cycle of 18 records, two of which find the queue full
    entry = empty_cycle();
    entry.engine_valid = 2'b11;
    entry.engine0 = random_engine(6, 77);
    entry.engine1 = random_engine(7);
    entry.rx_valid = 8'hFF;
    entry.tx_valid = 8'hFF;
    for (int m = 0; m < 8; m++) begin
      entry.rx_flags[m] = 3'($urandom);
      entry.rx_bytes[m] = 11'(m);
      entry.tx_bytes[m] = 11'(m + 8);
    end
    plan.push_back(entry);
    wait_plan();
    repeat (40) @(posedge clk_core);
    read_register(ADDRESS_STATUS, status);
    check("stop drops: capture stopped", status[1:0], STATE_STOPPED);
    read_register(ADDRESS_WRITTEN, written);
    read_register(ADDRESS_LOST, lost);
    read_register(ADDRESS_DROPPED, dropped);
    check("stop drops: trigger and two more written", written, 3);
    check("stop drops: two lost at the full queue", lost, 2);
    check("stop drops: the rest of the queue dropped", dropped, 13);

    // an arm clears the count
    arm_by_register("stop drops rearm");
    read_register(ADDRESS_DROPPED, dropped);
    check("stop drops: cleared by the arm", dropped, 0);
    disarm_by_register();
    write_register(ADDRESS_TRIGGER, 32'h0003_0000);
    write_register(ADDRESS_PRE, 32'd4095);
    write_register(ADDRESS_POST, 32'd4096);
    recording = 1'b0;
  endtask

  // Commands during a response
  task automatic test_during_response();
    logic [31:0] status;
    header_t header;
    logic [71:0] records [$];
    header_t status_header;
    logic [71:0] status_records [$];
    $display("tb_trace: arm, disarm and trigger during a response");
    write_register(ADDRESS_PRE, 32'd3000);
    write_register(ADDRESS_POST, 32'd10);
    arm_by_register("during response");
    plan_records(3000, 0);
    plan.push_back(skip_cycle(5));
    plan_records(20, 0);
    wait_plan();
    check_registers("during response, stopped");

    // arm waits for the end of the response
    bridge_send(COMMAND_READ);
    bridge_send(8'h00);
    bridge_send(8'h00);
    wait_bytes(9 + 9 * 100, "commands during a response");
    write_register(ADDRESS_COMMAND, 32'h1);
    read_register(ADDRESS_STATUS, status);
    check("arm during a response: pending", status[2], 1);
    check("arm during a response: old capture still stopped", status[1:0], STATE_STOPPED);
    bridge_send(COMMAND_STATUS);
    plan_records(10);
    bridge_response(COMMAND_READ, header, records);
    bridge_response(COMMAND_STATUS, status_header, status_records);
    expect_silence("arm during a response");
    check("status byte sent during a response: answered after it", status_header.complete, 1);
    check("arm during a response: whole old capture sent", header.count, held_of(model_capture()));
    compare_records("arm during a response: records of the old capture", records);
    wait_state(STATE_ARMED, "arm during a response: armed after the response");
    start_arm();
    recording = 1'b1;
    wait_plan();

    // disarm and trigger take effect at once, the response goes on
    plan_records(3000, 0);
    wait_plan();
    write_register(ADDRESS_COMMAND, 32'h4);
    offer_host(1'b0, request_stamp, ack_stamp + ACK_LIMIT);
    plan_records(5, 0);
    wait_plan();
    bridge_send(COMMAND_READ);
    bridge_send(8'h00);
    bridge_send(8'h00);
    wait_bytes(9 + 9 * 100, "commands during a response");
    write_register(ADDRESS_COMMAND, 32'h2);
    read_register(ADDRESS_STATUS, status);
    check("disarm during a response: stopped at once", status[1:0], STATE_STOPPED);
    check("disarm during a response: no arm pending", status[2], 0);
    write_register(ADDRESS_COMMAND, 32'h4);
    disarm_at = since_arm.size();
    bridge_response(COMMAND_READ, header, records);
    expect_silence("disarm during a response");
    check("disarm during a response: count", header.count, held_of(model_capture()));
    compare_records("disarm during a response: records", records);
    read_pointer = records.size();
    check_registers("disarm during a response, after");
  endtask

  // A read while records are still taken after the trigger
  task automatic test_read_while_triggered();
    header_t header;
    logic [71:0] records [$];
    int before_count, after_count;
    $display("tb_trace: read while records are still taken after the trigger");
    write_register(ADDRESS_PRE, 32'd10);
    write_register(ADDRESS_POST, 32'd200);
    arm_by_register("read while triggered");
    plan_records(20);
    plan.push_back(skip_cycle(8));
    plan_records(20);
    wait_plan();
    for (int i = 0; i < 180; i++) begin
      plan.push_back(random_cycle(1'b0));
      repeat (9) plan.push_back(empty_cycle());
    end
    repeat (100) @(posedge clk_core);
    before_count = held_of(model_capture());
    bridge_send(COMMAND_READ);
    bridge_send(8'h00);
    bridge_send(8'h00);
    bridge_response(COMMAND_READ, header, records);
    after_count = held_of(model_capture());
    expect_silence("read while triggered", 5);
    if (header.complete) begin
      check_true($sformatf("read while triggered: count %0d between %0d and %0d", header.count, before_count, after_count),
                 header.count >= before_count && header.count <= after_count);
      check("read while triggered: header state", header.flags[1:0], STATE_TRIGGERED);
      compare_records("read while triggered: records", records);
      read_pointer = header.count;
    end
    wait_plan();
    check_registers("read while triggered, stopped");
    bridge_read(0, "read while triggered, rest of the capture");
  endtask

  // An arm while usb_clk is stopped waits until the usb domain is held in reset
  task automatic test_stopped_usb_clock();
    logic [31:0] status;
    $display("tb_trace: arm while the bridge clock is stopped");
    for (int round = 0; round < 4; round++) begin
      string what = $sformatf("stopped usb clock, round %0d", round);
      wait_plan();
      repeat ($urandom_range(0, 9)) @(posedge clk_core);
      @(negedge bridge_clock);
      usb_clock_run = 1'b0;
      write_register(ADDRESS_COMMAND, 32'h1);
      repeat (200) @(posedge clk_core);
      read_register(ADDRESS_STATUS, status);
      check({what, ": arm pending"}, status[2], 1);
      check({what, ": old capture kept"}, status[1:0], model_capture().state);
      #($urandom_range(1, 15));
      rst_usb_n = 1'b0;
      repeat (200) @(posedge clk_core);
      read_register(ADDRESS_STATUS, status);
      check({what, ": usb reset lets the arm go ahead"}, status[2:0], {1'b0, 2'(STATE_ARMED)});
      start_arm();
      recording = 1'b1;
      @(negedge bridge_clock);
      usb_clock_run = 1'b1;
      usb_wait(4);
      bridge.from_device.delete();
      bridge.to_device.delete();

      // a status byte waiting at the release must show the new capture
      bridge_send(COMMAND_STATUS);
      usb_reset_release();
      check_bridge_status({what, ", status waiting at the release"}, 1'b0);
      plan_records(30 + 10 * round);
      wait_plan();
      trigger_by_register();
      plan_records(5);
      wait_plan();
      check_registers({what, ", new capture triggered"});
      check_bridge_status({what, ", new capture triggered"});
      bridge_read(0, {what, ", new capture"});
    end
  endtask

  // Core reset in the middle of a capture, access in the first cycle after it
  task automatic test_core_reset();
    logic [31:0] data;
    $display("tb_trace: core reset during a capture");
    write_register(ADDRESS_MASK, 32'h0000_00FE);
    write_register(ADDRESS_TRIGGER, 32'h0001_0001);
    arm_by_register("core reset");
    plan_records(200, 0);
    repeat (100) @(posedge clk_core);
    core_reset(5);
    plan.delete();
    recording = 1'b0;
    model_idle = 1'b1;
    mask = 16'hFFFE;
    trigger_context = '0;
    trigger_any = 1'b1;
    trigger_skip = 1'b1;
    pre_setting = 4095;
    post_setting = 4096;
    release_with_access(1'b0, ADDRESS_STATUS, 0, data);
    check("core reset: TRACE_STATUS read in the first cycle after it", data, 0);
    expect_register("core reset: TRACE_MASK", ADDRESS_MASK, 32'h0000_FFFE);
    expect_register("core reset: TRACE_TRIGGER", ADDRESS_TRIGGER, 32'h0003_0000);
    expect_register("core reset: TRACE_WRITTEN", ADDRESS_WRITTEN, 32'h0);
    expect_register("core reset: TRACE_POSITION", ADDRESS_POSITION, 32'h0);
    usb_reset_release();
    bridge.from_device.delete();
    bridge.to_device.delete();
    usb_wait(4);
    since_arm.delete();
    disarm_at = -1;
    read_pointer = 0;
    bridge_read(0, "core reset: idle read");

    // a write in the first cycle after the reset
    core_reset(3);
    release_with_access(1'b1, ADDRESS_POST, 32'd77, data);
    expect_register("core reset: TRACE_POST written in the first cycle after it", ADDRESS_POST, 32'd77);
    write_register(ADDRESS_POST, 32'd4096);
    usb_reset_release();
    usb_wait(4);
  endtask

  // Watchdog
  initial begin
    #(80ms);
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // Test selection, +test=NAME runs one test after the reset values
  string only = "";
  bit    selected = 1'b0;

  function automatic bit wanted(string name);
    if (only == name) selected = 1'b1;
    return only == "" || only == name;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", only)) only = "";
    $display("tb_trace: reset");
    repeat (6) @(posedge clk_core);
    tb_pkg::started = 1'b1;
    usb_checking = 1'b1;
    usb_reset_release();
    test_reset_values();
    if (wanted("register_access")) test_register_access();
    if (wanted("idle")) test_idle();
    if (wanted("record_format")) test_record_format();
    if (wanted("read_and_rewind")) test_read_and_rewind();
    if (wanted("context_trigger")) test_context_trigger();
    if (wanted("any_trigger")) test_any_trigger();
    if (wanted("bridge_trigger")) test_bridge_trigger();
    if (wanted("host_order")) test_host_order();
    if (wanted("disarm")) test_disarm();
    if (wanted("mask")) test_mask();
    if (wanted("queue")) test_queue();
    if (wanted("stop_drops")) test_stop_drops();
    if (wanted("during_response")) test_during_response();
    if (wanted("read_while_triggered")) test_read_while_triggered();
    if (wanted("wrap")) test_wrap();
    if (wanted("stopped_usb_clock")) test_stopped_usb_clock();
    if (wanted("core_reset")) test_core_reset();

    $display("tb_trace: closing checks");
    if (only != "") check_true({"test ", only, " exists"}, selected);
    check("register requests all acknowledged once", acks, requests);
    check("bridge handshake rules", handshake_faults, 0);
    check_true("bridge model errors all classified", tb_pkg::error_log.size() == tb_pkg::error_count);
    check("bridge model errors", tb_pkg::error_count, 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
