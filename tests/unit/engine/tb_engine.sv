// Sequence engine testbench

`timescale 1ns / 1ps

module tb_engine;
  import pwe_pkg::*;
  import pwe_engine_pkg::context_word_t;
  import pwe_engine_pkg::descriptor_t;
  import engine_reference::*;

  // Events are decided two cycles after the engine takes them, at the time
  // seen one cycle after it takes them
  localparam int DECIDE_DELAY = 2;
  localparam int QUEUE_ENTRIES = 16;

  // A host access that has waited HOST_WAIT cycles is taken in the next one,
  // and its status answer leaves stage R three cycles after it is taken.
  localparam int HOST_WAIT = 8;
  localparam int HOST_ANSWER = HOST_WAIT + 3;
  localparam int DUMMY_BYTE_CYCLES = 36;

  // A scanner request offered SCAN_PATIENCE cycles, or a follow-on head
  // valid FOLLOW_PATIENCE cycles, is served ahead of the other events
  localparam int SCAN_PATIENCE = 2;
  localparam int FOLLOW_PATIENCE = 2;
  localparam int BUFFER_ENTRIES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // Engine ports

  logic [TIMER_W-1:0]        now = '0;
  logic [3:0]                alloc_req_valid = '0, alloc_final = '0;
  logic [3:0]                alloc_req_ready;
  alloc_req_t                alloc_req [4];
  logic [3:0]                alloc_rsp_valid;
  alloc_rsp_t                alloc_rsp [4];
  logic [3:0]                verdict_valid = '0;
  logic [3:0]                verdict_ready;
  verdict_t                  verdict [4];
  logic                      commit_valid = 1'b0;
  logic                      commit_ready;
  commit_t                   commit = '0;
  logic                      scan_req_valid = 1'b0;
  logic                      scan_req_ready;
  scan_req_t                 scan_req = '0;
  logic [3:0]                read_done_valid;
  logic [3:0]                read_done_ready;
  read_done_t                read_done [4];
  logic [3:0]                release_push;
  release_t                  release_data;
  logic [3:0]                credit_return = '0;
  logic [3:0]                credit_available;
  logic [3:0][4:0]           credits;
  logic                      shadow_write;
  logic [8:0]                shadow_ctx;
  timer_shadow_t             shadow_data;
  logic                      cfg_write_valid = 1'b0;
  logic                      cfg_write_ready;
  logic [8:0]                cfg_write_ctx = '0;
  ctx_config_t               cfg_write_data = '0;
  logic                      status_request_valid = 1'b0;
  logic                      status_request_ready;
  logic [8:0]                status_request_ctx = '0;
  logic                      status_response_valid;
  logic [31:0]               status_response_data;
  logic                      ctx_count_valid;
  ctx_count_t                ctx_count;
  logic                      cfg_write_timers = 1'b0;
  logic [1:0]                trace_valid;
  trace_event_t              trace_event [2];
  logic                      maintenance = 1'b0;
  logic [OCCUPIED_W-1:0]     occupied_slots;
  logic                      allocation_open;

  pwe_engine dut (.*);

  // Test bookkeeping

  int    errors;
  string first_error;
  int    tests_passed = 0;
  int    tests_failed = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    if (errors == 0) first_error = text;
    errors++;
    if (errors <= 8) $display("  error at cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Time base, a tick every few cycles to keep waits short

  int tick_cycles = 4;
  int tick_count = 0;

  always @(negedge clk) begin
    if (tick_count + 1 >= tick_cycles) begin
      tick_count = 0;
      now = now + TIMER_W'(1 << TIMER_FRACTION_W);
    end else begin
      tick_count++;
    end
  end

  // Stimulus settings of a test

  int  max_retries = 50;
  int  retry_min = 14, retry_max = 16;
  int  verdict_delay_max = 6;
  int  commit_latency_min = 4, commit_latency_max = 20;
  int  commit_stall = 2;
  int  reader_take_max = 6;
  int  reader_read_min = 2, reader_read_max = 20;
  bit  scan_noise = 1'b1;
  bit  manual = 1'b0;
  bit  paused [4] = '{default: 1'b0};
  int  active [$];

  // Classifiers

  typedef struct {
    int ctx;
    int sequence_number;
    bit good;
    int length;
    int payload;
    int delay;
  } arrival_t;

  typedef struct {
    int     ctx;
    int     slot;
    bit     good;
    int     length;
    longint due;
  } packet_end_t;

  arrival_t    arrivals [4][$];
  bit          classifier_busy [4] = '{default: 1'b0};
  packet_end_t packet_ends [$];
  bit          commit_busy = 1'b0;
  int          slot_sequence [CONTEXTS][SLOTS];
  int          released [CONTEXTS][$];
  int          retry_answers [CONTEXTS];
  alloc_outcome_e last_outcome [CONTEXTS];
  int          outcome_count [CONTEXTS][8];

  task automatic send_verdict(int i, int ctx, alloc_outcome_e outcome, bit good);
    @(negedge clk);
    verdict_valid[i] = 1'b1;
    verdict[i] = '{ctx: CTX_W'(ctx), outcome: outcome, good: good};
    do @(posedge clk); while (!verdict_ready[i]);
    @(negedge clk);
    verdict_valid[i] = 1'b0;
  endtask

  task automatic classifier(int i);
    arrival_t   a;
    alloc_rsp_t answer;
    int         retries;
    bit         last_try;
    forever begin
      @(negedge clk);
      if (!rst_n || arrivals[i].size() == 0) continue;
      a = arrivals[i].pop_front();
      classifier_busy[i] = 1'b1;
      repeat (a.delay) @(negedge clk);
      retries = 0;
      last_try = 1'b0;
      forever begin
        alloc_req_valid[i] = 1'b1;
        alloc_req[i] = '{ctx: CTX_W'(a.ctx), seq: SEQ_W'(a.sequence_number)};
        alloc_final[i] = last_try;
        do @(posedge clk); while (!alloc_req_ready[i]);
        @(negedge clk);
        alloc_req_valid[i] = 1'b0;
        do @(posedge clk); while (!alloc_rsp_valid[i]);
        answer = alloc_rsp[i];
        @(negedge clk);
        outcome_count[a.ctx][answer.outcome]++;
        last_outcome[a.ctx] = answer.outcome;
        if (answer.outcome == ALLOC_RETRY) begin
          if (last_try) fail($sformatf("final request of context %0d answered with a retry", a.ctx));
          retry_answers[a.ctx]++;
          retries++;
          last_try = retries >= max_retries;
          repeat ($urandom_range(retry_max, retry_min)) @(negedge clk);
          continue;
        end
        if (answer.outcome == ALLOC_ACCEPT) begin
          slot_sequence[a.ctx][answer.slot] = a.sequence_number;
          repeat (a.payload) @(negedge clk);
          packet_ends.push_back('{ctx: a.ctx, slot: answer.slot, good: a.good, length: a.length,
                                  due: cycle + $urandom_range(commit_latency_max, commit_latency_min)});
        end else begin
          repeat ($urandom_range(verdict_delay_max, 0)) @(negedge clk);
          send_verdict(i, a.ctx, answer.outcome, a.good);
        end
        break;
      end
      classifier_busy[i] = 1'b0;
    end
  endtask

  // Commits in packet end order

  task automatic committer();
    packet_end_t p;
    forever begin
      @(negedge clk);
      if (!rst_n || packet_ends.size() == 0 || packet_ends[0].due > cycle) continue;
      commit_busy = 1'b1;
      repeat ($urandom_range(commit_stall, 0)) @(negedge clk);
      p = packet_ends.pop_front();
      commit_valid = 1'b1;
      commit = '{ctx: CTX_W'(p.ctx), slot: SLOT_W'(p.slot), good: p.good, length: LEN_W'(p.length)};
      do @(posedge clk); while (!commit_ready);
      @(negedge clk);
      commit_valid = 1'b0;
      commit_busy = 1'b0;
    end
  endtask

  // Egress readers, one entry at a time

  release_t reader_queue [4][$];
  bit       reader_busy [4] = '{default: 1'b0};

  task automatic reader(int p);
    release_t entry;
    forever begin
      @(negedge clk);
      if (!rst_n || manual || paused[p] || reader_queue[p].size() == 0) continue;
      reader_busy[p] = 1'b1;
      repeat ($urandom_range(reader_take_max, 0)) @(negedge clk);
      while (paused[p]) @(negedge clk);
      entry = reader_queue[p].pop_front();
      credit_return[p] = 1'b1;
      @(negedge clk);
      credit_return[p] = 1'b0;
      repeat ($urandom_range(reader_read_max, reader_read_min)) @(negedge clk);
      while (paused[p]) @(negedge clk);
      reader_done_valid[p] = 1'b1;
      reader_done[p] = '{ctx: entry.ctx, slot: entry.slot};
      do @(posedge clk); while (!reader_done_ready[p]);
      @(negedge clk);
      reader_done_valid[p] = 1'b0;
      reader_busy[p] = 1'b0;
    end
  endtask

  // Scanner, from the shadows the engine wrote, with stale and repeated hints

  timer_shadow_t shadow_table [CONTEXTS];
  bit            shadow_known [CONTEXTS];
  int            scan_pointer = 0;

  // A head due by its time is reported without a credit too, so the engine
  // marks it ready.
  function automatic bit shadow_wants(int c);
    timer_shadow_t s;
    logic [TIMER_W-1:0] past;
    bit reached, due_now, expired_now;
    if (!shadow_known[c]) return 1'b0;
    s = shadow_table[c];
    past = now - s.deadline;
    reached = !past[TIMER_W-1];
    due_now = s.head_present && (s.ready || reached);
    expired_now = s.loss_armed && reached;
    return (due_now && (credit_available[s.att_port] || !s.ready)) || expired_now;
  endfunction

  // The scanner model and a test can both send requests, so a sender waits
  // for the port. Two senders that shared it could lower each other's valid
  // and leave one waiting for a ready that never comes.
  bit scan_port_busy = 1'b0;

  task automatic send_scan(int c, bit skip, bit scrub = 1'b0, int slot = 0);
    while (scan_port_busy) @(negedge clk);
    scan_port_busy = 1'b1;
    scan_req_valid = 1'b1;
    scan_req = '{ctx: CTX_W'(c), slot: SLOT_W'(slot), scrub: scrub, skip: skip};
    do @(posedge clk); while (!scan_req_ready);
    @(negedge clk);
    scan_req_valid = 1'b0;
    scan_port_busy = 1'b0;
  endtask

  task automatic scanner();
    int c;
    forever begin
      @(negedge clk);
      if (!rst_n || manual || active.size() == 0) continue;
      if (scan_noise && $urandom_range(11, 0) == 0) begin
        c = active[$urandom_range(active.size() - 1, 0)];
        send_scan(c, 1'($urandom_range(1, 0)));
        if ($urandom_range(1, 0) == 0) send_scan(c, 1'($urandom_range(1, 0)));
        if ($urandom_range(3, 0) == 0) send_scan(c, 1'b0, 1'b1, $urandom_range(SLOTS - 1, 0));
        continue;
      end
      scan_pointer = (scan_pointer + 1) % active.size();
      c = active[scan_pointer];
      if (shadow_wants(c)) send_scan(c, !shadow_table[c].head_present);
    end
  endtask

  // Host

  task automatic host_config(int c, bit enable, bit sequenced, int port, int jitter, int loss_wait,
                             int threshold = 0);
    @(negedge clk);
    cfg_write_valid = 1'b1;
    cfg_write_ctx = CTX_W'(c);
    cfg_write_data = '{enable: enable, sequenced: sequenced, control_word: 1'b1,
                       att_port: PORT_W'(port), resync_threshold: 8'(threshold),
                       jitter_delay: 16'(jitter), loss_wait: 16'(loss_wait)};
    do @(posedge clk); while (!cfg_write_ready);
    @(negedge clk);
    cfg_write_valid = 1'b0;
  endtask

  // A CTX_TIMERS write carries the stored configuration with the new timers
  task automatic host_timers(int c, ctx_config_t stored, int jitter, int loss_wait);
    @(negedge clk);
    cfg_write_valid = 1'b1;
    cfg_write_timers = 1'b1;
    cfg_write_ctx = CTX_W'(c);
    cfg_write_data = stored;
    cfg_write_data.jitter_delay = 16'(jitter);
    cfg_write_data.loss_wait = 16'(loss_wait);
    do @(posedge clk); while (!cfg_write_ready);
    @(negedge clk);
    cfg_write_valid = 1'b0;
    cfg_write_timers = 1'b0;
  endtask

  task automatic host_status(int c, output logic [31:0] value);
    @(negedge clk);
    status_request_valid = 1'b1;
    status_request_ctx = CTX_W'(c);
    do @(posedge clk); while (!status_request_ready);
    @(negedge clk);
    status_request_valid = 1'b0;
    do @(posedge clk); while (!status_response_valid);
    value = status_response_data;
  endtask

  // Taken events, in the engine's order, applied to the reference at the decide stage

  typedef struct {
    bit     valid;
    event_t e;
  } taken_t;

  taken_t   taken [DECIDE_DELAY];
  typedef struct {
    int             source;
    alloc_outcome_e outcome;
    int             slot;
  } expected_rsp_t;
  expected_rsp_t expected_rsp [4][$];
  typedef struct {
    int       port;
    release_t entry;
  } expected_release_t;
  expected_release_t expected_release [$];
  typedef struct packed {
    logic [CTX_W-1:0]              ctx;
    logic [CTX_COUNTERS-1:0][15:0] increment;
  } expected_count_t;
  expected_count_t expected_count [$];
  logic [31:0]   expected_status [$];
  int            follow_queue [$][2];
  int            counted [CONTEXTS][CTX_COUNTERS];
  int            queue_fill [4];
  longint        last_activity = 0;
  int            back_to_back [8][8];
  bit            previous_found = 1'b0;
  event_t        previous_event;

  typedef struct {
    longint      cycle;
    event_kind_e kind;
    int          ctx;
  } take_record_t;

  take_record_t  take_log [$];
  int            reading_slots [CONTEXTS][$];
  alloc_outcome_e manual_answer [4];
  int            reset_age = 0;
  logic [TIMER_W-1:0] event_time;

  function automatic event_t blank_event(event_kind_e kind);
    event_t e;
    e.kind          = kind;
    e.ctx           = 0;
    e.slot          = 0;
    e.sequence_number      = 0;
    e.final_request = 0;
    e.good          = 0;
    e.length        = 0;
    e.outcome       = ALLOC_ACCEPT;
    e.source        = 0;
    e.scrub         = 0;
    e.setting       = '0;
    e.timers        = 0;
    return e;
  endfunction

  function automatic void take(ref int found, ref event_t chosen, input event_t e);
    found++;
    chosen = e;
  endfunction

  // Check the arbitration order among the external sources. A host access
  // that has waited its bound passes every other event, and a verdict or an
  // allocation passes a read done or commit that waits for follow-on room.
  function automatic void check_order(event_kind_e kind, bit forced, bit room_full, bit scan_aged);
    bit plans_none;
    plans_none = kind == EVENT_VERDICT || kind == EVENT_ALLOCATE;
    if (kind == EVENT_FOLLOW_ON) return;
    if (kind == EVENT_SCAN && scan_aged) return;
    if ((kind == EVENT_CONFIG || kind == EVENT_STATUS) && forced) return;
    if (kind > EVENT_READ_DONE && read_done_valid != 0 && !(plans_none && room_full))
      fail("an event passed a read done");
    if (kind > EVENT_COMMIT && commit_valid && !(plans_none && room_full)) fail("an event passed a commit");
    if (kind > EVENT_VERDICT && verdict_valid != 0) fail("an event passed a verdict");
    if (kind > EVENT_ALLOCATE && kind != EVENT_FOLLOW_ON && alloc_req_valid != 0)
      fail("an event passed an allocation");
  endfunction

  // Read-done skid buffers between the readers and the engine, as in the
  // subsystem. A read done that a test drives for an exact cycle goes
  // straight to the engine port instead.

  logic [3:0]       reader_done_valid = '0, reader_done_ready;
  read_done_t       reader_done [4];
  logic [3:0]       direct_valid = '0;
  read_done_t       direct_done [4];
  logic [3:0]       buffer_valid, buffer_ready;
  read_done_t       buffer_done [4];

  for (genvar p = 0; p < 4; p++) begin : skid
    pwe_read_done_buffer buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (reader_done_valid[p]),
      .in_ready  (reader_done_ready[p]),
      .in_data   (reader_done[p]),
      .out_valid (buffer_valid[p]),
      .out_ready (buffer_ready[p]),
      .out_data  (buffer_done[p])
    );

    assign read_done_valid[p] = direct_valid[p] || buffer_valid[p];
    assign read_done[p]       = direct_valid[p] ? direct_done[p] : buffer_done[p];
    assign buffer_ready[p]    = read_done_ready[p] && !direct_valid[p];
  end

  typedef struct {
    int     ctx;
    int     slot;
  } read_done_entry_t;

  read_done_entry_t buffer_model [4][$];
  int               buffer_peak [4];
  bit               buffer_full [4];
  int               buffer_emptied [4];
  int               ready_at_one [4];
  int               read_dones_taken [4];
  logic [3:0]       ready_after_edge;

  always @(posedge clk) #1 ready_after_edge = reader_done_ready;

  // Check the ready toward each reader against the fill at the start of the cycle
  function automatic void check_buffer_ready();
    for (int p = 0; p < 4; p++) begin
      int fill;
      fill = buffer_model[p].size();
      if (reader_done_ready[p] !== ready_after_edge[p])
        fail($sformatf("read done ready of port %0d changed between clock edges", p));
      if (fill == 0 && !reader_done_ready[p])
        fail($sformatf("read done ready of port %0d is low with an empty buffer", p));
      if (fill >= BUFFER_ENTRIES && reader_done_ready[p])
        fail($sformatf("read done ready of port %0d is high with %0d entries held", p, fill));
      if (fill != 0 && !buffer_valid[p])
        fail($sformatf("the buffer of port %0d holds %0d entries and offers none", p, fill));
      if (fill == 1 && ready_at_one[p] < 0) ready_at_one[p] = int'(reader_done_ready[p]);
      else if (fill == 1 && ready_at_one[p] != int'(reader_done_ready[p]))
        fail($sformatf("read done ready of port %0d at one entry was %0d and is now %0d", p,
                       ready_at_one[p], reader_done_ready[p]));
    end
  endfunction

  // Add the read dones handed over at this edge and remove those the engine took
  function automatic void move_read_dones();
    for (int p = 0; p < 4; p++) begin
      if (buffer_valid[p] && buffer_ready[p]) begin
        if (buffer_model[p].size() == 0) begin
          fail($sformatf("port %0d passed a read done that no reader handed over", p));
        end else if (buffer_model[p][0].ctx != int'(buffer_done[p].ctx) ||
                     buffer_model[p][0].slot != int'(buffer_done[p].slot)) begin
          fail($sformatf("port %0d passed context %0d slot %0d, expected context %0d slot %0d", p,
                         buffer_done[p].ctx, buffer_done[p].slot, buffer_model[p][0].ctx,
                         buffer_model[p][0].slot));
          void'(buffer_model[p].pop_front());
        end else begin
          void'(buffer_model[p].pop_front());
          read_dones_taken[p]++;
        end
      end
      if (reader_done_valid[p] && reader_done_ready[p])
        buffer_model[p].push_back('{ctx: int'(reader_done[p].ctx), slot: int'(reader_done[p].slot)});
      if (buffer_model[p].size() > BUFFER_ENTRIES)
        fail($sformatf("the buffer of port %0d took a read done beyond its %0d entries", p, BUFFER_ENTRIES));
      if (buffer_model[p].size() > buffer_peak[p]) buffer_peak[p] = buffer_model[p].size();
      if (buffer_model[p].size() == BUFFER_ENTRIES) buffer_full[p] = 1'b1;
      if (buffer_model[p].size() == 0 && buffer_full[p]) begin
        buffer_full[p] = 1'b0;
        buffer_emptied[p]++;
      end
    end
  endfunction

  // Host accesses, the cycles each has waited and when each status was offered

  int      config_waited, status_waited;
  int      host_wait_peak, host_answer_peak, forced_grants;
  longint  status_offered;
  longint  status_answers [$];
  bit      forced_host;
  bit      room_full, scan_room_full;
  int      passed_full_room = 0;

  function automatic void watch_host();
    if (status_request_valid && status_waited == 0) status_offered = cycle;

    if (cfg_write_valid && cfg_write_ready) begin
      if (config_waited > host_wait_peak) host_wait_peak = config_waited;
      if (dut.follow_valid) forced_grants++;
      config_waited = 0;
    end else if (cfg_write_valid) begin
      config_waited++;
    end
    if (status_request_valid && status_request_ready) begin
      if (status_waited > host_wait_peak) host_wait_peak = status_waited;
      if (dut.follow_valid) forced_grants++;
      status_answers.push_back(status_offered);
      status_waited = 0;
    end else if (status_request_valid) begin
      status_waited++;
    end

    // Only one host access is open at a time on the register bus
    if (!(cfg_write_valid && status_request_valid)) begin
      if (config_waited > HOST_WAIT)
        fail($sformatf("a CTX_CONFIG write has waited %0d cycles", config_waited));
      if (status_waited > HOST_WAIT)
        fail($sformatf("a CTX_STATUS read has waited %0d cycles", status_waited));
    end

    if (status_response_valid && status_answers.size() != 0) begin
      longint latency;
      latency = cycle - status_answers.pop_front();
      if (latency > host_answer_peak) host_answer_peak = int'(latency);
      if (latency > HOST_ANSWER)
        fail($sformatf("a CTX_STATUS read was answered %0d cycles after it was offered", latency));
    end
  endfunction

  // Ages of the scanner request and the follow-on head, and the longest waits

  int  scan_offer_wait, follow_wait_seen, scan_wait_peak, follow_wait_peak;
  int  scan_blocked, follow_blocked, scan_blocked_peak, follow_blocked_peak;
  int  aged_scan_passes, aged_follow_passes, scan_takes, follow_takes;
  bit  scan_aged_seen, follow_aged_seen;

  // Check each wait against its patience, less the cycles that an aged item
  // lost to a forced host access, to a full follow-on room (scanner request)
  // or to an aged scanner request (follow-on)
  function automatic void watch_waits(bit host_went_first);
    bit scan_taken, follow_taken;
    scan_taken   = scan_req_valid && scan_req_ready;
    follow_taken = dut.follow_issue;
    if (!scan_taken && scan_aged_seen && (host_went_first || scan_room_full)) scan_blocked++;
    if (!follow_taken && follow_aged_seen && (host_went_first || scan_taken)) follow_blocked++;
    if (scan_taken) begin
      if (scan_offer_wait - scan_blocked > SCAN_PATIENCE)
        fail($sformatf("a scanner request waited %0d cycles, %0d of them blocked", scan_offer_wait, scan_blocked));
      if (scan_offer_wait > scan_wait_peak) scan_wait_peak = scan_offer_wait;
      if (scan_blocked > scan_blocked_peak) scan_blocked_peak = scan_blocked;
      scan_takes++;
    end
    if (follow_taken) begin
      if (follow_wait_seen - follow_blocked > FOLLOW_PATIENCE)
        fail($sformatf("a follow-on waited %0d cycles, %0d of them blocked", follow_wait_seen, follow_blocked));
      if (follow_wait_seen > follow_wait_peak) follow_wait_peak = follow_wait_seen;
      if (follow_blocked > follow_blocked_peak) follow_blocked_peak = follow_blocked;
      follow_takes++;
    end
    if (scan_req_valid && !scan_taken) begin
      scan_offer_wait++;
    end else begin
      scan_offer_wait = 0;
      scan_blocked = 0;
    end
    if (dut.follow_valid && !follow_taken) begin
      follow_wait_seen++;
    end else begin
      follow_wait_seen = 0;
      follow_blocked = 0;
    end
  endfunction

  // Slots in use and filling, recounted from every word written to the
  // context table, and the maintenance level each stage saw

  int  occupied_by_context [CONTEXTS], filling_by_context [CONTEXTS];
  int  occupied_total, filling_total, occupied_peak, open_cycles;
  bit  open_expected;
  bit  maintenance_seen, maintenance_seen_before;
  bit  trace_logging = 1'b0;
  trace_event_t trace_log [$];

  function automatic void watch_occupancy();
    context_word_t w;
    int            c, used_now, filling_now;

    // Check the counts against the table as it stood after the last edge
    if (int'(occupied_slots) != occupied_total)
      fail($sformatf("occupied slots %0d, the table holds %0d", occupied_slots, occupied_total));
    if (allocation_open != open_expected)
      fail($sformatf("allocation open %0d, expected %0d with %0d slots filling", allocation_open,
                     open_expected, filling_total));
    if (allocation_open) open_cycles++;

    // Recount the context written at this edge
    if (dut.context_ram.write_enable) begin
      w = context_word_t'(dut.context_ram.write_data);
      c = int'(dut.context_ram.write_address);
      used_now = 0;
      filling_now = 0;
      for (int s = 0; s < SLOTS; s++) begin
        used_now += int'(w.state[s] != SLOT_EMPTY);
        filling_now += int'(w.state[s] == SLOT_FILLING);
      end
      occupied_total += used_now - occupied_by_context[c];
      filling_total += filling_now - filling_by_context[c];
      occupied_by_context[c] = used_now;
      filling_by_context[c] = filling_now;
    end
    if (occupied_total > occupied_peak) occupied_peak = occupied_total;

    // An allocation in stage B or C keeps the flag up
    open_expected = filling_total != 0 ||
                    (taken[0].valid && taken[0].e.kind == EVENT_ALLOCATE) ||
                    (taken[1].valid && taken[1].e.kind == EVENT_ALLOCATE);
  endfunction

  // Recount every context of the table and of the reference at a quiet point
  function automatic void check_recount(string name);
    int total, filling;
    total = 0;
    filling = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      context_word_t w;
      w = context_word_t'(dut.context_ram.cells[c]);
      for (int s = 0; s < SLOTS; s++) begin
        total += int'(w.state[s] != SLOT_EMPTY);
        filling += int'(w.state[s] == SLOT_FILLING);
      end
    end
    if (int'(occupied_slots) != total || total != engine_reference::occupied())
      fail($sformatf("%s: occupied slots %0d, table recount %0d, reference %0d", name, occupied_slots, total,
                     engine_reference::occupied()));
    if (allocation_open != (filling != 0) || filling != engine_reference::occupied(1))
      fail($sformatf("%s: allocation open %0d, %0d slots filling in the table, %0d in the reference", name,
                     allocation_open, filling, engine_reference::occupied(1)));
  endfunction

  function automatic void clear_watches();
    for (int p = 0; p < 4; p++) begin
      buffer_model[p].delete();
      buffer_peak[p] = 0;
      buffer_full[p] = 1'b0;
      buffer_emptied[p] = 0;
      ready_at_one[p] = -1;
      read_dones_taken[p] = 0;
    end
    config_waited = 0;
    status_waited = 0;
    host_wait_peak = 0;
    host_answer_peak = 0;
    forced_grants = 0;
    status_answers.delete();
    scan_offer_wait = 0;
    follow_wait_seen = 0;
    scan_wait_peak = 0;
    follow_wait_peak = 0;
    scan_blocked = 0;
    follow_blocked = 0;
    scan_blocked_peak = 0;
    follow_blocked_peak = 0;
    aged_scan_passes = 0;
    aged_follow_passes = 0;
    scan_takes = 0;
    follow_takes = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      occupied_by_context[c] = 0;
      filling_by_context[c] = 0;
    end
    occupied_total = 0;
    filling_total = 0;
    occupied_peak = 0;
    open_cycles = 0;
    open_expected = 1'b0;
    maintenance_seen = 1'b0;
    maintenance_seen_before = 1'b0;
  endfunction

  always @(posedge clk) begin
    event_t e, chosen;
    int     found;
    effect_t x;

    if (!rst_n) begin
      for (int k = 0; k < DECIDE_DELAY; k++) taken[k].valid = 1'b0;
      reset_age = 0;
      clear_watches();
    end else begin
      // Note what the engine saw at the start of this cycle
      forced_host = (cfg_write_valid && config_waited >= HOST_WAIT) ||
                    (status_request_valid && status_waited >= HOST_WAIT);
      room_full   = !dut.room;
      scan_room_full = !dut.scan_room;
      scan_aged_seen   = scan_req_valid && scan_offer_wait >= SCAN_PATIENCE;
      follow_aged_seen = dut.follow_valid && follow_wait_seen >= FOLLOW_PATIENCE;
      if (reset_age >= 1) check_buffer_ready();

      // Check that nothing is taken while the table is cleared
      reset_age++;
      if (reset_age <= CONTEXTS &&
          (alloc_req_ready != 0 || verdict_ready != 0 || read_done_ready != 0 || commit_ready ||
           scan_req_ready || cfg_write_ready || status_request_ready || dut.follow_issue))
        fail($sformatf("an event was taken %0d cycles after reset, during the table clear", reset_age));

      // Take at most one event
      found = 0;
      chosen = blank_event(EVENT_STATUS);
      for (int i = 0; i < 4; i++) begin
        if (read_done_valid[i] && read_done_ready[i]) begin
          e = blank_event(EVENT_READ_DONE);
          e.ctx = read_done[i].ctx;
          e.slot = read_done[i].slot;
          take(found, chosen, e);
        end
        if (verdict_valid[i] && verdict_ready[i]) begin
          e = blank_event(EVENT_VERDICT);
          e.ctx = verdict[i].ctx;
          e.outcome = verdict[i].outcome;
          e.good = verdict[i].good;
          take(found, chosen, e);
        end
        if (alloc_req_valid[i] && alloc_req_ready[i]) begin
          e = blank_event(EVENT_ALLOCATE);
          e.ctx = alloc_req[i].ctx;
          e.sequence_number = alloc_req[i].seq;
          e.final_request = alloc_final[i];
          e.source = i;
          take(found, chosen, e);
        end
      end
      if (commit_valid && commit_ready) begin
        e = blank_event(EVENT_COMMIT);
        e.ctx = commit.ctx;
        e.slot = commit.slot;
        e.good = commit.good;
        e.length = commit.length;
        take(found, chosen, e);
      end
      if (dut.follow_issue) begin
        e = blank_event(EVENT_FOLLOW_ON);
        e.ctx = dut.follow_head.ctx;
        e.slot = dut.follow_head.slot;
        take(found, chosen, e);
      end
      if (scan_req_valid && scan_req_ready) begin
        e = blank_event(EVENT_SCAN);
        e.ctx = scan_req.ctx;
        e.slot = scan_req.slot;
        e.scrub = scan_req.scrub;
        take(found, chosen, e);
      end
      if (cfg_write_valid && cfg_write_ready) begin
        e = blank_event(EVENT_CONFIG);
        e.ctx = cfg_write_ctx;
        e.setting = cfg_write_data;
        e.timers = cfg_write_timers;
        take(found, chosen, e);
      end
      if (status_request_valid && status_request_ready) begin
        e = blank_event(EVENT_STATUS);
        e.ctx = status_request_ctx;
        take(found, chosen, e);
      end
      if (found > 1) fail($sformatf("the engine took %0d events in one cycle", found));

      // Check that verdicts and allocations never wait for follow-on room
      if (room_full && reset_age > CONTEXTS && !forced_host && !follow_aged_seen &&
          !(scan_aged_seen && !scan_room_full) && (verdict_valid != 0 || alloc_req_valid != 0)) begin
        if (found == 0 || !(chosen.kind == EVENT_VERDICT || chosen.kind == EVENT_ALLOCATE))
          fail("a verdict or allocation waited for follow-on room");
        else
          passed_full_room++;
      end
      if (found != 0) begin
        check_order(chosen.kind, forced_host, room_full, scan_aged_seen);
        last_activity = cycle;
      end

      // Check that an aged scanner request with room, then an aged follow-on, goes first. The
      // engine's host wait also runs during the table clear, when the testbench does not count it.
      if (reset_age > CONTEXTS && !forced_host && !dut.forcing) begin
        if (scan_aged_seen && !scan_room_full) begin
          if (found == 0 || chosen.kind != EVENT_SCAN)
            fail($sformatf("a scanner request offered for %0d cycles was passed", scan_offer_wait));
          else if (read_done_valid != 0 || commit_valid || verdict_valid != 0 || alloc_req_valid != 0 ||
                   dut.follow_valid)
            aged_scan_passes++;
        end else if (follow_aged_seen) begin
          if (found == 0 || chosen.kind != EVENT_FOLLOW_ON)
            fail($sformatf("a follow-on valid for %0d cycles was passed", follow_wait_seen));
          else if (read_done_valid != 0 || commit_valid || verdict_valid != 0 || alloc_req_valid != 0)
            aged_follow_passes++;
        end
      end
      watch_waits(forced_host || dut.forcing);

      // Count events taken right behind one of the same context
      if (found != 0 && previous_found && previous_event.ctx == chosen.ctx)
        back_to_back[previous_event.kind][chosen.kind]++;
      previous_found = found != 0;
      previous_event = chosen;
      if (found != 0 && manual) take_log.push_back('{cycle: cycle, kind: chosen.kind, ctx: chosen.ctx});

      // Follow the read-done buffers and the host waits
      move_read_dones();
      if (reset_age > CONTEXTS + 1) begin
        watch_host();
      end else begin
        config_waited = 0;
        status_waited = 0;
      end
      if (dut.follow_queue.write_valid && !dut.follow_queue.write_ready) fail("the follow-on queue overflowed");

      // Follow the slot counts and the open allocations of the table
      watch_occupancy();

      // Decide the oldest event in the reference
      engine_reference::maintenance = maintenance_seen;
      if (taken[DECIDE_DELAY - 1].valid) begin
        e = taken[DECIDE_DELAY - 1].e;
        if (e.kind == EVENT_FOLLOW_ON) begin
          if (follow_queue.size() == 0) begin
            fail($sformatf("follow-on of context %0d slot %0d was never planned", e.ctx, e.slot));
          end else begin
            if (follow_queue[0][0] != e.ctx || follow_queue[0][1] != e.slot)
              fail($sformatf("follow-on of context %0d slot %0d, expected context %0d slot %0d",
                             e.ctx, e.slot, follow_queue[0][0], follow_queue[0][1]));
            void'(follow_queue.pop_front());
          end
        end
        x = engine_reference::apply(e, int'(event_time));
        if (x.response) expected_rsp[x.source].push_back('{source: x.source, outcome: x.outcome, slot: x.slot});
        if (x.push) expected_release.push_back('{port: x.port, entry: x.entry});
        if (x.count) expected_count.push_back('{ctx: CTX_W'(e.ctx), increment: x.increment});
        if (x.status) expected_status.push_back(x.status_data);
        if (x.follow) follow_queue.push_back('{x.follow_ctx, x.follow_slot});
        if (engine_reference::protocol_errors != 0) begin
          fail($sformatf("reference: %s", engine_reference::last_error));
          engine_reference::protocol_errors = 0;
        end
      end
      event_time = now;
      for (int k = DECIDE_DELAY - 1; k > 0; k--) taken[k] = taken[k - 1];
      taken[0].valid = found != 0;
      taken[0].e = chosen;

      // Credits taken by readers
      for (int p = 0; p < 4; p++) begin
        if (credit_return[p]) begin
          engine_reference::credit_return(p);
          queue_fill[p]--;
        end
      end

      // Compare every output with the reference
      for (int i = 0; i < 4; i++) begin
        if (alloc_rsp_valid[i]) begin
          last_activity = cycle;
          manual_answer[i] = alloc_rsp[i].outcome;
          if (expected_rsp[i].size() == 0) begin
            fail($sformatf("unexpected allocation answer on classifier %0d", i));
          end else begin
            expected_rsp_t want;
            want = expected_rsp[i].pop_front();
            if (alloc_rsp[i].outcome != want.outcome ||
                (want.outcome == ALLOC_ACCEPT && int'(alloc_rsp[i].slot) != want.slot))
              fail($sformatf("classifier %0d answer %s slot %0d, expected %s slot %0d", i,
                             alloc_rsp[i].outcome.name(), alloc_rsp[i].slot, want.outcome.name(), want.slot));
          end
        end
      end

      if (release_push != 0) begin
        last_activity = cycle;
        if (!$onehot(release_push)) fail("release pushed to more than one port");
        for (int p = 0; p < 4; p++) begin
          if (release_push[p]) begin
            if (queue_fill[p] >= QUEUE_ENTRIES)
              fail($sformatf("release pushed to port %0d without a credit", p));
            queue_fill[p]++;
            reader_queue[p].push_back(release_data);
            released[release_data.ctx].push_back(slot_sequence[release_data.ctx][release_data.slot]);
            if (expected_release.size() == 0) begin
              fail("unexpected release");
            end else begin
              expected_release_t want;
              want = expected_release.pop_front();
              if (want.port != p || want.entry != release_data)
                fail($sformatf("release port %0d ctx %0d slot %0d length %0d, expected port %0d ctx %0d slot %0d length %0d",
                               p, release_data.ctx, release_data.slot, release_data.length,
                               want.port, want.entry.ctx, want.entry.slot, want.entry.length));
            end
          end
        end
      end

      if (ctx_count_valid) begin
        last_activity = cycle;
        for (int n = 0; n < CTX_COUNTERS; n++) counted[ctx_count.ctx][n] += int'(ctx_count.inc[n]);
        if (expected_count.size() == 0) begin
          fail($sformatf("unexpected counter entry of context %0d", ctx_count.ctx));
        end else begin
          expected_count_t want;
          bit same;
          want = expected_count.pop_front();
          same = want.ctx == ctx_count.ctx;
          for (int n = 0; n < CTX_COUNTERS; n++) if (want.increment[n] != 16'(ctx_count.inc[n])) same = 0;
          if (!same)
            fail($sformatf("counter entry ctx %0d %p, expected ctx %0d %p", ctx_count.ctx, ctx_count.inc,
                           want.ctx, want.increment));
        end
      end

      if (status_response_valid) begin
        if (expected_status.size() == 0) fail("unexpected status response");
        else if (expected_status[0] != status_response_data)
          fail($sformatf("status 0x%08x, expected 0x%08x", status_response_data, expected_status[0]));
        if (expected_status.size() != 0) void'(expected_status.pop_front());
      end

      if (shadow_write) begin
        shadow_table[shadow_ctx] = shadow_data;
        shadow_known[shadow_ctx] = 1'b1;
      end

      // Check that no release is pushed and no credit shown in maintenance
      if (release_push != 0 && maintenance_seen_before)
        fail("a release was pushed for an event decided in maintenance");
      for (int p = 0; p < 4; p++)
        if (credit_available[p] != (!maintenance_seen && credits[p] != 0))
          fail($sformatf("port %0d shows credit available %0d with %0d credits and maintenance %0d", p,
                         credit_available[p], credits[p], maintenance_seen));
      if (trace_logging)
        for (int k = 0; k < 2; k++) if (trace_valid[k]) trace_log.push_back(trace_event[k]);
      maintenance_seen_before = maintenance_seen;
      maintenance_seen = maintenance;
    end
  end

  // Waits

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit stimulus_idle();
    for (int i = 0; i < 4; i++) if (arrivals[i].size() != 0 || classifier_busy[i] || verdict_valid[i]) return 0;
    return packet_ends.size() == 0 && !commit_busy;
  endfunction

  // Stop the run if the stimulus hangs, because its drivers are then stuck
  task automatic wait_stimulus(int limit = 400000);
    longint start;
    start = cycle;
    while (!stimulus_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        $display("FAIL stimulus stuck at cycle %0d, first error: %s", cycle, first_error);
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $finish;
      end
    end
    wait_cycles(12);
  endtask

  task automatic wait_quiet(int quiet = 150, int limit = 200000);
    longint start;
    bit      noise;
    start = cycle;
    noise = scan_noise;
    scan_noise = 1'b0;
    forever begin
      bit idle;
      @(negedge clk);
      idle = stimulus_idle();
      for (int p = 0; p < 4; p++)
        if (reader_queue[p].size() != 0 || reader_busy[p] || paused[p]) idle = 0;
      if (idle && cycle - last_activity > quiet) break;
      if (cycle - start > limit) begin
        fail("the engine did not settle");
        break;
      end
    end
    scan_noise = noise;
  endtask

  // Queue arrivals

  function automatic void arrive(int i, int c, int number, bit good = 1'b1, int payload = 8,
                                 int delay = 0, int length = 0);
    arrivals[i].push_back('{ctx: c, sequence_number: number, good: good,
                            length: length != 0 ? length : 64 + (number % 900),
                            payload: payload, delay: delay});
  endfunction

  function automatic void stream(int i, int c, int first, int last, int payload = 8, int lost [$] = {});
    for (int q = first; q <= last; q++) begin
      bit skip;
      skip = 1'b0;
      foreach (lost[k]) if (lost[k] == q) skip = 1'b1;
      if (!skip) arrive(i, c, q, 1'b1, payload);
    end
  endfunction

  // Reset the engine and every model

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    engine_reference::reset();
    for (int i = 0; i < 4; i++) begin
      arrivals[i].delete();
      expected_rsp[i].delete();
      reader_queue[i].delete();
      queue_fill[i] = 0;
      paused[i] = 1'b0;
    end
    packet_ends.delete();
    expected_release.delete();
    expected_count.delete();
    expected_status.delete();
    follow_queue.delete();
    active.delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      released[c].delete();
      reading_slots[c].delete();
      shadow_known[c] = 1'b0;
      retry_answers[c] = 0;
      for (int n = 0; n < CTX_COUNTERS; n++) counted[c][n] = 0;
      for (int n = 0; n < 8; n++) outcome_count[c][n] = 0;
    end
    foreach (back_to_back[a, b]) back_to_back[a][b] = 0;
    take_log.delete();
    manual = 1'b0;
    maintenance = 1'b0;
    hint_stream = 1'b0;
    trace_logging = 1'b0;
    trace_log.delete();
    max_retries = 50;
    retry_min = 14;
    retry_max = 16;
    commit_latency_min = 4;
    commit_latency_max = 20;
    commit_stall = 2;
    reader_take_max = 6;
    reader_read_min = 2;
    reader_read_max = 20;
    scan_noise = 1'b1;
    tick_cycles = 4;
    errors = 0;
    first_error = "";
    wait_cycles(3);
    rst_n = 1'b1;
  endtask

  // Compare the engine's context table with the reference

  `define EXPECTED engine_reference::contexts[c]

  task automatic check_contexts();
    foreach (active[k]) begin
      int            c;
      context_word_t w;
      timer_shadow_t s;
      bit            present;
      c = active[k];
      w = context_word_t'(dut.context_ram.cells[c]);

      if (w.enabled != `EXPECTED.enabled || w.sequenced != `EXPECTED.sequenced ||
          int'(w.att_port) != `EXPECTED.port || int'(w.resync_threshold) != `EXPECTED.threshold ||
          int'(w.jitter_delay) != `EXPECTED.jitter || int'(w.loss_wait) != `EXPECTED.loss_wait)
        fail($sformatf("context %0d configuration differs", c));
      if (int'(w.expected) != `EXPECTED.expected || int'(w.head) != `EXPECTED.head ||
          int'(w.tail) != `EXPECTED.tail)
        fail($sformatf("context %0d E %0d H %0d T %0d, expected E %0d H %0d T %0d", c,
                       w.expected, w.head, w.tail, `EXPECTED.expected, `EXPECTED.head, `EXPECTED.tail));

      for (int slot = 0; slot < SLOTS; slot++) begin
        descriptor_t d;
        d = descriptor_t'(dut.descriptor_ram.cells[c * SLOTS + slot]);
        if (w.state[slot] != `EXPECTED.state[slot])
          fail($sformatf("context %0d slot %0d state %0d, expected %0d", c, slot, w.state[slot],
                         `EXPECTED.state[slot]));
        if ((w.lap[slot] && w.state[slot] == SLOT_FILLING) !=
            (`EXPECTED.lap[slot] && `EXPECTED.state[slot] == SLOT_FILLING))
          fail($sformatf("context %0d slot %0d lap bit differs", c, slot));
        if (`EXPECTED.state[slot] == SLOT_PRESENT &&
            (int'(d.length) != `EXPECTED.length[slot] || int'(d.commit_time) != `EXPECTED.commit_time[slot]))
          fail($sformatf("context %0d slot %0d descriptor %0d/%0d, expected %0d/%0d", c, slot,
                         d.length, d.commit_time, `EXPECTED.length[slot], `EXPECTED.commit_time[slot]));
      end

      if (w.synchronized != `EXPECTED.synchronized || w.first_pending != `EXPECTED.first_pending ||
          (`EXPECTED.first_pending && int'(w.first_sequence) != `EXPECTED.first_sequence))
        fail($sformatf("context %0d synchronization differs", c));
      if (w.head_ready != `EXPECTED.head_ready)
        fail($sformatf("context %0d head ready %0d, expected %0d", c, w.head_ready, `EXPECTED.head_ready));
      if (w.loss_armed != `EXPECTED.loss_armed ||
          (`EXPECTED.loss_armed && int'(w.loss_start) != `EXPECTED.loss_start))
        fail($sformatf("context %0d loss wait %0d/%0d, expected %0d/%0d", c, w.loss_armed,
                       w.loss_start, `EXPECTED.loss_armed, `EXPECTED.loss_start));
      if (int'(w.bad_run) != `EXPECTED.bad_run || w.hold_failed != `EXPECTED.hold_failed ||
          w.resync_armed != `EXPECTED.resync_armed)
        fail($sformatf("context %0d bad run %0d hold failed %0d resync %0d, expected %0d %0d %0d", c,
                       w.bad_run, w.hold_failed, w.resync_armed,
                       `EXPECTED.bad_run, `EXPECTED.hold_failed, `EXPECTED.resync_armed));

      // Check that the last shadow shows the settled head
      s = shadow_table[c];
      present = `EXPECTED.state[`EXPECTED.head] == SLOT_PRESENT;
      if (!shadow_known[c]) begin
        fail($sformatf("context %0d has no shadow", c));
      end else if (s.head_present != present ||
                   (present && int'(s.deadline) != ((`EXPECTED.commit_time[`EXPECTED.head] +
                                                     `EXPECTED.jitter * 16 + 1) & ((1 << TIMER_W) - 1))) ||
                   (present && s.ready != (`EXPECTED.head_ready || `EXPECTED.jitter == 0)) ||
                   s.loss_armed != (`EXPECTED.loss_armed && `EXPECTED.state[`EXPECTED.head] == SLOT_EMPTY) ||
                   (s.loss_armed && int'(s.deadline) != ((`EXPECTED.loss_start + `EXPECTED.loss_wait * 16 + 1) &
                                                         ((1 << TIMER_W) - 1))) ||
                   (!present && s.ready) || int'(s.att_port) != `EXPECTED.port) begin
        fail($sformatf("context %0d shadow %p does not match its head", c, s));
      end
    end
  endtask

  `undef EXPECTED

  task automatic finish_test(string name);
    logic [31:0] value;
    wait_quiet();
    foreach (active[k]) host_status(active[k], value);
    wait_quiet(40);
    check_contexts();
    check_recount(name);
    for (int i = 0; i < 4; i++) if (expected_rsp[i].size() != 0) fail("an allocation was never answered");
    if (expected_release.size() != 0) fail("a release was never pushed");
    if (expected_count.size() != 0) fail("a counter entry was never sent");
    if (expected_status.size() != 0) fail("a status request was never answered");
    if (follow_queue.size() != 0) fail("a follow-on event was never issued");
    for (int p = 0; p < 4; p++)
      if (buffer_model[p].size() != 0) fail($sformatf("port %0d has read dones the engine never took", p));
    for (int p = 0; p < 4; p++) begin
      if (int'(credits[p]) != RELEASE_CREDITS || !credit_available[p])
        fail($sformatf("port %0d ends with %0d credits", p, credits[p]));
    end
    if (errors == 0) begin
      tests_passed++;
      $display("pass %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
    end
  endtask

  // Scenario checks

  function automatic void expect_counts(int c, int accepted, int released_count, int skipped,
                                        int duplicate = 0, int late = 0, int out_of_window = 0,
                                        int sequence_error = 0, int resync = 0);
    int want [CTX_COUNTERS];
    want = '{accepted, released_count, duplicate, late, out_of_window, sequence_error, skipped, resync};
    for (int n = 0; n < CTX_COUNTERS; n++) begin
      if (counted[c][n] != want[n])
        fail($sformatf("context %0d counter %0d is %0d, expected %0d", c, n,
                       counted[c][n], want[n]));
    end
  endfunction

  // Every sequence is released or skipped, and only a window-full
  // arrival that finds the new head still present is dropped.
  function automatic void expect_window_moves(int c, int sent, int lost);
    int dropped;
    dropped = counted[c][CTX_CNT_OUT_OF_WINDOW];
    if (dropped != 0) $display("  context %0d: %0d window-full arrivals dropped at a present head", c, dropped);
    expect_counts(c, sent - lost - dropped, sent - lost - dropped, lost + dropped, 0, 0, dropped);
    for (int k = 1; k < released[c].size(); k++)
      if (released[c][k] <= released[c][k - 1]) fail($sformatf("context %0d released out of order", c));
  endfunction

  function automatic void expect_released(int c, int want [$]);
    if (released[c] != want) fail($sformatf("context %0d released %p, expected %p", c, released[c], want));
  endfunction

  function automatic void range_list(ref int list [$], input int first, input int last, input int lost [$] = {});
    for (int q = first; q <= last; q++) begin
      bit skip;
      skip = 1'b0;
      foreach (lost[k]) if (lost[k] == q) skip = 1'b1;
      if (!skip) list.push_back(q);
    end
  endfunction

  task automatic expect_status(int c, bit enabled, bit drained, bit synchronized);
    logic [31:0] value;
    host_status(c, value);
    if (value[0] != enabled || value[1] != drained || value[2] != synchronized)
      fail($sformatf("context %0d status 0x%08x, expected enabled %0d drained %0d synchronized %0d",
                     c, value, enabled, drained, synchronized));
  endtask

  // Directed tests

  task automatic test_in_order();
    int want [$];
    restart();
    active = '{5};
    host_config(5, 1, 1, 0, 0, 50);
    for (int q = 1; q <= 40; q++) arrive(q % 4, 5, q);
    wait_stimulus();
    finish_test("in_order");
  endtask

  task automatic test_in_order_serial();
    int want [$];
    restart();
    active = '{5};
    host_config(5, 1, 1, 0, 0, 50);
    stream(0, 5, 1, 40);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 40);
    expect_released(5, want);
    expect_counts(5, 40, 40, 0);
    finish_test("in_order_serial");
  endtask

  // Single and double loss at line rate with a long loss wait
  task automatic test_r1_loss();
    restart();
    active = '{9, 10};
    commit_latency_min = 30;
    commit_latency_max = 40;
    host_config(9, 1, 1, 1, 0, 60000);
    host_config(10, 1, 1, 2, 0, 60000);
    stream(0, 9, 1, 80, 20, '{30});
    stream(1, 10, 1, 80, 20, '{40, 41});
    wait_stimulus();
    wait_quiet();

    // Shorten the loss wait to release a tail held behind a dropped arrival
    host_config(9, 1, 1, 1, 0, 1);
    host_config(10, 1, 1, 2, 0, 1);
    wait_quiet();
    expect_window_moves(9, 80, 1);
    expect_window_moves(10, 80, 2);
    finish_test("r1_loss_line_rate");
  endtask

  // An arrival 18 ahead while a slot behind the gap is in use is held
  task automatic test_window_full();
    int want [$];
    restart();
    active = '{11};
    max_retries = 3;
    host_config(11, 1, 1, 1, 0, 60000);
    stream(0, 11, 1, 25, 4, '{10});
    wait_stimulus();
    retry_answers[11] = 0;
    arrive(0, 11, 28);
    wait_stimulus();
    if (retry_answers[11] != 3 || last_outcome[11] != ALLOC_OUT_OF_WINDOW)
      fail($sformatf("window-full arrival gave %0d retries and %s", retry_answers[11], last_outcome[11].name()));

    // Let the read dones of the lap commit's chain clear the hold-failed flag
    arrive(0, 11, 26);
    wait_stimulus();
    wait_quiet();
    stream(0, 11, 27, 35);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 35, '{10});
    expect_released(11, want);
    expect_counts(11, 34, 34, 1, 0, 0, 1);
    finish_test("window_full");
  endtask

  // A backlog on one port with a second context on that port
  task automatic test_r2_backlog();
    int want [$];
    restart();
    active = '{12, 13, 14};
    max_retries = 60;
    retry_min = 8;
    retry_max = 12;
    host_config(12, 1, 1, 2, 0, 60000);
    host_config(13, 1, 1, 2, 0, 60000);
    host_config(14, 1, 1, 3, 0, 60000);
    paused[2] = 1'b1;
    stream(0, 12, 1, 40, 2);
    stream(1, 13, 1, 12, 2);
    stream(2, 14, 1, 30, 2);
    wait_cycles(400);
    if (int'(credits[2]) != 0) fail($sformatf("port 2 has %0d credits under the backlog", credits[2]));
    paused[2] = 1'b0;
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 40);
    expect_released(12, want);
    want.delete();
    range_list(want, 1, 12);
    expect_released(13, want);
    want.delete();
    range_list(want, 1, 30);
    expect_released(14, want);
    finish_test("r2_backlog");
  endtask

  // The late head is still filling when its loss wait expires
  task automatic test_r3_filling_head();
    int want [$];
    restart();
    active = '{15};
    host_config(15, 1, 1, 0, 0, 60);
    stream(0, 15, 1, 12, 0, '{6});
    wait_stimulus();
    arrive(1, 15, 6, 1'b1, 400);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 12);
    expect_released(15, want);
    expect_counts(15, 12, 12, 0);
    finish_test("r3_filling_head");
  endtask

  // Disable with slots in flight, refused enable, drain, enable
  task automatic test_r4_disable_enable();
    int want [$];
    restart();
    active = '{20};
    host_config(20, 1, 1, 1, 0, 60000);
    paused[1] = 1'b1;
    stream(0, 20, 1, 10, 4, '{7});
    wait_stimulus();
    arrive(1, 20, 11, 1'b1, 300);
    wait_cycles(20);
    host_config(20, 0, 1, 1, 3, 60000);
    arrive(2, 20, 12);
    wait_cycles(40);
    expect_status(20, 0, 0, 1);
    host_config(20, 1, 1, 1, 0, 60000);
    expect_status(20, 0, 0, 1);
    paused[1] = 1'b0;
    wait_stimulus();
    wait_quiet();
    expect_status(20, 0, 1, 1);
    host_config(20, 1, 1, 1, 0, 60000);
    expect_status(20, 1, 1, 0);
    stream(0, 20, 100, 105);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 11, '{7});
    range_list(want, 100, 105);
    expect_released(20, want);
    expect_counts(20, 16, 16, 1);
    if (outcome_count[20][ALLOC_DISABLED] != 1) fail("the arrival while disabled was not refused");
    finish_test("r4_disable_enable");
  endtask

  // Host write records

  trace_event_t expected_host_records [$];

  function automatic void expect_host_record(int c, int sequence_number, int port, bit timers, bit enabled);
    expected_host_records.push_back('{kind: 4'd8, context_id: CTX_W'(c), slot: '0,
                                      sequence_number: SEQ_W'(sequence_number), port: PORT_W'(port),
                                      detail: LEN_W'({enabled, timers})});
  endfunction

  function automatic string describe_record(trace_event_t record);
    return $sformatf("context %0d slot %0d sequence %0d port %0d detail 0x%0x", record.context_id, record.slot,
                     record.sequence_number, record.port, record.detail);
  endfunction

  // Compare the kind 8 records taken since logging began with the expected ones, in order
  function automatic void check_host_records();
    trace_event_t seen [$];
    foreach (trace_log[k]) if (trace_log[k].kind == 4'd8) seen.push_back(trace_log[k]);
    if (seen.size() != expected_host_records.size())
      fail($sformatf("%0d host write records, expected %0d", seen.size(), expected_host_records.size()));
    for (int k = 0; k < seen.size() && k < expected_host_records.size(); k++)
      if (seen[k] != expected_host_records[k])
        fail($sformatf("host write record %0d %s, expected %s", k, describe_record(seen[k]),
                       describe_record(expected_host_records[k])));
  endfunction

  // A timers write after a held-off enable leaves the context disabled, and
  // on an enabled context it changes the timers alone. The host write record
  // of each write shows E unless the context is unsynchronized, the port and
  // the enable as they stand after the write.
  task automatic test_timers_write();
    int want [$];
    longint start;
    restart();
    active = '{24};
    expected_host_records.delete();
    trace_logging = 1'b1;
    host_config(24, 1, 1, 1, 0, 60000);
    expect_host_record(24, 0, 1, 1'b0, 1'b1);
    paused[1] = 1'b1;
    stream(0, 24, 1, 3);
    wait_stimulus();

    // let the releases of 1 to 3 move E to 4 before the disable
    start = cycle;
    while (released[24].size() < 3 && cycle - start < 2000) @(negedge clk);
    host_config(24, 0, 1, 1, 0, 60000);
    expect_host_record(24, 4, 1, 1'b0, 1'b0);
    host_config(24, 1, 1, 1, 0, 60000);
    expect_host_record(24, 4, 1, 1'b0, 1'b0);
    expect_status(24, 0, 0, 1);
    paused[1] = 1'b0;
    wait_stimulus();
    wait_quiet();
    expect_status(24, 0, 1, 1);

    // write the timers with the held enable in the stored configuration
    host_timers(24, setting(24, 1, 0, 60000, 0, 1'b1, 1), 3, 50000);
    expect_host_record(24, 4, 1, 1'b1, 1'b0);
    wait_quiet();
    expect_status(24, 0, 1, 1);
    check_contexts();
    arrive(0, 24, 4);
    wait_stimulus();
    if (outcome_count[24][ALLOC_DISABLED] != 1) fail("the arrival after the timers write was not refused");

    // enable, then a timers write whose stored fields all differ
    host_config(24, 1, 1, 1, 0, 60000);
    expect_host_record(24, 0, 1, 1'b0, 1'b1);
    expect_status(24, 1, 1, 0);
    stream(0, 24, 100, 103);
    wait_stimulus();
    wait_quiet();
    host_timers(24, setting(24, 0, 0, 0, 5, 1'b0, 3), 1, 40000);
    expect_host_record(24, 104, 1, 1'b1, 1'b1);
    wait_quiet();
    expect_status(24, 1, 1, 1);
    check_contexts();
    stream(0, 24, 104, 106);
    wait_stimulus();
    wait_quiet();
    trace_logging = 1'b0;
    check_host_records();
    range_list(want, 1, 3);
    range_list(want, 100, 106);
    expect_released(24, want);
    expect_counts(24, 10, 10, 0);
    finish_test("timers_write");
  endtask

  // Reading slots hold arrivals, the hold-failed flag, sequence 0
  task automatic test_r5_reading_hold();
    restart();
    active = '{30, 31};
    max_retries = 3;
    host_config(30, 1, 1, 2, 0, 60000);
    host_config(31, 1, 0, 3, 0, 60000);
    paused[2] = 1'b1;
    stream(0, 30, 1, 4);
    wait_stimulus();
    retry_answers[30] = 0;
    arrive(0, 30, 17);
    wait_stimulus();
    if (retry_answers[30] != 3 || last_outcome[30] != ALLOC_OUT_OF_WINDOW)
      fail($sformatf("hold on a reading slot gave %0d retries and %s", retry_answers[30], last_outcome[30].name()));
    arrive(0, 30, 18);
    wait_stimulus();
    if (retry_answers[30] != 3 || last_outcome[30] != ALLOC_OUT_OF_WINDOW)
      fail("a hold with the hold-failed flag set was not dropped at once");
    arrive(0, 30, 0);
    wait_stimulus();
    if (last_outcome[30] != ALLOC_SEQUENCE_ERROR) fail("sequence 0 was not a sequence error");
    paused[2] = 1'b0;
    wait_quiet();
    arrive(0, 30, 5);
    arrive(1, 31, 0);
    arrive(1, 31, 0);
    arrive(1, 31, 7);
    wait_stimulus();
    wait_quiet();
    expect_counts(30, 5, 5, 0, 0, 0, 2, 1);
    expect_counts(31, 3, 3, 0);
    finish_test("r5_reading_hold");
  endtask

  // Bad frames change no sequence state
  task automatic test_bad_fcs_window();
    int want [$];
    restart();
    active = '{40, 41};
    host_config(40, 1, 1, 0, 0, 60000, 2);
    host_config(41, 1, 1, 0, 0, 60000);
    stream(0, 40, 1, 3);
    wait_stimulus();
    arrive(0, 40, 28, 1'b0);
    arrive(0, 40, 1, 1'b0);
    arrive(0, 40, 2, 1'b0);
    arrive(0, 40, 3, 1'b0);
    wait_stimulus();
    stream(0, 40, 4, 10);
    arrive(1, 41, 500, 1'b0);
    wait_stimulus();
    stream(1, 41, 1, 3);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 10);
    expect_released(40, want);
    expect_counts(40, 10, 10, 0);
    want.delete();
    range_list(want, 1, 3);
    expect_released(41, want);
    expect_counts(41, 3, 3, 0);
    wait_quiet();
    expect_status(40, 1, 1, 1);
    finish_test("s1_bad_fcs_window");
  endtask

  // An aborted packet of an unsequenced context neither stalls nor reorders
  task automatic test_unsequenced_abort();
    int want [$];
    restart();
    active = '{50};
    host_config(50, 1, 0, 0, 6, 60000);
    for (int q = 1; q <= 20; q++) arrive(0, 50, q, !(q == 3 || q == 9 || q == 10 || q == 20), 2);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 20, '{3, 9, 10, 20});
    expect_released(50, want);
    expect_counts(50, 16, 16, 0);
    finish_test("s2_unsequenced_abort");
  endtask

  // The second gap waits from the first present slot behind it
  task automatic test_second_gap();
    int want [$];
    restart();
    active = '{60};
    host_config(60, 1, 1, 0, 0, 30);
    stream(0, 60, 1, 8, 2, '{4});
    arrive(0, 60, 10, 1'b1, 2, 200);
    stream(0, 60, 11, 12, 2);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 12, '{4, 9});
    expect_released(60, want);
    expect_counts(60, 10, 10, 2);
    finish_test("s6_second_gap");
  endtask

  // A lap commit leaves a reading head, whose read done arms the wait
  task automatic test_reading_head();
    int want [$];
    restart();
    active = '{70};
    host_config(70, 1, 1, 3, 0, 10);
    paused[3] = 1'b1;
    stream(0, 70, 1, 3);
    wait_stimulus();
    arrive(0, 70, 32);
    wait_stimulus();
    wait_cycles(60);
    paused[3] = 1'b0;
    wait_quiet();
    want = '{1, 2, 3, 32};
    expect_released(70, want);
    expect_counts(70, 4, 4, 28);
    finish_test("v3_read_done_reading_head");
  endtask

  // A read done of a reading head with a present slot right behind it
  task automatic test_reading_head_present();
    int want [$];
    restart();
    active = '{71};
    host_config(71, 1, 1, 3, 0, 10);
    stream(0, 71, 1, 3);
    wait_quiet();
    paused[3] = 1'b1;
    arrive(0, 71, 4);
    wait_stimulus();
    arrive(0, 71, 35);
    wait_stimulus();
    arrive(0, 71, 21);
    wait_stimulus();
    wait_cycles(40);
    paused[3] = 1'b0;
    wait_quiet();
    want = '{1, 2, 3, 4, 21, 35};
    expect_released(71, want);
    expect_counts(71, 6, 6, 29);
    finish_test("reading_head_present_behind");
  endtask

  // Sequence wrap and a late arrival across it, with the timer wrapping too
  task automatic test_wrap();
    int want [$];
    restart();
    now = TIMER_W'(21'h1FFC00);
    active = '{80};
    host_config(80, 1, 1, 0, 5, 60000);
    stream(0, 80, 65530, 65535, 2);
    stream(0, 80, 1, 5, 2);
    wait_stimulus();
    arrive(0, 80, 65533);
    wait_stimulus();
    wait_quiet();
    range_list(want, 65530, 65535);
    range_list(want, 1, 5);
    expect_released(80, want);
    expect_counts(80, 11, 11, 0, 0, 1);
    finish_test("sequence_wrap");
  endtask

  // A due head and the packets behind it wait for a credit across two wraps
  // of the timer and leave at once when the credit returns
  task automatic test_timer_wrap();
    int          want [$];
    logic [TIMER_W-1:0] committed;
    longint      jump, resumed;
    context_word_t word;
    restart();
    active = '{120, 121};
    host_config(121, 1, 1, 1, 0, 60000);
    host_config(120, 1, 1, 1, 1000, 60000);

    // spend every credit of port 1 on context 121
    paused[1] = 1'b1;
    stream(0, 121, 1, 16, 2);
    wait_stimulus();
    wait_cycles(400);
    if (int'(credits[1]) != 0) fail($sformatf("port 1 has %0d credits", credits[1]));

    stream(1, 120, 1, 4, 2);
    wait_stimulus();
    committed = now;

    // outwait the jitter delay of 1,000 us (4,000 cycles)
    wait_cycles(4400);
    word = context_word_t'(dut.context_ram.cells[120]);
    if (!word.head_ready) fail("the due head of context 120 is not ready");

    // Move the timer on by two wraps less the age of the packets plus 2,000
    // steps, so an unchecked age compare would find them 4,000 steps short of
    // due. Every slot is scrubbed between jumps of at most a quarter span.
    jump = (longint'(1) << (TIMER_W + 1)) - longint'(TIMER_W'(now - committed)) + 2000;
    while (jump > 0) begin
      longint step;
      step = jump > (longint'(1) << (TIMER_W - 2)) ? (longint'(1) << (TIMER_W - 2)) : jump;
      @(negedge clk);
      #1 now = now + TIMER_W'(step);
      jump -= step;
      foreach (active[k]) for (int slot = 0; slot < SLOTS; slot++) send_scan(active[k], 1'b0, 1'b1, slot);
    end

    // the credit returns, and context 120 must not wait for its jitter delay again
    resumed = cycle;
    paused[1] = 1'b0;
    while (released[120].size() < 4 && cycle - resumed < 3000) @(negedge clk);
    if (released[120].size() < 4)
      fail($sformatf("context 120 released %0d of 4 in 3,000 cycles after the credit returned",
                     released[120].size()));
    else
      $display("  context 120 released 4 packets %0d cycles after the credit returned", cycle - resumed);
    wait_quiet();
    range_list(want, 1, 16);
    expect_released(121, want);
    want.delete();
    range_list(want, 1, 4);
    expect_released(120, want);
    finish_test("timer_wrap");
  endtask

  // Release timer cases, each checked against the rule of the specification

  localparam longint TIMER_SPAN = longint'(1) << TIMER_W;
  localparam longint HALF_SPAN  = longint'(1) << (TIMER_W - 1);

  // Check every release entry against the length that its slot committed
  int committed_length [CONTEXTS][SLOTS];

  always @(posedge clk) begin
    if (rst_n && release_push != 0 &&
        int'(release_data.length) != committed_length[release_data.ctx][release_data.slot])
      fail($sformatf("release of context %0d slot %0d carries length %0d, committed with %0d",
                     release_data.ctx, release_data.slot, release_data.length,
                     committed_length[release_data.ctx][release_data.slot]));
    if (rst_n && commit_valid && commit_ready && commit.good)
      committed_length[commit.ctx][commit.slot] = int'(commit.length);
  end

  // Set the timer between two edges. A test that sets it stops the tick first.
  task automatic set_time(longint value);
    @(negedge clk);
    #1 now = TIMER_W'(value);
  endtask

  function automatic bit deadline_reached(logic [TIMER_W-1:0] deadline);
    return ((longint'(now) - longint'(deadline)) & (TIMER_SPAN - 1)) < HALF_SPAN;
  endfunction

  // Offer a scanner request for exactly one cycle, called just after a falling edge
  task automatic offer_scan(int c, bit scrub, int slot);
    scan_req_valid = 1'b1;
    scan_req = '{ctx: CTX_W'(c), slot: SLOT_W'(slot), scrub: scrub, skip: 1'b0};
    @(posedge clk);
    if (!scan_req_ready)
      fail($sformatf("%s of context %0d was not taken in its cycle", scrub ? "scrub" : "scan request", c));
    @(negedge clk);
    scan_req_valid = 1'b0;
  endtask

  // A scan request, then after some idle cycles a scrub of one slot
  task automatic scan_then_scrub(int c, int idle, int slot);
    take_log.delete();
    @(negedge clk);
    offer_scan(c, 1'b0, 0);
    repeat (idle) @(negedge clk);
    offer_scan(c, 1'b1, slot);
    settle();
  endtask

  function automatic bit taken_after(event_kind_e first, event_kind_e second, int c);
    for (int j = 0; j + 1 < take_log.size(); j++)
      if (take_log[j].kind == first && take_log[j].ctx == c && take_log[j + 1].kind == second &&
          take_log[j + 1].ctx == c && take_log[j + 1].cycle == take_log[j].cycle + 1) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void expect_armed_now(int c, string name);
    timer_shadow_t s;
    s = shadow_table[c];
    if (!s.loss_armed || !deadline_reached(s.deadline))
      fail($sformatf("%s: context %0d shows loss armed %0d with deadline %0d at %0d, expected it reached",
                     name, c, s.loss_armed, s.deadline, now));
  endfunction

  // Heads that waited for a credit past half the timer span, met by scrubs
  task automatic test_scrub_meets_release();
    int want [$];
    int filler, ahead, chain, arm, plain, young;
    context_word_t word;
    restart();
    filler = 130;
    ahead  = 131;
    chain  = 132;
    arm    = 133;
    plain  = 134;
    young  = 135;
    active = '{filler, ahead, chain, arm, plain, young};
    host_config(filler, 1, 1, 1, 0, 60000);
    host_config(ahead, 1, 1, 1, 5, 60000);
    host_config(chain, 1, 1, 1, 5, 60000);
    host_config(arm, 1, 1, 1, 5, 100);
    host_config(plain, 1, 1, 1, 5, 100);
    host_config(young, 1, 1, 1, 5, 10);

    // spend every credit of port 1
    paused[1] = 1'b1;
    stream(0, filler, 1, 16, 2);
    wait_stimulus();
    wait_cycles(200);
    if (int'(credits[1]) != 0) fail($sformatf("port 1 has %0d credits", credits[1]));

    // heads due without a credit, with sequence 2 lost on three contexts
    stream(1, ahead, 1, 2, 2);
    stream(2, chain, 1, 3, 2);
    stream(3, arm, 1, 3, 2, '{2});
    stream(3, plain, 1, 3, 2, '{2});
    stream(3, young, 1, 3, 2, '{2});
    wait_stimulus();
    wait_cycles(400);
    foreach (active[k]) begin
      word = context_word_t'(dut.context_ram.cells[active[k]]);
      if (active[k] != filler && !word.head_ready)
        fail($sformatf("the due head of context %0d is not marked ready", active[k]));
    end

    // Quiet the scanner model before the credits come back, so that only the
    // requests below release anything.
    scan_noise = 1'b0;
    wait_cycles(20);
    manual = 1'b1;
    settle();
    if (int'(credits[1]) != RELEASE_CREDITS) fail($sformatf("port 1 has %0d credits back", credits[1]));
    foreach (active[k])
      if (active[k] != filler && released[active[k]].size() != 0)
        fail($sformatf("context %0d was released before its request", active[k]));

    // a wait armed after its present slot aged past the wait has expired at once
    @(negedge clk);
    offer_scan(young, 1'b0, 0);
    settle();
    expect_armed_now(young, "start older than the wait");
    @(negedge clk);
    offer_scan(young, 1'b0, 0);
    settle();
    want = '{1, 3};
    expect_released(young, want);

    // age every slot past half the timer span and stop the timer
    tick_cycles = 1 << 30;
    set_time(longint'(now) + HALF_SPAN + 4000);

    // release of the head right behind a scrub of the head slot
    scan_then_scrub(ahead, 2, engine_reference::contexts[ahead].head);
    if (!taken_after(EVENT_SCAN, EVENT_FOLLOW_ON, ahead)) fail("the release did not follow the head scrub");
    want = '{1, 2};
    expect_released(ahead, want);

    // chained release right behind a scrub of the new head
    scan_then_scrub(chain, 6, (engine_reference::contexts[chain].head + 1) % SLOTS);
    if (!taken_after(EVENT_SCAN, EVENT_FOLLOW_ON, chain)) fail("the chained release did not follow the scrub");
    want = '{1, 2, 3};
    expect_released(chain, want);

    // loss wait armed right behind a scrub of its present slot
    scan_then_scrub(arm, 6, (engine_reference::contexts[arm].head + 2) % SLOTS);
    if (!taken_after(EVENT_SCAN, EVENT_FOLLOW_ON, arm)) fail("the loss-wait arming did not follow the scrub");
    expect_armed_now(arm, "arming behind a scrub");
    @(negedge clk);
    offer_scan(arm, 1'b0, 0);
    settle();
    want = '{1, 3};
    expect_released(arm, want);

    // the same without a scrub
    @(negedge clk);
    offer_scan(plain, 1'b0, 0);
    settle();
    expect_armed_now(plain, "arming past half the span");
    @(negedge clk);
    offer_scan(plain, 1'b0, 0);
    settle();
    want = '{1, 3};
    expect_released(plain, want);

    expect_counts(ahead, 2, 2, 0);
    expect_counts(chain, 3, 3, 0);
    expect_counts(arm, 2, 2, 1);
    expect_counts(plain, 2, 2, 1);
    expect_counts(young, 2, 2, 1);
    paused[1] = 1'b0;
    end_batch("scrub_meets_release");
  endtask

  // Deadlines of a head and of a loss wait one step either side, across the wrap
  task automatic test_deadline_at_wrap();
    int  want [$];
    longint start;
    restart();
    manual = 1'b1;
    tick_cycles = 1 << 30;
    active = '{140, 141};
    host_config(140, 1, 1, 2, 1, 60000);
    host_config(141, 1, 1, 3, 0, 2);
    start = TIMER_SPAN - 10;
    set_time(start);
    arrive(0, 140, 1);
    stream(1, 141, 1, 3, 2, '{2});
    wait_stimulus();
    settle();

    // commit time plus the delay plus one step
    if (released[140].size() != 0) fail("context 140 was released before its jitter delay");
    if (!shadow_table[140].head_present || longint'(shadow_table[140].deadline) != (start + 17) % TIMER_SPAN)
      fail($sformatf("context 140 shadow %p, expected the deadline %0d", shadow_table[140], (start + 17) % TIMER_SPAN));
    if (!shadow_table[141].loss_armed || longint'(shadow_table[141].deadline) != (start + 33) % TIMER_SPAN)
      fail($sformatf("context 141 shadow %p, expected the deadline %0d", shadow_table[141], (start + 33) % TIMER_SPAN));

    // a request before the wrap, inside the delay and the wait, changes nothing
    set_time(start + 9);
    offer_scan(140, 1'b0, 0);
    offer_scan(141, 1'b0, 0);
    settle();
    if (released[140].size() != 0) fail("context 140 was released before the timer wrapped");
    if (counted[141][CTX_CNT_SKIPPED] != 0) fail("context 141 skipped before the timer wrapped");

    // one step before each deadline a request changes nothing
    set_time(start + 16);
    offer_scan(140, 1'b0, 0);
    settle();
    if (released[140].size() != 0) fail("context 140 was released at its jitter delay, one step early");

    set_time(start + 17);
    offer_scan(140, 1'b0, 0);
    settle();
    want = '{1};
    expect_released(140, want);

    set_time(start + 32);
    offer_scan(141, 1'b0, 0);
    settle();
    if (counted[141][CTX_CNT_SKIPPED] != 0) fail("context 141 skipped at its loss wait, one step early");

    set_time(start + 33);
    offer_scan(141, 1'b0, 0);
    settle();
    want = '{1, 3};
    expect_released(141, want);
    expect_counts(140, 1, 1, 0);
    expect_counts(141, 2, 2, 1);
    end_batch("deadline_at_timer_wrap");
  endtask

  // A scrub of a slot taken one cycle behind the commit that refills it. The
  // slot's previous packet committed more than half the timer span earlier,
  // so a scrub that read the descriptor table instead of the commit ahead
  // would rewrite the new packet with the old length and an old time.
  task automatic test_scrub_behind_commit();
    int     want [$];
    int     c, slot;
    longint start, gap;
    event_t e;
    restart();
    c = 150;
    active = '{c};
    manual = 1'b1;
    tick_cycles = 1 << 30;
    start = longint'(now);
    gap = HALF_SPAN / SLOTS + 256;
    host_config(c, 1, 1, c % 4, 0, 60000);

    // carry sequences 1 to 16 through every slot, one packet every 4.1 ms
    for (int q = 1; q <= SLOTS; q++) begin
      set_time(start + q * gap);
      drive_allocation(c, q, slot);
      slot_sequence[c][slot] = q;
      drive_commit(c, slot, 100 + q);
      settle();
      e = request(EVENT_READ_DONE, c);
      e.source = c % 4;
      e.slot = reading_slots[c].pop_front();
      drive(e);
    end

    // refill slot 0, whose descriptor is now older than half the span
    set_time(start + (SLOTS + 1) * gap);
    drive_allocation(c, SLOTS + 1, slot);
    if (slot != 0) fail($sformatf("sequence %0d was given slot %0d, expected 0", SLOTS + 1, slot));
    slot_sequence[c][slot] = SLOTS + 1;

    // offer the scrub with the commit, so it is taken in the next cycle
    e = request(EVENT_COMMIT, c);
    e.slot = slot;
    e.good = 1'b1;
    e.length = 1200;
    @(negedge clk);
    present(e, 1'b1);
    scan_req_valid = 1'b1;
    scan_req = '{ctx: CTX_W'(c), slot: SLOT_W'(slot), scrub: 1'b1, skip: 1'b0};
    @(posedge clk);
    if (!commit_ready) fail("the commit was not taken in its cycle");
    @(negedge clk);
    present(e, 1'b0);
    @(posedge clk);
    if (!scan_req_ready) fail("the scrub was not taken right behind the commit");
    @(negedge clk);
    scan_req_valid = 1'b0;
    settle();

    // check that the new packet leaves at once with its own length
    range_list(want, 1, SLOTS + 1);
    expect_released(c, want);
    expect_counts(c, SLOTS + 1, SLOTS + 1, 0);
    end_batch("scrub_behind_commit");
  endtask

  // Back-to-back events of one context through every forwarding path
  task automatic test_forwarding();
    restart();
    active = '{90, 91};
    commit_latency_min = 0;
    commit_latency_max = 1;
    commit_stall = 0;
    reader_take_max = 0;
    reader_read_min = 0;
    reader_read_max = 1;
    retry_min = 0;
    retry_max = 2;
    host_config(90, 1, 1, 0, 0, 3);
    host_config(91, 1, 0, 0, 0, 3);
    for (int q = 1; q <= 64; q++) begin
      arrive(q % 4, 90, q == 30 ? 31 : q, q != 17, 0);
      if (q % 5 == 0) arrive(q % 4, 91, q, q % 7 != 0, 0);
    end
    wait_stimulus();
    expect_back_to_back();
    finish_test("forwarding_back_to_back");
  endtask

  // Four classifiers on one context at line rate, with chained releases
  task automatic test_same_context_line_rate();
    int want [$];
    restart();
    active = '{92};
    commit_latency_min = 2;
    commit_latency_max = 6;
    commit_stall = 0;
    reader_take_max = 1;
    reader_read_min = 4;
    reader_read_max = 8;
    host_config(92, 1, 1, 2, 0, 60000);
    for (int burst = 0; burst < 4; burst++) begin
      for (int q = 1; q <= 12; q++) arrive((q - 1) % 4, 92, 12 * burst + q, 1'b1, 3);
      wait_stimulus();
    end
    wait_quiet();
    range_list(want, 1, 48);
    expect_released(92, want);
    expect_counts(92, 48, 48, 0);
    expect_back_to_back();
    finish_test("same_context_line_rate");
  endtask

  // Check that events of one context were taken in consecutive cycles
  function automatic void expect_back_to_back();
    int total;
    total = 0;
    foreach (back_to_back[a, b]) total += back_to_back[a][b];
    $display("  back to back: %0d pairs, follow-on after follow-on %0d, allocation after follow-on %0d, allocation after commit %0d, commit after commit %0d",
             total, back_to_back[EVENT_FOLLOW_ON][EVENT_FOLLOW_ON], back_to_back[EVENT_FOLLOW_ON][EVENT_ALLOCATE],
             back_to_back[EVENT_COMMIT][EVENT_ALLOCATE], back_to_back[EVENT_COMMIT][EVENT_COMMIT]);
    if (total == 0) fail("no two events of one context were taken in consecutive cycles");
  endfunction

  // Pairs and triples of events of one context, driven cycle by cycle

  localparam int HEAD_PRESENT = 0;
  localparam int HEAD_MISSING = 1;
  localparam int LAP_PENDING  = 2;
  localparam int ALL_EMPTY    = 3;
  localparam int UNSEQUENCED  = 4;
  localparam int FIRST_ONLY   = 5;
  localparam int UNARMED      = 6;
  localparam int VARIANTS     = 7;
  localparam int LONG_WAIT    = 60000;

  string variant_names [VARIANTS] = '{"present head", "missing head", "lap reservation", "empty context",
                                      "unsequenced context", "first packet filling", "unarmed missing head"};
  int    covered_pairs [8][8];
  int    covered_triples [8][8][8];
  bit    manual_returning = 1'b0;

  // Take every release entry at once and return its credit, but keep its
  // read done for a later event of the test
  task automatic manual_reader();
    release_t entry;
    forever begin
      @(negedge clk);
      if (!manual) begin
        if (manual_returning) credit_return = '0;
        manual_returning = 1'b0;
        continue;
      end
      manual_returning = 1'b1;
      for (int p = 0; p < 4; p++) begin
        credit_return[p] = 1'b0;
        if (reader_queue[p].size() != 0) begin
          entry = reader_queue[p].pop_front();
          reading_slots[entry.ctx].push_back(int'(entry.slot));
          credit_return[p] = 1'b1;
        end
      end
    end
  endtask

  function automatic event_t request(event_kind_e kind, int c);
    event_t e;
    e = blank_event(kind);
    e.ctx = c;
    return e;
  endfunction

  function automatic ctx_config_t setting(int c, bit enable, int jitter, int loss_wait, int threshold,
                                          bit sequenced = 1'b1, int port = -1);
    return '{enable: enable, sequenced: sequenced, control_word: 1'b1, att_port: PORT_W'(port < 0 ? c % 4 : port),
             resync_threshold: 8'(threshold), jitter_delay: 16'(jitter), loss_wait: 16'(loss_wait)};
  endfunction

  function automatic int variant_loss_wait(int variant);
    return variant == HEAD_MISSING || variant == UNARMED ? 2 : LONG_WAIT;
  endfunction

  // Raise or drop the valid of an event on its own port
  function automatic void present(event_t e, bit on);
    case (e.kind)
      EVENT_READ_DONE: begin
        direct_valid[e.source] = on;
        direct_done[e.source] = '{ctx: CTX_W'(e.ctx), slot: SLOT_W'(e.slot)};
      end
      EVENT_COMMIT: begin
        commit_valid = on;
        commit = '{ctx: CTX_W'(e.ctx), slot: SLOT_W'(e.slot), good: e.good, length: LEN_W'(e.length)};
      end
      EVENT_VERDICT: begin
        verdict_valid[e.source] = on;
        verdict[e.source] = '{ctx: CTX_W'(e.ctx), outcome: e.outcome, good: e.good};
      end
      EVENT_ALLOCATE: begin
        alloc_req_valid[e.source] = on;
        alloc_req[e.source] = '{ctx: CTX_W'(e.ctx), seq: SEQ_W'(e.sequence_number)};
        alloc_final[e.source] = e.final_request;
      end
      EVENT_SCAN: begin
        scan_req_valid = on;
        scan_req = '{ctx: CTX_W'(e.ctx), slot: '0, scrub: 1'b0, skip: 1'b0};
      end
      EVENT_CONFIG: begin
        cfg_write_valid = on;
        cfg_write_timers = on && e.timers;
        cfg_write_ctx = CTX_W'(e.ctx);
        cfg_write_data = e.setting;
      end
      EVENT_STATUS: begin
        status_request_valid = on;
        status_request_ctx = CTX_W'(e.ctx);
      end
      default: ;
    endcase
  endfunction

  function automatic bit accepted(event_t e);
    case (e.kind)
      EVENT_READ_DONE: return read_done_ready[e.source];
      EVENT_COMMIT:    return commit_ready;
      EVENT_VERDICT:   return verdict_ready[e.source];
      EVENT_ALLOCATE:  return alloc_req_ready[e.source];
      EVENT_SCAN:      return scan_req_ready;
      EVENT_CONFIG:    return cfg_write_ready;
      EVENT_STATUS:    return status_request_ready;
      default:         return 1'b0;
    endcase
  endfunction

  task automatic drive(event_t e);
    @(negedge clk);
    present(e, 1'b1);
    do @(posedge clk); while (!accepted(e));
    @(negedge clk);
    present(e, 1'b0);
  endtask

  // Wait until nothing is in flight in the engine or toward the reader
  task automatic settle();
    int calm;
    longint start;
    calm = 0;
    start = cycle;
    while (calm < 8) begin
      @(negedge clk);
      if (dut.valid_b || dut.valid_c || dut.result_valid || dut.follow_valid || credit_return != '0 ||
          buffer_model[0].size() != 0 || buffer_model[1].size() != 0 ||
          buffer_model[2].size() != 0 || buffer_model[3].size() != 0 ||
          reader_queue[0].size() != 0 || reader_queue[1].size() != 0 ||
          reader_queue[2].size() != 0 || reader_queue[3].size() != 0)
        calm = 0;
      else
        calm++;
      if (cycle - start > 2000) begin
        fail("the engine did not settle");
        break;
      end
    end
  endtask

  task automatic drive_allocation(int c, int number, output int slot);
    event_t     e;
    alloc_rsp_t answer;
    e = request(EVENT_ALLOCATE, c);
    e.sequence_number = number;
    drive(e);
    do @(posedge clk); while (!alloc_rsp_valid[0]);
    answer = alloc_rsp[0];
    slot = int'(answer.slot);
    if (answer.outcome != ALLOC_ACCEPT)
      fail($sformatf("setup of context %0d: sequence %0d answered %s", c, number, answer.outcome.name()));
  endtask

  task automatic drive_commit(int c, int slot, int length);
    event_t e;
    e = request(EVENT_COMMIT, c);
    e.slot = slot;
    e.good = 1'b1;
    e.length = length;
    drive(e);
  endtask

  // Build the state a scenario starts from, and give its expected sequence
  task automatic build_state(int c, int variant, output int expected);
    int     first, slot, loss_wait, threshold;
    event_t e;
    first = c % 8 == 0 ? 65533 : 1 + (c * 2741) % 65535;
    loss_wait = variant_loss_wait(variant);
    threshold = variant == ALL_EMPTY ? 2 : 0;
    e = request(EVENT_CONFIG, c);
    e.setting = setting(c, 1'b1, 0, loss_wait, threshold, variant != UNSEQUENCED);
    drive(e);

    // Leave the first packet filling at the head of a fresh context
    if (variant == FIRST_ONLY) begin
      drive_allocation(c, first, slot);
      expected = first;
      settle();
      return;
    end

    // Release three packets and keep their reads open
    for (int k = 0; k < 3; k++) begin
      drive_allocation(c, next_sequence(first, k), slot);
      drive_commit(c, slot, 100 + k);
      settle();
    end
    expected = next_sequence(first, 3);

    case (variant)
      // two present slots at the head, three filling behind them
      HEAD_PRESENT, UNSEQUENCED: begin
        e.setting = setting(c, 1'b1, LONG_WAIT, loss_wait, threshold, variant != UNSEQUENCED);
        drive(e);
        for (int d = 0; d < 2; d++) begin
          drive_allocation(c, next_sequence(expected, d), slot);
          drive_commit(c, slot, 200 + d);
        end
        for (int d = 2; d < 5; d++) drive_allocation(c, next_sequence(expected, d), slot);
      end

      // the head lost and six packets filling behind it, so no wait is armed
      UNARMED: begin
        for (int d = 1; d < 7; d++) drive_allocation(c, next_sequence(expected, d), slot);
      end

      // the head lost, its loss wait expired, one present and three filling behind
      HEAD_MISSING: begin
        drive_allocation(c, next_sequence(expected, 1), slot);
        drive_commit(c, slot, 300);
        for (int d = 2; d < 5; d++) drive_allocation(c, next_sequence(expected, d), slot);
        settle();
        wait_cycles(40);
      end

      // a lap reservation at distance 17 behind an empty head, an armed wait
      LAP_PENDING: begin
        for (int d = 3; d < 6; d++) drive_allocation(c, next_sequence(expected, d), slot);
        drive_commit(c, slot, 400);
        settle();
        drive_allocation(c, next_sequence(expected, 17), slot);
      end

      // nothing in use, one late packet counted toward a resync threshold of 2
      default: begin
        settle();
        while (reading_slots[c].size() != 0) begin
          e = request(EVENT_READ_DONE, c);
          e.source = c % 4;
          e.slot = reading_slots[c].pop_front();
          drive(e);
        end
        e = request(EVENT_VERDICT, c);
        e.outcome = ALLOC_LATE;
        e.good = 1'b1;
        drive(e);
      end
    endcase
    settle();
  endtask

  // Pick the event of one position, spreading the choices over the scenarios
  function automatic event_t scenario_request(int c, int variant, event_kind_e kind, int scenario, int position,
                                              int expected, int filling [$], int reading [$]);
    alloc_outcome_e outcomes [4] = '{ALLOC_LATE, ALLOC_OUT_OF_WINDOW, ALLOC_DUPLICATE, ALLOC_SEQUENCE_ERROR};
    int             offsets [11] = '{16, 0, 18, 5, 2, 65534, 40, -1, 17, 15, 1};
    event_t         e;
    int             choice, pick;
    e = request(kind, c);
    choice = scenario + position;
    case (kind)
      EVENT_READ_DONE: begin
        e.source = c % 4;
        e.slot = reading[position];
      end

      // commit from the back of the list where planners commit from its front
      EVENT_COMMIT: begin
        if (variant == UNARMED) e.slot = filling[filling.size() - 1 - position];
        else                    e.slot = filling[(scenario + position) % filling.size()];
        e.good = choice % 4 != 3;
        e.length = 64 + (scenario * 7 + position) % 1400;
      end
      EVENT_VERDICT: begin
        e.source = position;
        e.outcome = outcomes[choice % 4];
        e.good = choice % 5 != 4;
      end

      // every position takes the same sequence in even scenarios
      EVENT_ALLOCATE: begin
        e.source = position;
        pick = scenario % 2 == 0 ? (scenario / 2) % 11 : (scenario / 2 + position) % 11;
        e.sequence_number = offsets[pick] < 0 ? 0 : next_sequence(expected, offsets[pick]);
        e.final_request = offsets[pick] == 17;
      end

      // change the timers and the port, and sometimes disable
      EVENT_CONFIG: begin
        e.setting = setting(c, choice % 7 != 6, choice % 2 == 0 ? 0 : LONG_WAIT,
                            choice % 3 != 1 ? variant_loss_wait(variant) :
                            variant_loss_wait(variant) == 2 ? LONG_WAIT : 2,
                            variant == ALL_EMPTY ? 2 : 0, variant != UNSEQUENCED,
                            (c + (choice % 5 == 2)) % 4);
      end
      default: ;
    endcase
    return e;
  endfunction

  // An event whose follow-on is issued four cycles after it
  function automatic event_t planner(int c, int variant, int scenario, int position, int filling [$]);
    event_t e;
    if (variant == HEAD_MISSING) return request(EVENT_SCAN, c);
    if (variant == UNARMED) begin
      e = request(EVENT_COMMIT, c);
      e.slot = filling[position];
      e.good = 1'b1;
      e.length = 500 + position;
      return e;
    end
    e = request(EVENT_CONFIG, c);
    e.setting = setting(c, 1'b1, scenario % 2 == 0 ? 0 : LONG_WAIT, LONG_WAIT, 0, variant != UNSEQUENCED);
    return e;
  endfunction

  function automatic bit fits(event_kind_e kinds [$], int variant);
    int commits;
    commits = 0;
    foreach (kinds[i]) begin
      commits += kinds[i] == EVENT_COMMIT;
      if (kinds[i] == EVENT_FOLLOW_ON &&
          !(variant inside {HEAD_PRESENT, HEAD_MISSING, UNSEQUENCED, UNARMED})) return 1'b0;
      if (kinds[i] == EVENT_READ_DONE && variant inside {ALL_EMPTY, FIRST_ONLY}) return 1'b0;
      if (kinds[i] == EVENT_COMMIT && variant == ALL_EMPTY) return 1'b0;
    end
    return variant != FIRST_ONLY || commits <= 1;
  endfunction

  // Issue the events of a scenario in consecutive cycles and check the context after it
  task automatic run_scenario(int c, int variant, event_kind_e kinds [$], int scenario, string title = "",
                              int focus = 0);
    event_t timeline [7];
    bit     used [7];
    int     expected, first, errors_before, saved [$];
    int     filling [$];
    string  name;
    bit     found;

    name = title;
    if (name == "") foreach (kinds[i]) name = {name, i == 0 ? "" : ", ", kinds[i].name()};
    name = $sformatf("%s on a context with %s", name, variant_names[variant]);
    errors_before = errors;
    build_state(c, variant, expected);

    for (int d = 0; d < SLOTS; d++) begin
      int s;
      s = (engine_reference::contexts[c].head + d) % SLOTS;
      if (engine_reference::contexts[c].state[s] == SLOT_FILLING) filling.push_back(s);
    end

    // Place a follow-on's planner four cycles ahead of it
    foreach (used[k]) used[k] = 1'b0;
    first = 4;
    foreach (kinds[i]) begin
      if (kinds[i] == EVENT_FOLLOW_ON) begin
        timeline[i] = planner(c, variant, scenario, i, filling);
        used[i] = 1'b1;
        if (i < first) first = i;
      end else begin
        timeline[i + 4] = scenario_request(c, variant, kinds[i], scenario, i, expected, filling, reading_slots[c]);
        used[i + 4] = 1'b1;
      end
    end
    if (focus != 0) focus_requests(focus, c, expected, filling, timeline);

    // Forget the reads that the scenario ends
    foreach (kinds[i]) begin
      if (kinds[i] == EVENT_READ_DONE) begin
        foreach (reading_slots[c][k]) begin
          if (reading_slots[c][k] == timeline[i + 4].slot) begin
            reading_slots[c].delete(k);
            break;
          end
        end
      end
    end

    // Raise each event for exactly its own cycle
    take_log.delete();
    for (int k = first; k < 4 + kinds.size(); k++) begin
      @(negedge clk);
      if (k > first && used[k - 1]) present(timeline[k - 1], 1'b0);
      if (used[k]) present(timeline[k], 1'b1);
      @(posedge clk);
      if (used[k] && !accepted(timeline[k])) begin
        fail($sformatf("%s: event %0d was not taken in its cycle", name, k - 4));
        do @(posedge clk); while (!accepted(timeline[k]));
      end
    end
    @(negedge clk);
    if (used[3 + kinds.size()]) present(timeline[3 + kinds.size()], 1'b0);
    settle();

    // Check that the engine took them back to back
    found = 1'b0;
    for (int j = 0; j + kinds.size() <= take_log.size(); j++) begin
      bit same;
      same = 1'b1;
      foreach (kinds[i])
        if (take_log[j + i].ctx != c || take_log[j + i].kind != kinds[i] ||
            take_log[j + i].cycle != take_log[j].cycle + i) same = 1'b0;
      found |= same;
    end
    if (!found) begin
      fail($sformatf("%s was not taken in consecutive cycles", name));
    end else if (kinds.size() == 2) begin
      covered_pairs[kinds[0]][kinds[1]]++;
    end else begin
      covered_triples[kinds[0]][kinds[1]][kinds[2]]++;
    end

    if (focus != 0) check_focus(focus, c, name);
    saved = active;
    active = '{c};
    check_contexts();
    active = saved;
    if (errors != errors_before) $display("  in %s, context %0d", name, c);
  endtask

  // Read every slot left open and hand the context back to the normal drivers
  task automatic end_batch(string name);
    event_t e;
    bit     open;
    do begin
      settle();
      open = 1'b0;
      foreach (active[k]) begin
        while (reading_slots[active[k]].size() != 0) begin
          e = request(EVENT_READ_DONE, active[k]);
          e.source = active[k] % 4;
          e.slot = reading_slots[active[k]].pop_front();
          drive(e);
          open = 1'b1;
        end
      end
    end while (open);
    manual = 1'b0;
    finish_test(name);
  endtask

  // Every ordered pair or triple of event kinds on one context, on each start state it can meet
  task automatic test_back_to_back_kinds(int length);
    event_kind_e kinds [$];
    int          scenario, next_context, batch, missing, done;
    string       name;
    name = length == 2 ? "back_to_back_pairs" : "back_to_back_triples";
    scenario = 0;
    batch = 0;
    done = 0;
    next_context = CONTEXTS;
    for (int code = 0; code < (1 << (3 * length)); code++) begin
      kinds.delete();
      for (int i = length - 1; i >= 0; i--) kinds.push_back(event_kind_e'((code >> (3 * i)) & 7));
      for (int variant = 0; variant < VARIANTS; variant++) begin
        if (!fits(kinds, variant)) continue;

        // Use a fresh context for each scenario, and restart when all are used
        if (next_context == CONTEXTS) begin
          if (batch != 0) end_batch($sformatf("%s_%0d", name, batch));
          batch++;
          restart();
          manual = 1'b1;
          next_context = 0;
          $display("  %s: batch %0d from scenario %0d", name, batch, scenario);
        end
        run_scenario(next_context, variant, kinds, scenario);
        active.push_back(next_context);
        next_context++;
        scenario++;
      end
    end

    // Count the kinds that never met back to back
    missing = 0;
    for (int a = 0; a < 8; a++)
      for (int b = 0; b < 8; b++)
        if (length == 2) begin
          done += covered_pairs[a][b] != 0;
          missing += covered_pairs[a][b] == 0;
        end else begin
          for (int d = 0; d < 8; d++) begin
            done += covered_triples[a][b][d] != 0;
            missing += covered_triples[a][b][d] == 0;
          end
        end
    $display("  %s: %0d scenarios, %0d of %0d orders taken back to back", name, scenario, done, done + missing);
    if (missing != 0) fail($sformatf("%0d orders of event kinds never met back to back", missing));
    end_batch($sformatf("%s_%0d", name, batch));
  endtask

  // Set the events of a focused case, whose answers the specification fixes
  function automatic void focus_requests(int focus, int c, int expected, int filling [$], ref event_t timeline [7]);
    for (int k = 4; k < 7; k++) timeline[k].final_request = 1'b0;
    case (focus)
      1: begin
        timeline[4].sequence_number = next_sequence(expected, 16);
        timeline[5].sequence_number = expected;
      end
      2, 5: begin
        timeline[4].slot = filling[0];
        timeline[4].good = 1'b1;
        timeline[5].sequence_number = next_sequence(expected, focus == 2 ? 18 : 5);
      end
      3: begin
        timeline[0].setting.jitter_delay = '0;
        timeline[5].sequence_number = expected;
      end
      4: timeline[5].sequence_number = next_sequence(expected, 16);
      7: begin
        timeline[1].setting.jitter_delay = 16'(LONG_WAIT);
        timeline[4].setting = setting(c, 1'b1, 0, LONG_WAIT, 0, 1'b1, (c + 1) % 4);
      end
      8: timeline[4].setting = setting(c, 1'b1, 0, LONG_WAIT, 0);
      10: begin
        timeline[4].setting = setting(c, 1'b0, 0, LONG_WAIT, 2);
        timeline[5].setting = setting(c, 1'b1, 0, LONG_WAIT, 2, 1'b0);
        timeline[6].sequence_number = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void check_focus(int focus, int c, string name);
    alloc_outcome_e want;
    int             source;
    source = 1;
    case (focus)
      1:       want = ALLOC_RETRY;
      3:       want = ALLOC_LATE;
      6, 7, 8: source = -1;
      10: begin
        source = 2;
        want = ALLOC_ACCEPT;
      end
      default: want = ALLOC_ACCEPT;
    endcase
    if (source >= 0 && manual_answer[source] != want)
      fail($sformatf("%s: answer %s, expected %s", name, manual_answer[source].name(), want.name()));
    if ((focus == 6 || focus == 8) && counted[c][CTX_CNT_SKIPPED] != 0)
      fail($sformatf("%s: a head was skipped before its loss wait expired", name));

    // Three releases of the setup, then the chain of both present slots
    if (focus == 7 && counted[c][CTX_CNT_RELEASED] != 5)
      fail($sformatf("%s: %0d releases, expected 5", name, counted[c][CTX_CNT_RELEASED]));
  endfunction

  task automatic test_back_to_back_focus();
    restart();
    manual = 1'b1;
    run_scenario(1, ALL_EMPTY, '{EVENT_ALLOCATE, EVENT_ALLOCATE}, 0,
                 "lap reservation at 16, then an arrival at 0 on its slot", 1);
    run_scenario(2, LAP_PENDING, '{EVENT_COMMIT, EVENT_ALLOCATE}, 0,
                 "lap commit moving the window by 2, then an arrival 18 ahead of the old head", 2);
    run_scenario(3, HEAD_PRESENT, '{EVENT_FOLLOW_ON, EVENT_ALLOCATE}, 0,
                 "release, then an arrival of the released sequence", 3);
    run_scenario(4, HEAD_MISSING, '{EVENT_SCAN, EVENT_ALLOCATE}, 0,
                 "skip of the missing head, then an arrival 16 ahead of it", 4);
    run_scenario(5, FIRST_ONLY, '{EVENT_COMMIT, EVENT_ALLOCATE}, 0,
                 "first commit, then an arrival 5 ahead of it", 5);
    run_scenario(6, UNARMED, '{EVENT_FOLLOW_ON, EVENT_SCAN}, 0,
                 "loss wait armed, then a scan", 6);
    run_scenario(7, HEAD_PRESENT, '{EVENT_CONFIG, EVENT_FOLLOW_ON}, 1,
                 "jitter delay 0 and a new port, then a release", 7);
    run_scenario(8, HEAD_MISSING, '{EVENT_CONFIG, EVENT_SCAN}, 0,
                 "loss wait lengthened, then a scan", 8);
    run_scenario(9, UNSEQUENCED, '{EVENT_ALLOCATE, EVENT_ALLOCATE}, 0,
                 "two arrivals", 9);
    run_scenario(10, ALL_EMPTY, '{EVENT_CONFIG, EVENT_CONFIG, EVENT_ALLOCATE}, 0,
                 "disable, enable unsequenced, then an arrival of sequence 0", 10);
    active = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
    end_batch("back_to_back_focus");
  endtask

  // An arrival on a lap-reserved slot waits for the lap commit
  task automatic test_lap_hold();
    restart();
    active = '{95};
    max_retries = 80;
    retry_min = 8;
    retry_max = 10;
    host_config(95, 1, 1, 0, 0, 20);
    stream(0, 95, 1, 3);
    wait_stimulus();
    arrive(0, 95, 20, 1'b1, 200);
    arrive(1, 95, 4, 1'b1, 2, 20);
    wait_stimulus();
    wait_quiet();
    if (retry_answers[95] == 0) fail("the arrival on a lap slot was not held");
    expect_counts(95, 4, 4, 16, 0, 1);
    finish_test("v7_lap_slot_hold");
  endtask

  // Resynchronization after a run of late packets while empty
  task automatic test_resync();
    int want [$];
    restart();
    active = '{100};
    host_config(100, 1, 1, 0, 0, 60000, 3);
    stream(0, 100, 1000, 1004);
    wait_quiet();
    stream(0, 100, 10, 12);
    wait_stimulus();
    stream(0, 100, 13, 15);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1000, 1004);
    range_list(want, 13, 15);
    expect_released(100, want);
    expect_counts(100, 8, 8, 0, 0, 3, 0, 0, 1);
    finish_test("resynchronization");
  endtask

  // A threshold of 0 resynchronizes after a bad run of 8, out of window or
  // late, and a good arrival inside the run starts it again
  task automatic test_resync_default();
    int want [$];
    restart();
    active = '{101};
    host_config(101, 1, 1, 2, 0, 60000);
    stream(0, 101, 1, 5);
    wait_quiet();
    stream(0, 101, 2000, 2006);
    wait_stimulus();
    arrive(0, 101, 6);
    wait_stimulus();
    wait_quiet();
    expect_status(101, 1, 1, 1);
    stream(0, 101, 1000, 1007);
    wait_stimulus();
    wait_quiet();
    expect_status(101, 1, 1, 0);
    stream(0, 101, 1008, 1010);
    wait_stimulus();
    wait_quiet();

    // the far end restarts its numbering
    stream(0, 101, 1, 8);
    wait_stimulus();
    wait_quiet();
    stream(0, 101, 9, 11);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 6);
    range_list(want, 1008, 1010);
    range_list(want, 9, 11);
    expect_released(101, want);
    expect_counts(101, 12, 12, 0, 0, 8, 15, 0, 2);
    finish_test("resync_default_threshold");
  endtask

  // Protocol model cases

  // An unsequenced head aborts while every slot is in use and T is on it
  task automatic test_unsequenced_full_ring();
    int want [$];
    restart();
    active = '{110};
    host_config(110, 1, 0, 0, 50, 60000);
    arrive(0, 110, 1, 1'b0, 400);
    for (int q = 2; q <= 16; q++) arrive(1, 110, q, 1'b1, 2, q == 2 ? 10 : 0);
    arrive(2, 110, 17, 1'b1, 2, 600);
    wait_stimulus();

    // Outwait the jitter delay of 200 cycles
    wait_quiet(400);
    range_list(want, 2, 17);
    expect_released(110, want);
    expect_counts(110, 16, 16, 0);
    finish_test("murphi_unsequenced_full_ring");
  endtask

  // An unsequenced head must move to T once nothing is in use
  task automatic test_unsequenced_empty_head();
    int want [$];
    restart();
    active = '{111};
    host_config(111, 1, 0, 1, 0, 60000);
    arrive(0, 111, 1, 1'b0, 300);
    arrive(1, 111, 2, 1'b0, 2, 10);
    wait_stimulus();
    paused[1] = 1'b1;
    stream(1, 111, 3, 17, 2);
    wait_stimulus();
    paused[1] = 1'b0;
    wait_quiet();
    range_list(want, 3, 17);
    expect_released(111, want);
    expect_counts(111, 15, 15, 0);
    finish_test("murphi_unsequenced_empty_head");
  endtask

  // A late head commits after its loss wait has expired
  task automatic test_head_commit_clears_wait();
    int want [$];
    restart();
    active = '{112};
    host_config(112, 1, 1, 0, 0, 15);
    arrive(0, 112, 20);
    arrive(0, 112, 22);
    wait_stimulus();
    arrive(1, 112, 21, 1'b1, 200);
    wait_stimulus();
    wait_quiet();
    want = '{20, 21, 22};
    expect_released(112, want);
    expect_counts(112, 3, 3, 0);
    finish_test("murphi_head_commit_clears_wait");
  endtask

  // Disable while the loss wait is armed and the late head is filling
  task automatic test_disable_with_armed_wait();
    int want [$];
    restart();
    active = '{113};
    host_config(113, 1, 1, 0, 0, 5000);
    arrive(0, 113, 10);
    arrive(0, 113, 12);
    wait_stimulus();
    arrive(1, 113, 11, 1'b0, 300);
    wait_cycles(20);
    host_config(113, 0, 1, 0, 0, 5000);
    wait_stimulus();
    wait_quiet();
    want = '{10, 12};
    expect_released(113, want);
    expect_counts(113, 2, 2, 1);
    expect_status(113, 0, 1, 1);
    finish_test("murphi_disable_with_armed_wait");
  endtask

  // Forced host grant under four release chains

  // Offer one scanner request a cycle until each has been taken
  task automatic scan_together(int contexts [$]);
    foreach (contexts[k]) begin
      @(negedge clk);
      scan_req_valid = 1'b1;
      scan_req = '{ctx: CTX_W'(contexts[k]), slot: '0, scrub: 1'b0, skip: 1'b1};
      do @(posedge clk); while (!scan_req_ready);
    end
    @(negedge clk);
    scan_req_valid = 1'b0;
  endtask

  // Status reads and configuration writes back to back, as the register bus sends them
  task automatic host_back_to_back(int contexts [$], int accesses);
    logic [31:0] value;
    for (int n = 0; n < accesses; n++) begin
      int c;
      c = contexts[n % contexts.size()];
      if (n % 2 == 0) host_status(c, value);
      else host_config(c, 1, 1, c % 4, 0, 2);
    end
  endtask

  // Hold 15 present packets behind a missing sequence 2 on each context, the
  // contexts taking the ports and classifiers in turn
  task automatic hold_behind_gap(int chains [$]);
    event_t e;
    foreach (chains[k]) host_config(chains[k], 1, 1, k % 4, 0, 2);

    // Release sequence 1 and free its slot, so 3 to 17 fill every other slot
    foreach (chains[k]) arrive(k % 4, chains[k], 1, 1'b1, 2);
    wait_stimulus();
    settle();
    foreach (chains[k]) begin
      e = request(EVENT_READ_DONE, chains[k]);
      e.source = k % 4;
      e.slot = reading_slots[chains[k]].pop_front();
      drive(e);
    end

    foreach (chains[k]) stream(k % 4, chains[k], 3, 17, 2);
    wait_stimulus();
    settle();
    wait_cycles(40);
    foreach (chains[k]) begin
      if (engine_reference::contexts[chains[k]].state[engine_reference::contexts[chains[k]].head] != SLOT_EMPTY ||
          !engine_reference::contexts[chains[k]].loss_armed)
        fail($sformatf("context %0d does not wait on a missing head", chains[k]));
    end
  endtask

  task automatic test_forced_host_grant();
    int     chains [$];
    int     want [$];
    int     follow_ons, deepest, claims;
    longint start;
    restart();
    manual = 1'b1;
    chains = '{160, 161, 162, 163};
    active = chains;
    hold_behind_gap(chains);

    // Start the four chains in one sweep and keep the host busy meanwhile
    start = cycle;
    follow_ons = 0;
    deepest = 0;
    claims = 0;
    fork
      scan_together(chains);
      host_back_to_back(chains, 12);
      begin
        while (cycle - start < 200) begin
          @(posedge clk);
          follow_ons += int'(dut.follow_issue);
          if (int'(dut.follow_count) > deepest) deepest = int'(dut.follow_count);
          if (int'(dut.follow_claims) > claims) claims = int'(dut.follow_claims);
        end
      end
    join
    settle();
    $display("  forced grant: %0d follow-ons in 200 cycles, at most %0d queued and %0d claimed, %0d host accesses passed a waiting follow-on",
             follow_ons, deepest, claims, forced_grants);
    $display("  forced grant: longest host wait %0d cycles, slowest status answer %0d cycles, dummy byte %0d",
             host_wait_peak, host_answer_peak, DUMMY_BYTE_CYCLES);
    if (forced_grants == 0) fail("no host access was taken ahead of a waiting follow-on");

    // A write forced while four chains hold the room claims the spare entry
    if (claims <= 4) fail($sformatf("the follow-on claims reached only %0d, so no forced write took the spare entry", claims));
    if (follow_ons < 60) fail($sformatf("only %0d follow-ons ran, the chains did not keep the room at zero", follow_ons));

    // Every release of every chain came out in order
    range_list(want, 1, 17, '{2});
    foreach (chains[k]) begin
      expect_released(chains[k], want);
      expect_counts(chains[k], 16, 16, 1);
    end
    end_batch("forced_host_grant");
  endtask

  // Aged scanner requests at the follow-on claim limit

  // The room check counts 4 of the 8 queue entries. An aged scanner request
  // may take claims up to one short of all 8, and a forced host write the last.
  localparam int ROOM_ENTRIES     = 4;
  localparam int SCAN_CLAIM_LIMIT = 2 * ROOM_ENTRIES - 1;

  bit claim_watch = 1'b0;
  int claim_history [3];
  int claim_scan_age, claim_host_age, claim_peak;
  int limit_waits, full_waits, below_limit_takes, host_ahead_of_scan, host_ahead_with_room;

  // Recount the claims from the queue and the events taken in the last three
  // cycles, then check the aged scanner request against the limit
  always @(posedge clk) begin
    int claims;
    bit aged, host_first, host_taken, scan_taken, claiming;
    if (!rst_n || !claim_watch) begin
      claim_history = '{default: 0};
      claim_scan_age = 0;
      claim_host_age = 0;
    end else begin
      claims = int'(dut.follow_count) + claim_history[0] + claim_history[1] + claim_history[2];
      if (claims != int'(dut.follow_claims))
        fail($sformatf("the engine counts %0d follow-on claims, the recount %0d", dut.follow_claims, claims));
      if (claims > 2 * ROOM_ENTRIES) fail($sformatf("%0d follow-on claims held", claims));
      if (claims > claim_peak) claim_peak = claims;

      scan_taken = scan_req_valid && scan_req_ready;
      host_taken = (cfg_write_valid && cfg_write_ready) || (status_request_valid && status_request_ready);
      aged       = scan_req_valid && claim_scan_age >= SCAN_PATIENCE;
      host_first = claim_host_age >= HOST_WAIT &&
                   (cfg_write_valid ? claims < 2 * ROOM_ENTRIES : status_request_valid);

      // Check the forced host access, then the aged request either side of the limit
      if (host_first) begin
        if (!host_taken || scan_taken)
          fail($sformatf("a host access waiting %0d cycles was not taken first", claim_host_age));
        else if (aged && claims < SCAN_CLAIM_LIMIT)
          host_ahead_with_room++;
        else if (aged)
          host_ahead_of_scan++;
      end else if (aged && claims >= SCAN_CLAIM_LIMIT) begin
        if (scan_taken) fail($sformatf("an aged scanner request was taken at %0d claims", claims));
        if (claims == SCAN_CLAIM_LIMIT) limit_waits++;
        else full_waits++;
      end else if (aged) begin
        if (!scan_taken) fail($sformatf("an aged scanner request waited at %0d claims", claims));
        else if (claims == SCAN_CLAIM_LIMIT - 1) below_limit_takes++;
      end

      // Move the claims and ages on to the next cycle
      claiming = (read_done_valid & read_done_ready) != '0 || (commit_valid && commit_ready) ||
                 dut.follow_issue || scan_taken || (cfg_write_valid && cfg_write_ready);
      claim_history[2] = claim_history[1];
      claim_history[1] = claim_history[0];
      claim_history[0] = int'(claiming);
      claim_scan_age = scan_req_valid && !scan_taken ? claim_scan_age + 1 : 0;
      claim_host_age = (cfg_write_valid || status_request_valid) && !host_taken ? claim_host_age + 1 : 0;
    end
  end

  // Start twelve release chains in one sweep, so that aged scanner requests
  // meet seven and eight claims, with host accesses forced throughout
  task automatic test_scan_claim_limit();
    int          chains [$];
    int          want [$];
    int          idle;
    bit          sweep_done;
    logic [31:0] value;
    restart();
    manual = 1'b1;
    for (int c = 240; c < 252; c++) chains.push_back(c);
    idle = 252;
    active = chains;
    active.push_back(idle);
    host_config(idle, 1, 1, 0, 0, 2);
    hold_behind_gap(chains);

    // Watch the sweep and the chains it starts
    claim_peak = 0;
    limit_waits = 0;
    full_waits = 0;
    below_limit_takes = 0;
    host_ahead_of_scan = 0;
    host_ahead_with_room = 0;
    sweep_done = 1'b0;
    @(negedge clk);
    claim_watch = 1'b1;
    fork
      begin
        scan_together(chains);
        sweep_done = 1'b1;
      end
      begin
        for (int n = 0; !sweep_done; n++) begin
          if (n % 8 == 7) host_config(idle, 1, 1, 0, 0, 2);
          else host_status(chains[n % chains.size()], value);
        end
      end
    join
    settle();
    claim_watch = 1'b0;

    $display("  scan claim limit: an aged scanner request waited %0d cycles at %0d claims and %0d at %0d, and was taken %0d times at %0d",
             limit_waits, SCAN_CLAIM_LIMIT, full_waits, 2 * ROOM_ENTRIES, below_limit_takes, SCAN_CLAIM_LIMIT - 1);
    $display("  scan claim limit: forced host accesses went ahead of an aged scanner request in %0d cycles below %0d claims and %0d at or above, at most %0d claims",
             host_ahead_with_room, SCAN_CLAIM_LIMIT, host_ahead_of_scan, claim_peak);
    if (limit_waits == 0)
      fail($sformatf("no aged scanner request waited at %0d claims", SCAN_CLAIM_LIMIT));
    if (below_limit_takes == 0)
      fail($sformatf("no aged scanner request was taken at %0d claims", SCAN_CLAIM_LIMIT - 1));
    if (host_ahead_with_room == 0)
      fail($sformatf("no forced host access met an aged scanner request below %0d claims", SCAN_CLAIM_LIMIT));

    // Every release of every chain came out in order
    range_list(want, 1, 17, '{2});
    foreach (chains[k]) begin
      expect_released(chains[k], want);
      expect_counts(chains[k], 16, 16, 1);
    end
    end_batch("scan_claim_limit");
  endtask

  // Read-done buffers filled and emptied on every port

  // Hand over the read dones of one context, pausing after some of them
  task automatic hand_over(int p, int c, int pause_after, int pause);
    int handed;
    handed = 0;
    while (reading_slots[c].size() != 0) begin
      @(negedge clk);
      reader_done_valid[p] = 1'b1;
      reader_done[p] = '{ctx: CTX_W'(c), slot: SLOT_W'(reading_slots[c].pop_front())};
      do @(posedge clk); while (!reader_done_ready[p]);
      handed++;
      if (handed == pause_after) begin
        @(negedge clk);
        reader_done_valid[p] = 1'b0;
        repeat (pause) @(negedge clk);
      end
    end
    @(negedge clk);
    reader_done_valid[p] = 1'b0;
  endtask

  task automatic test_read_done_buffer();
    int readers [$];
    int chains [$];
    int want [$];
    restart();
    manual = 1'b1;
    readers = '{168, 169, 170, 171};
    chains = '{176, 177, 178, 179};
    active = readers;
    foreach (chains[k]) active.push_back(chains[k]);
    hold_behind_gap(chains);
    foreach (readers[k]) host_config(readers[k], 1, 1, k, 0, 60000);

    // Keep the reads of 16 released packets open on each port
    foreach (readers[k]) stream(k, readers[k], 1, 16, 2);
    wait_stimulus();
    settle();
    foreach (readers[k])
      if (reading_slots[readers[k]].size() != SLOTS)
        fail($sformatf("context %0d holds %0d reads", readers[k], reading_slots[readers[k]].size()));

    // Start four release chains, which keep the engine from taking read
    // dones, and hand over on every port at once, each reader also held
    // back in turn
    scan_together(chains);
    fork
      hand_over(0, readers[0], 5, 12);
      hand_over(1, readers[1], 8, 3);
      hand_over(2, readers[2], 11, 20);
      hand_over(3, readers[3], 0, 0);
    join
    settle();

    for (int p = 0; p < 4; p++) begin
      $display("  read-done buffer of port %0d: %0d taken, ready %0d at one entry, emptied %0d times after it was full",
               p, read_dones_taken[p], ready_at_one[p], buffer_emptied[p]);
      if (buffer_peak[p] != BUFFER_ENTRIES) fail($sformatf("the buffer of port %0d never held two entries", p));
      if (buffer_emptied[p] == 0) fail($sformatf("the buffer of port %0d never emptied after it was full", p));
      if (read_dones_taken[p] != SLOTS) fail($sformatf("port %0d: %0d read dones taken", p, read_dones_taken[p]));
    end

    // The freed slots take a second round of packets
    foreach (readers[k]) stream(k, readers[k], 17, 20, 2);
    wait_stimulus();
    settle();
    range_list(want, 1, 20);
    foreach (readers[k]) begin
      expect_released(readers[k], want);
      expect_counts(readers[k], 20, 20, 0);
    end
    want.delete();
    range_list(want, 1, 17, '{2});
    foreach (chains[k]) begin
      expect_released(chains[k], want);
      expect_counts(chains[k], 16, 16, 1);
    end
    end_batch("read_done_buffer");
  endtask

  // One read-done buffer alone, against random valid and ready

  logic       alone_in_valid = 1'b0, alone_in_ready, alone_out_valid, alone_out_ready = 1'b0;
  read_done_t alone_in_data = '0, alone_out_data;
  bit         alone_running = 1'b0;
  int         alone_model [$];
  int         alone_fill_seen [3];
  int         alone_passed, alone_errors, alone_ready_at_one;
  logic       alone_ready_after_edge;
  bit         alone_taken_last;

  pwe_read_done_buffer alone (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (alone_in_valid),
    .in_ready  (alone_in_ready),
    .in_data   (alone_in_data),
    .out_valid (alone_out_valid),
    .out_ready (alone_out_ready),
    .out_data  (alone_out_data)
  );

  always @(posedge clk) #1 alone_ready_after_edge = alone_in_ready;
  always @(posedge clk) alone_taken_last <= alone_in_valid && alone_in_ready;

  always @(posedge clk) begin
    if (alone_running) begin
      int fill;
      fill = alone_model.size();
      alone_fill_seen[fill > 2 ? 2 : fill]++;
      if (alone_in_ready !== alone_ready_after_edge) fail("buffer alone: ready changed between clock edges");
      if (fill == 0 && !alone_in_ready) fail("buffer alone: ready low while empty");
      if (fill >= BUFFER_ENTRIES && alone_in_ready) fail("buffer alone: ready high while full");
      if (alone_out_valid != (fill != 0)) fail($sformatf("buffer alone: valid %0d with %0d entries", alone_out_valid, fill));
      if (fill == 1 && alone_ready_at_one < 0) alone_ready_at_one = int'(alone_in_ready);
      else if (fill == 1 && alone_ready_at_one != int'(alone_in_ready))
        fail("buffer alone: ready at one entry changed");

      // Compare what leaves with what entered, in order
      if (alone_out_valid && alone_out_ready) begin
        if (fill == 0) begin
          fail("buffer alone: an entry left that never entered");
        end else begin
          if (int'({alone_out_data.ctx, alone_out_data.slot}) != alone_model[0])
            fail($sformatf("buffer alone: entry 0x%0x left, expected 0x%0x",
                           {alone_out_data.ctx, alone_out_data.slot}, alone_model[0]));
          void'(alone_model.pop_front());
          alone_passed++;
        end
      end
      if (alone_in_valid && alone_in_ready) alone_model.push_back(int'({alone_in_data.ctx, alone_in_data.slot}));
      if (alone_model.size() > BUFFER_ENTRIES) fail("buffer alone: took an entry beyond two");
    end
  end

  task automatic test_read_done_buffer_alone();
    int sent;
    restart();
    alone_model.delete();
    alone_fill_seen = '{0, 0, 0};
    alone_passed = 0;
    alone_ready_at_one = -1;
    sent = 0;
    wait_cycles(2);
    alone_running = 1'b1;

    // Hold each entry until it is taken, with bursts of both kinds of stall
    for (int round = 0; round < 3000; round++) begin
      int mode;
      @(negedge clk);
      mode = (round / 200) % 3;
      alone_out_ready = mode == 0 ? $urandom_range(3, 0) == 0 : mode == 1 ? $urandom_range(3, 0) != 0 : 1'($urandom);
      if (!alone_in_valid || alone_taken_last) begin
        alone_in_valid = $urandom_range(3, 0) != 0;
        if (alone_in_valid) begin
          alone_in_data = '{ctx: CTX_W'(sent >> SLOT_W), slot: SLOT_W'(sent)};
          sent++;
        end
      end
    end

    // Drain what is left
    @(negedge clk);
    alone_in_valid = 1'b0;
    alone_out_ready = 1'b1;
    wait_cycles(6);
    alone_running = 1'b0;
    alone_out_ready = 1'b0;
    if (alone_model.size() != 0) fail($sformatf("buffer alone: %0d entries never left", alone_model.size()));
    $display("  buffer alone: %0d entries passed, cycles with 0, 1 and 2 entries %0d, %0d, %0d, ready %0d at one entry",
             alone_passed, alone_fill_seen[0], alone_fill_seen[1], alone_fill_seen[2], alone_ready_at_one);
    if (alone_fill_seen[2] == 0 || alone_fill_seen[0] == 0) fail("buffer alone: never both full and empty");
    finish_test("read_done_buffer_alone");
  endtask

  // Memory maintenance

  // Wait for a number of answers of one outcome on a context
  task automatic wait_outcomes(int c, alloc_outcome_e outcome, int count, int limit = 5000);
    longint start;
    start = cycle;
    while (outcome_count[c][outcome] < count && cycle - start < limit) @(negedge clk);
    if (outcome_count[c][outcome] < count)
      fail($sformatf("context %0d had %0d answers %s of %0d", c, outcome_count[c][outcome], outcome.name(), count));
  endtask

  // Every allocation is refused in maintenance, traced, and counted nowhere
  task automatic test_maintenance_allocation();
    int want [$];
    int allocation_records, verdict_records;
    restart();
    active = '{200, 201};
    host_config(200, 1, 1, 0, 0, 60000);
    host_config(201, 0, 1, 1, 0, 60000);
    stream(0, 200, 1, 4);
    wait_stimulus();
    wait_quiet();

    // Refuse arrivals of an enabled and of a disabled context, final requests too
    @(negedge clk);
    maintenance = 1'b1;
    trace_logging = 1'b1;
    wait_cycles(2);
    max_retries = 0;
    stream(1, 200, 5, 8);
    arrive(2, 201, 3);
    arrive(3, 200, 40, 1'b0);
    wait_stimulus();
    wait_quiet();
    trace_logging = 1'b0;
    if (outcome_count[200][ALLOC_MAINTENANCE] != 5 || outcome_count[201][ALLOC_MAINTENANCE] != 1 ||
        outcome_count[201][ALLOC_DISABLED] != 0)
      fail($sformatf("maintenance answers %0d and %0d, expected 5 and 1", outcome_count[200][ALLOC_MAINTENANCE],
                     outcome_count[201][ALLOC_MAINTENANCE]));
    if (occupied_slots != 0 || allocation_open) fail("a refused allocation claimed a slot");
    expect_counts(200, 4, 4, 0);
    expect_counts(201, 0, 0, 0);

    // Check the allocation and verdict records of the refusals
    allocation_records = 0;
    verdict_records = 0;
    foreach (trace_log[k]) begin
      if (trace_log[k].kind == 4'd1) begin
        allocation_records++;
        if (trace_log[k].detail[2:0] != 3'(ALLOC_MAINTENANCE) || trace_log[k].slot != 0)
          fail($sformatf("allocation record %p in maintenance", trace_log[k]));
      end else if (trace_log[k].kind == 4'd2) begin
        verdict_records++;
        if (trace_log[k].detail[2:0] != 3'(ALLOC_MAINTENANCE))
          fail($sformatf("verdict record %p in maintenance", trace_log[k]));
      end else begin
        fail($sformatf("record of kind %0d in maintenance without traffic", trace_log[k].kind));
      end
    end
    if (allocation_records != 6 || verdict_records != 6)
      fail($sformatf("%0d allocation and %0d verdict records, expected 6 each", allocation_records, verdict_records));

    // Resume, and the refused sequences are simply never seen
    @(negedge clk);
    maintenance = 1'b0;
    max_retries = 50;
    stream(1, 200, 5, 10);
    wait_stimulus();
    wait_quiet();
    range_list(want, 1, 10);
    expect_released(200, want);
    expect_counts(200, 10, 10, 0);
    finish_test("maintenance_allocation");
  endtask

  // No release in maintenance: heads due by a commit chain, by their jitter
  // delay and after a loss skip are marked ready, and leave once it ends
  task automatic test_maintenance_release();
    int     want [$];
    int     chained, timed, lossy, filled;
    int     released_before [4];
    longint fall;
    context_word_t word;
    restart();
    chained = 210;
    timed   = 211;
    lossy   = 212;
    filled  = 213;
    active = '{chained, timed, lossy, filled};
    host_config(chained, 1, 1, 0, 0, 60000);
    host_config(timed, 1, 1, 1, 20, 60000);
    host_config(lossy, 1, 1, 2, 0, 50);
    host_config(filled, 1, 1, 3, 0, 60000);
    stream(0, chained, 1, 4);
    stream(1, lossy, 1, 1);
    stream(2, filled, 1, 2);
    wait_stimulus();
    wait_quiet();

    // Leave long frames filling, with the jitter and loss waits running
    stream(0, timed, 1, 3, 2);
    arrive(1, lossy, 3, 1'b1, 2);
    arrive(1, lossy, 4, 1'b1, 2);
    for (int q = 5; q <= 7; q++) arrive(q - 5, chained, q, 1'b1, 400);
    arrive(3, filled, 3, 1'b1, 300);
    wait_outcomes(chained, ALLOC_ACCEPT, 7);
    wait_outcomes(timed, ALLOC_ACCEPT, 3);
    wait_outcomes(lossy, ALLOC_ACCEPT, 3);
    wait_outcomes(filled, ALLOC_ACCEPT, 3);
    wait_cycles(12);
    if (!allocation_open) fail("no allocation shows open with frames filling");

    @(negedge clk);
    maintenance = 1'b1;
    foreach (active[k]) released_before[k] = released[active[k]].size();
    wait_stimulus();
    wait_cycles(600);

    // Check the table at a quiet point in maintenance
    if (allocation_open) fail("an allocation shows open after every commit");
    check_recount("maintenance_release in maintenance");
    if (occupied_slots != 9)
      fail($sformatf("%0d slots occupied in maintenance, expected 9", occupied_slots));
    foreach (active[k]) begin
      if (released[active[k]].size() != released_before[k])
        fail($sformatf("context %0d released in maintenance", active[k]));
      word = context_word_t'(dut.context_ram.cells[active[k]]);
      if (!word.head_ready || !shadow_table[active[k]].ready)
        fail($sformatf("context %0d holds a due head that is not marked ready", active[k]));
    end
    if (counted[lossy][CTX_CNT_SKIPPED] != 1) fail("the lost sequence was not skipped in maintenance");

    // Release every held head once maintenance falls
    @(negedge clk);
    maintenance = 1'b0;
    fall = cycle;
    while ((released[chained].size() < 7 || released[timed].size() < 3 || released[lossy].size() < 3 ||
            released[filled].size() < 3) && cycle - fall < 2000) @(negedge clk);
    $display("  maintenance release: held heads left within %0d cycles after maintenance fell", cycle - fall);
    wait_quiet();
    range_list(want, 1, 7);
    expect_released(chained, want);
    want = '{1, 2, 3};
    expect_released(timed, want);
    want = '{1, 3, 4};
    expect_released(lossy, want);
    want = '{1, 2, 3};
    expect_released(filled, want);
    expect_counts(lossy, 3, 3, 1);
    finish_test("maintenance_release");
  endtask

  // Slots held on a paused port, counted against a recount at quiet points
  task automatic test_occupancy_count();
    restart();
    active = '{220, 221, 222};
    host_config(220, 1, 1, 1, 0, 60000);
    host_config(221, 1, 0, 1, 0, 60000);
    host_config(222, 1, 1, 2, 0, 60000);
    paused[1] = 1'b1;
    stream(0, 220, 1, 16, 2);
    stream(1, 221, 1, 16, 2);
    stream(2, 222, 1, 5, 2, '{3});
    wait_stimulus();
    wait_cycles(200);
    check_recount("occupancy_count paused");
    if (occupied_slots != 34 || occupied_peak != 34)
      fail($sformatf("%0d slots occupied with a paused port, peak %0d, expected 34", occupied_slots, occupied_peak));

    // Leave one long frame filling, then let every slot drain
    arrive(3, 222, 7, 1'b1, 300);
    wait_outcomes(222, ALLOC_ACCEPT, 5);
    wait_cycles(20);
    if (!allocation_open) fail("no allocation shows open with a frame filling");
    check_recount("occupancy_count filling");
    paused[1] = 1'b0;
    host_config(222, 1, 1, 2, 0, 1);
    wait_stimulus();
    wait_quiet();
    if (occupied_slots != 0 || allocation_open) fail("slots left occupied after the drain");
    $display("  occupancy: peak %0d slots, allocation open in %0d cycles", occupied_peak, open_cycles);
    finish_test("occupancy_count");
  endtask

  // Aged scanner requests and follow-ons under a continuous stream of other events

  bit hint_stream = 1'b0;

  task automatic hint_sender();
    forever begin
      @(negedge clk);
      if (!hint_stream || active.size() == 0) continue;
      send_scan(active[$urandom_range(active.size() - 1, 0)], 1'b0);
    end
  endtask

  task automatic test_aged_events();
    restart();
    for (int c = 0; c < 8; c++) begin
      active.push_back(230 + c);
      host_config(230 + c, 1, 1, c % 4, 0, 60000);
    end
    commit_latency_min = 0;
    commit_latency_max = 3;
    commit_stall = 0;
    reader_take_max = 0;
    reader_read_min = 0;
    reader_read_max = 3;
    retry_min = 0;
    retry_max = 1;

    // Measure from here, leaving out the waits of the table clear
    wait_cycles(20);
    scan_wait_peak = 0;
    scan_blocked_peak = 0;
    follow_wait_peak = 0;
    follow_blocked_peak = 0;
    hint_stream = 1'b1;

    // Mix in-order packets with duplicates and late ones, so verdicts join the stream
    for (int q = 1; q <= 200; q++) begin
      foreach (active[k]) begin
        arrive((q + k) % 4, active[k], q, 1'b1, 0);
        if (q % 3 == 0) arrive((q + k + 1) % 4, active[k], q, 1'b1, 0);
        if (q % 5 == 0 && q > 20) arrive((q + k + 2) % 4, active[k], q - 18, 1'b1, 0);
      end
    end
    wait_stimulus();
    hint_stream = 1'b0;
    wait_quiet();
    $display("  aged events: %0d scanner requests, longest wait %0d cycles (%0d blocked), %0d taken aged ahead of waiting events",
             scan_takes, scan_wait_peak, scan_blocked_peak, aged_scan_passes);
    $display("  aged events: %0d follow-ons, longest wait %0d cycles (%0d blocked), %0d taken aged ahead of waiting events",
             follow_takes, follow_wait_peak, follow_blocked_peak, aged_follow_passes);
    if (aged_scan_passes == 0) fail("no aged scanner request went ahead of a waiting event");
    if (aged_follow_passes == 0) fail("no aged follow-on went ahead of a waiting event");
    if (scan_wait_peak > SCAN_PATIENCE + scan_blocked_peak)
      fail($sformatf("a scanner request waited %0d cycles", scan_wait_peak));
    if (follow_wait_peak > FOLLOW_PATIENCE + 1)
      fail($sformatf("a follow-on waited %0d cycles", follow_wait_peak));
    foreach (active[k]) begin
      int c;
      c = active[k];
      if (counted[c][CTX_CNT_ACCEPTED] != 200 || counted[c][CTX_CNT_RELEASED] != 200 ||
          counted[c][CTX_CNT_DUPLICATE] + counted[c][CTX_CNT_LATE] != 102)
        fail($sformatf("context %0d counted %p", c, counted[c]));
    end
    finish_test("aged_events");
  endtask

  // Random traffic

  task automatic test_random(int contexts, int packets, int retries, string name);
    int next [CONTEXTS];
    bit mode [CONTEXTS];
    restart();
    max_retries = retries;
    for (int k = 0; k < contexts; k++) begin
      int c;
      c = 3 * k + 7;
      active.push_back(c);
      next[c] = $urandom_range(65535, 1);
      mode[c] = $urandom_range(5, 0) != 0;
      host_config(c, 1, mode[c], $urandom_range(3, 0), $urandom_range(1, 0) ? 0 : $urandom_range(12, 1),
                  $urandom_range(40, 4), $urandom_range(3, 0));
    end
    for (int n = 0; n < packets; n++) begin
      int c, q, pick;
      c = active[$urandom_range(contexts - 1, 0)];
      pick = $urandom_range(99, 0);
      if (pick < 6) begin
        q = next[c];
        next[c] = (next[c] % 65535) + 1;
      end else if (pick < 10) begin
        q = (next[c] + 65535 - $urandom_range(20, 1) - 1) % 65535 + 1;
      end else if (pick < 13) begin
        q = (next[c] + $urandom_range(40, 1) - 1) % 65535 + 1;
      end else if (pick < 14) begin
        q = 0;
      end else if (pick < 24) begin
        q = (next[c] % 65535) + 1;
        arrive($urandom_range(3, 0), c, q, $urandom_range(19, 0) != 0, $urandom_range(20, 0), $urandom_range(10, 0));
        q = next[c];
        next[c] = (next[c] + 1) % 65535 + 1;
      end else begin
        q = next[c];
        next[c] = (next[c] % 65535) + 1;
        if (pick < 27) continue;
      end
      arrive($urandom_range(3, 0), c, q, $urandom_range(19, 0) != 0, $urandom_range(20, 0), $urandom_range(4, 0));
      if ($urandom_range(150, 0) == 0) begin
        int p;
        p = $urandom_range(3, 0);
        fork
          begin
            paused[p] = 1'b1;
            repeat ($urandom_range(300, 50)) @(negedge clk);
            paused[p] = 1'b0;
          end
        join_none
      end
      if ($urandom_range(200, 0) == 0) begin
        int d;
        d = active[$urandom_range(contexts - 1, 0)];
        host_config(d, $urandom_range(2, 0) != 0, mode[d], $urandom_range(3, 0), $urandom_range(6, 0),
                    $urandom_range(30, 4), $urandom_range(2, 0));
      end
      if (n % 16 == 15) wait_cycles($urandom_range(40, 0));
    end
    wait_stimulus();
    for (int p = 0; p < 4; p++) while (paused[p]) @(negedge clk);
    foreach (active[k]) host_config(active[k], 1, mode[active[k]], 0, 0, 4);
    finish_test(name);
  endtask

  // Watchdog

  initial begin
    #200ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

  string only = "";

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", only));
    for (int i = 0; i < 4; i++) begin
      alloc_req[i] = '0;
      verdict[i] = '0;
      reader_done[i] = '0;
      direct_done[i] = '0;
    end
    fork
      classifier(0);
      classifier(1);
      classifier(2);
      classifier(3);
      committer();
      reader(0);
      reader(1);
      reader(2);
      reader(3);
      scanner();
      manual_reader();
      hint_sender();
    join_none

    if (selected("in_order")) test_in_order();
    if (selected("in_order_serial")) test_in_order_serial();
    if (selected("r1_loss")) test_r1_loss();
    if (selected("window_full")) test_window_full();
    if (selected("r2_backlog")) test_r2_backlog();
    if (selected("r3_filling_head")) test_r3_filling_head();
    if (selected("r4_disable_enable")) test_r4_disable_enable();
    if (selected("timers_write")) test_timers_write();
    if (selected("r5_reading_hold")) test_r5_reading_hold();
    if (selected("bad_fcs_window")) test_bad_fcs_window();
    if (selected("unsequenced_abort")) test_unsequenced_abort();
    if (selected("second_gap")) test_second_gap();
    if (selected("reading_head")) test_reading_head();
    if (selected("reading_head_present")) test_reading_head_present();
    if (selected("wrap")) test_wrap();
    if (selected("timer_wrap")) test_timer_wrap();
    if (selected("release_timer")) test_scrub_meets_release();
    if (selected("release_timer")) test_deadline_at_wrap();
    if (selected("release_timer")) test_scrub_behind_commit();
    if (selected("forwarding")) test_forwarding();
    if (selected("same_context")) test_same_context_line_rate();
    if (selected("back_to_back")) test_back_to_back_kinds(2);
    if (selected("back_to_back")) test_back_to_back_kinds(3);
    if (selected("back_to_back")) test_back_to_back_focus();
    if (selected("lap_hold")) test_lap_hold();
    if (selected("resync")) test_resync();
    if (selected("resync")) test_resync_default();
    if (selected("murphi")) test_unsequenced_full_ring();
    if (selected("murphi")) test_unsequenced_empty_head();
    if (selected("murphi")) test_head_commit_clears_wait();
    if (selected("murphi")) test_disable_with_armed_wait();
    if (selected("forced_host_grant")) test_forced_host_grant();
    if (selected("scan_claim_limit")) test_scan_claim_limit();
    if (selected("read_done_buffer")) test_read_done_buffer_alone();
    if (selected("read_done_buffer")) test_read_done_buffer();
    if (selected("maintenance")) test_maintenance_allocation();
    if (selected("maintenance")) test_maintenance_release();
    if (selected("occupancy")) test_occupancy_count();
    if (selected("aged_events")) test_aged_events();
    if (selected("random")) test_random(4, 600, 4, "random_few_contexts");
    if (selected("random")) test_random(16, 1500, 50, "random_many_contexts");
    $display("verdicts and allocations taken while the follow-on room was full: %0d", passed_full_room);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
