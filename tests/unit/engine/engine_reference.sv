// Sequencing reference for the engine testbench

package engine_reference;
  import pwe_pkg::*;

  typedef enum int {
    EVENT_READ_DONE,
    EVENT_COMMIT,
    EVENT_VERDICT,
    EVENT_ALLOCATE,
    EVENT_FOLLOW_ON,
    EVENT_SCAN,
    EVENT_CONFIG,
    EVENT_STATUS
  } event_kind_e;

  typedef struct {
    event_kind_e    kind;
    int             ctx;
    int             slot;
    int             sequence_number;
    bit             final_request;
    bit             good;
    int             length;
    alloc_outcome_e outcome;
    int             source;
    bit             scrub;
    ctx_config_t    setting;
    bit             timers;
  } event_t;

  typedef struct {
    bit enabled;
    bit sequenced;
    int port;
    int threshold;
    int jitter;
    int loss_wait;
    int expected;
    int head;
    int tail;
    slot_state_e state [SLOTS];
    bit lap [SLOTS];
    int length [SLOTS];
    int commit_time [SLOTS];
    bit synchronized;
    bit first_pending;
    int first_sequence;
    bit loss_armed;
    int loss_start;
    int bad_run;
    bit hold_failed;
    bit resync_armed;
    bit head_ready;
  } context_t;

  typedef enum int { PLAN_NONE, PLAN_RELEASE, PLAN_ARM, PLAN_DRAIN } plan_kind_e;

  typedef struct {
    plan_kind_e kind;
    int         slot;
  } plan_t;

  typedef struct {
    bit             response;
    int             source;
    alloc_outcome_e outcome;
    int             slot;
    bit             push;
    int             port;
    release_t       entry;
    bit             count;
    logic [CTX_COUNTERS-1:0][15:0] increment;
    bit             status;
    logic [31:0]    status_data;
    bit             follow;
    int             follow_ctx;
    int             follow_slot;
  } effect_t;

  context_t contexts [CONTEXTS];
  int       credits [ATT_PORTS];
  bit       maintenance;
  int       protocol_errors;
  string    last_error;

  localparam int SPAN = 65535;

  // Reset every context and credit

  function automatic void reset();
    for (int c = 0; c < CONTEXTS; c++) begin
      contexts[c].enabled        = 0;
      contexts[c].sequenced      = 0;
      contexts[c].port           = 0;
      contexts[c].threshold      = 0;
      contexts[c].jitter         = 0;
      contexts[c].loss_wait      = 0;
      contexts[c].expected       = 0;
      contexts[c].head           = 0;
      contexts[c].tail           = 0;
      contexts[c].synchronized   = 0;
      contexts[c].first_pending  = 0;
      contexts[c].first_sequence = 0;
      contexts[c].loss_armed     = 0;
      contexts[c].loss_start     = 0;
      contexts[c].bad_run        = 0;
      contexts[c].hold_failed    = 0;
      contexts[c].resync_armed   = 0;
      contexts[c].head_ready     = 0;
      for (int s = 0; s < SLOTS; s++) begin
        contexts[c].state[s]       = SLOT_EMPTY;
        contexts[c].lap[s]         = 0;
        contexts[c].length[s]      = 0;
        contexts[c].commit_time[s] = 0;
      end
    end
    for (int p = 0; p < ATT_PORTS; p++) credits[p] = RELEASE_CREDITS;
    maintenance = 0;
    protocol_errors = 0;
  endfunction

  function automatic int next_sequence(int number, int step);
    return (number - 1 + step) % SPAN + 1;
  endfunction

  function automatic int distance(int number, int expected);
    if (number >= expected) return number - expected;
    return number - expected + SPAN;
  endfunction

  function automatic int slot_at(int c, int d);
    return (contexts[c].head + d) % SLOTS;
  endfunction

  function automatic bit all_empty(int c);
    for (int s = 0; s < SLOTS; s++) if (contexts[c].state[s] != SLOT_EMPTY) return 0;
    return 1;
  endfunction

  function automatic bit lap_pending(int c);
    for (int s = 0; s < SLOTS; s++)
      if (contexts[c].state[s] == SLOT_FILLING && contexts[c].lap[s]) return 1;
    return 0;
  endfunction

  // Times count sixteenths of a microsecond and wrap at 2^21

  localparam int TIMER_MASK = (1 << TIMER_W) - 1;
  localparam int AGE_LIMIT  = 1 << (TIMER_W - 1);

  function automatic int elapsed(int now, int since);
    return (now - since) & TIMER_MASK;
  endfunction

  function automatic int steps(int microseconds);
    return microseconds * (1 << TIMER_FRACTION_W);
  endfunction

  function automatic void error(string text);
    protocol_errors++;
    last_error = text;
  endfunction

  // Pick the follow-on target of a context

  function automatic plan_t plan(int c);
    plan_t result;
    result.kind = PLAN_NONE;
    result.slot = 0;
    if (contexts[c].state[contexts[c].head] == SLOT_PRESENT) begin
      if (!contexts[c].sequenced || contexts[c].synchronized) begin
        result.kind = PLAN_RELEASE;
        result.slot = contexts[c].head;
      end
    end else if (contexts[c].sequenced && contexts[c].synchronized &&
                 contexts[c].state[contexts[c].head] == SLOT_EMPTY) begin
      if (contexts[c].enabled) begin
        if (!contexts[c].loss_armed) begin
          for (int d = 1; d < SLOTS; d++) begin
            if (contexts[c].state[slot_at(c, d)] == SLOT_PRESENT) begin
              result.kind = PLAN_ARM;
              result.slot = slot_at(c, d);
              break;
            end
          end
        end
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          if (contexts[c].state[s] == SLOT_FILLING || contexts[c].state[s] == SLOT_PRESENT) begin
            result.kind = PLAN_DRAIN;
            result.slot = contexts[c].head;
          end
        end
      end
    end
    return result;
  endfunction

  // Move the head and the expected sequence together

  function automatic void advance(int c, int count);
    contexts[c].head = (contexts[c].head + count) % SLOTS;
    contexts[c].head_ready = 0;
    if (contexts[c].sequenced) contexts[c].expected = next_sequence(contexts[c].expected, count);
    contexts[c].loss_armed = 0;
  endfunction

  // Skip missing heads up to the first slot in use
  function automatic int skip_missing(int c);
    int count;
    count = 0;
    for (int d = 0; d < SLOTS; d++) begin
      if (contexts[c].state[slot_at(c, d)] != SLOT_EMPTY) begin
        count = d;
        break;
      end
    end
    if (count != 0) advance(c, count);
    return count;
  endfunction

  // Step an unsequenced head over aborted slots
  function automatic void unsequenced_step(int c);
    if (contexts[c].state[contexts[c].head] != SLOT_EMPTY) return;
    for (int d = 1; d < SLOTS; d++) begin
      slot_state_e state;
      state = contexts[c].state[slot_at(c, d)];
      if (state == SLOT_FILLING || state == SLOT_PRESENT) begin
        contexts[c].head = slot_at(c, d);
        contexts[c].head_ready = 0;
        return;
      end
    end
    if (contexts[c].head != contexts[c].tail) contexts[c].head_ready = 0;
    contexts[c].head = contexts[c].tail;
  endfunction

  function automatic void reserve(int c, int s, bit lap);
    contexts[c].state[s] = SLOT_FILLING;
    contexts[c].lap[s]   = lap;
    contexts[c].bad_run  = 0;
  endfunction

  // Allocation, holds become retries or drops

  function automatic void allocate(event_t e, ref effect_t x);
    int c, d, k, s;
    bit hold;
    alloc_outcome_e outcome;
    c = e.ctx;
    hold = 0;
    s = 0;
    outcome = ALLOC_OUT_OF_WINDOW;

    // refuse every allocation in maintenance and change nothing
    if (maintenance) begin
      x.response = 1;
      x.source   = e.source;
      x.outcome  = ALLOC_MAINTENANCE;
      x.slot     = 0;
      return;
    end

    if (!contexts[c].enabled) begin
      outcome = ALLOC_DISABLED;
    end else if (!contexts[c].sequenced) begin
      s = contexts[c].tail;
      case (contexts[c].state[s])
        SLOT_EMPTY: begin
          reserve(c, s, 0);
          contexts[c].tail = (s + 1) % SLOTS;
          outcome = ALLOC_ACCEPT;
        end
        SLOT_READING: hold = 1;
        default: outcome = ALLOC_OUT_OF_WINDOW;
      endcase
    end else if (e.sequence_number == 0) begin
      outcome = ALLOC_SEQUENCE_ERROR;
    end else if (!contexts[c].synchronized) begin
      if (contexts[c].first_pending || contexts[c].state[contexts[c].head] != SLOT_EMPTY) begin
        hold = 1;
      end else begin
        s = contexts[c].head;
        reserve(c, s, 0);
        contexts[c].first_pending  = 1;
        contexts[c].first_sequence = e.sequence_number;
        outcome = ALLOC_ACCEPT;
      end
    end else begin
      d = distance(e.sequence_number, contexts[c].expected);
      if (d < SLOTS) begin
        s = slot_at(c, d);
        case (contexts[c].state[s])
          SLOT_EMPTY: begin
            reserve(c, s, 0);
            outcome = ALLOC_ACCEPT;
          end
          SLOT_FILLING: begin
            if (contexts[c].lap[s]) hold = 1;
            else outcome = ALLOC_DUPLICATE;
          end
          SLOT_PRESENT: outcome = ALLOC_DUPLICATE;
          default: hold = 1;
        endcase
      end else if (d < 2 * SLOTS) begin
        k = d - SLOTS;
        if (lap_pending(c)) begin
          hold = 1;
        end else begin
          bit empty;
          empty = 1;
          for (int i = 0; i <= k; i++) if (contexts[c].state[slot_at(c, i)] != SLOT_EMPTY) empty = 0;
          if (empty) begin
            s = slot_at(c, k);
            reserve(c, s, 1);
            outcome = ALLOC_ACCEPT;
          end else begin
            hold = 1;
          end
        end
      end else if (d <= 32767) begin
        outcome = ALLOC_OUT_OF_WINDOW;
      end else begin
        outcome = ALLOC_LATE;
      end
    end

    if (hold) outcome = (e.final_request || contexts[c].hold_failed) ? ALLOC_OUT_OF_WINDOW : ALLOC_RETRY;
    if (e.final_request && outcome != ALLOC_ACCEPT) contexts[c].hold_failed = 1;

    x.response = 1;
    x.source   = e.source;
    x.outcome  = outcome;
    x.slot     = outcome == ALLOC_ACCEPT ? s : 0;
  endfunction

  // Bad run that resynchronizes a context, 8 for a threshold of 0
  function automatic int resync_limit(int c);
    return contexts[c].threshold == 0 ? 8 : contexts[c].threshold;
  endfunction

  // Frame-end verdict of an allocation drop

  function automatic void verdict(event_t e, ref effect_t x);
    int c;
    c = e.ctx;
    if (!e.good) return;
    case (e.outcome)
      ALLOC_DUPLICATE:      x.increment[CTX_CNT_DUPLICATE] = 1;
      ALLOC_LATE:           x.increment[CTX_CNT_LATE] = 1;
      ALLOC_OUT_OF_WINDOW:  x.increment[CTX_CNT_OUT_OF_WINDOW] = 1;
      ALLOC_SEQUENCE_ERROR: x.increment[CTX_CNT_SEQUENCE_ERROR] = 1;
      default: return;
    endcase
    if (!contexts[c].enabled || !contexts[c].sequenced) return;
    if (!((e.outcome == ALLOC_LATE || e.outcome == ALLOC_OUT_OF_WINDOW) && all_empty(c))) begin
      contexts[c].bad_run = 0;
    end else begin
      if (contexts[c].bad_run < 255) contexts[c].bad_run++;
      if (contexts[c].bad_run >= resync_limit(c) && contexts[c].synchronized) begin
        contexts[c].synchronized = 0;
        contexts[c].resync_armed = 1;
        contexts[c].bad_run      = 0;
        contexts[c].loss_armed   = 0;
      end
    end
  endfunction

  // Commit or abort of a reservation

  function automatic void commit(event_t e, int now, ref effect_t x);
    int c, s, k;
    bit lap, empty, plain;
    plan_t next;
    c = e.ctx;
    s = e.slot;
    plain = 0;
    if (contexts[c].state[s] != SLOT_FILLING) begin
      error($sformatf("commit of context %0d slot %0d, which is not filling", c, s));
      return;
    end
    lap = contexts[c].lap[s];
    contexts[c].lap[s] = 0;

    if (!e.good) begin
      contexts[c].state[s] = SLOT_EMPTY;
      if (contexts[c].sequenced && !contexts[c].synchronized && contexts[c].first_pending &&
          s == contexts[c].head)
        contexts[c].first_pending = 0;
      if (!contexts[c].sequenced && s == contexts[c].head) unsequenced_step(c);
    end else if (contexts[c].sequenced && !contexts[c].synchronized) begin
      if (!contexts[c].first_pending || s != contexts[c].head) begin
        error($sformatf("first commit of context %0d not at the head", c));
        return;
      end
      contexts[c].expected      = contexts[c].first_sequence;
      contexts[c].synchronized  = 1;
      contexts[c].first_pending = 0;
      contexts[c].loss_armed    = 0;
      contexts[c].state[s]      = SLOT_PRESENT;
      x.increment[CTX_CNT_ACCEPTED] = 1;
      if (contexts[c].resync_armed) begin
        contexts[c].resync_armed = 0;
        x.increment[CTX_CNT_RESYNC] = 1;
      end
      plain = 1;
    end else if (contexts[c].sequenced && lap) begin
      k = (s - contexts[c].head + SLOTS) % SLOTS;
      empty = 1;
      for (int i = 0; i < k; i++) if (contexts[c].state[slot_at(c, i)] != SLOT_EMPTY) empty = 0;
      if (empty) begin
        advance(c, k + 1);
        contexts[c].state[s] = SLOT_PRESENT;
        x.increment[CTX_CNT_SKIPPED]  = k + 1;
        x.increment[CTX_CNT_ACCEPTED] = 1;
      end else begin
        contexts[c].state[s] = SLOT_EMPTY;
        x.increment[CTX_CNT_OUT_OF_WINDOW] = 1;
      end
    end else begin
      contexts[c].state[s] = SLOT_PRESENT;
      if (s == contexts[c].head) contexts[c].loss_armed = 0;
      x.increment[CTX_CNT_ACCEPTED] = 1;
      plain = 1;
    end

    if (contexts[c].state[s] == SLOT_PRESENT) begin
      contexts[c].length[s]      = e.length;
      contexts[c].commit_time[s] = now;
    end

    // A plain commit starts a chain only for a head that is due at once
    next = plan(c);
    if (next.kind != PLAN_NONE &&
        !(plain && next.kind == PLAN_RELEASE && (next.slot != s || contexts[c].jitter != 0))) begin
      x.follow      = 1;
      x.follow_ctx  = c;
      x.follow_slot = next.slot;
    end
  endfunction

  // Release of the head, skip of missing heads

  function automatic bit due(int c, int now);
    int s;
    s = contexts[c].head;
    return contexts[c].head_ready || contexts[c].jitter == 0 ||
           elapsed(now, contexts[c].commit_time[s]) > steps(contexts[c].jitter);
  endfunction

  function automatic void follow_plan(int c, ref effect_t x);
    plan_t next;
    next = plan(c);
    if (next.kind != PLAN_NONE) begin
      x.follow      = 1;
      x.follow_ctx  = c;
      x.follow_slot = next.slot;
    end
  endfunction

  function automatic void follow_on(event_t e, int now, ref effect_t x);
    int c, s, port;
    plan_t current;
    c = e.ctx;
    current = plan(c);
    if (current.kind == PLAN_NONE || current.slot != e.slot) return;

    case (current.kind)
      PLAN_RELEASE: begin
        s = contexts[c].head;
        port = contexts[c].port;
        // a head found due without a credit, or in maintenance, stays due
        if (!due(c, now) || credits[port] == 0 || maintenance) begin
          if (due(c, now)) contexts[c].head_ready = 1;
          return;
        end
        contexts[c].state[s] = SLOT_READING;
        contexts[c].head_ready = 0;
        credits[port]--;
        x.push         = 1;
        x.port         = port;
        x.entry.ctx    = CTX_W'(c);
        x.entry.slot   = SLOT_W'(s);
        x.entry.length = LEN_W'(contexts[c].length[s]);
        x.increment[CTX_CNT_RELEASED] = 1;
        advance(c, 1);
        if (!contexts[c].sequenced) unsequenced_step(c);
        follow_plan(c, x);
      end
      PLAN_ARM: begin
        // a start older than the wait moves up to just expired
        contexts[c].loss_armed = 1;
        if (elapsed(now, contexts[c].commit_time[e.slot]) > steps(contexts[c].loss_wait))
          contexts[c].loss_start = (now - steps(contexts[c].loss_wait) - 1) & TIMER_MASK;
        else
          contexts[c].loss_start = contexts[c].commit_time[e.slot];
      end
      default: begin
        x.increment[CTX_CNT_SKIPPED] = skip_missing(c);
        follow_plan(c, x);
      end
    endcase
  endfunction

  function automatic void scan(event_t e, int now, ref effect_t x);
    int c;
    plan_t current;
    c = e.ctx;
    current = plan(c);

    // cap the age of a present slot at half the timer span
    if (e.scrub) begin
      if (contexts[c].state[e.slot] == SLOT_PRESENT &&
          elapsed(now, contexts[c].commit_time[e.slot]) >= AGE_LIMIT)
        contexts[c].commit_time[e.slot] = (now - AGE_LIMIT) & TIMER_MASK;
    end else if (current.kind == PLAN_RELEASE) begin
      x.follow      = 1;
      x.follow_ctx  = c;
      x.follow_slot = current.slot;
    end else if (contexts[c].sequenced && contexts[c].synchronized && contexts[c].loss_armed &&
                 contexts[c].state[contexts[c].head] == SLOT_EMPTY &&
                 elapsed(now, contexts[c].loss_start) > steps(contexts[c].loss_wait)) begin
      x.increment[CTX_CNT_SKIPPED] = skip_missing(c);
      follow_plan(c, x);
    end
  endfunction

  // Host configuration and status

  function automatic void configure(event_t e, ref effect_t x);
    int c;
    c = e.ctx;
    contexts[c].jitter    = e.setting.jitter_delay;
    contexts[c].loss_wait = e.setting.loss_wait;

    // take only the timers from a timers write
    if (e.timers) begin
      follow_plan(c, x);
      return;
    end

    contexts[c].sequenced = e.setting.sequenced;
    contexts[c].port      = e.setting.att_port;
    contexts[c].threshold = e.setting.resync_threshold;
    if (e.setting.enable && !contexts[c].enabled) begin
      if (all_empty(c)) begin
        contexts[c].enabled       = 1;
        contexts[c].synchronized  = 0;
        contexts[c].first_pending = 0;
        contexts[c].loss_armed    = 0;
        contexts[c].bad_run       = 0;
        contexts[c].resync_armed  = 0;
        contexts[c].hold_failed   = 0;
        contexts[c].tail          = contexts[c].head;
        for (int s = 0; s < SLOTS; s++) contexts[c].lap[s] = 0;
      end
    end else if (!e.setting.enable && contexts[c].enabled) begin
      contexts[c].enabled    = 0;
      contexts[c].loss_armed = 0;
    end
    follow_plan(c, x);
  endfunction

  function automatic logic [31:0] status_word(int c);
    logic [31:0] word;
    word        = '0;
    word[0]     = contexts[c].enabled;
    word[1]     = all_empty(c);
    word[2]     = contexts[c].synchronized;
    word[7:4]   = 4'(contexts[c].head);
    word[31:16] = 16'(contexts[c].expected);
    return word;
  endfunction

  // Apply one event atomically

  function automatic effect_t apply(event_t e, int now);
    effect_t x;
    x.response    = 0;
    x.source      = 0;
    x.outcome     = ALLOC_ACCEPT;
    x.slot        = 0;
    x.push        = 0;
    x.port        = 0;
    x.entry       = '0;
    x.count       = 0;
    x.status      = 0;
    x.status_data = '0;
    x.follow      = 0;
    x.follow_ctx  = 0;
    x.follow_slot = 0;
    x.increment   = '0;
    case (e.kind)
      EVENT_ALLOCATE: allocate(e, x);
      EVENT_VERDICT:  verdict(e, x);
      EVENT_COMMIT:   commit(e, now, x);
      EVENT_READ_DONE: begin
        if (contexts[e.ctx].state[e.slot] != SLOT_READING) begin
          error($sformatf("read done of context %0d slot %0d, which is not reading", e.ctx, e.slot));
        end else begin
          contexts[e.ctx].state[e.slot] = SLOT_EMPTY;
          contexts[e.ctx].hold_failed = 0;
          if (e.slot == contexts[e.ctx].head) follow_plan(e.ctx, x);
        end
      end
      EVENT_FOLLOW_ON: follow_on(e, now, x);
      EVENT_SCAN:      scan(e, now, x);
      EVENT_CONFIG:    configure(e, x);
      default: begin
        x.status      = 1;
        x.status_data = status_word(e.ctx);
      end
    endcase
    x.count = x.increment != '0;
    return x;
  endfunction

  // Count the slots in use, and those filling, over every context
  function automatic int occupied(bit filling_only = 0);
    int total;
    total = 0;
    for (int c = 0; c < CONTEXTS; c++)
      for (int s = 0; s < SLOTS; s++)
        if (filling_only ? contexts[c].state[s] == SLOT_FILLING : contexts[c].state[s] != SLOT_EMPTY) total++;
    return total;
  endfunction

  // Return a credit taken by a reader
  function automatic void credit_return(int port);
    credits[port]++;
    if (credits[port] > RELEASE_CREDITS) error($sformatf("credit of port %0d returned twice", port));
  endfunction

endpackage
