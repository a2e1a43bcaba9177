// Scanner and arbiter testbench

`timescale 1ns / 1ps

module tb_scanner;
  import pwe_pkg::*;

  localparam int SCANNERS = 4;
  localparam int TIME_MASK = (1 << TIME_W) - 1;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [TIME_W-1:0]    now = '0;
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
    pwe_scanner #(.INDEX(i)) scanner (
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
  bit            ref_written [CONTEXTS];
  bit            ref_generation [CONTEXTS];
  bit            ref_due_sticky [CONTEXTS];
  bit            ref_expired_sticky [CONTEXTS];
  int            expected_kind [CONTEXTS];
  int            seen [CONTEXTS];

  int passed = 0;
  int failed = 0;

  function automatic int elapsed(logic [TIME_W-1:0] start);
    return (int'(now) - int'(start)) & TIME_MASK;
  endfunction

  function automatic bit due_now(timer_shadow_t s);
    return (s.jitter_delay == 0) || (elapsed(s.head_commit_time) > int'(s.jitter_delay));
  endfunction

  function automatic bit expired_now(timer_shadow_t s);
    return elapsed(s.loss_start) > int'(s.loss_wait);
  endfunction

  task automatic ref_write(int c, timer_shadow_t s);
    bit fresh;
    fresh = !ref_written[c] || (ref_generation[c] != s.generation);
    if (fresh || !s.head_present) ref_due_sticky[c] = 0;
    if (fresh || !s.loss_armed)   ref_expired_sticky[c] = 0;
    ref_written[c]    = 1;
    ref_generation[c] = s.generation;
    ref_shadow[c]     = s;
  endtask

  task automatic ref_evaluate();
    for (int c = 0; c < CONTEXTS; c++) begin
      timer_shadow_t s;
      s = ref_shadow[c];
      ref_due_sticky[c]     = ref_written[c] && s.head_present && (due_now(s) || ref_due_sticky[c]);
      ref_expired_sticky[c] = ref_written[c] && s.loss_armed && (expired_now(s) || ref_expired_sticky[c]);
      if (!credit_available[s.att_port]) expected_kind[c] = 0;
      else if (ref_due_sticky[c])        expected_kind[c] = 1;
      else if (ref_expired_sticky[c])    expected_kind[c] = 2;
      else                               expected_kind[c] = 0;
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
      for (int i = 0; i < SCANNERS; i++) if (issues[i] < start[i] + 64 * n) done = 0;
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

  // Random shadows near the due and expiry edges

  function automatic logic [TIME_W-1:0] start_before(int wait_us);
    int delta;
    case ($urandom_range(0, 5))
      0: delta = wait_us;
      1: delta = wait_us + 1;
      2: delta = (wait_us > 0) ? wait_us - 1 : 0;
      3: delta = $urandom_range(0, TIME_MASK);
      4: delta = TIME_MASK - $urandom_range(0, 3);
      default: delta = wait_us + 2;
    endcase
    return TIME_W'(int'(now) - delta);
  endfunction

  function automatic logic [15:0] random_wait();
    case ($urandom_range(0, 4))
      0: return 16'd0;
      1: return 16'd1;
      2: return 16'hffff;
      default: return 16'($urandom_range(1, 3000));
    endcase
  endfunction

  function automatic timer_shadow_t random_shadow(int c);
    timer_shadow_t s;
    s.head_present     = $urandom_range(0, 1);
    s.jitter_delay     = random_wait();
    s.head_commit_time = start_before(int'(s.jitter_delay));
    s.loss_armed       = ($urandom_range(0, 9) < (s.head_present ? 1 : 6));
    s.loss_wait        = random_wait();
    s.loss_start       = start_before(int'(s.loss_wait));
    s.att_port         = PORT_W'($urandom_range(0, 3));
    s.generation       = ($urandom_range(0, 2) == 0) ? !ref_generation[c] : ref_generation[c];
    return s;
  endfunction

  // Request monitor

  bit checking = 0;
  bit logging  = 0;
  bit held     = 0;
  scan_req_t held_req;

  always @(posedge clk) begin
    // a stalled request must stay put
    if (rst_n && held && (!out_valid || out_req != held_req)) begin
      $display("FAIL arbiter changed a stalled request %0d to %0d", held_req.ctx, out_req.ctx);
      failed++;
    end
    held     <= out_valid && !out_ready;
    held_req <= out_req;

    if (out_valid && out_ready) begin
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
    ready_mode = 0;
    wait_cycles(64);
    ref_evaluate();
    for (int c = 0; c < CONTEXTS; c++) seen[c] = 0;
    for (int i = 0; i < SCANNERS; i++) start[i] = issues[i];
    checking = 1;
    logging  = 1;
    mode = $urandom_range(0, 2);
    ready_mode = mode;
    wait_sweeps(2);
    ready_mode = 0;
    wait_cycles(64);
    logging  = 0;
    checking = 0;

    bad = 0;
    expected_total = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      int sweeps;
      sweeps = (issues[c % SCANNERS] - start[c % SCANNERS] + 63) / 64;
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

  // Directed cases

  task automatic directed();
    timer_shadow_t s;
    now = TIME_W'(1000);
    wait_sweeps(1);

    // ctx 5 due after 100 us, ctx 6 with no jitter, ctx 7 loss wait of 60 us
    s = '0;
    s.head_present = 1; s.head_commit_time = TIME_W'(1000); s.jitter_delay = 16'd100; s.att_port = 2'd1;
    ref_write(5, s); write_shadow(5, s);
    s.jitter_delay = 16'd0;
    ref_write(6, s); write_shadow(6, s);
    s = '0;
    s.loss_armed = 1; s.loss_start = TIME_W'(1000); s.loss_wait = 16'd60; s.att_port = 2'd3;
    ref_write(7, s); write_shadow(7, s);
    check_window("directed start");
    if (expected_kind[5] != 0 || expected_kind[6] != 1 || expected_kind[7] != 0) begin
      $display("FAIL directed reference at start"); failed++;
    end

    // elapsed equal to the wait is not yet due
    now = TIME_W'(1100);
    wait_sweeps(1);
    check_window("directed at the edge");
    if (expected_kind[5] != 0) begin $display("FAIL directed edge"); failed++; end

    now = TIME_W'(1101);
    wait_sweeps(1);
    check_window("directed past the edge");
    if (expected_kind[5] != 1 || expected_kind[7] != 2) begin $display("FAIL directed due"); failed++; end

    // the 20-bit wrap keeps both due and expired
    now = TIME_W'(1000 + 50);
    wait_sweeps(1);
    check_window("directed after wrap");
    if (expected_kind[5] != 1 || expected_kind[7] != 2) begin $display("FAIL directed wrap"); failed++; end

    // same generation keeps it, a new generation clears it
    s = ref_shadow[5]; s.jitter_delay = 16'd200;
    ref_write(5, s); write_shadow(5, s);
    s = ref_shadow[7]; s.generation = !s.generation;
    ref_write(7, s); write_shadow(7, s);
    check_window("directed rewrite");
    if (expected_kind[5] != 1 || expected_kind[7] != 0) begin $display("FAIL directed rewrite"); failed++; end

    // no credit, no request, but still due once the credit is back
    credit_available = 4'b1101;
    check_window("directed without credit");
    credit_available = 4'b1111;
    check_window("directed credit back");
    if (expected_kind[5] != 1) begin $display("FAIL directed credit"); failed++; end
  endtask

  // A write that meets the sweep read of its own context, at offsets from
  // one cycle before the read to the evaluation cycle
  task automatic collisions();
    for (int k = -1; k <= 2; k++) begin
      for (int trial = 0; trial < 4; trial++) begin
        int c, address;
        timer_shadow_t s;
        c = 4 * $urandom_range(20, 127);
        address = (c / 4) / 2;
        s = '0;
        s.head_present = 1; s.att_port = 2'd0; s.generation = ref_generation[c];
        ref_write(c, s); write_shadow(c, s);
        wait_sweeps(1);

        // a new head that is not yet due
        s.generation = !s.generation;
        s.jitter_delay = 16'hffff;
        s.head_commit_time = now;
        ref_write(c, s);
        do @(negedge clk); while (int'(scanners[0].scanner.sweep_address) != ((address - 1 + k) & 63));
        shadow_write = 1'b1;
        shadow_ctx   = CTX_W'(c);
        shadow_data  = s;
        @(negedge clk);
        shadow_write = 1'b0;
        wait_sweeps(1);
        check_window($sformatf("write at offset %0d from the read of ctx %0d", k, c));
        if (expected_kind[c] != 0) begin $display("FAIL collision reference"); failed++; end
      end
    end
  endtask

  // Random phases

  task automatic random_phase(int phase);
    int count;
    bit taken [CONTEXTS];

    // move the time and let one sweep see the old shadows
    case ($urandom_range(0, 3))
      0: now = now + TIME_W'($urandom_range(1, 200));
      1: now = now + TIME_W'($urandom_range(1 << 19, TIME_MASK));
      2: now = TIME_W'($urandom_range(0, TIME_MASK));
      default: now = now + TIME_W'($urandom_range(1, 70000));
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
      timer_shadow_t s;
      do c = $urandom_range(0, CONTEXTS - 1); while (taken[c]);
      taken[c] = 1;
      s = random_shadow(c);
      ref_write(c, s);
      @(negedge clk);
      shadow_write = 1'b1;
      shadow_ctx   = CTX_W'(c);
      shadow_data  = s;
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

  initial begin
    $display("tb_scanner: start");
    for (int c = 0; c < CONTEXTS; c++) begin
      ref_written[c] = 0; ref_generation[c] = 0;
      ref_due_sticky[c] = 0; ref_expired_sticky[c] = 0;
      ref_shadow[c] = '0;
    end
    wait_cycles(3);

    // write in the first cycle after reset
    @(negedge clk);
    rst_n = 1'b1;
    begin
      timer_shadow_t s;
      s = '0;
      s.head_present = 1; s.att_port = 2'd0;
      ref_write(1, s);
      shadow_write = 1'b1; shadow_ctx = 9'd1; shadow_data = s;
      @(negedge clk);
      shadow_write = 1'b0;
    end
    check_window("write in the first cycle after reset");
    if (expected_kind[1] != 1) begin $display("FAIL reset write reference"); failed++; end

    directed();
    collisions();
    for (int phase = 0; phase < 60; phase++) random_phase(phase);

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
