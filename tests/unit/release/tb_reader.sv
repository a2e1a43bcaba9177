// Egress reader testbench, one port

`timescale 1ns / 1ps

module tb_reader;
  import pwe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [0:0]        req_valid, req_ready;
  logic [0:0][19:0]  req_address;
  logic [0:0][4:0]   req_rows;
  logic              row_valid, row_parity_error;
  logic [1:0]        row_port;
  logic [95:0]       row_data;

  int passed = 0;
  int failed = 0;

  always #10 clk = !clk;

  read_path_model #(.READERS(1)) model (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_address      (req_address),
    .req_rows         (req_rows),
    .row_valid        (row_valid),
    .row_port         (row_port),
    .row_data         (row_data),
    .row_parity_error (row_parity_error)
  );

  reader_harness #(.PORT(0)) harness (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid[0]),
    .req_ready        (req_ready[0]),
    .req_address      (req_address[0]),
    .req_rows         (req_rows[0]),
    .row_valid        (row_valid),
    .row_port         (row_port),
    .row_data         (row_data),
    .row_parity_error (row_parity_error)
  );

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic check(string name, bit ok);
    if (ok && harness.failures == 0 && model.protocol_errors == 0) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s (harness failures %0d, protocol errors %0d)", name, harness.failures, model.protocol_errors);
    end
  endtask

  // Random transmit resets
  // A real port holds its reset for at least five cycles, longer than a
  // frame report takes to cross.
  bit random_resets = 0;

  initial begin
    forever begin
      wait_cycles($urandom_range(200, 3000));
      if (random_resets) begin
        @(negedge clk);
        harness.tx_port_reset = 1'b1;
        wait_cycles($urandom_range(5, 120));
        @(negedge clk);
        harness.tx_port_reset = 1'b0;
      end
    end
  end

  task automatic run_frames(string name, int frames);
    int start;
    start = harness.frames_done + harness.frames_discarded;
    while (harness.frames_done + harness.frames_discarded < start + frames) wait_cycles(100);
    check(name, 1);
  endtask

  // Throughput at full-size frames, in bytes per core cycle
  task automatic throughput(string name, int low, int high);
    int bytes, cycles;
    real rate;
    harness.length_mode = 1;
    harness.ready_percent = 100;
    harness.push_percent = 100;
    model.accept_percent = 100;
    model.row_percent = 100;
    model.min_latency = low;
    model.max_latency = high;
    wait_cycles(2000);
    bytes = harness.bytes_done;
    cycles = 20000;
    wait_cycles(cycles);
    rate = real'(harness.bytes_done - bytes) / real'(cycles);
    $display("%s: %0.2f bytes per cycle (%0.2f Gb/s at 50 MHz)", name, rate, rate * 8.0 * 0.05);
    check(name, rate >= 2.5);
  endtask

  initial begin
    $display("tb_reader: start");
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;

    $display("tb_reader: mixed lengths with random latency and back-pressure");
    run_frames("mixed frames, ready 80%", 300);
    harness.ready_percent = 20;
    model.max_latency = 120;
    run_frames("mixed frames, ready 20%, latency to 120 cycles", 150);
    harness.ready_percent = 90;
    harness.length_mode = 2;
    model.max_latency = 30;
    run_frames("short frames", 300);

    $display("tb_reader: random transmit resets");
    harness.length_mode = 0;
    harness.ready_percent = 70;
    random_resets = 1;
    run_frames("mixed frames with transmit resets", 600);
    random_resets = 0;
    check("frames were discarded by resets", harness.frames_discarded > 0);

    $display("tb_reader: throughput");
    throughput("full frames, latency 20 to 40 cycles", 20, 40);
    throughput("full frames, latency 50 to 60 cycles", 50, 60);

    // Reset in mid-frame with the next frame taken, then a transfer in the
    // first cycle after it
    $display("tb_reader: transmit reset in mid-frame");
    begin
      int discarded;
      harness.length_mode = 0;
      wait (harness.words_in_frame >= 10 && harness.reader.frame_count >= 1);
      @(negedge clk);
      discarded = harness.frames_discarded + harness.mac_frames;
      harness.after_reset_checked = 0;
      harness.tx_port_reset = 1'b1;
      wait_cycles(400);
      @(negedge clk);
      harness.tx_port_reset = 1'b0;
      wait_cycles(3);
      check("mid-frame reset drops the frame and those waiting in the MAC",
            harness.frames_discarded == discarded + 1 && harness.reader.tx_reset_discards == 32'(discarded + 1));
      check("transfer in the first cycle after the reset", harness.after_reset_checked && harness.after_reset_ok);
    end

    // Hold whole frames in the MAC, as a paused port does, then reset
    $display("tb_reader: transmit reset with whole frames waiting in the MAC");
    begin
      int discarded;
      harness.mac_hold = 1;
      wait (harness.mac_frames >= 3 && harness.words_in_frame == 0);
      @(negedge clk);
      discarded = harness.frames_discarded;
      harness.tx_port_reset = 1'b1;
      wait_cycles(20);
      @(negedge clk);
      harness.tx_port_reset = 1'b0;
      harness.mac_hold = 0;
      wait_cycles(3);
      check("reset counts every whole frame not yet sent",
            harness.frames_discarded >= discarded + 3 && harness.reader.tx_reset_discards == 32'(harness.frames_discarded));
    end

    // A frame sent just before the reset is reported during it, and is not lost
    $display("tb_reader: transmit reset while a frame report crosses");
    begin
      int discarded, reported;
      harness.mac_hold = 1;
      wait (harness.mac_frames >= 2 && harness.words_in_frame == 0);
      @(negedge clk);
      harness.send_frame(3);
      discarded = harness.frames_discarded + harness.mac_frames;
      reported = harness.frames_reported;
      harness.tx_port_reset = 1'b1;
      wait_cycles(5);
      @(negedge clk);
      harness.tx_port_reset = 1'b0;
      harness.mac_hold = 0;
      wait_cycles(3);
      check("frame reported during the reset is not counted",
            harness.frames_reported == reported + 1 && harness.frames_discarded == discarded &&
            harness.reader.tx_reset_discards == 32'(discarded));
    end

    // Reset between frames drops nothing
    begin
      int discarded;
      harness.push_enable = 0;
      harness.length_mode = 0;
      while (harness.frames.size() != 0) wait_cycles(10);
      wait_cycles(10);
      discarded = harness.frames_discarded;
      @(negedge clk);
      harness.tx_port_reset = 1'b1;
      wait_cycles(20);
      @(negedge clk);
      harness.tx_port_reset = 1'b0;
      wait_cycles(20);
      check("idle reset drops nothing", harness.frames_discarded == discarded && harness.reader.tx_reset_discards == 32'(discarded));
    end

    // Drain and check counters
    harness.ready_percent = 100;
    harness.done_percent = 100;
    wait_cycles(2000);
    check("counters, credits and read_done at the end", harness.final_check() == 0);
    $display("tb_reader: %0d frames sent, %0d discarded, %0d rows with parity errors",
             harness.frames_done, harness.frames_discarded, harness.row_errors);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
