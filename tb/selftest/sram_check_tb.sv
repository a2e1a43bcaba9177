// SRAM model self-test

module sram_check_tb;

  import tb_pkg::*;

  localparam realtime HALF_PERIOD = 1000.0 / 150.0 / 2.0;
  localparam int IDLE = 0, READ = 1, WRITE = 2, BURST = 3, WRITE_UNDRIVEN = 4;

  logic        clk = 1'b0;
  logic        ce_n = 1'b1;
  logic        we_n = 1'b1;
  logic        adv_ld = 1'b0;
  logic        oe_n = 1'b0;
  logic [3:0]  bw_n = 4'h0;
  logic [19:0] a = '0;
  logic        dq_enable = 1'b0;
  logic [35:0] dq_out = '0;
  wire  [35:0] dq;
  int          failures = 0;

  assign dq = dq_enable ? dq_out : 36'bz;

  sram_nobl #(.DEVICE(0)) device (
    .clk(clk), .ce_n(ce_n), .we_n(we_n), .adv_ld(adv_ld), .oe_n(oe_n), .bw_n(bw_n), .a(a), .dq(dq));

  always #(HALF_PERIOD) clk = ~clk;

  // Run a list of commands. Each is applied OFFSET after an edge and taken
  // at the next one, its write data two cycles later.
  int          kinds [$];
  logic [19:0] addresses [$];
  logic [35:0] values [$];
  logic [35:0] read_back [$];

  task automatic run(realtime offset, realtime data_offset);
    int steps = kinds.size() + 4;
    read_back.delete();
    for (int t = 0; t < steps; t++) begin
      @(posedge clk);
      if (t >= 3 && t - 3 < kinds.size() && kinds[t - 3] == READ) read_back.push_back(dq);
      fork
        begin
          #(offset);
          if (t < kinds.size()) begin
            ce_n = kinds[t] == IDLE;
            we_n = !(kinds[t] == WRITE || kinds[t] == WRITE_UNDRIVEN);
            adv_ld = kinds[t] == BURST;
            a = addresses[t];
          end else begin
            ce_n = 1'b1;
            adv_ld = 1'b0;
          end
        end
        begin
          #(data_offset);
          dq_enable = t >= 2 && t - 2 < kinds.size() && kinds[t - 2] == WRITE;
          if (dq_enable) dq_out = values[t - 2];
        end
      join
    end
    kinds.delete();
    addresses.delete();
    values.delete();
  endtask

  task automatic add(int kind, logic [19:0] address, logic [35:0] value = '0);
    kinds.push_back(kind);
    addresses.push_back(address);
    values.push_back(value);
  endtask

  // Each phase must raise exactly the expected kind of error: none for the
  // clean traffic, at least one for every planted fault.
  task automatic expect_errors(string phase, string key, int errors_before);
    int seen = error_count - errors_before;
    int matching = errors_with(key, errors_before);
    if (key == "" ? seen != 0 : matching == 0) begin
      failures++;
      $display("selftest FAIL: %s, %0d errors", phase, seen);
    end else begin
      $display("selftest pass: %s, %0d errors, %0d on %s", phase, seen, matching, key);
    end
  endtask

  initial begin
    int errors_before;
    started = 1'b1;
    repeat (4) @(posedge clk);

    // clean writes, turnaround, reads
    errors_before = error_count;
    add(WRITE, 20'h00010, 36'h1_2345_6789);
    add(WRITE, 20'h00011, 36'h8_9abc_def0);
    add(IDLE, 0);
    add(READ, 20'h00010);
    add(READ, 20'h00011);
    add(READ, 20'h00020);
    add(IDLE, 0);
    add(IDLE, 0);
    add(WRITE, 20'h00012, 36'h0_0000_00ff);
    add(READ, 20'h00012);

    // Release the write data 0.8 ns after the edge, before the read that
    // follows turns the SRAM on at tCLZ (1.0 ns).
    run(1.0, 0.8);
    expect_errors("clean traffic", "", errors_before);
    if (read_back[0] !== 36'h1_2345_6789 || read_back[1] !== 36'h8_9abc_def0 ||
        read_back[3] !== 36'h0_0000_00ff) begin
      failures++;
      $display("selftest FAIL: read back %h %h %h", read_back[0], read_back[1], read_back[3]);
    end else begin
      $display("selftest pass: read back matches, unwritten word reads %h", read_back[2]);
    end

    // address changes 1.0 ns errors_before the edge
    errors_before = error_count;
    add(WRITE, 20'h00030, 36'h0);
    add(READ, 20'h00031);
    run(2.0 * HALF_PERIOD - 1.0, 1.0);
    expect_errors("address setup", "address or byte write setup", errors_before);

    // control changes 0.2 ns after the edge
    errors_before = error_count;
    add(READ, 20'h00010);
    add(IDLE, 0);
    add(IDLE, 0);
    run(0.2, 1.0);
    expect_errors("control hold", "control hold", errors_before);

    // a write straight after a read drives DQ against the read data
    errors_before = error_count;
    add(READ, 20'h00010);
    add(WRITE, 20'h00040, 36'h0);
    add(IDLE, 0);
    add(IDLE, 0);
    run(1.0, 1.0);
    expect_errors("read to write contention", "contention", errors_before);

    // ADV/LD high after a read continues a burst
    errors_before = error_count;
    add(READ, 20'h00010);
    add(BURST, 20'h00000);
    add(IDLE, 0);
    add(IDLE, 0);
    run(1.0, 1.0);
    expect_errors("burst continuation", "burst", errors_before);

    // a write whose data is never driven
    errors_before = error_count;
    add(WRITE_UNDRIVEN, 20'h00050);
    add(IDLE, 0);
    add(IDLE, 0);
    run(1.0, 1.0);
    expect_errors("undriven write data", "not driven", errors_before);

    // write data that changes 1.0 ns errors_before the edge
    errors_before = error_count;
    add(WRITE, 20'h00060, 36'h5);
    add(IDLE, 0);
    add(IDLE, 0);
    run(1.0, 2.0 * HALF_PERIOD - 1.0);
    expect_errors("write data setup", "write data setup", errors_before);

    if (failures == 0) $display("selftest: sram model PASS");
    else $fatal(1, "selftest: sram model FAIL, %0d phases", failures);
    $finish;
  end

endmodule
