// Payload memory testbench

`timescale 1ns / 1ps

module tb_memory;
  import pwe_pkg::*;

  // clocks
  real core_period = 20.0;
  real sram_period = 6.673;
  logic clk_core = 1'b0, clk_sram = 1'b0;
  logic rst_por_n = 1'b0;
  logic rst_core_n, rst_sram_n;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("sram_period=%f", sram_period));
  end

  always #(core_period / 2.0) clk_core = !clk_core;
  always #(sram_period / 2.0) clk_sram = !clk_sram;

  pwe_reset_sync core_reset (.clk(clk_core), .rst_n_in(rst_por_n), .rst_n_out(rst_core_n));
  pwe_reset_sync sram_reset (.clk(clk_sram), .rst_n_in(rst_por_n), .rst_n_out(rst_sram_n));

  // units under test
  logic [3:0]       ing_valid = '0, ing_ready;
  ingress_t [3:0]   ing = '0;
  logic             commit_valid, commit_ready = 1'b0;
  commit_t          commit;
  logic [3:0]       req_valid = '0, req_ready;
  logic [3:0][19:0] req_address = '0;
  logic [3:0][4:0]  req_rows = '0;
  logic             row_valid, row_parity_error;
  logic [1:0]       row_port;
  logic [95:0]      row_data;

  logic [2:0]       wr_valid, wr_ready, wr_marker, marker_return;
  logic [2:0][19:0] wr_address;
  logic [2:0][31:0] wr_data;
  logic [2:0]       rd_valid, rd_ready;
  logic [2:0][19:0] rd_address;
  logic [2:0][4:0]  rd_rows;
  logic [2:0][1:0]  rd_tag;
  logic [2:0]       ret_valid, ret_ready, ret_parity_error, parity_error_pulse;
  logic [2:0][31:0] ret_data;
  logic [2:0][1:0]  ret_tag;

  logic             check_cycles = 1'b0, measure = 1'b0, clear = 1'b0;
  int               model_fault [3], reads [3], writes [3], turnarounds [3], cycles [3];

  pwe_ingress_path ingress (
    .clk(clk_core), .rst_n(rst_core_n),
    .ing_valid, .ing_ready, .ing,
    .wr_valid, .wr_ready, .wr_marker, .wr_address, .wr_data, .marker_return,
    .commit_valid, .commit_ready, .commit
  );

  pwe_read_path read_path (
    .clk(clk_core), .rst_n(rst_core_n),
    .req_valid, .req_ready, .req_address, .req_rows,
    .rd_valid, .rd_ready, .rd_address, .rd_rows, .rd_tag,
    .ret_valid, .ret_ready, .ret_data, .ret_tag, .ret_parity_error,
    .row_valid, .row_port, .row_data, .row_parity_error
  );

  for (genvar d = 0; d < 3; d++) begin : device
    logic        ce_n, we_n, adv_ld, oe_n, dq_oe;
    logic [3:0]  bw_n;
    logic [19:0] addr;
    logic [35:0] dq_out, dq_in;

    pwe_sram_ctrl ctrl (
      .clk_core(clk_core), .rst_core_n(rst_core_n),
      .wr_valid(wr_valid[d]), .wr_ready(wr_ready[d]), .wr_marker(wr_marker[d]),
      .wr_address(wr_address[d]), .wr_data(wr_data[d]),
      .rd_valid(rd_valid[d]), .rd_ready(rd_ready[d]), .rd_address(rd_address[d]),
      .rd_rows(rd_rows[d]), .rd_tag(rd_tag[d]),
      .ret_valid(ret_valid[d]), .ret_ready(ret_ready[d]), .ret_data(ret_data[d]),
      .ret_tag(ret_tag[d]), .ret_parity_error(ret_parity_error[d]),
      .marker_return(marker_return[d]), .parity_error_pulse(parity_error_pulse[d]),
      .controller_idle(), .test_start(1'b0), .test_abort(1'b0), .test_pattern(2'd0),
      .test_first(20'd0), .test_last(20'd0), .test_seed(32'd1), .test_running(), .test_done(),
      .test_aborted(), .test_errors(), .test_lanes(), .test_fail_valid(), .test_fail_address(),
      .test_fail_expected(), .test_fail_received(),
      .clk_sram(clk_sram), .rst_sram_n(rst_sram_n),
      .sram_ce_n(ce_n), .sram_we_n(we_n), .sram_adv_ld(adv_ld), .sram_oe_n(oe_n),
      .sram_bw_n(bw_n), .sram_addr(addr), .sram_dq_out(dq_out), .sram_dq_oe(dq_oe),
      .sram_dq_in(dq_in)
    );

    sram_model #(.DEVICE(d)) model (
      .clk(clk_sram), .ce_n, .we_n, .adv_ld, .oe_n, .bw_n, .addr, .dq_out, .dq_oe,
      .dq_in, .check_cycles(check_cycles), .measure, .clear, .errors(model_fault[d]),
      .reads(reads[d]), .writes(writes[d]), .turnarounds(turnarounds[d]), .cycles(cycles[d])
    );
  end

  // scoreboard
  typedef struct {
    int          slot;
    int          rows;
    logic [95:0] data [$];
    logic        bad [$];
  } packet_t;

  typedef struct {
    logic [19:0] address;
    int          rows;
    int          slot;
    int          first;
  } burst_t;

  typedef struct {
    logic [95:0] data;
    logic        bad;
    int          slot;
    logic        last;
    logic        first;
    longint      asked;
  } row_t;

  int          errors = 0;
  int          passed = 0, failed = 0;
  int          seed = 1;
  ingress_t    port_queue [4][$];
  commit_t     commit_order [$];
  burst_t      reader_queue [4][$];
  row_t        expected_rows [4][$];
  packet_t     packets [int];
  int          free_slots [$];
  int          slot_port [int];
  int          packets_left = 0, packets_done = 0, rows_checked = 0, commits_seen = 0;
  int          planted = 0, parity_rows = 0, parity_pulses = 0;
  int          min_rows = 1, max_rows = 20, good_percent = 90, plant_percent = 3;
  int          offer_percent = 60, commit_percent = 80, request_percent = 70;
  real         offer_rate = 0.0;
  real         offer_credit [4];
  logic        traffic_on = 1'b0, flush = 1'b0;
  longint      core_cycle = 0, longest_wait = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("tb: error at %0t: %s", $time, text);
  endfunction

  function automatic logic [19:0] slot_address(int slot);
    // spread test slots over contexts and slots
    return row_address(CTX_W'(slot * 37 + 5), SLOT_W'(slot * 7), '0);
  endfunction

  function automatic logic [12:0] slot_key(int slot);
    logic [19:0] address;
    address = slot_address(slot);
    return address[19:7];
  endfunction

  // build one packet for port p
  function automatic void make_packet(int p);
    packet_t  packet;
    ingress_t entry;
    int       index;

    index = $urandom_range(0, free_slots.size() - 1);
    packet.slot = free_slots[index];
    free_slots.delete(index);
    packet.rows = $urandom_range(min_rows, max_rows);
    for (int r = 0; r < packet.rows; r++) begin
      entry = '0;
      entry.address = slot_address(packet.slot) + 20'(r);
      entry.row = {$urandom, $urandom, $urandom};
      packet.data.push_back(entry.row);
      packet.bad.push_back(1'b0);
      port_queue[p].push_back(entry);
    end
    entry = '0;
    entry.last   = 1'b1;
    {entry.ctx, entry.slot} = slot_key(packet.slot);
    entry.good   = $urandom_range(0, 99) < good_percent;
    entry.length = LEN_W'(packet.rows * 12);
    port_queue[p].push_back(entry);
    packets[packet.slot] = packet;
    packets_left--;
  endfunction

  // plant a parity error in one word of the packet
  function automatic void plant(int slot);
    int          row, d;
    logic [35:0] mask;
    logic [19:0] address;
    packet_t     packet;

    row = $urandom_range(0, packets[slot].rows - 1);
    d = $urandom_range(0, 2);
    mask = 36'(1) << $urandom_range(0, 35);
    address = slot_address(slot) + 20'(row);
    case (d)
      0: device[0].model.plant_error(int'(address), mask);
      1: device[1].model.plant_error(int'(address), mask);
      default: device[2].model.plant_error(int'(address), mask);
    endcase
    packet = packets[slot];
    packet.data[row] = packet.data[row] ^ (96'(mask[31:0]) << (64 - 32 * d));
    packet.bad[row] = 1'b1;
    packets[slot] = packet;
    planted++;
  endfunction

  // queue the reads of a committed packet on one reader
  function automatic void queue_reads(int slot);
    int     a, first, rows;
    burst_t burst;

    a = $urandom_range(0, 3);
    slot_port[slot] = a;
    first = 0;
    while (first < packets[slot].rows) begin
      rows = $urandom_range(1, READ_BURST_ROWS);
      if (rows > packets[slot].rows - first) rows = packets[slot].rows - first;
      burst.address = slot_address(slot) + 20'(first);
      burst.rows    = rows;
      burst.slot    = slot;
      burst.first   = first;
      reader_queue[a].push_back(burst);
      first += rows;
    end
  endfunction

  // ingress ports
  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (flush) begin
        ing_valid[p] <= 1'b0;
        continue;
      end
      if (ing_valid[p] && ing_ready[p]) begin
        if (port_queue[p][0].last) commit_order.push_back('{ctx: port_queue[p][0].ctx,
            slot: port_queue[p][0].slot, good: port_queue[p][0].good,
            length: port_queue[p][0].length});
        void'(port_queue[p].pop_front());
      end
      if (traffic_on && port_queue[p].size() == 0 && packets_left > 0 && free_slots.size() > 0)
        make_packet(p);
      if (offer_rate > 0.0 && offer_credit[p] < 2.0) offer_credit[p] += offer_rate;
      if (!ing_valid[p] || ing_ready[p]) begin
        if (port_queue[p].size() > 0 && traffic_on &&
            (offer_rate > 0.0 ? offer_credit[p] >= 1.0 : $urandom_range(0, 99) < offer_percent)) begin
          ing_valid[p] <= 1'b1;
          ing[p]       <= port_queue[p][0];
          if (offer_rate > 0.0) offer_credit[p] -= 1.0;
        end else begin
          ing_valid[p] <= 1'b0;
        end
      end
    end
  end

  // commits, then reads of the slot at once
  always @(posedge clk_core) begin
    if (commit_valid && commit_ready) begin
      commit_t expected;
      int      slot;

      commits_seen++;
      if (commit_order.size() == 0) begin
        error("commit without a packet end");
      end else begin
        expected = commit_order.pop_front();
        if (commit !== expected)
          error($sformatf("commit %p, expected %p", commit, expected));
        slot = -1;
        foreach (packets[s]) if (slot_key(s) == {expected.ctx, expected.slot}) slot = s;
        if (slot < 0) begin
          error("commit of an unknown slot");
        end else if (expected.good) begin
          if ($urandom_range(0, 99) < plant_percent) plant(slot);
          queue_reads(slot);
        end else begin
          packets.delete(slot);
          free_slots.push_back(slot);
          packets_done++;
        end
      end
    end
    commit_ready <= $urandom_range(0, 99) < commit_percent;
  end

  // egress readers
  always @(posedge clk_core) begin
    for (int a = 0; a < 4; a++) begin
      if (flush) begin
        req_valid[a] <= 1'b0;
        continue;
      end
      if (req_valid[a] && req_ready[a]) begin
        burst_t burst;
        burst = reader_queue[a].pop_front();
        for (int r = 0; r < burst.rows; r++) begin
          expected_rows[a].push_back('{data: packets[burst.slot].data[burst.first + r],
              bad: packets[burst.slot].bad[burst.first + r], slot: burst.slot,
              last: burst.first + r == packets[burst.slot].rows - 1, first: r == 0,
              asked: core_cycle});
        end
      end
      if (!req_valid[a] || req_ready[a]) begin
        if (reader_queue[a].size() > 0 && $urandom_range(0, 99) < request_percent) begin
          req_valid[a]   <= 1'b1;
          req_address[a] <= reader_queue[a][0].address;
          req_rows[a]    <= 5'(reader_queue[a][0].rows);
        end else begin
          req_valid[a] <= 1'b0;
        end
      end
    end
  end

  // returned rows
  always @(posedge clk_core) begin
    if (row_valid) begin
      row_t expected;
      if (expected_rows[row_port].size() == 0) begin
        error($sformatf("row on port %0d with nothing requested", row_port));
      end else begin
        expected = expected_rows[row_port].pop_front();
        rows_checked++;
        if (row_data !== expected.data)
          error($sformatf("port %0d slot %0d: row %h, expected %h", row_port, expected.slot,
                          row_data, expected.data));
        if (row_parity_error !== expected.bad)
          error($sformatf("port %0d slot %0d: parity error flag %b, expected %b", row_port,
                          expected.slot, row_parity_error, expected.bad));
        if (row_parity_error) parity_rows++;
        if (expected.first && core_cycle - expected.asked > longest_wait)
          longest_wait = core_cycle - expected.asked;
        if (expected.last) begin
          packets.delete(expected.slot);
          free_slots.push_back(expected.slot);
          packets_done++;
        end
      end
    end
    for (int d = 0; d < 3; d++) parity_pulses += int'(parity_error_pulse[d]);
  end

  // the return queue must never refuse a word
  always @(posedge clk_sram) begin
    if (device[0].ctrl.return_write && !device[0].ctrl.return_fifo_ready_unused) error("return queue 0 full");
    if (device[1].ctrl.return_write && !device[1].ctrl.return_fifo_ready_unused) error("return queue 1 full");
    if (device[2].ctrl.return_write && !device[2].ctrl.return_fifo_ready_unused) error("return queue 2 full");
  end

  // nothing is accepted and no access is made in reset
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (ing_ready != '0 || req_ready != '0 || commit_valid || row_valid)
        error("handshake in core reset");
    end
  end

  // No command is made in reset. The data of a write command drives DQ two
  // cycles after the command, in reset or not, and at no other time, so a
  // reset between a write command and its data still drives the data.
  logic [2:0] write_command [2];
  logic [2:0] write_seen_in_reset = '0;
  always @(posedge clk_sram) begin
    if (!rst_sram_n && $realtime > 100.0) begin
      if (!device[0].ce_n || !device[1].ce_n || !device[2].ce_n)
        error("SRAM command in reset");
    end
    if ($realtime > 100.0) begin
      for (int d = 0; d < 3; d++) begin
        logic oe;
        case (d)
          0: oe = device[0].dq_oe;
          1: oe = device[1].dq_oe;
          default: oe = device[2].dq_oe;
        endcase
        if (oe !== write_command[1][d])
          error($sformatf("SRAM %0d drives DQ %0s two cycles after a write command", d,
                          oe ? "other than" : "not"));
        if (oe && !rst_sram_n) write_seen_in_reset[d] = 1'b1;
      end
    end
    write_command[1] <= write_command[0];
    write_command[0] <= {!device[2].ce_n && !device[2].we_n, !device[1].ce_n && !device[1].we_n,
                         !device[0].ce_n && !device[0].we_n};
  end

  function automatic int model_errors();
    return model_fault[0] + model_fault[1] + model_fault[2];
  endfunction

  function automatic void reset_scoreboard(int slots);
    for (int p = 0; p < 4; p++) begin
      port_queue[p].delete();
      reader_queue[p].delete();
      expected_rows[p].delete();
      offer_credit[p] = 0.0;
    end
    commit_order.delete();
    packets.delete();
    longest_wait = 0;
    free_slots.delete();
    for (int s = 0; s < slots; s++) free_slots.push_back(s);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // run traffic until every packet is read back or the time is out
  task automatic run_traffic(int count, int limit_cycles, output bit finished);
    int start_done, cycles;
    start_done   = packets_done;
    packets_left = count;
    traffic_on   = 1'b1;
    cycles       = 0;
    while (packets_done - start_done < count && cycles < limit_cycles) begin
      wait_core(1000);
      cycles += 1000;
      if (cycles % 20000 == 0)
        $display("tb:   %0d of %0d packets done, %0d rows checked", packets_done - start_done,
                 count, rows_checked);
    end
    traffic_on = 1'b0;
    finished = packets_done - start_done >= count;
  endtask

  task automatic report(string name, int errors_before, int model_before, bit finished);
    int found;
    found = errors - errors_before + model_errors() - model_before;
    if (!finished) $display("tb: %s did not finish", name);
    if (found == 0 && finished) begin
      passed++;
      $display("tb: PASS %s", name);
    end else begin
      failed++;
      $display("tb: FAIL %s, %0d errors", name, found);
    end
  endtask

  task automatic por(int cycles);
    rst_por_n = 1'b0;
    wait_core(cycles);
    rst_por_n = 1'b1;
  endtask

  // random traffic with checks of data, commits and parity
  task automatic test_random(int count);
    int e0, m0, p0, r0;
    bit finished;
    $display("tb: random traffic, %0d packets", count);
    e0 = errors; m0 = model_errors(); p0 = planted; r0 = parity_rows;
    reset_scoreboard(48);
    run_traffic(count, count * 400, finished);
    wait_core(200);
    $display("tb:   %0d parity errors planted, %0d rows flagged, %0d pulses", planted - p0,
             parity_rows - r0, parity_pulses);
    if (parity_rows - r0 != planted - p0) error("flagged rows differ from planted errors");
    if (parity_pulses != planted) error("parity pulses differ from planted errors");
    $display("tb:   longest wait from a burst request to its first row: %0d core cycles", longest_wait);
    longest_wait = 0;
    report("random", e0, m0, finished);
  endtask

  // reset of the core and SRAM group in mid-traffic, then an access at once
  task automatic test_reset();
    int e0, m0, first_cycle;
    bit finished;
    $display("tb: reset in mid-traffic");
    e0 = errors; m0 = model_errors();
    reset_scoreboard(48);
    packets_left = 1000;
    traffic_on = 1'b1;
    wait_core(3000);
    traffic_on = 1'b0;
    check_cycles = 1'b0;

    // Land the reset one cycle after a write command has left device 0's
    // controller, so that it meets the command's data in the pipeline.
    begin
      int waited = 0;
      while (!(device[0].ce_n === 1'b0 && device[0].we_n === 1'b0) && waited < 2000) begin
        @(posedge clk_sram);
        #(0.1);
        waited++;
      end
      if (waited >= 2000) $display("tb:   no write command found to reset against");
      @(posedge clk_sram);
      #(sram_period * 0.3);
    end
    rst_por_n = 1'b0;
    #(core_period * 0.37);
    flush = 1'b1;
    wait_core(20);
    reset_scoreboard(48);
    parity_pulses = 0;
    planted = 0;
    packets_done = 0;
    flush = 1'b0;

    // hold a packet on port 0 through the release of reset
    packets_left = 1;
    make_packet(0);
    traffic_on = 1'b1;
    wait_core(5);
    if (!ing_valid[0]) error("no row offered in reset");
    rst_por_n = 1'b1;
    first_cycle = 0;
    while (!ing_ready[0]) begin
      @(posedge clk_core);
      first_cycle++;
    end
    $display("tb:   first row taken %0d core cycles after reset release", first_cycle);
    $display("tb:   devices that drove write data in reset so far: %b", write_seen_in_reset);
    if (!rst_core_n) error("row taken in reset");
    wait_core(10);
    check_cycles = 1'b1;
    run_traffic(100, 100000, finished);
    report("reset", e0, m0, finished);
  endtask

  // hold the returns so that the controllers must stop taking reads
  task automatic test_stall();
    int e0, m0;
    bit finished;
    $display("tb: returns held while reads are requested");
    e0 = errors; m0 = model_errors();
    reset_scoreboard(200);
    max_rows = 40;
    fork
      run_traffic(400, 400000, finished);
      begin
        // change the force between edges to avoid racing the flops
        wait_core(2000);
        @(negedge clk_core);
        force ret_valid = 3'b000;
        wait_core(3000);
        $display("tb:   %0d, %0d and %0d words held in the return queues",
                 512 - int'(device[0].ctrl.return_free), 512 - int'(device[1].ctrl.return_free),
                 512 - int'(device[2].ctrl.return_free));
        // the controller stops within its 128-word margin of a full queue
        if (512 - int'(device[0].ctrl.return_free) < 380) error("return queue 0 not filled");
        @(negedge clk_core);
        release ret_valid;
      end
    join
    max_rows = 20;
    report("stall", e0, m0, finished);
  endtask

  // line-rate load, rows per core cycle as given, reads follow the commits
  task automatic test_load(string name, int rows_low, int rows_high, real rate);
    int e0, m0;
    real busy;
    bit finished, under_limit;
    $display("tb: load %s, %0d to %0d rows per packet, %0.2f entries per core cycle", name,
             rows_low, rows_high, rate);
    e0 = errors; m0 = model_errors();
    reset_scoreboard(256);
    min_rows = rows_low; max_rows = rows_high; good_percent = 100; plant_percent = 0;
    commit_percent = 100; request_percent = 100;
    offer_rate = rate / 4.0;
    fork
      run_traffic(80000 / (rows_low + rows_high) + 40, 4000000, finished);
      begin
        wait_core(4000);
        measure = 1'b1;
        wait_core(20000);
        measure = 1'b0;
      end
    join
    offer_rate = 0.0;
    under_limit = 1'b1;
    for (int d = 0; d < 3; d++) begin
      busy = 100.0 * (reads[d] + writes[d] + turnarounds[d]) / cycles[d];
      $display("tb:   device %0d: writes %5.1f%%, reads %5.1f%%, turnarounds %4.1f%%, busy %5.1f%%, efficiency %5.1f%%",
               d, 100.0 * writes[d] / cycles[d], 100.0 * reads[d] / cycles[d],
               100.0 * turnarounds[d] / cycles[d], busy,
               100.0 * (reads[d] + writes[d]) / (reads[d] + writes[d] + turnarounds[d]));
      if (busy >= 70.0) under_limit = 1'b0;
    end
    clear = 1'b1;
    repeat (2) @(posedge clk_sram);
    clear = 1'b0;
    $display("tb:   longest wait from a burst request to its first row: %0d core cycles", longest_wait);
    longest_wait = 0;
    if (!under_limit) error("bus busy at 70% or more");
    report({"load ", name}, e0, m0, finished);
  endtask

  // end a stuck run, 100,000 core cycles with no commit and no row
  int idle_cycles = 0;
  always @(posedge clk_core) begin
    idle_cycles <= (commit_valid && commit_ready) || row_valid ? 0 : idle_cycles + 1;
    if (idle_cycles == 100000) begin
      $display("tb: FAIL watchdog, no commit or row for 100000 core cycles");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb: seed %0d, core %0.3f ns, sram %0.3f ns", seed, core_period, sram_period);
    reset_scoreboard(48);
    por(10);
    wait_core(10);
    check_cycles = 1'b1;

    test_random(600);

    offer_percent = 95; request_percent = 95; commit_percent = 95; min_rows = 1; max_rows = 40;
    test_random(300);
    offer_percent = 60; request_percent = 70; commit_percent = 80; max_rows = 20;

    test_reset();

    test_stall();

    if (!$test$plusargs("no_load")) begin
      test_load("128-byte frames", 9, 9, 0.68);
      test_load("maximum frames", 125, 125, 0.82);
      test_load("mixed sizes", 2, 125, 0.82);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
