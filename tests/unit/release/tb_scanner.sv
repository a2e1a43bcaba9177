// Scanner and arbiter testbench

`timescale 1ns / 1ps

module tb_scanner;
  import pwe_pkg::*;

  localparam int SCANNERS = 4;
  localparam int SCRUB_INTERVAL = 64;
  localparam int ROWS = 32;
  localparam longint TIMER_MASK = (longint'(1) << TIMER_W) - 1;
  localparam longint HALF = longint'(1) << (TIMER_W - 1);

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [TIMER_W-1:0]   now = '0;
  logic [ATT_PORTS-1:0] credit_available = '1;
  logic                 shadow_write = 1'b0;
  logic [CTX_W-1:0]     shadow_ctx = '0;
  timer_shadow_t        shadow_data = '0;

  logic      [SCANNERS-1:0] req_valid, req_ready;
  scan_req_t [SCANNERS-1:0] req;
  logic                     out_valid;
  logic                     out_ready = 1'b0;
  scan_req_t                out_req;

  int issues [SCANNERS];

  always #10 clk = !clk;

  for (genvar i = 0; i < SCANNERS; i++) begin : scanners
    pwe_scanner #(.INDEX(i), .SCRUB_INTERVAL(SCRUB_INTERVAL)) scanner (
      .clk              (clk),
      .rst_n            (rst_n),
      .now              (now),
      .credit_available (credit_available),
      .shadow_write     (shadow_write),
      .shadow_ctx       (shadow_ctx),
      .shadow_data      (shadow_data),
      .scan_req_valid   (req_valid[i]),
      .scan_req_ready   (req_ready[i]),
      .scan_req         (req[i])
    );

    initial issues[i] = 0;
    always @(posedge clk) if (scanner.issue) issues[i] <= issues[i] + 1;
  end

  pwe_scan_arbiter #(.INPUTS(SCANNERS)) arbiter (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_req    (req),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_req   (out_req)
  );

  // Reference of the due and expiry rules

  timer_shadow_t ref_shadow [CONTEXTS];
  int            expected_kind [CONTEXTS];
  int            seen [CONTEXTS];

  int passed = 0;
  int failed = 0;

  // a deadline is reached for half the timer span after it
  function automatic bit reached(logic [TIMER_W-1:0] deadline);
    return ((longint'(now) - longint'(deadline)) & TIMER_MASK) < HALF;
  endfunction

  task automatic ref_write(int c, timer_shadow_t s);
    ref_shadow[c] = s;
  endtask

  task automatic ref_evaluate();
    for (int c = 0; c < CONTEXTS; c++) begin
      timer_shadow_t s;
      bit due, expired;
      s = ref_shadow[c];
      due     = s.head_present && (s.ready || reached(s.deadline));
      expired = s.loss_armed && reached(s.deadline);
      if ((due && (credit_available[s.att_port] || !s.ready)) || expired) expected_kind[c] = due ? 1 : 2;
      else                                                                expected_kind[c] = 0;
    end
  endtask

  // Drive and wait

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // wait until every scanner has issued n full sweeps
  task automatic wait_sweeps(int n);
    int start [SCANNERS];
    bit done;
    for (int i = 0; i < SCANNERS; i++) start[i] = issues[i];
    do begin
      @(posedge clk);
      done = 1;
      for (int i = 0; i < SCANNERS; i++) if (issues[i] < start[i] + ROWS * n) done = 0;
    end while (!done);
    wait_cycles(6);
  endtask

  task automatic write_shadow(int c, timer_shadow_t s);
    @(negedge clk);
    shadow_write = 1'b1;
    shadow_ctx   = CTX_W'(c);
    shadow_data  = s;
    @(negedge clk);
    shadow_write = 1'b0;
  endtask

  function automatic timer_shadow_t shadow_of(bit head, bit armed, bit ready, longint deadline, int port);
    timer_shadow_t s;
    s = '0;
    s.head_present = head;
    s.loss_armed   = armed;
    s.ready        = ready;
    s.deadline     = TIMER_W'(deadline);
    s.att_port     = PORT_W'(port);
    return s;
  endfunction

  // Random shadows near the deadline and near half a span past it

  function automatic longint random_deadline();
    case ($urandom_range(0, 6))
      0: return longint'(now);
      1: return longint'(now) + 1;
      2: return longint'(now) - 1;
      3: return longint'(now) - HALF + 1;
      4: return longint'(now) - HALF;
      5: return longint'(now) + longint'($urandom_range(1, 200));
      default: return longint'($urandom_range(0, 32'(TIMER_MASK)));
    endcase
  endfunction

  function automatic timer_shadow_t random_shadow();
    bit head;
    head = $urandom_range(0, 1);
    return shadow_of(head, $urandom_range(0, 9) < (head ? 1 : 6), head && $urandom_range(0, 2) == 0,
                     random_deadline(), $urandom_range(0, 3));
  endfunction

  // Request monitor, with the scrub order of every scanner

  bit checking = 0;
  bit logging  = 0;
  bit held     = 0;
  scan_req_t held_req;
  int scrub_next [SCANNERS];
  int scrubs [SCANNERS];

  initial for (int i = 0; i < SCANNERS; i++) begin scrub_next[i] = 0; scrubs[i] = 0; end

  always @(posedge clk) begin
    // a stalled request must stay put
    if (rst_n && held && (!out_valid || out_req != held_req)) begin
      $display("FAIL arbiter changed a stalled request %0d to %0d", held_req.ctx, out_req.ctx);
      failed++;
    end
    held     <= out_valid && !out_ready;
    held_req <= out_req;

    if (out_valid && out_ready && out_req.scrub) begin
      int i, position;
      i = out_req.ctx % SCANNERS;
      position = (out_req.ctx / SCANNERS) * SLOTS + out_req.slot;
      if (position != scrub_next[i]) begin
        $display("FAIL scanner %0d scrubbed ctx %0d slot %0d out of order", i, out_req.ctx, out_req.slot);
        failed++;
      end
      scrub_next[i] = (position + 1) % (CONTEXTS / SCANNERS * SLOTS);
      scrubs[i]++;
    end else if (out_valid && out_ready) begin
      if (logging) seen[out_req.ctx]++;
      if (checking && expected_kind[out_req.ctx] != (out_req.skip ? 2 : 1)) begin
        $display("FAIL ctx %0d requested %s, expected kind %0d at now %0d", out_req.ctx,
                 out_req.skip ? "skip" : "release", expected_kind[out_req.ctx], now);
        failed++;
      end
    end
  end

  // ready pattern: 0 always, 1 random, 2 mostly low
  int ready_mode = 0;
  always @(negedge clk) begin
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = ($urandom_range(0, 1) == 1);
      default: out_ready = ($urandom_range(0, 7) == 0);
    endcase
  end

  // Check a window of two sweeps against the reference
  task automatic check_window(string name);
    int start [SCANNERS];
    int bad;
    int expected_total;
    int mode;
    // drain requests made from older shadows, up to 17 per scanner
    ready_mode = 0;
    wait_cycles(3 * ROWS);
    ref_evaluate();
    for (int c = 0; c < CONTEXTS; c++) seen[c] = 0;
    for (int i = 0; i < SCANNERS; i++) start[i] = issues[i];
    checking = 1;
    logging  = 1;
    mode = $urandom_range(0, 2);
    ready_mode = mode;
    wait_sweeps(2);
    ready_mode = 0;
    wait_cycles(3 * ROWS);
    logging  = 0;
    checking = 0;

    bad = 0;
    expected_total = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      int sweeps;
      sweeps = (issues[c % SCANNERS] - start[c % SCANNERS] + ROWS - 1) / ROWS;
      if (expected_kind[c] != 0) expected_total++;
      if (expected_kind[c] != 0 && seen[c] < 2) begin
        if (bad < 5) $display("FAIL %s: ctx %0d kind %0d requested %0d times in two sweeps", name, c, expected_kind[c], seen[c]);
        bad++;
      end
      if (seen[c] > sweeps + 1) begin
        if (bad < 5) $display("FAIL %s: ctx %0d requested %0d times in %0d sweeps", name, c, seen[c], sweeps);
        bad++;
      end
    end
    if (bad == 0) begin
      passed++;
      $display("pass %s: %0d contexts requesting, now %0d, ready mode %0d", name, expected_total, now, mode);
    end else begin
      failed++;
    end
  endtask

  task automatic expect_kind(int c, int kind, string name);
    if (expected_kind[c] != kind) begin
      $display("FAIL %s: reference kind of ctx %0d is %0d, expected %0d", name, c, expected_kind[c], kind);
      failed++;
    end
  endtask

  // Directed cases

  task automatic directed();
    now = TIMER_W'(16000);
    wait_sweeps(1);

    // ctx 5 due at 17,601, ctx 6 ready, ctx 7 loss wait ending at 16,961
    ref_write(5, shadow_of(1, 0, 0, 17601, 1)); write_shadow(5, ref_shadow[5]);
    ref_write(6, shadow_of(1, 0, 1, 0, 1));     write_shadow(6, ref_shadow[6]);
    ref_write(7, shadow_of(0, 1, 0, 16961, 3)); write_shadow(7, ref_shadow[7]);
    check_window("directed start");
    expect_kind(5, 0, "start"); expect_kind(6, 1, "start"); expect_kind(7, 0, "start");

    // one step before the deadline is not yet due
    now = TIMER_W'(17600);
    wait_sweeps(1);
    check_window("directed one step early");
    expect_kind(5, 0, "early"); expect_kind(7, 2, "early");

    now = TIMER_W'(17601);
    wait_sweeps(1);
    check_window("directed at the deadline");
    expect_kind(5, 1, "deadline");

    // across the wrap of the timer, up to half a span past the deadline
    now = TIMER_W'(17601 + HALF - 1);
    wait_sweeps(1);
    check_window("directed half a span less one past the deadline");
    expect_kind(5, 1, "before half"); expect_kind(7, 0, "before half");

    now = TIMER_W'(17601 + HALF);
    wait_sweeps(1);
    check_window("directed half a span past the deadline");
    expect_kind(5, 0, "half"); expect_kind(6, 1, "half");

    // a ready head waits for a credit, a head due by time and a wait do not
    ref_write(8, shadow_of(1, 0, 0, longint'(now) - 5, 1)); write_shadow(8, ref_shadow[8]);
    ref_write(9, shadow_of(0, 1, 0, longint'(now) - 5, 1)); write_shadow(9, ref_shadow[9]);
    credit_available = 4'b1101;
    check_window("directed without credit");
    expect_kind(6, 0, "no credit"); expect_kind(8, 1, "no credit"); expect_kind(9, 2, "no credit");
    credit_available = 4'b1111;
    check_window("directed credit back");
    expect_kind(6, 1, "credit back");
  endtask

  // Deadlines one step either side of the timer wrap
  task automatic wrap_cases();
    ref_write(20, shadow_of(1, 0, 0, TIMER_MASK - 1, 2)); write_shadow(20, ref_shadow[20]);
    ref_write(24, shadow_of(0, 1, 0, 3, 0));              write_shadow(24, ref_shadow[24]);

    now = TIMER_W'(TIMER_MASK - 2);
    wait_sweeps(1);
    check_window("wrap, one step before a head deadline");
    expect_kind(20, 0, "head early"); expect_kind(24, 0, "wait early");

    now = TIMER_W'(TIMER_MASK - 1);
    wait_sweeps(1);
    check_window("wrap, at a head deadline");
    expect_kind(20, 1, "head deadline");

    now = TIMER_W'(2);
    wait_sweeps(1);
    check_window("wrap, one step before a loss-wait deadline past the wrap");
    expect_kind(20, 1, "head past wrap"); expect_kind(24, 0, "wait past wrap early");

    now = TIMER_W'(3);
    wait_sweeps(1);
    check_window("wrap, at a loss-wait deadline past the wrap");
    expect_kind(24, 2, "wait deadline");
  endtask

  // A write that meets the sweep read of its own context, at offsets from
  // one cycle before the read to the evaluation cycle
  task automatic collisions();
    for (int k = -1; k <= 2; k++) begin
      for (int trial = 0; trial < 4; trial++) begin
        int c, address;
        c = 4 * $urandom_range(20, 127);
        address = (c / 4) / 4;
        ref_write(c, shadow_of(1, 0, 1, 0, 0)); write_shadow(c, ref_shadow[c]);
        wait_sweeps(1);

        // a new head that is not yet due
        ref_write(c, shadow_of(1, 0, 0, longint'(now) + 100000, 0));
        do @(negedge clk); while (int'(scanners[0].scanner.sweep_address) != ((address - 1 + k) & (ROWS - 1)));
        shadow_write = 1'b1;
        shadow_ctx   = CTX_W'(c);
        shadow_data  = ref_shadow[c];
        @(negedge clk);
        shadow_write = 1'b0;
        wait_sweeps(1);
        check_window($sformatf("write at offset %0d from the read of ctx %0d", k, c));
        expect_kind(c, 0, "collision");
      end
    end
  endtask

  // Random phases

  task automatic random_phase(int phase);
    int count;
    bit taken [CONTEXTS];

    // move the time and let one sweep see the old shadows
    case ($urandom_range(0, 3))
      0: now = now + TIMER_W'($urandom_range(1, 200));
      1: now = now + TIMER_W'($urandom_range(32'(HALF), 32'(TIMER_MASK)));
      2: now = TIMER_W'($urandom_range(0, 32'(TIMER_MASK)));
      default: now = now + TIMER_W'($urandom_range(1, 70000));
    endcase
    credit_available = 4'($urandom_range(0, 15)) | 4'($urandom_range(0, 15));
    ready_mode = $urandom_range(0, 2);
    wait_sweeps(1);
    ref_evaluate();

    // write some contexts once each, some back to back
    for (int c = 0; c < CONTEXTS; c++) taken[c] = 0;
    count = $urandom_range(0, 80);
    for (int k = 0; k < count; k++) begin
      int c;
      do c = $urandom_range(0, CONTEXTS - 1); while (taken[c]);
      taken[c] = 1;
      ref_write(c, random_shadow());
      @(negedge clk);
      shadow_write = 1'b1;
      shadow_ctx   = CTX_W'(c);
      shadow_data  = ref_shadow[c];
      if ($urandom_range(0, 2) == 0) begin
        @(negedge clk);
        shadow_write = 1'b0;
        wait_cycles($urandom_range(0, 40));
      end
    end
    @(negedge clk);
    shadow_write = 1'b0;
    wait_cycles(5);
    check_window($sformatf("random phase %0d with %0d writes", phase, count));
  endtask

  // Every scanner scrubs in order, at least one slot in two intervals while
  // the consumer is slow
  task automatic check_scrubs(longint cycles);
    int bad;
    bad = 0;
    for (int i = 0; i < SCANNERS; i++) begin
      if (scrubs[i] < cycles / SCRUB_INTERVAL / 2) begin
        $display("FAIL scanner %0d scrubbed %0d slots in %0d cycles", i, scrubs[i], cycles);
        bad++;
      end
    end
    if (bad == 0) begin
      passed++;
      $display("pass scrubs: %0d, %0d, %0d and %0d slots in %0d cycles, each in order", scrubs[0], scrubs[1],
               scrubs[2], scrubs[3], cycles);
    end else begin
      failed++;
    end
  endtask

  // A shadow write in the clear after reset is lost, and one right after it is kept
  task automatic reset_clear();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    for (int c = 0; c < CONTEXTS; c++) ref_shadow[c] = '0;
    for (int i = 0; i < SCANNERS; i++) scrub_next[i] = 0;
    credit_available = '1;
    @(negedge clk);
    rst_n = 1'b1;

    // write in the tenth cycle of the clear
    repeat (9) @(negedge clk);
    shadow_write = 1'b1;
    shadow_ctx   = CTX_W'(2);
    shadow_data  = shadow_of(1, 0, 1, 0, 0);
    @(negedge clk);
    shadow_write = 1'b0;

    // write in the first cycle after the 32 of the clear
    repeat (22) @(negedge clk);
    ref_write(3, shadow_of(1, 0, 1, 0, 0));
    shadow_write = 1'b1;
    shadow_ctx   = CTX_W'(3);
    shadow_data  = ref_shadow[3];
    @(negedge clk);
    shadow_write = 1'b0;

    check_window("reset, writes in and right after the clear");
    expect_kind(2, 0, "write in the clear"); expect_kind(3, 1, "write after the clear");
  endtask

  longint cycles = 0;
  always @(posedge clk) if (rst_n) cycles <= cycles + 1;

  initial begin
    $display("tb_scanner: start");
    for (int c = 0; c < CONTEXTS; c++) ref_shadow[c] = '0;
    wait_cycles(3);

    // the clear after reset takes 32 cycles, so write once it has ended
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(ROWS);
    ref_write(1, shadow_of(1, 0, 1, 0, 0));
    write_shadow(1, ref_shadow[1]);
    check_window("write after the clear");
    expect_kind(1, 1, "first write");

    directed();
    wrap_cases();
    collisions();
    for (int phase = 0; phase < 60; phase++) random_phase(phase);
    check_scrubs(cycles);
    reset_clear();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
