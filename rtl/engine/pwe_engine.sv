// Sequence and slot engine

module pwe_engine
  import pwe_pkg::*;
  import pwe_engine_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [TIMER_W-1:0]            now,

  input  logic [NET_PORTS-1:0]          alloc_req_valid,
  output logic [NET_PORTS-1:0]          alloc_req_ready,
  input  alloc_req_t                    alloc_req [NET_PORTS],
  input  logic [NET_PORTS-1:0]          alloc_final,
  output logic [NET_PORTS-1:0]          alloc_rsp_valid,
  output alloc_rsp_t                    alloc_rsp [NET_PORTS],

  input  logic [NET_PORTS-1:0]          verdict_valid,
  output logic [NET_PORTS-1:0]          verdict_ready,
  input  verdict_t                      verdict [NET_PORTS],

  input  logic                          commit_valid,
  output logic                          commit_ready,
  input  commit_t                       commit,

  input  logic                          scan_req_valid,
  output logic                          scan_req_ready,
  input  scan_req_t                     scan_req,

  input  logic [ATT_PORTS-1:0]          read_done_valid,
  output logic [ATT_PORTS-1:0]          read_done_ready,
  input  read_done_t                    read_done [ATT_PORTS],

  output logic [ATT_PORTS-1:0]          release_push,
  output release_t                      release_data,
  input  logic [ATT_PORTS-1:0]          credit_return,
  output logic [ATT_PORTS-1:0]          credit_available,
  output logic [ATT_PORTS-1:0][4:0]     credits,

  output logic                          shadow_write,
  output logic [CTX_W-1:0]              shadow_ctx,
  output timer_shadow_t                 shadow_data,

  input  logic                          cfg_write_valid,
  output logic                          cfg_write_ready,
  input  logic [CTX_W-1:0]              cfg_write_ctx,
  input  ctx_config_t                   cfg_write_data,
  input  logic                          cfg_write_timers,

  input  logic                          status_request_valid,
  output logic                          status_request_ready,
  input  logic [CTX_W-1:0]              status_request_ctx,
  output logic                          status_response_valid,
  output logic [31:0]                   status_response_data,

  output logic                          ctx_count_valid,
  output ctx_count_t                    ctx_count,

  input  logic                          maintenance,
  output logic [OCCUPIED_W-1:0]         occupied_slots,
  output logic                          allocation_open,

  output logic [1:0]                    trace_valid,
  output trace_event_t                  trace_event [2]
);

  localparam int WORD_W        = $bits(context_word_t);
  localparam int DESCRIPTOR_W  = $bits(descriptor_t);
  localparam int FOLLOW_LOG2   = 2;
  localparam int FOLLOW_DEPTH  = 2 ** FOLLOW_LOG2;
  localparam int QUEUE_LOG2    = FOLLOW_LOG2 + 1;
  localparam int HOST_PATIENCE = 8;
  localparam int SCAN_PATIENCE = 2;
  localparam int FOLLOW_PATIENCE = 2;
  localparam int AGE_LIMIT     = 2 ** (TIMER_W - 1);

  // Convert a delay in microseconds to timer steps

  function automatic logic [TIMER_W-1:0] timer_span(logic [15:0] microseconds);
    return TIMER_W'({microseconds, TIMER_FRACTION_W'(0)});
  endfunction

  // Index slots from the head

  function automatic logic [SLOTS-1:0][1:0] rotate(logic [SLOTS-1:0][1:0] state,
                                                   logic [SLOT_W-1:0] head);
    return (2 * SLOTS)'({state, state} >> {head, 1'b0});
  endfunction

  function automatic logic [SLOTS-1:0] rotate_flags(logic [SLOTS-1:0] flags, logic [SLOT_W-1:0] head);
    return SLOTS'({flags, flags} >> head);
  endfunction

  function automatic logic [SLOTS-1:0] decode(logic [SLOT_W-1:0] slot);
    return SLOTS'(1) << slot;
  endfunction

  function automatic logic [SLOT_W-1:0] first_index(logic [SLOTS-1:0] flags);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) if (flags[i]) index = SLOT_W'(i);
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] below(logic [SLOT_W-1:0] count);
    return (SLOTS'(1) << count) - 1'b1;
  endfunction

  function automatic logic [SLOTS-1:0] through(logic [SLOT_W-1:0] count);
    return below(count) | (SLOTS'(1) << count);
  endfunction

  function automatic logic [SEQ_W-1:0] sequence_add(logic [SEQ_W-1:0] number,
                                                     logic [SLOT_W:0] count);
    logic [SEQ_W:0]   sum;
    logic [SEQ_W-1:0] wrapped;
    sum     = {1'b0, number} + (SEQ_W + 1)'(count);
    wrapped = number + SEQ_W'(count) + 1'b1;
    return sum[SEQ_W] ? wrapped : sum[SEQ_W-1:0];
  endfunction

  // Clear the table after reset

  logic             clearing;
  logic [CTX_W-1:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == CTX_W'(CONTEXTS - 1)) clearing <= 1'b0;
    end
  end

  // Queue follow-on events

  logic                follow_push, follow_issue, follow_valid, follow_room;
  follow_t             follow_plan, follow_head;
  logic [QUEUE_LOG2:0] follow_count;

  // Room is reserved when an event is taken, so the write is never refused.
  // The queue is twice the room count deep. Aged scanner requests may use
  // all but the last of the extra entries and a forced host write the last.
  pwe_sync_fifo #(
    .WIDTH      ($bits(follow_t)),
    .DEPTH_LOG2 (QUEUE_LOG2)
  ) follow_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (1'b0),
    .write_valid (follow_push),
    .write_ready (follow_room),
    .write_data  (follow_plan),
    .read_valid  (follow_valid),
    .read_ready  (follow_issue),
    .read_data   (follow_head),
    .count       (follow_count)
  );

  // Pick the next event, stage A

  // The scanners' release or skip hint is not needed, because the engine
  // acts on its own state.
  logic scan_hint_unused;
  assign scan_hint_unused = scan_req.skip;

  event_t              event_a, event_b, event_c;
  logic                valid_a, valid_b, valid_c, result_valid;
  logic                room, scan_room, spare_free;
  logic                claim_a, claim_b, claim_c, result_claim;
  logic [QUEUE_LOG2:0] follow_claims;
  logic [1:0]          allocation_turn;

  // Take a new event only if its follow-on, and that of every event in
  // flight, still fits in the queue. Verdicts, allocations and status reads
  // plan no follow-on, so they claim no room and never wait for it.
  assign follow_claims = follow_count + (QUEUE_LOG2 + 1)'(claim_b) + (QUEUE_LOG2 + 1)'(claim_c) +
                         (QUEUE_LOG2 + 1)'(result_claim);
  assign room          = !clearing && follow_claims < (QUEUE_LOG2 + 1)'(FOLLOW_DEPTH);
  assign scan_room     = !clearing && follow_claims < (QUEUE_LOG2 + 1)'(2 * FOLLOW_DEPTH - 1);
  assign spare_free    = follow_claims < (QUEUE_LOG2 + 1)'(2 * FOLLOW_DEPTH);

  // Force a host access that has waited
  logic                host_waiting, host_forced, force_config, force_status, forcing;
  logic [3:0]          host_wait;

  assign host_waiting = cfg_write_valid || status_request_valid;
  assign host_forced  = host_wait == 4'(HOST_PATIENCE);

  // A forced write also needs the last entry, which is free unless a forced
  // write less than about 90 cycles ago still holds it.
  assign force_config = host_forced && !clearing && cfg_write_valid && spare_free;
  assign force_status = host_forced && !clearing && !cfg_write_valid && status_request_valid;
  assign forcing      = force_config || force_status;

  logic [NET_PORTS-1:0] allocation_grant;
  logic [1:0]           allocation_index, read_done_index, verdict_index;
  logic                 pick_read_done, pick_commit, pick_verdict, pick_allocation, pick_follow;
  logic                 pick_scan, pick_config, pick_status;
  logic                 take_read_done, take_commit, take_verdict, take_allocation;
  logic                 take_scan, take_config, take_status;

  always_comb begin
    allocation_index = allocation_turn;
    for (int step = NET_PORTS - 1; step >= 0; step--) begin
      if (alloc_req_valid[2'(allocation_turn + 2'(step))]) allocation_index = 2'(allocation_turn + 2'(step));
    end
    read_done_index = 2'(first_index(SLOTS'(read_done_valid)));
    verdict_index   = 2'(first_index(SLOTS'(verdict_valid)));
  end

  // Age the scanner request and the follow-on head. The flags are
  // registers, so the pick below stays as shallow as before.
  logic       scan_aged, follow_aged, urgent_scan, urgent_follow, urgent;
  logic [1:0] scan_wait, follow_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_wait <= '0;
      scan_aged <= 1'b0;
    end else if (!scan_req_valid || take_scan) begin
      scan_wait <= '0;
      scan_aged <= 1'b0;
    end else if (!scan_aged) begin
      scan_wait <= scan_wait + 1'b1;
      scan_aged <= scan_wait == 2'(SCAN_PATIENCE - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_wait <= '0;
      follow_aged <= 1'b0;
    end else if (!follow_valid || follow_issue) begin
      follow_wait <= '0;
      follow_aged <= 1'b0;
    end else if (!follow_aged) begin
      follow_wait <= follow_wait + 1'b1;
      follow_aged <= follow_wait == 2'(FOLLOW_PATIENCE - 1);
    end
  end

  // Serve an aged scanner request, then an aged follow-on, ahead of the rest
  assign urgent_scan   = scan_aged && scan_req_valid && scan_room && !forcing;
  assign urgent_follow = follow_aged && follow_valid && !clearing && !forcing && !urgent_scan;
  assign urgent        = urgent_scan || urgent_follow;

  always_comb begin
    pick_read_done  = room && !forcing && !urgent && (read_done_valid != '0);
    pick_commit     = room && !forcing && !urgent && !pick_read_done && commit_valid;
    pick_verdict    = !clearing && !forcing && !urgent && !pick_read_done && !pick_commit &&
                      (verdict_valid != '0);
    pick_allocation = !clearing && !forcing && !urgent && !pick_read_done && !pick_commit &&
                      (verdict_valid == '0) && (alloc_req_valid != '0);
    pick_follow     = urgent_follow ||
                      (!clearing && !forcing && !urgent && follow_valid && !pick_read_done && !pick_commit &&
                       !pick_verdict && !pick_allocation);
    pick_scan       = urgent_scan ||
                      (room && !forcing && !urgent && !follow_valid && (read_done_valid == '0) &&
                       !commit_valid && (verdict_valid == '0) && (alloc_req_valid == '0) && scan_req_valid);
    pick_config     = force_config ||
                      (room && !forcing && !urgent && !follow_valid && (read_done_valid == '0) && !commit_valid &&
                       (verdict_valid == '0) && (alloc_req_valid == '0) && !scan_req_valid &&
                       cfg_write_valid);
    pick_status     = force_status ||
                      (room && !forcing && !urgent && !follow_valid && (read_done_valid == '0) && !commit_valid &&
                       (verdict_valid == '0) && (alloc_req_valid == '0) && !scan_req_valid &&
                       !cfg_write_valid && status_request_valid);
  end

  always_comb begin
    take_read_done  = pick_read_done;
    take_commit     = pick_commit;
    take_verdict    = pick_verdict;
    take_allocation = pick_allocation;
    follow_issue    = pick_follow;
    take_scan       = pick_scan;
    take_config     = pick_config;
    take_status     = pick_status;
  end

  always_comb begin
    allocation_grant = '0;
    allocation_grant[allocation_index] = take_allocation;
    read_done_ready = '0;
    read_done_ready[read_done_index] = take_read_done;
    verdict_ready = '0;
    verdict_ready[verdict_index] = take_verdict;
  end

  // Count the cycles a host access waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                           host_wait <= '0;
    else if (!host_waiting || take_config || take_status) host_wait <= '0;
    else if (!host_forced)                                host_wait <= host_wait + 1'b1;
  end

  assign alloc_req_ready      = allocation_grant;
  assign commit_ready         = take_commit;
  assign scan_req_ready       = take_scan;
  assign cfg_write_ready      = take_config;
  assign status_request_ready = take_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)               allocation_turn <= '0;
    else if (take_allocation) allocation_turn <= allocation_index + 1'b1;
  end

  read_done_t chosen_read_done;
  verdict_t   chosen_verdict;
  alloc_req_t chosen_request;

  assign chosen_read_done = read_done[read_done_index];
  assign chosen_verdict   = verdict[verdict_index];
  assign chosen_request   = alloc_req[allocation_index];

  assign valid_a = take_read_done || take_commit || take_verdict || take_allocation ||
                   follow_issue || take_scan || take_config || take_status;

  always_comb begin
    event_a = '0;
    if (pick_read_done) begin
      event_a.kind = EVENT_READ_DONE;
      event_a.ctx  = chosen_read_done.ctx;
      event_a.slot = chosen_read_done.slot;
    end else if (pick_commit) begin
      event_a.kind   = EVENT_COMMIT;
      event_a.ctx    = commit.ctx;
      event_a.slot   = commit.slot;
      event_a.good   = commit.good;
      event_a.length = commit.length;
    end else if (pick_verdict) begin
      event_a.kind    = EVENT_VERDICT;
      event_a.ctx     = chosen_verdict.ctx;
      event_a.outcome = chosen_verdict.outcome;
      event_a.good    = chosen_verdict.good;
      event_a.source  = verdict_index;
    end else if (pick_allocation) begin
      event_a.kind            = EVENT_ALLOCATE;
      event_a.ctx             = chosen_request.ctx;
      event_a.sequence_number = chosen_request.seq;
      event_a.final_request   = alloc_final[allocation_index];
      event_a.source          = allocation_index;
    end else if (pick_follow) begin
      event_a.kind = EVENT_FOLLOW_ON;
      event_a.ctx  = follow_head.ctx;
      event_a.slot = follow_head.slot;
    end else if (pick_scan) begin
      event_a.kind  = EVENT_SCAN;
      event_a.ctx   = scan_req.ctx;
      event_a.slot  = scan_req.slot;
      event_a.scrub = scan_req.scrub;
    end else if (pick_config) begin
      event_a.kind    = EVENT_CONFIG;
      event_a.ctx     = cfg_write_ctx;
      event_a.setting = cfg_write_data;
    end else begin
      event_a.kind = EVENT_STATUS;
      event_a.ctx  = status_request_ctx;
    end
  end

  // Hold the context and descriptor tables

  logic                          result_descriptor_write;
  logic [CTX_W-1:0]              result_ctx;
  context_word_t                 result_word;
  logic [SLOT_W-1:0]             result_descriptor_slot;
  descriptor_t                   result_descriptor;
  logic [WORD_W-1:0]             ram_word;
  logic [DESCRIPTOR_W-1:0]       ram_descriptor;

  pwe_ram_1r1w #(
    .WIDTH (WORD_W),
    .DEPTH (CONTEXTS)
  ) context_ram (
    .clk           (clk),
    .write_enable  (clearing || result_valid),
    .write_address (clearing ? clear_address : result_ctx),
    .write_data    (clearing ? WORD_W'(0) : WORD_W'(result_word)),
    .read_enable   (1'b1),
    .read_address  (event_a.ctx),
    .read_data     (ram_word)
  );

  pwe_ram_1r1w #(
    .WIDTH (DESCRIPTOR_W),
    .DEPTH (CONTEXTS * SLOTS)
  ) descriptor_ram (
    .clk           (clk),
    .write_enable  (result_descriptor_write),
    .write_address ({result_ctx, result_descriptor_slot}),
    .write_data    (result_descriptor),
    .read_enable   (1'b1),
    .read_address  ({event_a.ctx, event_a.slot}),
    .read_data     (ram_descriptor)
  );

  // Read the tables, stage B

  assign claim_a = valid_a && !take_verdict && !take_allocation && !take_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b      <= 1'b0;
      valid_c      <= 1'b0;
      claim_b      <= 1'b0;
      claim_c      <= 1'b0;
      result_claim <= 1'b0;
    end else begin
      valid_b      <= valid_a;
      valid_c      <= valid_b;
      claim_b      <= claim_a;
      claim_c      <= claim_b;
      result_claim <= claim_c;
    end
  end

  logic timers_b, timers_c;

  always_ff @(posedge clk) begin
    event_b  <= event_a;
    event_c  <= event_b;
    timers_b <= cfg_write_timers;
    timers_c <= timers_b;
  end

  // Sample maintenance with the event time, so stage C sees the level of
  // the cycle its event spent in stage B
  logic in_maintenance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_maintenance <= 1'b0;
    else        in_maintenance <= maintenance;
  end

  // The RAM misses the writes of the two events decided just before this
  // one, so take them from the result registers instead.
  logic                 older_valid, older_descriptor_write;
  logic [CTX_W-1:0]     older_ctx;
  context_word_t        older_word;
  logic [SLOT_W-1:0]    older_descriptor_slot;
  descriptor_t          older_descriptor;

  // Slot states of the result and older words, relative to their heads
  logic [SLOTS-1:0][1:0] result_relative, older_relative, word_newer_relative;

  context_word_t        word_newer, word_read, word_b;
  descriptor_t          descriptor_newer, descriptor_b;
  logic                 word_hit, descriptor_hit, forward_b, descriptor_forward_b;
  logic [SEQ_W-1:0]     base_newer, base_ram, base_b;
  context_word_t        word_ram;
  descriptor_t          descriptor_write_data;
  logic                 descriptor_write;

  // Pick among the registers first, so that the RAM data passes one mux only
  always_comb begin
    word_ram = context_word_t'(ram_word);
    word_hit = (result_valid && result_ctx == event_b.ctx) || (older_valid && older_ctx == event_b.ctx);
    if (result_valid && result_ctx == event_b.ctx) word_newer = result_word;
    else                                           word_newer = older_word;
    if (result_valid && result_ctx == event_b.ctx) word_newer_relative = result_relative;
    else                                           word_newer_relative = older_relative;
    word_read = word_hit ? word_newer : word_ram;

    descriptor_hit = (result_descriptor_write && result_ctx == event_b.ctx &&
                      result_descriptor_slot == event_b.slot) ||
                     (older_descriptor_write && older_ctx == event_b.ctx &&
                      older_descriptor_slot == event_b.slot);
    if (result_descriptor_write && result_ctx == event_b.ctx && result_descriptor_slot == event_b.slot)
      descriptor_newer = result_descriptor;
    else
      descriptor_newer = older_descriptor;
  end

  // Measure the window from the first sequence while unsynchronized, so that
  // a first commit just ahead leaves every window slot where it was.
  assign base_newer = word_newer.synchronized ? word_newer.expected : word_newer.first_sequence;
  assign base_ram   = word_ram.synchronized ? word_ram.expected : word_ram.first_sequence;
  assign base_b     = word_hit ? base_newer : base_ram;

  // Flag the slot states
  logic [SLOTS-1:0][1:0] state_read, state_ram;
  logic [SLOTS-1:0]      lap_read, used_read, present_read;
  logic [SLOTS-1:0]      used_ram, present_ram, pending_ram, used_newer, present_newer, pending_newer;
  logic [SLOTS-1:0]      used_b, present_b, pending_b, present_slot_b;
  logic [SLOTS-1:0]      used_forward, present_forward, pending_forward, present_slot_forward;
  logic [1:0]            head_state_b, head_state_forward;
  logic                  all_empty_b, all_empty_forward;

  assign state_read = word_read.state;
  assign state_ram  = word_ram.state;
  assign lap_read   = word_read.lap;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      used_read[s]     = state_read[s] != SLOT_EMPTY;
      present_read[s]  = state_read[s] == SLOT_PRESENT;
      used_ram[s]      = state_ram[s] != SLOT_EMPTY;
      present_ram[s]   = state_ram[s] == SLOT_PRESENT;
      pending_ram[s]   = state_ram[s] == SLOT_FILLING || state_ram[s] == SLOT_PRESENT;
      used_newer[s]    = word_newer_relative[s] != SLOT_EMPTY;
      present_newer[s] = word_newer_relative[s] == SLOT_PRESENT;
      pending_newer[s] = word_newer_relative[s] == SLOT_FILLING || word_newer_relative[s] == SLOT_PRESENT;
    end
  end

  // Take the flags of the event ahead from stage C, and those of the result
  // and older words, already relative to their heads. Only the RAM word is
  // rotated here.
  always_comb begin
    if (forward_b) begin
      used_b         = used_forward;
      present_b      = present_forward;
      pending_b      = pending_forward;
      present_slot_b = present_slot_forward;
      head_state_b   = head_state_forward;
      all_empty_b    = all_empty_forward;
    end else if (word_hit) begin
      used_b         = used_newer;
      present_b      = present_newer;
      pending_b      = pending_newer;
      present_slot_b = present_read;
      head_state_b   = word_newer_relative[0];
      all_empty_b    = used_read == '0;
    end else begin
      used_b         = rotate_flags(used_ram, word_ram.head);
      present_b      = rotate_flags(present_ram, word_ram.head);
      pending_b      = rotate_flags(pending_ram, word_ram.head);
      present_slot_b = present_read;
      head_state_b   = state_ram[word_ram.head];
      all_empty_b    = used_read == '0;
    end
  end

  // Distance of an arrival from the expected sequence. Both candidates are
  // formed at once and the borrow picks one, to keep a single carry chain.
  logic [SEQ_W:0]    ahead_sum;
  logic [SEQ_W-1:0]  behind_sum;

  assign ahead_sum  = {1'b0, event_b.sequence_number} + {1'b0, ~base_b} + 1'b1;
  assign behind_sum = event_b.sequence_number + ~base_b;

  // Look up the window slot for both candidates here and pick one in stage
  // C. The slot is formed from the stored origin and the sequence, because
  // the distance sum leaves the RAM output too late for the lookup.
  logic [SLOT_W-1:0] slot_ahead, slot_behind;

  assign slot_ahead  = word_read.origin + event_b.sequence_number[SLOT_W-1:0];
  assign slot_behind = slot_ahead - 1'b1;

  // Register the table rows and what can be derived from them without a
  // priority encoder, because the RAM output already takes a third of the
  // cycle.
  logic [TIMER_W-1:0]    event_time, head_elapsed, loss_elapsed;
  context_word_t         word;
  descriptor_t           descriptor;
  logic [SLOTS-1:0]      present_slot, used, present, pending;
  logic [1:0]            head_state;
  logic [SLOTS-1:0]      head_select, event_select;
  logic [SEQ_W-1:0]      distance_read;
  logic [1:0]            state_ahead, state_behind;
  logic [SLOTS-1:0]      select_ahead, select_behind, through_ahead, through_behind;
  logic                  ahead, lap_ahead, lap_behind;
  logic [SLOT_W-1:0]     event_offset;
  logic                  all_empty;

  always_ff @(posedge clk) begin
    word           <= word_b;
    descriptor     <= descriptor_b;
    event_time     <= now;
    head_elapsed   <= now - descriptor_b.commit_time;
    loss_elapsed   <= now - word_b.loss_start;
    present_slot   <= present_slot_b;
    used           <= used_b;
    present        <= present_b;
    pending        <= pending_b;
    head_state     <= head_state_b;
    all_empty      <= all_empty_b;
    distance_read  <= ahead_sum[SEQ_W] ? ahead_sum[SEQ_W-1:0] : behind_sum;
    ahead          <= ahead_sum[SEQ_W];
    state_ahead    <= state_read[slot_ahead];
    state_behind   <= state_read[slot_behind];
    lap_ahead      <= lap_read[slot_ahead];
    lap_behind     <= lap_read[slot_behind];
    select_ahead   <= decode(slot_ahead);
    select_behind  <= decode(slot_behind);
    through_ahead  <= through(ahead_sum[SLOT_W-1:0]);
    through_behind <= through(behind_sum[SLOT_W-1:0]);
    event_offset   <= event_b.slot - word_b.head;
    head_select    <= decode(word_b.head);
    event_select   <= decode(event_b.slot);
  end

  // The effect of a configuration event on the enable, the sequencing and
  // the port. A CTX_TIMERS write (timers_c) carries the stored configuration
  // but leaves all three as they are; the enable is applied only when every
  // slot is empty.
  logic              config_enables, config_disables, config_sequenced, config_synchronized;
  logic [PORT_W-1:0] config_port;

  assign config_enables      = !timers_c && event_c.setting.enable && !word.enabled && all_empty;
  assign config_disables     = !timers_c && !event_c.setting.enable;
  assign config_sequenced    = timers_c ? word.sequenced : event_c.setting.sequenced;
  assign config_port         = timers_c ? word.att_port : event_c.setting.att_port;
  assign config_synchronized = word.synchronized && !config_enables;

  // Mark events forwarded from stage C

  // The window moves with the expected sequence of the event ahead, which
  // the window lookup of stage B did not see. Its slots stay where they are,
  // so stage C only lowers the distance band and reads the slot again from
  // the forwarded word.
  logic              forwarded, band_step;
  logic [SLOT_W:0]   advance;
  logic [SLOT_W-1:0] offset_ahead, offset_behind, shifted_offset;

  // Compare the low bits of both candidates, a borrow steps one band down
  assign offset_ahead  = ahead_sum[SLOT_W-1:0] - advance[SLOT_W-1:0];
  assign offset_behind = behind_sum[SLOT_W-1:0] - advance[SLOT_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forwarded <= 1'b0;
      band_step <= 1'b0;
    end else begin
      forwarded <= forward_b;
      band_step <= forward_b && (advance[SLOT_W] ||
                                 (ahead_sum[SEQ_W] ? ahead_sum[SLOT_W-1:0] < advance[SLOT_W-1:0]
                                                   : behind_sum[SLOT_W-1:0] < advance[SLOT_W-1:0]));
    end
  end

  always_ff @(posedge clk) shifted_offset <= ahead_sum[SEQ_W] ? offset_ahead : offset_behind;

  // Decide the event, stage C

  function automatic logic [1:0] pick_state(logic [SLOTS-1:0][1:0] state, logic [SLOTS-1:0] select);
    logic [1:0] value;
    value = '0;
    for (int s = 0; s < SLOTS; s++) if (select[s]) value = value | state[s];
    return value;
  endfunction

  // Band the distance after the advance without a carry chain. An advance
  // of at most 16 lowers the band by at most one, and a distance that drops
  // below 0 wraps into the late band.
  logic              band_window, band_lap, band_late;

  always_comb begin
    band_window = band_step ? distance_read[SEQ_W-1:SLOT_W] == 1 : distance_read[SEQ_W-1:SLOT_W] == 0;
    band_lap    = band_step ? distance_read[SEQ_W-1:SLOT_W] == 2 : distance_read[SEQ_W-1:SLOT_W] == 1;
    band_late   = band_step ? distance_read[SEQ_W-1:SLOT_W] == 0 ||
                              (distance_read[SEQ_W-1] && distance_read[SEQ_W-2:SLOT_W] != '0)
                            : distance_read[SEQ_W-1];
  end

  logic [SLOTS-1:0]  window_select, window_through;
  logic [SEQ_W-1:0]  expected_step, expected_skip, expected_lap;
  logic [SLOT_W-1:0] first_used, first_present, unsequenced_head;
  logic [1:0]        window_state;
  logic              window_lap, head_empty, head_present, head_sequenced;
  logic              due, expired, credit_ok, release_ok;
  logic [7:0]        resync_limit;

  assign window_select    = ahead ? select_ahead : select_behind;
  assign window_state     = forwarded ? pick_state(word.state, window_select) : ahead ? state_ahead : state_behind;
  assign window_lap       = forwarded ? (word.lap & window_select) != '0 : ahead ? lap_ahead : lap_behind;
  assign window_through   = forwarded ? through(shifted_offset) : ahead ? through_ahead : through_behind;
  assign head_empty       = !used[0];
  assign head_present     = present[0];
  assign head_sequenced   = !word.sequenced || word.synchronized;
  assign first_used       = first_index(used);
  assign first_present    = first_index({present[SLOTS-1:1], 1'b0});
  assign unsequenced_head = (pending[SLOTS-1:1] != '0) ? word.head + first_index({pending[SLOTS-1:1], 1'b0})
                                                       : word.tail;
  assign expected_step    = sequence_add(word.expected, 1);
  assign expected_skip    = sequence_add(word.expected, {1'b0, first_used});
  assign expected_lap     = sequence_add(word.expected, {1'b0, event_offset} + 1'b1);
  assign due              = word.head_ready || word.jitter_delay == '0 ||
                            head_elapsed > timer_span(word.jitter_delay);
  assign expired          = loss_elapsed > timer_span(word.loss_wait);
  assign credit_ok        = credits[word.att_port] != '0;
  // a resync threshold of 0 selects the default bad run
  assign resync_limit     = word.resync_threshold == '0 ? 8'(RESYNC_DEFAULT) : word.resync_threshold;
  assign release_ok       = head_present && head_sequenced && event_offset == '0 && due && credit_ok &&
                            !in_maintenance;

  context_word_t next;

  // The slot that the event changes, its new state, and whether it changes
  logic [SLOTS-1:0]  state_target;
  slot_state_e       state_value;
  logic              state_change;

  // Name the new head of an event that moves it, from the registers alone
  logic [SLOT_W-1:0] head_target;
  logic              head_step;

  always_comb begin
    case (event_c.kind)
      EVENT_COMMIT:    head_target = word.sequenced ? event_c.slot + 1'b1 : unsequenced_head;
      EVENT_FOLLOW_ON: head_target = !head_present ? word.head + first_used
                                   : word.sequenced ? word.head + 1'b1 : unsequenced_head;
      default:         head_target = word.head + first_used;
    endcase
  end

  // Apply the event
  alloc_outcome_e                         outcome;
  logic [SLOT_W-1:0]                      answer_slot;
  logic                                   release_valid, head_moved, time_known;
  logic                                   count_valid;
  logic [CTX_COUNTERS-1:0][CTX_INC_W-1:0] increment;
  follow_mode_e                           follow_mode;

  always_comb begin
    logic                  hold, accept, lap;
    logic [SLOTS-1:0]      target, lap_set, lap_clear;
    logic [SLOTS-1:0][1:0] state_now, state_next;
    logic [7:0]            run;

    next             = word;
    outcome          = ALLOC_OUT_OF_WINDOW;
    answer_slot      = '0;
    release_valid    = 1'b0;
    descriptor_write = 1'b0;
    head_moved       = 1'b0;
    time_known       = 1'b0;
    count_valid      = 1'b0;
    increment        = '0;
    follow_mode      = FOLLOW_NONE;
    advance          = '0;
    hold             = 1'b0;
    accept           = 1'b0;
    lap              = 1'b0;
    target           = head_select;
    run              = '0;
    state_now        = word.state;
    state_target     = head_select;
    state_value      = SLOT_EMPTY;
    state_change     = 1'b0;
    head_step        = 1'b0;
    lap_set          = '0;
    lap_clear        = '0;

    case (event_c.kind)
      // reserve a slot or answer a drop
      EVENT_ALLOCATE: begin
        if (in_maintenance) begin
          outcome = ALLOC_MAINTENANCE;
        end else if (!word.enabled) begin
          outcome = ALLOC_DISABLED;
        end else if (!word.sequenced) begin
          target = decode(word.tail);
          case (slot_state_e'(state_now[word.tail]))
            SLOT_EMPTY: begin
              accept    = 1'b1;
              next.tail = word.tail + 1'b1;
            end
            SLOT_READING: hold = 1'b1;
            default: outcome = ALLOC_OUT_OF_WINDOW;
          endcase
        end else if (event_c.sequence_number == '0) begin
          outcome = ALLOC_SEQUENCE_ERROR;
        end else if (!word.synchronized) begin
          if (word.first_pending || !head_empty) begin
            hold = 1'b1;
          end else begin
            accept              = 1'b1;
            next.first_pending  = 1'b1;
            next.first_sequence = event_c.sequence_number;
          end
        end else if (band_window) begin
          target = window_select;
          case (slot_state_e'(window_state))
            SLOT_EMPTY:   accept = 1'b1;
            SLOT_FILLING: if (window_lap) hold = 1'b1;
                          else outcome = ALLOC_DUPLICATE;
            SLOT_PRESENT: outcome = ALLOC_DUPLICATE;
            default:      hold = 1'b1;
          endcase
        end else if (band_lap) begin
          target = window_select;
          if (word.lap != '0) begin
            hold = 1'b1;
          end else if ((used & window_through) == '0) begin
            accept = 1'b1;
            lap    = 1'b1;
          end else begin
            hold = 1'b1;
          end
        end else if (!band_late) begin
          outcome = ALLOC_OUT_OF_WINDOW;
        end else begin
          outcome = ALLOC_LATE;
        end

        if (hold && (event_c.final_request || word.hold_failed)) outcome = ALLOC_OUT_OF_WINDOW;
        else if (hold)                                          outcome = ALLOC_RETRY;
        if (accept) begin
          outcome      = ALLOC_ACCEPT;
          answer_slot  = first_index(target);
          next.bad_run = '0;
          lap_set      = lap ? target : '0;
        end
        if (event_c.final_request && !accept && !in_maintenance) next.hold_failed = 1'b1;
        state_target = target;
        state_value  = SLOT_FILLING;
        state_change = accept;
      end

      // count a confirmed drop, and resynchronize after a bad run
      EVENT_VERDICT: begin
        if (event_c.good) begin
          count_valid = 1'b1;
          case (event_c.outcome)
            ALLOC_DUPLICATE:      increment[CTX_CNT_DUPLICATE]      = CTX_INC_W'(1);
            ALLOC_LATE:           increment[CTX_CNT_LATE]           = CTX_INC_W'(1);
            ALLOC_OUT_OF_WINDOW:  increment[CTX_CNT_OUT_OF_WINDOW]  = CTX_INC_W'(1);
            ALLOC_SEQUENCE_ERROR: increment[CTX_CNT_SEQUENCE_ERROR] = CTX_INC_W'(1);
            default:              count_valid = 1'b0;
          endcase
        end
        if (event_c.good && (event_c.outcome == ALLOC_LATE || event_c.outcome == ALLOC_OUT_OF_WINDOW) &&
            word.enabled && word.sequenced && all_empty) begin
          run = word.bad_run == 8'hFF ? 8'hFF : word.bad_run + 1'b1;
          if (run >= resync_limit && word.synchronized) begin
            next.synchronized = 1'b0;
            next.resync_armed = 1'b1;
            next.bad_run      = '0;
            next.loss_armed   = 1'b0;
          end else begin
            next.bad_run = run;
          end
        end else if (count_valid && word.enabled && word.sequenced) begin
          next.bad_run = '0;
        end
      end

      // commit or abort a reservation
      EVENT_COMMIT: begin
        count_valid  = event_c.good;
        lap_clear    = event_select;
        state_target = event_select;
        state_change = 1'b1;
        if (!event_c.good) begin
          state_value = SLOT_EMPTY;
          if (word.sequenced && !word.synchronized && event_offset == '0) next.first_pending = 1'b0;
          if (!word.sequenced && event_offset == '0) begin
            next.head  = head_target;
            head_step  = 1'b1;
            head_moved = unsequenced_head != word.head;
          end
          follow_mode = FOLLOW_ANY;
        end else if (word.sequenced && !word.synchronized) begin
          next.expected      = word.first_sequence;
          next.synchronized  = 1'b1;
          next.first_pending = 1'b0;
          next.loss_armed    = 1'b0;
          next.resync_armed  = 1'b0;
          state_value        = SLOT_PRESENT;
          descriptor_write   = 1'b1;
          time_known         = event_offset == '0;
          increment[CTX_CNT_ACCEPTED] = CTX_INC_W'(1);
          increment[CTX_CNT_RESYNC]   = CTX_INC_W'(word.resync_armed);
          follow_mode        = FOLLOW_COMMIT;
        end else if (word.sequenced && (word.lap & event_select) != '0) begin
          // move the window for a lap reservation if nothing is in use before it
          if ((used & below(event_offset)) == '0) begin
            next.head       = head_target;
            head_step       = 1'b1;
            next.expected   = expected_lap;
            advance         = {1'b0, event_offset} + 1'b1;
            next.loss_armed = 1'b0;
            state_value     = SLOT_PRESENT;
            descriptor_write = 1'b1;
            head_moved       = 1'b1;
            increment[CTX_CNT_SKIPPED]  = CTX_INC_W'(event_offset) + 1'b1;
            increment[CTX_CNT_ACCEPTED] = CTX_INC_W'(1);
          end else begin
            state_value = SLOT_EMPTY;
            increment[CTX_CNT_OUT_OF_WINDOW] = CTX_INC_W'(1);
          end
          follow_mode = FOLLOW_ANY;
        end else begin
          state_value = SLOT_PRESENT;
          if (event_offset == '0) next.loss_armed = 1'b0;
          descriptor_write = 1'b1;
          time_known       = event_offset == '0;
          increment[CTX_CNT_ACCEPTED] = CTX_INC_W'(1);
          follow_mode      = FOLLOW_COMMIT;
        end
      end

      // free a slot that has been read
      EVENT_READ_DONE: begin
        state_target     = event_select;
        state_value      = SLOT_EMPTY;
        state_change     = 1'b1;
        next.hold_failed = 1'b0;
        if (event_offset == '0) follow_mode = FOLLOW_ANY;
      end

      // release the head, arm the loss wait, or skip a draining head
      EVENT_FOLLOW_ON: begin
        state_value = SLOT_READING;
        if (head_present && head_sequenced && event_offset == '0) begin
          if (release_ok) begin
            release_valid   = 1'b1;
            count_valid     = 1'b1;
            next.loss_armed = 1'b0;
            head_moved      = 1'b1;
            follow_mode     = FOLLOW_ANY;
            increment[CTX_CNT_RELEASED] = CTX_INC_W'(1);
            state_change    = 1'b1;
            next.head       = head_target;
            head_step       = 1'b1;
            if (word.sequenced) begin
              next.expected = expected_step;
              advance       = (SLOT_W + 1)'(1);
            end
          end else begin
            time_known = 1'b1;

            // keep a due head due while it waits for a credit, however long
            if (due) next.head_ready = 1'b1;
          end
        end else if (word.sequenced && word.synchronized && head_empty) begin
          if (word.enabled) begin
            // A start older than the wait is moved up to just expired, so
            // the scanner's deadline compare stays inside half the timer span.
            if (!word.loss_armed && event_offset != '0 && (present_slot & event_select) != '0 &&
                first_present == event_offset) begin
              next.loss_armed = 1'b1;
              next.loss_start = head_elapsed > timer_span(word.loss_wait)
                              ? event_time - timer_span(word.loss_wait) - 1'b1
                              : descriptor.commit_time;
            end
          end else if (event_offset == '0 && pending != '0) begin
            next.head       = head_target;
            head_step       = 1'b1;
            next.expected   = expected_skip;
            advance         = {1'b0, first_used};
            next.loss_armed = 1'b0;
            head_moved      = 1'b1;
            count_valid     = 1'b1;
            follow_mode     = FOLLOW_ANY;
            increment[CTX_CNT_SKIPPED] = CTX_INC_W'(first_used);
          end
        end
      end

      // check a scanner hint against the context, or cap the age of a slot
      EVENT_SCAN: begin
        if (event_c.scrub) begin
          descriptor_write = (present_slot & event_select) != '0 && head_elapsed >= TIMER_W'(AGE_LIMIT);
        end else if (head_present && head_sequenced) begin
          follow_mode = FOLLOW_ANY;
        end else if (word.sequenced && word.synchronized && word.loss_armed && head_empty && expired) begin
          if (used != '0) begin
            next.head       = head_target;
            head_step       = 1'b1;
            next.expected   = expected_skip;
            advance         = {1'b0, first_used};
            next.loss_armed = 1'b0;
            head_moved      = 1'b1;
            count_valid     = 1'b1;
            increment[CTX_CNT_SKIPPED] = CTX_INC_W'(first_used);
          end
          follow_mode = FOLLOW_ANY;
        end
      end

      // configure, and enable only when drained. A timers write carries the
      // stored configuration too, but changes only the timers. The config_
      // terms give the effect on the enable, the sequencing and the port, and
      // the trace record takes the same terms.
      EVENT_CONFIG: begin
        next.jitter_delay     = event_c.setting.jitter_delay;
        next.loss_wait        = event_c.setting.loss_wait;
        next.sequenced        = config_sequenced;
        next.att_port         = config_port;
        if (!timers_c) next.resync_threshold = event_c.setting.resync_threshold;
        if (config_enables) begin
          next.enabled       = 1'b1;
          next.synchronized  = 1'b0;
          next.first_pending = 1'b0;
          next.loss_armed    = 1'b0;
          next.bad_run       = '0;
          next.resync_armed  = 1'b0;
          next.hold_failed   = 1'b0;
          next.tail          = word.head;
          lap_clear          = '1;
        end else if (config_disables) begin
          next.enabled    = 1'b0;
          next.loss_armed = 1'b0;
        end
        follow_mode = FOLLOW_ANY;
      end

      default: ;
    endcase

    for (int s = 0; s < SLOTS; s++) state_next[s] = state_change && state_target[s] ? state_value : state_now[s];
    next.state      = state_next;
    next.lap        = (word.lap & ~lap_clear) | lap_set;
    if (head_moved) next.head_ready = 1'b0;
    next.origin     = next.head - (next.synchronized ? next.expected[SLOT_W-1:0] : next.first_sequence[SLOT_W-1:0]);
  end

  // Forward into stage B

  // An event of the same context one cycle ahead is still in stage C, so its
  // word and descriptor are taken from there into the stage C registers. The
  // window lookups of stage B stay on the read word, because they are the
  // longest paths of that stage, and are corrected at stage C.
  assign forward_b            = valid_c && event_c.ctx == event_b.ctx;
  assign descriptor_forward_b = forward_b && descriptor_write && event_c.slot == event_b.slot;

  // A scrub keeps the length and moves only the commit time. The event behind
  // takes the same descriptor as the result register.
  always_comb begin
    descriptor_write_data = '{length: event_c.length, commit_time: event_time};
    if (event_c.scrub) descriptor_write_data = '{length: descriptor.length,
                                                 commit_time: event_time - TIMER_W'(AGE_LIMIT)};
  end

  // Rotate the flags of the current word to the new head first and patch the
  // changed slot last, so that a late accept or release passes only the
  // patch and not the rotation. Without a head move the stage C flags are
  // already rotated.
  always_comb begin
    logic [SLOTS-1:0] used_now, present_now, pending_now, target_relative;
    logic [SLOTS-1:0] used_kept, present_kept, pending_kept;
    logic             used_value, present_value, pending_value;

    for (int s = 0; s < SLOTS; s++) begin
      used_now[s]    = word.state[s] != SLOT_EMPTY;
      present_now[s] = word.state[s] == SLOT_PRESENT;
      pending_now[s] = word.state[s] == SLOT_FILLING || word.state[s] == SLOT_PRESENT;
    end
    used_value    = state_value != SLOT_EMPTY;
    present_value = state_value == SLOT_PRESENT;
    pending_value = state_value == SLOT_FILLING || state_value == SLOT_PRESENT;

    target_relative = head_step ? rotate_flags(state_target, head_target) : rotate_flags(state_target, word.head);
    used_kept     = head_step ? rotate_flags(used_now, head_target) : used;
    present_kept  = head_step ? rotate_flags(present_now, head_target) : present;
    pending_kept  = head_step ? rotate_flags(pending_now, head_target) : pending;

    for (int i = 0; i < SLOTS; i++) begin
      used_forward[i]         = state_change && target_relative[i] ? used_value : used_kept[i];
      present_forward[i]      = state_change && target_relative[i] ? present_value : present_kept[i];
      pending_forward[i]      = state_change && target_relative[i] ? pending_value : pending_kept[i];
      present_slot_forward[i] = state_change && state_target[i] ? present_value : present_now[i];
    end
    head_state_forward = state_change && target_relative[0] ? state_value
                       : head_step ? word.state[head_target] : head_state;
    all_empty_forward  = state_change ? (used_now & ~state_target) == '0 && !(used_value && state_target != '0)
                                      : used_now == '0;
  end

  always_comb begin
    word_b = forward_b ? next : word_read;
    if (descriptor_forward_b) descriptor_b = descriptor_write_data;
    else if (descriptor_hit)  descriptor_b = descriptor_newer;
    else                      descriptor_b = descriptor_t'(ram_descriptor);
  end

  // Describe the event for the trace

  // The record is formed from the stage registers rather than from next and
  // increment, because those end the longest paths of stage C.
  trace_event_t     trace_first, trace_second;
  logic [1:0]       trace_keep;
  logic             lap_skip, scan_skip, drain_skip;
  logic [SEQ_W-1:0] commit_sequence;

  assign lap_skip   = event_c.good && word.sequenced && word.synchronized && (word.lap & event_select) != '0 &&
                      (used & below(event_offset)) == '0;
  assign scan_skip  = word.sequenced && word.synchronized && word.loss_armed && head_empty && expired && used != '0;
  assign drain_skip = word.sequenced && word.synchronized && !word.enabled && head_empty && event_offset == '0 &&
                      pending != '0;

  // the sequence of a commit or host write record reads 0 unless the context is sequenced and synchronized after it
  always_comb begin
    if (!word.sequenced)                         commit_sequence = '0;
    else if (!word.synchronized)                 commit_sequence = event_c.good ? word.first_sequence : '0;
    else if (lap_skip)                           commit_sequence = expected_lap;
    else                                         commit_sequence = word.expected;
  end

  always_comb begin
    trace_event_t skip_record, commit_record;

    skip_record   = '{kind: 4'd6, context_id: event_c.ctx, slot: word.head, sequence_number: word.expected,
                      port: word.att_port, detail: LEN_W'(first_used)};
    commit_record = '{kind: event_c.good ? 4'd3 : 4'd4, context_id: event_c.ctx, slot: event_c.slot,
                      sequence_number: commit_sequence, port: word.att_port, detail: event_c.length};
    trace_first   = '0;
    trace_second  = '0;
    trace_keep    = 2'b00;

    case (event_c.kind)
      EVENT_ALLOCATE: begin
        trace_first = '{kind: 4'd1, context_id: event_c.ctx, slot: answer_slot,
                        sequence_number: event_c.sequence_number, port: event_c.source,
                        detail: LEN_W'({event_c.final_request, outcome})};
        trace_keep  = 2'b01;
      end

      EVENT_VERDICT: begin
        trace_first = '{kind: 4'd2, context_id: event_c.ctx, slot: '0, sequence_number: '0,
                        port: event_c.source, detail: LEN_W'({event_c.good, event_c.outcome})};
        trace_keep  = 2'b01;
      end

      // a lap commit that moves the window reports its skip first
      EVENT_COMMIT: begin
        if (lap_skip) begin
          trace_first        = skip_record;
          trace_first.detail = LEN_W'(event_offset) + 1'b1;
          trace_second       = commit_record;
          trace_keep         = 2'b11;
        end else begin
          trace_first        = commit_record;
          trace_keep         = 2'b01;
        end
      end

      EVENT_READ_DONE: begin
        trace_first = '{kind: 4'd7, context_id: event_c.ctx, slot: event_c.slot, sequence_number: '0,
                        port: word.att_port, detail: '0};
        trace_keep  = 2'b01;
      end

      EVENT_FOLLOW_ON: begin
        if (release_ok) begin
          trace_first = '{kind: 4'd5, context_id: event_c.ctx, slot: word.head,
                          sequence_number: word.sequenced ? word.expected : '0,
                          port: word.att_port, detail: descriptor.length};
          trace_keep  = 2'b01;
        end else begin
          trace_first = skip_record;
          trace_keep  = {1'b0, drain_skip};
        end
      end

      EVENT_SCAN: begin
        trace_first = skip_record;
        trace_keep  = {1'b0, scan_skip && !event_c.scrub};
      end

      EVENT_CONFIG: begin
        trace_first = '{kind: 4'd8, context_id: event_c.ctx, slot: '0,
                        sequence_number: config_sequenced && config_synchronized ? word.expected : '0,
                        port: config_port, detail: LEN_W'({next.enabled, timers_c})};
        trace_keep  = 2'b01;
      end

      default: ;
    endcase
  end

  logic [31:0] status_value;

  always_comb begin
    status_value        = '0;
    status_value[0]     = word.enabled;
    status_value[1]     = all_empty;
    status_value[2]     = word.synchronized;
    status_value[7:4]   = word.head;
    status_value[31:16] = word.expected;
  end

  // Register the result, stage R

  logic                 result_answer, result_release, result_count, result_status, result_config;
  logic [1:0]           result_source;
  alloc_rsp_t           result_response;
  logic [PORT_W-1:0]    result_port;
  release_t             result_entry;
  logic [CTX_COUNTERS-1:0][CTX_INC_W-1:0] result_increment;
  logic [31:0]          result_status_value;
  follow_mode_e         result_follow_mode;
  logic [SLOT_W-1:0]    result_commit_slot;
  logic                 result_head_moved, result_time_known;
  logic [TIMER_W-1:0]   result_known_time;
  logic [1:0]           result_old_head_state;
  logic                 result_old_armed;
  logic [TIMER_W-1:0]   result_old_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid            <= 1'b0;
      result_descriptor_write <= 1'b0;
      result_answer           <= 1'b0;
      result_release          <= 1'b0;
      result_count            <= 1'b0;
      result_status           <= 1'b0;
      older_valid             <= 1'b0;
      older_descriptor_write  <= 1'b0;
    end else begin
      result_valid            <= valid_c;
      result_descriptor_write <= valid_c && descriptor_write;
      result_answer           <= valid_c && event_c.kind == EVENT_ALLOCATE;
      result_release          <= valid_c && release_valid;
      result_count            <= valid_c && count_valid;
      result_status           <= valid_c && event_c.kind == EVENT_STATUS;
      older_valid             <= result_valid;
      older_descriptor_write  <= result_descriptor_write;
    end
  end

  always_ff @(posedge clk) begin
    result_ctx                 <= event_c.ctx;
    result_word                <= next;
    result_descriptor_slot     <= event_c.slot;
    result_descriptor          <= descriptor_write_data;
    result_source              <= event_c.source;
    result_response.outcome    <= outcome;
    result_response.slot       <= answer_slot;
    result_port                <= word.att_port;
    result_entry.ctx           <= event_c.ctx;
    result_entry.slot          <= word.head;
    result_entry.length        <= descriptor.length;
    result_increment           <= increment;
    result_status_value        <= status_value;
    result_config              <= event_c.kind == EVENT_CONFIG;
    result_follow_mode         <= follow_mode;
    result_commit_slot         <= event_c.slot;
    result_head_moved          <= head_moved;
    result_time_known          <= time_known;
    result_known_time          <= event_c.kind == EVENT_COMMIT ? event_time : descriptor.commit_time;
    result_old_head_state      <= head_state;
    result_old_armed           <= word.loss_armed;
    result_old_start           <= word.loss_start;
    older_ctx                  <= result_ctx;
    older_word                 <= result_word;
    older_relative             <= result_relative;
    older_descriptor_slot      <= result_descriptor_slot;
    older_descriptor           <= result_descriptor;
  end

  // Drive the outputs of the event

  assign alloc_rsp_valid = result_answer ? NET_PORTS'(1) << result_source : '0;

  always_comb begin
    for (int i = 0; i < NET_PORTS; i++) alloc_rsp[i] = result_response;
  end

  assign release_push    = result_release ? ATT_PORTS'(1) << result_port : '0;
  assign release_data    = result_entry;
  assign ctx_count_valid = result_count;
  assign ctx_count.ctx   = result_ctx;
  assign ctx_count.inc   = result_increment;
  assign status_response_valid = result_status;
  assign status_response_data  = result_status_value;

  // Register the trace records with the write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) trace_valid <= '0;
    else        trace_valid <= valid_c ? trace_keep : 2'b00;
  end

  always_ff @(posedge clk) begin
    trace_event[0] <= trace_first;
    trace_event[1] <= trace_second;
  end

  // Count release credits

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < ATT_PORTS; p++) credits[p] <= 5'(RELEASE_CREDITS);
    end else begin
      for (int p = 0; p < ATT_PORTS; p++)
        credits[p] <= credits[p] + 5'(credit_return[p]) -
                      5'(valid_c && release_valid && word.att_port == PORT_W'(p));
    end
  end

  // Show no credit in maintenance, so the scanners hold back ready heads
  // until it ends, as they do for a port without credit
  always_comb begin
    for (int p = 0; p < ATT_PORTS; p++) credit_available[p] = credits[p] != '0 && !in_maintenance;
  end

  // Count occupied and filling slots

  // Every event changes at most one slot, so the counts follow the old and
  // new state of that slot and change at the edge that writes the word back.
  logic                 result_state_change;
  logic [1:0]           result_old_state, result_new_state;
  logic [OCCUPIED_W-1:0] occupied_count, filling_count, filling_next;
  logic                 allocation_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) result_state_change <= 1'b0;
    else        result_state_change <= valid_c && state_change;
  end

  always_ff @(posedge clk) begin
    result_old_state <= pick_state(word.state, state_target);
    result_new_state <= state_value;
  end

  always_comb begin
    filling_next = filling_count;
    if (result_state_change)
      filling_next = filling_count + OCCUPIED_W'(result_new_state == SLOT_FILLING) -
                     OCCUPIED_W'(result_old_state == SLOT_FILLING);
  end

  // An allocation in stage B or C may still be accepted
  assign allocation_ahead = (valid_b && event_b.kind == EVENT_ALLOCATE) ||
                            (valid_c && event_c.kind == EVENT_ALLOCATE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_count  <= '0;
      filling_count   <= '0;
      allocation_open <= 1'b0;
    end else if (clearing) begin
      occupied_count  <= '0;
      filling_count   <= '0;
      allocation_open <= 1'b0;
    end else begin
      if (result_state_change)
        occupied_count <= occupied_count + OCCUPIED_W'(result_new_state != SLOT_EMPTY) -
                          OCCUPIED_W'(result_old_state != SLOT_EMPTY);
      filling_count   <= filling_next;
      allocation_open <= filling_next != '0 || allocation_ahead;
    end
  end

  assign occupied_slots = occupied_count;

  // Plan the follow-on of the result

  logic [SLOTS-1:0]      result_present, result_pending;
  logic                  plan_release, plan_arm, plan_drain, result_head_empty;

  always_comb begin
    result_relative = rotate(result_word.state, result_word.head);
    for (int i = 0; i < SLOTS; i++) begin
      result_present[i] = result_relative[i] == SLOT_PRESENT;
      result_pending[i] = result_relative[i] == SLOT_FILLING || result_relative[i] == SLOT_PRESENT;
    end
    result_head_empty = result_relative[0] == SLOT_EMPTY;

    plan_release = result_present[0] && (!result_word.sequenced || result_word.synchronized);
    plan_arm     = result_word.sequenced && result_word.synchronized && result_word.enabled &&
                   result_head_empty && !result_word.loss_armed && (result_present[SLOTS-1:1] != '0);
    plan_drain   = result_word.sequenced && result_word.synchronized && !result_word.enabled &&
                   result_head_empty && (result_pending != '0);

    follow_plan.ctx  = result_ctx;
    follow_plan.slot = plan_arm ? result_word.head + first_index({result_present[SLOTS-1:1], 1'b0})
                                : result_word.head;

    // Chain a plain commit only for a head that it made due at once
    case (result_follow_mode)
      FOLLOW_ANY:    follow_push = result_valid && (plan_release || plan_arm || plan_drain);
      FOLLOW_COMMIT: follow_push = result_valid && (plan_arm || plan_drain ||
                                   (plan_release && result_word.head == result_commit_slot &&
                                    result_word.jitter_delay == '0));
      default:       follow_push = 1'b0;
    endcase
  end

  // Write the timer shadow

  logic result_loss_changed, result_head_changed;

  assign result_head_changed = result_relative[0] != result_old_head_state;
  assign result_loss_changed = result_word.loss_armed != result_old_armed ||
                               (result_word.loss_armed && result_word.loss_start != result_old_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) shadow_write <= 1'b0;
    else        shadow_write <= result_valid && (result_config || result_head_moved || result_head_changed ||
                                                 result_loss_changed || result_time_known);
  end

  // The head's commit time is in the descriptor table, so a shadow written
  // without it shows no head, and the follow-on that every such write plans
  // writes the head in full. The wait shows as armed only behind an empty
  // head, so a filling head draws no skip requests.
  logic [TIMER_W-1:0] result_delay, result_wait;

  assign result_delay = timer_span(result_word.jitter_delay);
  assign result_wait  = timer_span(result_word.loss_wait);

  always_ff @(posedge clk) begin
    shadow_ctx                <= result_ctx;
    shadow_data.head_present  <= result_present[0] && result_time_known;
    shadow_data.loss_armed    <= result_word.loss_armed && result_head_empty;
    shadow_data.ready         <= result_present[0] && (result_word.head_ready || result_word.jitter_delay == '0);
    shadow_data.deadline      <= result_present[0] ? result_known_time + result_delay + 1'b1
                                                   : result_word.loss_start + result_wait + 1'b1;
    shadow_data.att_port      <= result_word.att_port;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (follow_push && !follow_room)
      $error("pwe_engine: follow-on pushed into a full queue");
  end
`endif

endmodule
