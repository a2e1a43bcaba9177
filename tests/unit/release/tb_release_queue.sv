// Release queue testbench

`timescale 1ns / 1ps

module tb_release_queue;
  import pwe_pkg::*;

  logic     clk = 1'b0;
  logic     rst_n = 1'b0;
  logic     release_push = 1'b0;
  release_t release_data = '0;
  logic     pop_valid, credit_return;
  logic     pop_ready = 1'b0;
  release_t pop_data;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  always #10 clk = !clk;

  pwe_release_queue queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .release_push  (release_push),
    .release_data  (release_data),
    .pop_valid     (pop_valid),
    .pop_ready     (pop_ready),
    .pop_data      (pop_data),
    .credit_return (credit_return)
  );

  release_t expected [$];
  int credits = RELEASE_CREDITS;
  int pops = 0;
  int returns = 0;

  // Check pops and credits
  always @(posedge clk) begin
    if (rst_n && pop_valid && pop_ready) begin
      release_t entry;
      pops++;
      if (expected.size() == 0) begin
        $display("FAIL pop from an empty queue");
        errors++;
      end else begin
        entry = expected.pop_front();
        if (pop_data != entry) begin
          $display("FAIL popped %0d.%0d.%0d, expected %0d.%0d.%0d", pop_data.ctx, pop_data.slot,
                   pop_data.length, entry.ctx, entry.slot, entry.length);
          errors++;
        end
      end
    end
    if (rst_n && credit_return) begin
      returns++;
      credits++;
      if (credits > RELEASE_CREDITS) begin
        $display("FAIL credit returned without a pop");
        errors++;
      end
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic push_one();
    release_data.ctx    = CTX_W'($urandom_range(0, CONTEXTS - 1));
    release_data.slot   = SLOT_W'($urandom_range(0, SLOTS - 1));
    release_data.length = LEN_W'($urandom_range(14, SLOT_BYTES));
    release_push = 1'b1;
    expected.push_back(release_data);
    credits--;
  endtask

  task automatic check(string name, bit ok);
    if (ok && errors == 0) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
  endtask

  initial begin
    $display("tb_release_queue: start");
    wait_cycles(3);

    // push in the first cycle after reset
    @(negedge clk);
    rst_n = 1'b1;
    push_one();
    @(negedge clk);
    release_push = 1'b0;
    pop_ready = 1'b1;
    wait_cycles(5);
    check("push in the first cycle after reset", pops == 1 && returns == 1 && credits == RELEASE_CREDITS);

    // fill all credits back to back, then drain
    pop_ready = 1'b0;
    for (int k = 0; k < RELEASE_CREDITS; k++) begin
      @(negedge clk);
      push_one();
    end
    @(negedge clk);
    release_push = 1'b0;
    wait_cycles(5);
    check("sixteen entries held with no credit left", pop_valid && credits == 0 && expected.size() == RELEASE_CREDITS);
    @(negedge clk);
    pop_ready = 1'b1;
    wait_cycles(RELEASE_CREDITS + 5);
    check("drain returns sixteen credits", pops == 1 + RELEASE_CREDITS && credits == RELEASE_CREDITS && !pop_valid);

    // random pushes with credit and random pops
    $display("tb_release_queue: random traffic");
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      release_push = 1'b0;
      if (credits > 0 && $urandom_range(0, 1) == 1) push_one();
      pop_ready = ($urandom_range(0, 2) != 0);
    end
    @(negedge clk);
    release_push = 1'b0;
    pop_ready = 1'b1;
    wait_cycles(RELEASE_CREDITS + 5);
    check($sformatf("random traffic, %0d entries", pops), credits == RELEASE_CREDITS && returns == pops && expected.size() == 0);

    // reset with entries queued, push in the first cycle after it
    pop_ready = 1'b0;
    for (int k = 0; k < 5; k++) begin
      @(negedge clk);
      push_one();
    end
    @(negedge clk);
    release_push = 1'b0;
    rst_n = 1'b0;
    expected.delete();
    credits = RELEASE_CREDITS;
    wait_cycles(2);
    check("reset empties the queue", !pop_valid && !credit_return);
    @(negedge clk);
    rst_n = 1'b1;
    push_one();
    @(negedge clk);
    release_push = 1'b0;
    pop_ready = 1'b1;
    wait_cycles(5);
    check("push in the first cycle after a reset in mid-traffic", expected.size() == 0 && credits == RELEASE_CREDITS);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
