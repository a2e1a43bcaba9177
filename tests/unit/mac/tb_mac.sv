// MAC port testbench

`timescale 1ns/1fs

module tb_mac;

  parameter int RX_DEPTH_LOG2 = 10;

  class Frame;
    byte unsigned data[$];
    bit           error;
    bit           length_class;
    int           stall_word = -1;
    int           stall_cycles;
    bit           discarded;
  endclass

  class WireFrame;
    byte unsigned bytes[$];
    int           error_at = -1;
  endclass

  // clocks
  logic clk_core = 1'b0, clk_tx = 1'b0, clk_rx = 1'b0;
  real  rx_ppm = 0.0, drift_step = 5.0;
  bit   rx_stopped = 1'b0;

  always #(10.0 * (1.0 + 37.0e-6)) clk_core = ~clk_core;
  always #4.0 clk_tx = ~clk_tx;

  initial forever begin
    #(4.0 * (1.0 - rx_ppm * 1.0e-6));
    if (!rx_stopped) clk_rx = ~clk_rx;
  end

  // sweep the receive clock between -100 and +100 ppm
  initial forever begin
    #1000.0;
    rx_ppm = rx_ppm + drift_step;
    if (rx_ppm >= 100.0 || rx_ppm <= -100.0) drift_step = -drift_step;
  end

  // reference CRC, bit serial and independent of the design's
  function automatic logic [31:0] reference_fcs(byte unsigned data[$]);
    logic [31:0] value;
    logic        feedback;
    value = 32'hFFFFFFFF;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        feedback = value[31] ^ data[i][b];
        value = {value[30:0], 1'b0};
        if (feedback) value = value ^ 32'h04C11DB7;
      end
    end
    value = {<<{value}};
    return ~value;
  endfunction

  // errors and phases
  int errors = 0, passed = 0, failed = 0, phase_errors;
  string phase_name;

  function automatic void fail(string text);
    errors++;
    if (errors < 40) $display("[%t] ERROR %s: %s", $time, phase_name, text);
  endfunction

  task automatic begin_phase(string name);
    phase_name   = name;
    phase_errors = errors;
    $display("[%t] phase %s", $time, name);
  endtask

  task automatic end_phase();
    if (errors == phase_errors) begin
      passed++;
      $display("[%t] phase %s passed", $time, phase_name);
    end else begin
      failed++;
      $display("[%t] phase %s FAILED", $time, phase_name);
    end
  endtask

  // design
  logic        rst_core_n = 1'b0;
  logic        rx_reset_request = 1'b0, tx_reset_request = 1'b0, pause = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_dv = 1'b0, rx_er = 1'b0;
  logic        rxw_valid, rxw_ready = 1'b0, rxw_last, rxw_error;
  logic [31:0] rxw_data;
  logic [1:0]  rxw_bytes;
  logic        clock_present, port_in_reset, clock_lost;
  logic [31:0] rx_counters [8];
  logic        txw_valid = 1'b0, txw_ready, txw_last = 1'b0, txw_error = 1'b0;
  logic [31:0] txw_data = '0;
  logic [1:0]  txw_bytes = '0;
  logic        tx_port_reset, frame_sent;
  logic [7:0]  tx_data;
  logic        tx_en, tx_er;
  logic [31:0] tx_counters [3];

  pwe_rx_port #(.FIFO_DEPTH_LOG2(RX_DEPTH_LOG2)) rx_port (
    .clk_rx, .clk_core, .rst_core_n, .port_reset_request(rx_reset_request),
    .rx_data, .rx_dv, .rx_er,
    .rxw_valid, .rxw_ready, .rxw_data, .rxw_last, .rxw_bytes, .rxw_error,
    .clock_present, .port_in_reset, .clock_lost, .counters(rx_counters)
  );

  pwe_tx_port #(.FIFO_DEPTH_LOG2(10)) tx_port (
    .clk_tx, .clk_core, .rst_core_n, .port_reset_request(tx_reset_request), .pause,
    .txw_valid, .txw_ready, .txw_data, .txw_last, .txw_bytes, .txw_error,
    .tx_port_reset, .frame_sent, .tx_data, .tx_en, .tx_er, .counters(tx_counters)
  );

  // expected totals
  longint good_frames, good_bytes, fcs_errors, length_errors, drops, aborts;
  longint reset_discards, preamble_faults;
  longint sent_frames, sent_bytes, sent_inverted, cut_frames, lost_pulses, sent_reports;
  realtime last_activity;

  task automatic clear_totals();
    good_frames = 0; good_bytes = 0; fcs_errors = 0; length_errors = 0;
    drops = 0; aborts = 0; sent_frames = 0; sent_bytes = 0; sent_inverted = 0;
    reset_discards = 0; preamble_faults = 0;
    sent_reports = 0;
  endtask

  // count the reports of frames sent, which the egress reader sees
  always @(posedge clk_core) if (frame_sent) sent_reports++;

  // transmit writer, the egress reader's part
  Frame tx_to_send[$], tx_expected[$];
  Frame write_frame;
  int   write_word, write_stall, writer_percent = 95, tx_discarded = 0;
  bit   txw_ready_seen, tx_reset_seen;

  always @(negedge clk_core) begin
    txw_ready_seen = txw_ready;
    tx_reset_seen  = tx_port_reset;
    if (txw_ready && tx_port_reset) fail("txw_ready high while the transmit port is in reset");
    if (!tx_port_reset && !tx_port.rst_tx_n) fail("tx_port_reset low while the transmit side is in reset");
    if (!port_in_reset && !rx_port.rst_rx_n) fail("port_in_reset low while the receive side is in reset");
  end

  task automatic drive_word(Frame frame, int index);
    int size, base;
    logic [31:0] word;
    size = frame.data.size();
    base = 4 * index;
    word = '0;
    for (int i = 0; i < 4; i++) if (base + i < size) word[31 - 8 * i -: 8] = frame.data[base + i];
    txw_data  <= word;
    txw_last  <= base + 4 >= size;
    txw_bytes <= base + 4 >= size ? 2'(size - base - 1) : 2'd3;
    txw_error <= base + 4 >= size && frame.error;
  endtask

  always @(posedge clk_core) begin
    bit transfer, holding;
    transfer = txw_valid && txw_ready_seen;
    holding  = txw_valid && !transfer;
    if (transfer) last_activity = $realtime;
    if (!rst_core_n) begin
      txw_valid   <= 1'b0;
      write_frame = null;
    end else begin
      if (transfer) begin
        if (write_word == 0) tx_expected.push_back(write_frame);
        if (txw_last) begin
          write_frame = null;
        end else begin
          write_word++;
        end
      end

      // drop the rest of a frame cut by a transmit reset
      if (tx_reset_seen && write_frame != null && write_word > 0) begin
        tx_discarded++;
        write_frame.discarded = 1'b1;
        write_frame = null;
        holding = 1'b0;
      end

      if (write_frame == null && tx_to_send.size() > 0) begin
        write_frame = tx_to_send.pop_front();
        write_word  = 0;
        write_stall = 0;
      end

      if (holding && write_frame != null) begin
        // hold the word until it is taken
      end else if (write_frame == null) begin
        txw_valid <= 1'b0;
      end else if (write_word == write_frame.stall_word && write_stall < write_frame.stall_cycles) begin
        write_stall++;
        txw_valid <= 1'b0;
      end else if ($urandom_range(99) < writer_percent) begin
        txw_valid <= 1'b1;
        drive_word(write_frame, write_word);
      end else begin
        txw_valid <= 1'b0;
      end
    end
  end

  // transmit monitor, also the loop into the receive port
  WireFrame rx_wire[$];
  Frame     rx_expected[$];
  byte unsigned line_bytes[$];
  bit       line_active = 1'b0, line_cut, gap_unchecked = 1'b1, tx_loose = 1'b0, loop_on = 1'b1;
  int       idle_cycles = 0;
  realtime  pause_since;

  function automatic bit same_bytes(byte unsigned a[$], byte unsigned b[$], int count);
    if (a.size() < count || b.size() < count) return 1'b0;
    for (int i = 0; i < count; i++) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_line_frame(byte unsigned bytes[$]);
    byte unsigned data[$], padded[$];
    logic [31:0] fcs, expected_fcs;
    bit inverted, matched, prefix;
    int size;
    Frame expect_frame, loop_frame;
    WireFrame line_frame;

    size = bytes.size();
    if (size < 8 + 64) begin
      fail($sformatf("line frame of %0d bytes", size));
      return;
    end
    for (int i = 0; i < 7; i++) if (bytes[i] != 8'h55) fail("preamble byte not 0x55");
    if (bytes[7] != 8'hD5) fail("SFD not 0xD5");
    for (int i = 8; i < size - 4; i++) data.push_back(bytes[i]);
    fcs = {bytes[size-1], bytes[size-2], bytes[size-3], bytes[size-4]};
    expected_fcs = reference_fcs(data);
    if (fcs == expected_fcs) inverted = 1'b0;
    else if (fcs == ~expected_fcs) inverted = 1'b1;
    else begin
      fail("FCS neither good nor inverted");
      inverted = 1'b1;
    end

    // match against the frames the writer completed
    matched = 1'b0;
    while (tx_expected.size() > 0 && !matched) begin
      expect_frame = tx_expected.pop_front();
      if (expect_frame.discarded) continue;
      padded = expect_frame.data;
      while (padded.size() < 60) padded.push_back(8'h00);
      if (expect_frame.stall_word >= 0 && data.size() < padded.size()) begin
        prefix  = same_bytes(data, padded, data.size());
        matched = prefix && inverted;
      end else begin
        matched = data.size() == padded.size() && same_bytes(data, padded, data.size()) &&
                  inverted == expect_frame.error;
      end
      if (!matched && !tx_loose) begin
        fail($sformatf("line frame of %0d bytes does not match the next written frame of %0d",
                       data.size(), padded.size()));
        break;
      end
    end
    if (!matched) fail($sformatf("line frame of %0d bytes matches no written frame", data.size()));

    sent_frames++;
    sent_bytes += data.size() + 4;
    if (inverted) sent_inverted++;

    // loop the frame into the receive port
    if (loop_on) begin
      line_frame = new();
      line_frame.bytes = bytes;
      rx_wire.push_back(line_frame);
      loop_frame = new();
      for (int i = 0; i < data.size() && i < 1600; i++) loop_frame.data.push_back(data[i]);
      loop_frame.length_class = data.size() + 4 > 1600;
      loop_frame.error = inverted || loop_frame.length_class;
      rx_expected.push_back(loop_frame);
    end
  endfunction

  // mark a frame cut when a reset, not the sequencer, ends it
  always @(negedge tx_en) if (!tx_port.rst_tx_n) line_cut = 1'b1;

  always @(negedge clk_tx) begin
    if (tx_port_reset || !rst_core_n) gap_unchecked = 1'b1;
    if (tx_en) begin
      last_activity = $realtime;
      if (!line_active) begin
        line_active = 1'b1;
        line_cut    = 1'b0;
        line_bytes  = {};
        if (!gap_unchecked && idle_cycles < 12) fail($sformatf("gap of %0d cycles", idle_cycles));
        if (pause && $realtime - pause_since > 100.0) fail("frame started while paused");
        gap_unchecked = 1'b0;
      end
      line_bytes.push_back(tx_data);
      if (tx_er) fail("tx_er asserted");
    end else begin
      if (line_active) begin
        line_active = 1'b0;
        if (line_cut) cut_frames++;
        else check_line_frame(line_bytes);
        idle_cycles = 0;
      end
      idle_cycles++;
    end
  end

  // receive line driver
  WireFrame drive_frame;
  int       drive_index, drive_gap = 0;
  bit       drive_abandon = 1'b0;

  always @(posedge clk_rx) begin
    if (drive_abandon) begin
      drive_frame = null;
      drive_abandon = 1'b0;
      drive_gap = 0;
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else if (drive_frame != null) begin
      last_activity = $realtime;
      rx_dv   <= 1'b1;
      rx_data <= drive_frame.bytes[drive_index];
      rx_er   <= drive_index == drive_frame.error_at;
      drive_index++;
      if (drive_index == drive_frame.bytes.size()) begin
        drive_frame = null;
        drive_gap = 0;
      end
    end else begin
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
      rx_data <= 8'h00;
      if (drive_gap < 11) drive_gap++;
      else if (rx_wire.size() > 0) begin
        drive_frame = rx_wire.pop_front();
        drive_index = 0;
      end
    end
  end

  // receive word consumer
  int           reader_percent = 100;
  bit           rx_loose = 1'b0, allow_drops = 1'b0, abort_due = 1'b0, reading = 1'b0;
  bit           valid_seen, last_seen, error_seen, in_reset_seen;
  logic [31:0]  data_seen;
  logic [1:0]   bytes_seen;
  byte unsigned read_bytes[$];
  int           lost_clock_pulses = 0;

  always @(negedge clk_core) begin
    valid_seen    = rxw_valid;
    last_seen     = rxw_last;
    error_seen    = rxw_error;
    data_seen     = rxw_data;
    bytes_seen    = rxw_bytes;
    in_reset_seen = port_in_reset;
    if (rxw_valid) last_activity = $realtime;
    if (clock_lost) lost_clock_pulses++;
    if (port_in_reset && reading) abort_due = 1'b1;
    if (rxw_valid && port_in_reset && !(abort_due && rxw_last && rxw_error && rxw_data == '0))
      fail("rxw_valid while the receive port is in reset");
  end

  function automatic bit frame_matches(Frame expect_frame, byte unsigned bytes[$], bit error,
                                       bit length_class);
    int size, compare;
    size = bytes.size();
    if (error != expect_frame.error) return 1'b0;
    if (error && length_class != expect_frame.length_class) return 1'b0;
    if (size != (expect_frame.data.size() > 0 ? expect_frame.data.size() : 1)) return 1'b0;
    compare = error ? ((size - 1) / 4) * 4 : size;
    return same_bytes(bytes, expect_frame.data, compare);
  endfunction

  function automatic void check_read_frame(byte unsigned bytes[$], bit error, bit length_class);
    Frame expect_frame;
    bit   matched;
    int   skipped;

    if (error && length_class) length_errors++;
    else if (error)            fcs_errors++;
    else begin
      good_frames++;
      good_bytes += bytes.size() + 4;
    end

    matched = 1'b0;
    skipped = 0;
    while (rx_expected.size() > 0 && !matched) begin
      expect_frame = rx_expected.pop_front();
      matched = frame_matches(expect_frame, bytes, error, length_class);
      if (!matched) skipped++;
      if (!matched && !rx_loose && !allow_drops) begin
        fail($sformatf("read frame of %0d bytes, error %0d class %0d, expected %0d bytes, error %0d class %0d",
                       bytes.size(), error, length_class, expect_frame.data.size(),
                       expect_frame.error, expect_frame.length_class));
        return;
      end
    end
    if (allow_drops) drops += skipped;
    if (!matched && !(rx_loose && error)) fail($sformatf("read frame of %0d bytes matches nothing", bytes.size()));
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rxw_ready  <= 1'b0;
      reading    = 1'b0;
      abort_due  = 1'b0;
      read_bytes = {};
    end else begin
      if (valid_seen && rxw_ready) begin
        if (abort_due) begin
          if (!(last_seen && error_seen && data_seen == '0)) fail("expected the abort word");
          aborts++;
          abort_due  = 1'b0;
          reading    = 1'b0;
          read_bytes = {};
        end else begin
          if (in_reset_seen) fail("word taken while the receive port is in reset");
          for (int i = 0; i < (last_seen ? int'(bytes_seen) + 1 : 4); i++)
            read_bytes.push_back(data_seen[31 - 8 * i -: 8]);
          if (last_seen) begin
            check_read_frame(read_bytes, error_seen, data_seen[0]);
            read_bytes = {};
            reading = 1'b0;
          end else begin
            reading = 1'b1;
          end
        end
      end
      rxw_ready <= $urandom_range(99) < reader_percent;
    end
  end

  // frame makers
  function automatic Frame random_frame(int size);
    Frame frame = new();
    for (int i = 0; i < size; i++) frame.data.push_back(8'($urandom));
    return frame;
  endfunction

  // line_frame bytes of a frame, with its expected result
  function automatic WireFrame wire_of(byte unsigned data[$], bit bad_fcs, int preamble = 7);
    WireFrame line_frame = new();
    logic [31:0] fcs;
    fcs = reference_fcs(data);
    if (bad_fcs) fcs = fcs ^ 32'h00010000;
    for (int i = 0; i < preamble; i++) line_frame.bytes.push_back(8'h55);
    line_frame.bytes.push_back(8'hD5);
    foreach (data[i]) line_frame.bytes.push_back(data[i]);
    for (int i = 0; i < 4; i++) line_frame.bytes.push_back(fcs[8 * i +: 8]);
    return line_frame;
  endfunction

  // a burst with the given bytes ahead of the frame in place of the preamble and SFD
  function automatic WireFrame wire_with_head(byte unsigned head[$], byte unsigned data[$]);
    WireFrame line_frame = wire_of(data, 1'b0, 0);
    void'(line_frame.bytes.pop_front());
    for (int i = head.size() - 1; i >= 0; i--) line_frame.bytes.push_front(head[i]);
    return line_frame;
  endfunction

  task automatic inject(byte unsigned data[$], bit bad_fcs, int error_at = -1,
                        int preamble = 7, bit expected = 1'b1);
    WireFrame line_frame;
    Frame expect_frame = new();
    int total;
    line_frame = wire_of(data, bad_fcs, preamble);
    if (error_at >= 0) line_frame.error_at = 8 + error_at;
    rx_wire.push_back(line_frame);
    total = data.size() + 4;
    for (int i = 0; i < data.size() && i < 1600; i++) expect_frame.data.push_back(data[i]);
    expect_frame.length_class = total < 64 || total > 1600 || error_at >= 0;
    expect_frame.error = bad_fcs || expect_frame.length_class;
    if (expected) rx_expected.push_back(expect_frame);
  endtask

  // wait until nothing has moved for a while
  task automatic wait_quiet(realtime quiet = 3000.0);
    realtime start = $realtime;
    forever begin
      #500.0;
      if (tx_to_send.size() == 0 && write_frame == null && rx_wire.size() == 0 &&
          drive_frame == null && $realtime - last_activity > quiet) break;
      if ($realtime - start > 5.0e6) begin
        fail("traffic never settled");
        break;
      end
    end
  endtask

  task automatic wait_port_up();
    realtime start = $realtime;
    while (port_in_reset || tx_port_reset) begin
      @(posedge clk_core);
      if ($realtime - start > 1.0e6) begin
        fail("port not out of reset within 1 ms");
        break;
      end
    end
  endtask

  task automatic check_counters();
    longint expected [8];
    if (allow_drops) begin
      drops += rx_expected.size();
      rx_expected = {};
    end
    if (rx_expected.size() != 0) fail($sformatf("%0d expected frames never read", rx_expected.size()));
    if (tx_expected.size() != 0 && !tx_loose) fail($sformatf("%0d written frames never sent", tx_expected.size()));
    rx_expected = {};
    tx_expected = {};
    expected = '{good_frames, good_bytes, fcs_errors, length_errors, drops, aborts,
                 reset_discards, preamble_faults};
    for (int i = 0; i < 8; i++)
      if (rx_counters[i] != 32'(expected[i]))
        fail($sformatf("receive counter %0d is %0d, expected %0d", i, rx_counters[i], expected[i]));
    if (tx_counters[0] != 32'(sent_frames)) fail($sformatf("frames sent %0d, expected %0d", tx_counters[0], sent_frames));
    if (tx_counters[1] != 32'(sent_bytes)) fail($sformatf("bytes sent %0d, expected %0d", tx_counters[1], sent_bytes));
    if (tx_counters[2] != 32'(sent_inverted)) fail($sformatf("inverted %0d, expected %0d", tx_counters[2], sent_inverted));
    if (sent_reports != sent_frames) fail($sformatf("%0d frames reported sent, expected %0d", sent_reports, sent_frames));
    $display("[%t] counters rx %0d %0d %0d %0d %0d %0d %0d %0d, tx %0d %0d %0d", $time,
             rx_counters[0], rx_counters[1], rx_counters[2], rx_counters[3], rx_counters[4],
             rx_counters[5], rx_counters[6], rx_counters[7],
             tx_counters[0], tx_counters[1], tx_counters[2]);
  endtask

  task automatic send_random(int count, int shortest, int longest, int error_percent = 0);
    Frame frame;
    for (int i = 0; i < count; i++) begin
      frame = random_frame($urandom_range(longest, shortest));
      frame.error = $urandom_range(99) < error_percent;
      tx_to_send.push_back(frame);
    end
  endtask

  // main sequence
  initial begin
    realtime stop_time, restart_time;
    byte unsigned data[$];
    Frame frame;
    WireFrame line_frame;
    int lost_before, count, cut_before;

    $timeformat(-9, 0, " ns", 12);
    clear_totals();
    cut_frames = 0;
    phase_name = "setup";

    // check the reference CRC on the usual check string
    data = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (reference_fcs(data) != 32'hCBF43926) fail("reference CRC wrong");

    begin_phase("power-up");
    #200.0;
    @(posedge clk_core) rst_core_n <= 1'b1;
    wait_port_up();
    if (!clock_present) fail("clock not present after start");
    $display("[%t] ports out of reset", $time);
    end_phase();

    begin_phase("loop random lengths");
    reader_percent = 80;
    send_random(10, 1, 59);
    send_random(120, 60, 1600, 5);
    send_random(10, 1590, 1600);
    wait_quiet();
    check_counters();
    end_phase();

    begin_phase("receive errors");
    loop_on = 1'b0;
    for (int i = 0; i < 60; i++) begin
      data = random_frame($urandom_range(1500, 60)).data;
      case (i % 6)
        0: inject(data, 1'b1);
        1: inject(data, 1'b0, $urandom_range(data.size() - 1));
        2: inject(random_frame($urandom_range(59, 0)).data, 1'b0);
        3: inject(random_frame($urandom_range(2000, 1597)).data, 1'b0);
        4: inject(data, 1'b0, -1, $urandom_range(7, 1));
        default: inject(data, 1'b0);
      endcase
    end
    // drop and count bursts with a bad preamble or none
    data = random_frame(100).data;
    rx_wire.push_back(wire_of(data, 1'b0, 0));
    rx_wire.push_back(wire_with_head('{8'h55, 8'h55, 8'h55, 8'h5D, 8'h55, 8'h55, 8'h55, 8'hD5}, data));
    rx_wire.push_back(wire_with_head('{8'hAA, 8'hAA, 8'hAA, 8'hAA, 8'hAA, 8'hAA, 8'hAA, 8'hD5}, data));
    line_frame = new();
    repeat (8) line_frame.bytes.push_back(8'h55);
    rx_wire.push_back(line_frame);
    preamble_faults += 4;
    inject(random_frame(64).data, 1'b0);
    wait_quiet();
    check_counters();
    end_phase();

    begin_phase("admission drops");
    reader_percent = 8;
    allow_drops = 1'b1;
    for (int i = 0; i < 300; i++) begin
      data = random_frame(60).data;
      data[0] = 8'(i);
      data[1] = 8'(i >> 8);
      inject(data, 1'b0);
    end
    wait (rx_wire.size() == 0);
    reader_percent = 100;
    wait_quiet();
    count = int'(drops) + rx_expected.size();
    check_counters();
    if (count == 0) fail("no frame was dropped at admission");
    $display("[%t] %0d frames dropped at admission", $time, count);
    allow_drops = 1'b0;
    end_phase();

    begin_phase("receive reset while the core reads");
    rx_loose = 1'b1;
    reader_percent = 30;
    for (int i = 0; i < 3; i++) begin
      inject(random_frame(1500).data, 1'b0);
      wait (reading);
      #($urandom_range(2000, 200) * 1.0);
      @(posedge clk_core) rx_reset_request <= 1'b1;
      repeat (i == 0 ? 1 : 20) @(posedge clk_core);
      rx_reset_request <= 1'b0;
      wait (port_in_reset);
      wait (!port_in_reset);
      rx_expected = {};
      // start a frame as soon as the reset has ended
      inject(random_frame(200).data, 1'b0);
      wait_quiet();
    end
    if (aborts != 3) fail($sformatf("%0d aborts, expected 3", aborts));
    reader_percent = 100;
    rx_loose = 1'b0;
    inject(random_frame(300).data, 1'b0);
    inject(random_frame(64).data, 1'b0);
    wait_quiet();
    check_counters();
    end_phase();

    begin_phase("receive reset while the line is mid-frame");
    rx_loose = 1'b1;
    inject(random_frame(1500).data, 1'b0);
    wait (drive_frame != null && drive_index > 600);
    @(posedge clk_core) rx_reset_request <= 1'b1;
    @(posedge clk_core) rx_reset_request <= 1'b0;
    wait_quiet();
    rx_loose = 1'b0;
    rx_expected = {};
    inject(random_frame(64).data, 1'b0);
    wait_quiet();
    check_counters();
    end_phase();

    // Stall the reader, fill the FIFO until frames are refused, and reset
    // the port at the last refusal. Every frame flushed, on the line during
    // the reset or across its end must be counted once.
    begin_phase("receive reset with frames waiting and on the line");
    reader_percent = 0;
    count = (2 ** RX_DEPTH_LOG2 - 399) / 15 + 1;
    for (int i = 0; i < count + 3; i++) rx_wire.push_back(wire_of(random_frame(60).data, 1'b0));
    for (int i = 0; i < 3; i++) @(posedge clk_rx iff rx_port.refuse);
    @(posedge clk_core) rx_reset_request <= 1'b1;
    @(negedge rx_port.rst_rx_n);
    if (rx_port.event_taken[0] == rx_port.event_count[0])
      fail("the last refusal had reached the core before the reset, so it was not in flight");
    drops += 3;
    reset_discards += count;
    wait (rx_wire.size() == 0 && drive_frame == null);
    for (int i = 0; i < 5; i++) rx_wire.push_back(wire_of(random_frame(200).data, 1'b0));
    reset_discards += 5;
    wait (rx_wire.size() == 0 && drive_frame == null);
    rx_wire.push_back(wire_of(random_frame(1500).data, 1'b0));
    wait (drive_frame != null && drive_index > 100);
    @(posedge clk_core) rx_reset_request <= 1'b0;
    reset_discards += 1;
    wait_quiet();
    // cut a long preamble with a short reset, which the port leaves in the same burst
    rx_wire.push_back(wire_of(random_frame(300).data, 1'b0, 60));
    wait (drive_frame != null && drive_index == 12);
    @(posedge clk_core) rx_reset_request <= 1'b1;
    @(posedge clk_core) rx_reset_request <= 1'b0;
    wait (port_in_reset);
    wait (!port_in_reset);
    if (!(drive_frame != null && drive_index < 60)) fail("the reset did not end inside the preamble");
    reset_discards += 1;
    wait_quiet();
    reader_percent = 100;
    for (int i = 0; i < 3; i++) inject(random_frame($urandom_range(600, 60)).data, 1'b0);
    wait_quiet();
    check_counters();
    end_phase();

    begin_phase("transmit reset mid-frame");
    loop_on = 1'b1;
    tx_loose = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send_random(4, 1000, 1500);
      wait (tx_en);
      #(600.0 + 500.0 * i);
      @(posedge clk_core) tx_reset_request <= 1'b1;
      repeat (i == 0 ? 1 : 10) @(posedge clk_core);
      tx_reset_request <= 1'b0;
      wait_quiet();
      tx_expected = {};
    end
    if (cut_frames == 0) fail("no frame was cut on the line");
    tx_loose = 1'b0;
    // hold a word on the stream through the reset, to be taken in its first cycle
    tx_reset_request <= 1'b1;
    writer_percent = 100;
    send_random(3, 60, 400);
    repeat (20) @(posedge clk_core);
    tx_reset_request <= 1'b0;
    @(negedge tx_port_reset);
    @(negedge clk_core);
    if (!(txw_valid && txw_ready)) fail("first word not taken in the first cycle after the reset");
    writer_percent = 95;
    wait_quiet();
    check_counters();
    end_phase();

    begin_phase("transmit reset with whole frames waiting");
    loop_on = 1'b0;
    @(posedge clk_core) pause <= 1'b1;
    pause_since = $realtime;
    count = int'(sent_frames);
    cut_before = int'(cut_frames);
    send_random(3, 60, 300);
    wait (tx_to_send.size() == 0 && write_frame == null);
    #2000.0;
    if (sent_reports != count) fail("a frame was reported while paused");
    @(posedge clk_core) tx_reset_request <= 1'b1;
    @(posedge clk_core) tx_reset_request <= 1'b0;
    @(negedge tx_port_reset);
    pause <= 1'b0;
    wait_quiet();
    if (sent_frames != count || sent_reports != count || cut_frames != cut_before)
      fail("a frame flushed by the reset reached the line or was reported");
    tx_expected = {};
    send_random(3, 60, 300);
    wait_quiet();
    check_counters();
    end_phase();

    // Move the reset across the end of a frame. A frame whose last byte
    // left is reported, and one cut is not.
    begin_phase("transmit reset at a frame end");
    tx_loose = 1'b1;
    count = int'(cut_frames);
    for (int i = 0; i < 48; i++) begin
      frame = random_frame(100);
      tx_to_send.push_back(frame);
      @(posedge tx_en);
      #(8.0 * (8 + 100 + 4) - 60.0 + 2.5 * i);
      @(posedge clk_core) tx_reset_request <= 1'b1;
      @(posedge clk_core) tx_reset_request <= 1'b0;
      wait_quiet();
      tx_expected = {};
      check_counters();
    end
    if (cut_frames == count || cut_frames - count == 48) fail("the resets did not straddle the frame end");
    $display("[%t] %0d of 48 frames cut at their end", $time, cut_frames - count);
    tx_loose = 1'b0;
    end_phase();

    begin_phase("receive clock stop");
    loop_on = 1'b0;
    rx_loose = 1'b1;
    lost_before = lost_clock_pulses;
    inject(random_frame(1500).data, 1'b0);
    wait (reading && drive_frame != null && drive_index > 400);
    rx_stopped = 1'b1;
    drive_abandon = 1'b1;
    stop_time = $realtime;
    #5000.0;
    if (clock_present) fail("clock still present 5 us after it stopped");
    if (!port_in_reset) fail("port not in reset with its clock stopped");
    if (lost_clock_pulses != lost_before + 1) fail("clock_lost did not pulse once");
    if (aborts == 0) fail("no abort");
    rx_stopped = 1'b0;
    restart_time = $realtime;
    wait_port_up();
    $display("[%t] port back %0.1f us after its clock restarted", $time,
             ($realtime - restart_time) / 1000.0);
    if ($realtime - restart_time < 100000.0) fail("port came back before 100 us of clock");
    rx_expected = {};
    rx_loose = 1'b0;
    for (int i = 0; i < 5; i++) inject(random_frame($urandom_range(600, 60)).data, 1'b0);
    wait_quiet();
    check_counters();
    end_phase();

    // Stop the clock inside a preamble, with the reader stalled behind a
    // waiting frame, and send frames while the port is held after the
    // clock is back.
    begin_phase("receive clock stop in a preamble and while held");
    reader_percent = 0;
    rx_wire.push_back(wire_of(random_frame(400).data, 1'b0));
    rx_wire.push_back(wire_of(random_frame(300).data, 1'b0, 40));
    wait (drive_frame != null && rx_wire.size() == 0 && drive_index == 20);
    rx_stopped = 1'b1;
    drive_abandon = 1'b1;
    reset_discards += 2;
    #5000.0;
    if (!port_in_reset) fail("port not in reset with its clock stopped");
    if (rx_counters[6] != 32'(reset_discards - 1))
      fail($sformatf("flushed frame not counted while the clock is stopped, counter %0d", rx_counters[6]));
    rx_stopped = 1'b0;
    #2000.0;
    for (int i = 0; i < 3; i++) rx_wire.push_back(wire_of(random_frame(500).data, 1'b0));
    reset_discards += 3;
    wait (rx_wire.size() == 0 && drive_frame == null);
    #2000.0;
    if (!port_in_reset) fail("port left reset before its clock was steady");
    if (rx_counters[6] != 32'(reset_discards))
      fail($sformatf("frames on the line in reset not counted, counter %0d", rx_counters[6]));
    wait_port_up();
    reader_percent = 100;
    for (int i = 0; i < 3; i++) inject(random_frame($urandom_range(600, 60)).data, 1'b0);
    wait_quiet();
    check_counters();
    end_phase();

    begin_phase("pause");
    loop_on = 1'b1;
    send_random(8, 1000, 1500);
    wait (tx_en);
    wait (!tx_en);
    wait (tx_en);
    count = int'(sent_frames);
    @(posedge clk_core) pause <= 1'b1;
    pause_since = $realtime;
    #30000.0;
    if (sent_frames != count + 1) fail($sformatf("%0d frames finished while paused, expected 1",
                                                   sent_frames - count));
    @(posedge clk_core) pause <= 1'b0;
    wait_quiet();
    check_counters();
    end_phase();

    begin_phase("underrun and error frames");
    frame = random_frame(1200);
    frame.stall_word = 200;
    frame.stall_cycles = 400;
    tx_to_send.push_back(frame);
    send_random(3, 60, 300);
    frame = random_frame(500);
    frame.error = 1'b1;
    tx_to_send.push_back(frame);
    send_random(2, 60, 300);
    wait_quiet();
    if (sent_inverted < 2) fail("underrun or error frame not sent with an inverted FCS");
    check_counters();
    end_phase();

    begin_phase("core reset mid-traffic");
    send_random(20, 60, 1600);
    #20000.0;
    @(posedge clk_core) rst_core_n <= 1'b0;
    tx_to_send = {};
    rx_wire = {};
    drive_abandon = 1'b1;
    repeat (5) @(posedge clk_core);
    clear_totals();
    tx_expected = {};
    rx_expected = {};
    rst_core_n <= 1'b1;
    wait_port_up();
    send_random(20, 60, 1600);
    wait_quiet();
    check_counters();
    end_phase();

    // Bursts of one to three bytes, each followed by the minimum gap. A burst
    // comes every 13 to 15 receive cycles, and each must be counted.
    begin_phase("short bursts at the minimum gap");
    loop_on = 1'b0;
    for (int size = 1; size <= 3; size++) begin
      count = size == 1 ? 30 : 100;
      for (int i = 0; i < count; i++) begin
        line_frame = new();
        case (size)
          1: line_frame.bytes = '{8'h12};
          2: line_frame.bytes = '{8'h55, 8'h12};
          default: line_frame.bytes = '{8'h55, 8'h55, 8'h55};
        endcase
        rx_wire.push_back(line_frame);
      end
      preamble_faults += count;
      wait_quiet();
      check_counters();
    end

    // refuse bursts of a preamble byte and the SFD alone at a full FIFO
    reader_percent = 0;
    count = (2 ** RX_DEPTH_LOG2 - 399) / 15 + 1;
    for (int i = 0; i < count; i++) inject(random_frame(60).data, 1'b0);
    for (int i = 0; i < 100; i++) begin
      line_frame = new();
      line_frame.bytes = '{8'h55, 8'hD5};
      rx_wire.push_back(line_frame);
    end
    drops += 100;
    wait (rx_wire.size() == 0 && drive_frame == null);
    #2000.0;
    reader_percent = 100;
    wait_quiet();
    check_counters();

    // send one-byte bursts to a port held in reset
    @(posedge clk_core) rx_reset_request <= 1'b1;
    wait (port_in_reset);
    #1000.0;
    for (int i = 0; i < 100; i++) begin
      line_frame = new();
      line_frame.bytes = '{8'h12};
      rx_wire.push_back(line_frame);
    end
    reset_discards += 100;
    wait (rx_wire.size() == 0 && drive_frame == null);
    #1000.0;
    @(posedge clk_core) rx_reset_request <= 1'b0;
    wait_port_up();
    wait_quiet();
    check_counters();
    end_phase();

    // Take exactly one lap of the admitted-frame count, all read, then reset
    // the port. The reset meets no frame, and again after ten more frames.
    begin_phase("receive reset at the wrap of the admitted count");
    @(posedge clk_core) rst_core_n <= 1'b0;
    repeat (5) @(posedge clk_core);
    clear_totals();
    rst_core_n <= 1'b1;
    wait_port_up();
    count = 2 ** (RX_DEPTH_LOG2 + 1);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < (round == 0 ? count : 10); i++) inject(random_frame(60).data, 1'b0);
      wait_quiet();
      check_counters();
      $display("[%t] %0d frames read, resetting the port", $time, rx_counters[0]);
      @(posedge clk_core) rx_reset_request <= 1'b1;
      #2000.0;
      @(posedge clk_core) rx_reset_request <= 1'b0;
      wait_port_up();
      #1000.0;
      check_counters();
    end
    end_phase();

    $display("tb_mac: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #30.0e6;
    $display("tb_mac: timeout");
    $display("tb_mac: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
