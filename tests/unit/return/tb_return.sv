// Return direction unit testbench

`timescale 1ns / 1ps

module tb_return;

  localparam int PORTS          = 4;
  localparam int CONTEXTS       = 512;
  localparam int MAP_ENTRIES    = 4096;
  localparam int COUNTERS       = 7;
  localparam int RX_FIFO_WORDS  = 1024;
  localparam int RX_ADMIT_WORDS = 400;
  localparam int TX_FIFO_WORDS  = 1024;
  localparam int TX_START_WORDS = 64;
  localparam int TX_FREE_LAG    = 3;
  localparam int ACK_LIMIT      = 24;
  localparam int CONFIG_CLEAR   = 512;
  localparam int MAP_CLEAR      = 4096;
  localparam int MAX_PAYLOAD    = 1536;
  localparam int SETTLE_CYCLES  = 32;
  localparam int BIND_BYTES     = 42;
  localparam int RX_FILL_LIMIT  = 64;
  localparam int QUIET_CYCLES   = 300;
  localparam longint CYCLE_NS   = 20;
  localparam longint WATCHDOG_CYCLES = 3_000_000;

  localparam logic [23:0] ADDRESS_RETURN_LABELS = 24'h000024;
  localparam logic [23:0] ADDRESS_NEXT_HOP_HIGH = 24'h000108;
  localparam logic [23:0] ADDRESS_NEXT_HOP_LOW  = 24'h00010C;
  localparam logic [23:0] ADDRESS_ENCAPSULATOR  = 24'h003000;
  localparam logic [23:0] ADDRESS_CTX_RETURN    = 24'h010008;
  localparam logic [23:0] ADDRESS_RET_TUNNEL    = 24'h030000;
  localparam logic [23:0] ADDRESS_RET_SEQUENCE  = 24'h030004;
  localparam logic [23:0] ADDRESS_VLAN_MAP      = 24'h040000;

  localparam logic [31:0] MASK_RETURN_LABELS = 32'h0000_07FF;
  localparam logic [31:0] MASK_NEXT_HOP_HIGH = 32'h8FFF_FFFF;
  localparam logic [31:0] MASK_CTX_RETURN    = 32'h0F3F_FFFF;
  localparam logic [31:0] MASK_RET_TUNNEL    = 32'h000F_FFFF;
  localparam logic [31:0] MASK_RET_SEQUENCE  = 32'h0000_FFFF;
  localparam logic [31:0] MASK_VLAN_MAP      = 32'h0000_81FF;

  // Frame outcomes, numbered as the encapsulator counters
  localparam int OUTCOME_ANY       = -1;
  localparam int OUTCOME_SENT      = 1;
  localparam int OUTCOME_MAC_ERROR = 2;
  localparam int OUTCOME_TOO_LONG  = 3;
  localparam int OUTCOME_NO_MAP    = 4;
  localparam int OUTCOME_DISABLED  = 5;
  localparam int OUTCOME_REFUSED   = 6;
  localparam int OUTCOME_EITHER    = 7;

  localparam int GOOD = 0, BAD_FCS = 1, LENGTH_ERROR = 2, PORT_RESET_CUT = 3;
  localparam int UNTAGGED = 0, TAGGED = 1, OTHER_TPID = 2;

  // Clock and reset
  logic   clk_core = 1'b0;
  logic   rst_n    = 1'b0;
  longint cycle    = 0;
  longint release_cycle = 0;

  always #10 clk_core = !clk_core;
  always @(posedge clk_core) cycle <= cycle + 1;

  // Unit ports
  logic [3:0]       rxw_valid = '0, rxw_ready, rxw_last = '0, rxw_error = '0;
  logic [3:0][31:0] rxw_data = '0;
  logic [3:0][1:0]  rxw_bytes = '0;
  logic [3:0]       txw_valid, txw_ready, txw_last, txw_error;
  logic [3:0][31:0] txw_data;
  logic [3:0][1:0]  txw_bytes;
  logic [3:0][10:0] tx_free = '0;
  logic [3:0]       tx_port_reset = 4'hF;
  logic [3:0]       tx_frame_sent = '0;
  logic [3:0][31:0] tx_reset_discards;
  logic [3:0][47:0] port_mac;
  logic             return_request = 1'b0, reg_write = 1'b0;
  logic [23:2]      reg_address = '0;
  logic [31:0]      reg_write_data = '0;
  logic             return_ack;
  logic [31:0]      return_read_data;
  logic [1:0]       return_refused, return_clearing;

  logic [3:0]       tx_room = '0;

  function automatic logic [47:0] usual_mac(int n);
    return {40'h02_50_57_45_A0, 8'(16 * n + 1)};
  endfunction

  initial for (int n = 0; n < PORTS; n++) port_mac[n] = usual_mac(n);

  for (genvar n = 0; n < PORTS; n++) begin : network
    assign txw_ready[n] = !tx_port_reset[n] && tx_room[n];
  end

  pwe_return dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .rxw_valid         (rxw_valid),
    .rxw_ready         (rxw_ready),
    .rxw_data          (rxw_data),
    .rxw_last          (rxw_last),
    .rxw_bytes         (rxw_bytes),
    .rxw_error         (rxw_error),
    .txw_valid         (txw_valid),
    .txw_ready         (txw_ready),
    .txw_data          (txw_data),
    .txw_last          (txw_last),
    .txw_bytes         (txw_bytes),
    .txw_error         (txw_error),
    .tx_free           (tx_free),
    .tx_port_reset     (tx_port_reset),
    .tx_frame_sent     (tx_frame_sent),
    .tx_reset_discards (tx_reset_discards),
    .port_mac          (port_mac),
    .return_request    (return_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .return_ack        (return_ack),
    .return_read_data  (return_read_data),
    .return_refused    (return_refused),
    .return_clearing   (return_clearing)
  );

  // Frames and their scoreboard entries
  class AttachmentFrame;
    int       id;
    int       port;
    int       error_kind;
    int       cut_bytes;
    int       outcome;
    string    check;
    longint   end_cycle = -1;
    bit [7:0] bytes[$];
  endclass

  class PendingFrame;
    AttachmentFrame frame;
    int          encapsulator;
    int          context_number;
    int          net_port;
    int          header_bytes;
    int          words;
    bit          next_hop_tagged, tunnel, control_word, sequenced;
    logic [11:0] vlan;
    logic [47:0] destination, source;
    logic [19:0] label, tunnel_label;
    logic [2:0]  traffic_class;
    logic [7:0]  ttl;
    int          least_free = TX_FIFO_WORDS;
    bit          saw_reset = 1'b0;
    int          sequence_number = -1;
  endclass

  // Check bookkeeping
  string check_order[$];
  int    check_runs[string];
  int    check_misses[string];
  bit    finished = 1'b0;

  function automatic void declare(string name);
    if (!check_runs.exists(name)) begin
      check_order.push_back(name);
      check_runs[name]   = 0;
      check_misses[name] = 0;
    end
  endfunction

  function automatic void expect_that(string name, bit condition, string detail);
    declare(name);
    check_runs[name]++;
    if (!condition) begin
      check_misses[name]++;
      if (check_misses[name] == 1)
        $display("FAIL %s, cycle %0d: %s", name, cycle, detail);
      else if (check_misses[name] <= 3)
        $display("  also %s, cycle %0d: %s", name, cycle, detail);
    end
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  // Print one line per check and the closing count
  function automatic void summarize();
    int passed = 0, failed = 0;
    foreach (check_order[i]) begin
      string name = check_order[i];
      if (check_runs[name] == 0) begin
        $display("FAIL %s: never exercised", name);
        failed++;
      end else if (check_misses[name] != 0) begin
        $display("FAIL %s: %0d of %0d comparisons wrong", name, check_misses[name], check_runs[name]);
        failed++;
      end else begin
        $display("pass %s: %0d comparisons", name, check_runs[name]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // Configuration as the unit must hold it
  logic [10:0] shadow_return_labels;
  logic [31:0] shadow_next_hop_high[PORTS];
  logic [31:0] shadow_next_hop_low[PORTS];
  logic [31:0] shadow_ctx_return[CONTEXTS];
  logic [19:0] shadow_tunnel[CONTEXTS];
  int          next_sequence[CONTEXTS];
  logic [15:0] shadow_map[PORTS][MAP_ENTRIES];
  int          expected_count[PORTS][COUNTERS];

  function automatic bit map_clearing();
    return cycle - release_cycle < MAP_CLEAR;
  endfunction

  function automatic bit table_clearing();
    return cycle - release_cycle < CONFIG_CLEAR;
  endfunction

  // return table registers, CTX_RETURN among the context registers
  function automatic bit table_address(logic [23:0] address);
    return (address[23:13] == 11'h008 && address[3:0] == 4'h8) || address[23:12] == 12'h030;
  endfunction

  // Receive side model, one attachment MAC and its FIFO per port
  typedef struct packed {
    longint      at;
    logic [31:0] data;
    logic        last;
    logic [1:0]  bytes;
    logic        error;
  } rx_word_t;

  AttachmentFrame rx_line_frame[PORTS][$];
  longint         rx_line_start[PORTS][$];
  longint         rx_line_free[PORTS];
  rx_word_t       rx_words[PORTS][$];
  rx_word_t       rx_fifo[PORTS][RX_FIFO_WORDS];
  int             rx_head[PORTS], rx_tail[PORTS], rx_fill[PORTS];
  int             rx_fill_peak[PORTS];
  int             rx_mac_drops[PORTS];
  AttachmentFrame rx_fifo_frames[PORTS][$];
  bit             rx_hold_last[PORTS];

  // Network transmit side model, one FIFO and line per port
  bit     tx_fifo_last[PORTS][TX_FIFO_WORDS];
  logic [1:0] tx_fifo_bytes[PORTS][TX_FIFO_WORDS];
  int     tx_head[PORTS], tx_tail[PORTS], tx_fill[PORTS];
  int     tx_frames_held[PORTS];
  bit     tx_sending[PORTS];
  longint tx_next_ns[PORTS];
  longint tx_sent_at[PORTS];
  int     tx_drain_history[PORTS][TX_FREE_LAG];
  bit     tx_pause[PORTS];
  bit     tx_in_reset[PORTS];
  int     tx_handed[PORTS], tx_sent[PORTS], tx_sent_total[PORTS];
  longint expected_discards[PORTS];
  logic [31:0] discards_at_reset[PORTS];
  longint discard_check_cycle[PORTS];
  longint tx_busy_ns[PORTS];
  bit     frame_blocked[PORTS], frame_gap[PORTS], line_dry[PORTS];

  // Observed network frames
  PendingFrame pending[PORTS][$];
  bit [7:0]    observed[PORTS][$];
  bit [7:0]    expected_bytes[PORTS][$];
  bit          observing[PORTS];
  bit          bound[PORTS];
  PendingFrame bound_frame[PORTS];
  longint      first_word_cycle[PORTS];
  int          grant_log[PORTS][$];
  int          refused_log[PORTS][$];
  longint      last_activity = 0;

  // Register port monitor
  int          ack_total = 0;
  logic [31:0] ack_data;
  logic [1:0]  ack_refused;
  longint      ack_cycle, request_cycle;
  bit          request_open = 1'b0;
  bit          ack_before = 1'b0;

  // Frame construction
  int frame_serial = 0;

  function automatic AttachmentFrame make_frame(int port, int length, int tag, int vlan, int pcp,
                                                string check, int outcome);
    AttachmentFrame frame = new();
    frame_serial++;
    frame.id         = frame_serial;
    frame.port       = port;
    frame.error_kind = GOOD;
    frame.outcome    = outcome;
    frame.check      = check;
    declare(check);
    frame.bytes = '{8'h00, 8'h1B, 8'h21, 8'h3C, 8'h4D, 8'h5E,
                    8'h02, 8'(port), 8'(frame.id >> 24), 8'(frame.id >> 16), 8'(frame.id >> 8), 8'(frame.id)};
    if (tag == TAGGED) begin
      frame.bytes.push_back(8'h81);
      frame.bytes.push_back(8'h00);
    end else if (tag == OTHER_TPID) begin
      frame.bytes.push_back(8'h88);
      frame.bytes.push_back(8'hA8);
    end
    if (tag != UNTAGGED) begin
      frame.bytes.push_back({3'(pcp), 1'b1 & 1'(pcp >> 3), 4'(vlan >> 8)});
      frame.bytes.push_back(8'(vlan));
    end
    frame.bytes.push_back(8'h08);
    frame.bytes.push_back(8'h00);
    while (frame.bytes.size() < length)
      frame.bytes.push_back(8'((frame.id * 37) ^ (frame.bytes.size() * 11) ^ (frame.bytes.size() >> 5)));
    return frame;
  endfunction

  function automatic int map_index(AttachmentFrame frame);
    if (frame.bytes[12] == 8'h81 && frame.bytes[13] == 8'h00)
      return {frame.bytes[14][3:0], frame.bytes[15]};
    return 0;
  endfunction

  // Put a frame on an attachment line, after whatever is already on it
  function automatic void send(AttachmentFrame frame, longint not_before = 0);
    longint now = cycle * CYCLE_NS;
    longint start = now;
    int wire_bytes = frame.error_kind == PORT_RESET_CUT ? frame.cut_bytes : frame.bytes.size();
    if (not_before > start) start = not_before;
    if (rx_line_free[frame.port] > start) start = rx_line_free[frame.port];
    rx_line_free[frame.port] = start + (8 + wire_bytes + 4 + 12) * 8;
    rx_line_frame[frame.port].push_back(frame);
    rx_line_start[frame.port].push_back(start);
  endfunction

  // Split a frame admitted at its start delimiter into timed words
  function automatic void schedule_words(AttachmentFrame frame, longint start);
    int       length = frame.bytes.size();
    int       words;
    rx_word_t word;
    if (frame.error_kind == PORT_RESET_CUT) begin
      for (int k = 0; k < frame.cut_bytes / 4; k++) begin
        word.at    = start + (8 + 4 * k + 8) * 8;
        word.data  = {frame.bytes[4*k], frame.bytes[4*k+1], frame.bytes[4*k+2], frame.bytes[4*k+3]};
        word.last  = 1'b0;
        word.bytes = 2'd3;
        word.error = 1'b0;
        rx_words[frame.port].push_back(word);
      end
      word.at    = start + (8 + frame.cut_bytes + 8) * 8;
      word.data  = '0;
      word.last  = 1'b1;
      word.bytes = 2'd3;
      word.error = 1'b1;
      rx_words[frame.port].push_back(word);
      return;
    end
    words = (length + 3) / 4;
    for (int k = 0; k < words; k++) begin
      int through = 4 * k + 4 < length ? 4 * k + 4 : length;
      word.at = start + (8 + through + 4) * 8;
      for (int b = 0; b < 4; b++)
        word.data[31 - 8 * b -: 8] = 4 * k + b < length ? frame.bytes[4 * k + b] : 8'hEE;
      word.last  = k == words - 1;
      word.bytes = word.last ? 2'(length - 1) : 2'd3;
      word.error = 1'b0;
      if (word.last && frame.error_kind != GOOD) begin
        word.data  = {31'b0, frame.error_kind == LENGTH_ERROR};
        word.bytes = 2'd3;
        word.error = 1'b1;
      end
      rx_words[frame.port].push_back(word);
    end
  endfunction

  // Decide a frame at its end, as the specification orders the reasons
  function automatic void frame_end(int port);
    AttachmentFrame frame;
    PendingFrame    entry;
    int             outcome, index, context_number;
    logic [15:0]    map;
    logic [31:0]    settings;
    if (rx_fifo_frames[port].size() == 0) begin
      expect_that("testbench_setup", 0, $sformatf("attachment %0d: last word without a frame", port));
      return;
    end
    frame = rx_fifo_frames[port].pop_front();
    frame.end_cycle = cycle;
    expected_count[port][0]++;
    if (frame.error_kind != GOOD) outcome = OUTCOME_MAC_ERROR;
    else if (frame.bytes.size() > MAX_PAYLOAD) outcome = OUTCOME_TOO_LONG;
    else begin
      index = map_index(frame);
      map   = shadow_map[port][index];
      if (!map[15]) outcome = OUTCOME_NO_MAP;
      else if (!shadow_ctx_return[map[8:0]][24]) outcome = OUTCOME_DISABLED;
      else outcome = OUTCOME_SENT;
    end

    if (frame.outcome != OUTCOME_ANY) begin
      bit meant = frame.outcome == outcome ||
                  (outcome == OUTCOME_SENT && (frame.outcome == OUTCOME_REFUSED || frame.outcome == OUTCOME_EITHER));
      expect_that("testbench_setup", meant,
                  $sformatf("frame %0d on attachment %0d decides as %0d, meant %0d", frame.id, port, outcome, frame.outcome));
      if (outcome != OUTCOME_SENT) expect_that(frame.check, 1'b1, "");
    end
    if (outcome != OUTCOME_SENT) begin
      expected_count[port][outcome]++;
      return;
    end

    context_number = map[8:0];
    settings = shadow_ctx_return[context_number];
    entry = new();
    entry.frame          = frame;
    entry.encapsulator   = port;
    entry.context_number = context_number;
    entry.net_port       = settings[21:20];
    entry.tunnel         = settings[27];
    entry.control_word   = settings[26];
    entry.sequenced      = settings[25];
    entry.label          = settings[19:0];
    entry.tunnel_label   = shadow_tunnel[context_number];
    entry.traffic_class  = shadow_return_labels[10:8];
    entry.ttl            = shadow_return_labels[7:0];
    entry.next_hop_tagged =  shadow_next_hop_high[entry.net_port][31];
    entry.vlan           = shadow_next_hop_high[entry.net_port][27:16];
    entry.destination    = {shadow_next_hop_high[entry.net_port][15:0], shadow_next_hop_low[entry.net_port]};
    entry.source         = port_mac[entry.net_port];
    entry.header_bytes   = 18 + 4 * entry.next_hop_tagged + 4 * entry.tunnel + 4 * entry.control_word;
    entry.words          = (entry.header_bytes + frame.bytes.size() + 3) / 4;
    pending[port].push_back(entry);
  endfunction

  // Encapsulated frame as the specification lays it out
  function automatic void build_expected(PendingFrame entry, int port);
    logic [31:0] field;
    expected_bytes[port].delete();
    for (int b = 0; b < 6; b++) expected_bytes[port].push_back(entry.destination[47 - 8 * b -: 8]);
    for (int b = 0; b < 6; b++) expected_bytes[port].push_back(entry.source[47 - 8 * b -: 8]);
    if (entry.next_hop_tagged) begin
      field = {16'h8100, 4'h0, entry.vlan};
      for (int b = 0; b < 4; b++) expected_bytes[port].push_back(field[31 - 8 * b -: 8]);
    end
    expected_bytes[port].push_back(8'h88);
    expected_bytes[port].push_back(8'h47);
    if (entry.tunnel) begin
      field = {entry.tunnel_label, entry.traffic_class, 1'b0, entry.ttl};
      for (int b = 0; b < 4; b++) expected_bytes[port].push_back(field[31 - 8 * b -: 8]);
    end
    field = {entry.label, entry.traffic_class, 1'b1, entry.ttl};
    for (int b = 0; b < 4; b++) expected_bytes[port].push_back(field[31 - 8 * b -: 8]);
    if (entry.control_word) begin
      field = {16'h0000, 16'(entry.sequence_number)};
      for (int b = 0; b < 4; b++) expected_bytes[port].push_back(field[31 - 8 * b -: 8]);
    end
    foreach (entry.frame.bytes[i]) expected_bytes[port].push_back(entry.frame.bytes[i]);
  endfunction

  // A frame that never reached the network stream was refused
  function automatic void refuse(PendingFrame entry);
    int port = entry.encapsulator;
    expected_count[port][OUTCOME_REFUSED]++;
    refused_log[entry.net_port].push_back(entry.frame.id);
    expect_that("refusal_justified", entry.least_free < entry.words || entry.saw_reset,
                $sformatf("frame %0d of attachment %0d refused, network port %0d showed at least %0d free words for %0d",
                          entry.frame.id, port, entry.net_port, entry.least_free, entry.words));
    if (entry.frame.outcome == OUTCOME_SENT)
      expect_that(entry.frame.check, 0, $sformatf("frame %0d of attachment %0d refused, expected sent", entry.frame.id, port));
    else
      expect_that(entry.frame.check, 1'b1, "");
  endfunction

  // Tie the frame that began on a network port to its waiting entry
  function automatic void bind_observed(int port);
    int found_queue = -1, found_index = -1;
    for (int e = 0; e < PORTS && found_queue < 0; e++) begin
      foreach (pending[e][i]) begin
        PendingFrame entry = pending[e][i];
        int at = entry.header_bytes + 6;
        if (entry.net_port == port && observed[port].size() >= at + 6 &&
            observed[port][at]     == 8'h02 && observed[port][at + 1] == 8'(e) &&
            observed[port][at + 2] == 8'(entry.frame.id >> 24) && observed[port][at + 3] == 8'(entry.frame.id >> 16) &&
            observed[port][at + 4] == 8'(entry.frame.id >> 8) && observed[port][at + 5] == 8'(entry.frame.id)) begin
          found_queue = e;
          found_index = i;
          break;
        end
      end
    end
    bound[port] = 1'b1;
    if (found_queue < 0) begin
      string head = "";
      for (int b = 0; b < 48 && b < observed[port].size(); b++) head = {head, $sformatf("%02x", observed[port][b])};
      expect_that("frame_match", 0, $sformatf("network port %0d: frame matches no waiting frame, starts %s", port, head));
      bound_frame[port] = null;
      return;
    end
    expect_that("frame_match", 1'b1, "");

    for (int i = 0; i < found_index; i++) refuse(pending[found_queue].pop_front());
    bound_frame[port] = pending[found_queue].pop_front();
    expected_count[found_queue][OUTCOME_SENT]++;
    grant_log[port].push_back(found_queue);

    if (bound_frame[port].sequenced) begin
      int number = next_sequence[bound_frame[port].context_number];
      bound_frame[port].sequence_number = bound_frame[port].control_word ? number : 0;
      next_sequence[bound_frame[port].context_number] = number >= 65535 ? 1 : number + 1;
    end else
      bound_frame[port].sequence_number = 0;
    build_expected(bound_frame[port], port);
  endfunction

  // Compare a finished or cut network frame with its expectation
  function automatic void finish_observed(int port, bit cut);
    PendingFrame entry;
    int          mismatch = -1;
    int          length;
    bit          header_good, payload_good;
    if (!bound[port]) bind_observed(port);
    observing[port] = 1'b0;
    bound[port]     = 1'b0;
    entry = bound_frame[port];
    if (entry == null) return;
    length = observed[port].size();
    for (int b = 0; b < length && b < expected_bytes[port].size(); b++)
      if (observed[port][b] != expected_bytes[port][b]) begin
        mismatch = b;
        break;
      end
    header_good  = mismatch < 0 || mismatch >= entry.header_bytes;
    payload_good = mismatch < 0 && (cut ? length <= expected_bytes[port].size() : length == expected_bytes[port].size());
    expect_that("header_bytes", header_good,
                $sformatf("frame %0d (context %0d, port %0d): header byte %0d is %02x, expected %02x",
                          entry.frame.id, entry.context_number, port, mismatch,
                          mismatch >= 0 ? observed[port][mismatch] : 8'h00,
                          mismatch >= 0 ? expected_bytes[port][mismatch] : 8'h00));
    if (header_good)
      expect_that("payload_bytes", payload_good,
                  $sformatf("frame %0d (context %0d, port %0d): %0d bytes, expected %0d, first difference at byte %0d",
                            entry.frame.id, entry.context_number, port, length, expected_bytes[port].size(), mismatch));
    if (entry.control_word && entry.sequenced && length >= entry.header_bytes) begin
      int seen = {observed[port][entry.header_bytes - 2], observed[port][entry.header_bytes - 1]};
      expect_that("sequence_numbers", seen == entry.sequence_number,
                  $sformatf("frame %0d (context %0d): sequence %0d, expected %0d",
                            entry.frame.id, entry.context_number, seen, entry.sequence_number));
    end
    if (entry.frame.outcome == OUTCOME_REFUSED)
      expect_that(entry.frame.check, 0, $sformatf("frame %0d sent, expected refused", entry.frame.id));
    else if (!cut || entry.frame.check == "tx_reset_mid_frame")
      expect_that(entry.frame.check, header_good && payload_good,
                  $sformatf("frame %0d (context %0d) differs from the expected frame", entry.frame.id, entry.context_number));
  endfunction

  // Models and monitors, one block so that their order within a cycle is fixed
  longint      now_ns;
  rx_word_t    word_taken;
  AttachmentFrame admitted;
  longint      admitted_start;
  bit          sent_pulse;
  int          drained, seen_fill, count;
  bit          line_last;
  logic [1:0]  line_bytes;

  always @(posedge clk_core) begin : models
    now_ns = cycle * CYCLE_NS;

    // register port
    if (rst_n && return_request === 1'b1) begin
      expect_that("reg_ack_timing", !request_open, "request while another is open");
      request_open  = 1'b1;
      request_cycle = cycle;
    end
    if (return_ack === 1'b1) begin
      expect_that("reg_ack_timing", request_open, "acknowledge without a request");
      expect_that("reg_ack_timing", !ack_before, "acknowledge longer than one cycle");
      request_open = 1'b0;
      ack_data     = return_read_data;
      ack_refused  = return_refused;
      ack_cycle    = cycle;
      ack_total++;
    end else if (rst_n) begin
      expect_that("clear_write_refusal", return_refused === 2'b00,
                  $sformatf("return_refused %b without an acknowledge", return_refused));
    end
    ack_before = return_ack === 1'b1;

    // ports while the core is in reset
    if (!rst_n) begin
      expect_that("reset_ports_quiet", rxw_ready === 4'b0000, $sformatf("rxw_ready %b in reset", rxw_ready));
      expect_that("reset_ports_quiet", txw_valid === 4'b0000, $sformatf("txw_valid %b in reset", txw_valid));
      expect_that("reset_ports_quiet", return_ack === 1'b0, "return_ack in reset");
    end

    // attachment receive MACs
    for (int a = 0; a < PORTS; a++) begin
      if (rst_n && rxw_valid[a] && rxw_ready[a] === 1'b1) begin
        last_activity = cycle;
        word_taken = rx_fifo[a][rx_head[a]];
        rx_head[a] = (rx_head[a] + 1) % RX_FIFO_WORDS;
        rx_fill[a]--;
        if (word_taken.last) frame_end(a);
      end

      while (rx_line_frame[a].size() != 0 && rx_line_start[a][0] + 64 <= now_ns) begin
        admitted       = rx_line_frame[a].pop_front();
        admitted_start = rx_line_start[a].pop_front();
        if (RX_FIFO_WORDS - rx_fill[a] - rx_words[a].size() < RX_ADMIT_WORDS) rx_mac_drops[a]++;
        else begin
          schedule_words(admitted, admitted_start);
          rx_fifo_frames[a].push_back(admitted);
        end
      end

      while (rx_words[a].size() != 0 && rx_words[a][0].at <= now_ns) begin
        rx_fifo[a][rx_tail[a]] = rx_words[a].pop_front();
        rx_tail[a] = (rx_tail[a] + 1) % RX_FIFO_WORDS;
        rx_fill[a]++;
      end
      if (rx_fill[a] > rx_fill_peak[a]) rx_fill_peak[a] = rx_fill[a];

      rxw_valid[a] <= rx_fill[a] != 0 && !(rx_hold_last[a] && rx_fifo[a][rx_head[a]].last);
      rxw_data[a]  <= rx_fifo[a][rx_head[a]].data;
      rxw_last[a]  <= rx_fifo[a][rx_head[a]].last;
      rxw_bytes[a] <= rx_fifo[a][rx_head[a]].bytes;
      rxw_error[a] <= rx_fifo[a][rx_head[a]].error;
    end

    // network transmit FIFOs and lines
    for (int n = 0; n < PORTS; n++) begin
      sent_pulse = 1'b0;
      drained    = 0;

      if (!rst_n || tx_port_reset[n]) begin
        if (observing[n]) finish_observed(n, 1'b1);
        if (!rst_n) discards_at_reset[n] = '0;
        else if (!tx_in_reset[n]) discards_at_reset[n] = tx_reset_discards[n];
        tx_in_reset[n] = 1'b1;
        if (rst_n)
          expect_that("tx_reset_discards", tx_reset_discards[n] === discards_at_reset[n],
                      $sformatf("network port %0d: counter 9 moved from %0d to %0d during the reset",
                                n, discards_at_reset[n], tx_reset_discards[n]));
        tx_head[n] = 0; tx_tail[n] = 0; tx_fill[n] = 0; tx_frames_held[n] = 0;
        tx_sending[n] = 1'b0; tx_sent_at[n] = -1;
        frame_blocked[n] = 1'b0; frame_gap[n] = 1'b0; line_dry[n] = 1'b0;
        for (int h = 0; h < TX_FREE_LAG; h++) tx_drain_history[n][h] = 0;
        tx_free[n]       <= 11'(TX_FIFO_WORDS);
        tx_frame_sent[n] <= 1'b0;
        tx_room[n]       <= 1'b1;
        continue;
      end
      if (tx_in_reset[n]) begin
        tx_in_reset[n] = 1'b0;
        expected_discards[n] += tx_handed[n] - tx_sent[n];
        tx_handed[n] = 0;
        tx_sent[n]   = 0;
        discard_check_cycle[n] = cycle + SETTLE_CYCLES;
      end
      if (discard_check_cycle[n] == cycle)
        expect_that("tx_reset_discards", tx_reset_discards[n] === 32'(expected_discards[n]),
                    $sformatf("network port %0d: counter 9 is %0d, expected %0d", n, tx_reset_discards[n], expected_discards[n]));

      // words written by the unit
      if (txw_valid[n] === 1'b1 && txw_ready[n]) begin
        count = txw_last[n] ? int'(txw_bytes[n]) + 1 : 4;
        last_activity = cycle;
        if (!observing[n]) begin
          observing[n] = 1'b1;
          bound[n]     = 1'b0;
          observed[n].delete();
          first_word_cycle[n] = cycle;
          tx_handed[n]++;
        end
        for (int b = 0; b < count; b++) observed[n].push_back(txw_data[n][31 - 8 * b -: 8]);
        tx_fifo_last[n][tx_tail[n]]  = txw_last[n];
        tx_fifo_bytes[n][tx_tail[n]] = txw_bytes[n];
        tx_tail[n] = (tx_tail[n] + 1) % TX_FIFO_WORDS;
        tx_fill[n]++;
        if (!bound[n] && observed[n].size() >= BIND_BYTES) bind_observed(n);
        if (txw_last[n]) begin
          tx_frames_held[n]++;
          expect_that("tx_protocol", txw_error[n] === 1'b0, $sformatf("network port %0d: txw_error on a last word", n));
          expect_that("admission_fits", !frame_blocked[n],
                      $sformatf("network port %0d: frame offered words to a full transmit FIFO", n));
          expect_that("tx_word_per_cycle", !frame_gap[n],
                      $sformatf("network port %0d: frame paused for a cycle or more between its words", n));
          frame_blocked[n] = 1'b0;
          frame_gap[n]     = 1'b0;
          finish_observed(n, 1'b0);
        end
      end else if (txw_valid[n] === 1'b1) begin
        last_activity = cycle;
        frame_blocked[n] = 1'b1;
      end else if (observing[n])
        frame_gap[n] = 1'b1;
      if (txw_valid[n] === 1'b1 || observing[n]) last_activity = cycle;

      // frame sent on the line
      if (tx_sent_at[n] >= 0 && now_ns >= tx_sent_at[n]) begin
        sent_pulse = 1'b1;
        tx_sent_at[n] = -1;
        tx_sent[n]++;
        tx_sent_total[n]++;
      end
      if (!tx_sending[n] && !tx_pause[n] && tx_sent_at[n] < 0 &&
          (tx_frames_held[n] != 0 || tx_fill[n] >= TX_START_WORDS)) begin
        tx_sending[n] = 1'b1;
        tx_next_ns[n] = (tx_next_ns[n] > now_ns ? tx_next_ns[n] : now_ns) + 64;
      end
      while (tx_sending[n] && now_ns >= tx_next_ns[n]) begin
        if (tx_fill[n] == 0) begin
          line_dry[n] = 1'b1;
          tx_next_ns[n] += 32;
          break;
        end
        line_last  = tx_fifo_last[n][tx_head[n]];
        line_bytes = tx_fifo_bytes[n][tx_head[n]];
        tx_head[n] = (tx_head[n] + 1) % TX_FIFO_WORDS;
        tx_fill[n]--;
        drained++;
        tx_busy_ns[n] += line_last ? 8 * (int'(line_bytes) + 1) : 32;
        if (line_last) begin
          expect_that("tx_no_underrun", !line_dry[n], $sformatf("network port %0d: transmit FIFO ran dry inside a frame", n));
          line_dry[n] = 1'b0;
          tx_frames_held[n]--;
          tx_sending[n] = 1'b0;
          tx_next_ns[n] += 8 * (int'(line_bytes) + 1);
          tx_sent_at[n] = tx_next_ns[n] + 32;
          tx_next_ns[n] += 32 + 96;
        end else
          tx_next_ns[n] += 32;
      end

      // free words as the core side sees them, a few cycles behind the line
      seen_fill = tx_fill[n];
      for (int h = 0; h < TX_FREE_LAG; h++) seen_fill += tx_drain_history[n][h];
      for (int h = TX_FREE_LAG - 1; h > 0; h--) tx_drain_history[n][h] = tx_drain_history[n][h - 1];
      tx_drain_history[n][0] = drained;
      tx_free[n]       <= 11'(TX_FIFO_WORDS - seen_fill);
      tx_frame_sent[n] <= sent_pulse;
      tx_room[n]       <= tx_fill[n] < TX_FIFO_WORDS;
    end

    // room and resets seen by the frames that wait
    for (int e = 0; e < PORTS; e++)
      foreach (pending[e][i]) begin
        if (int'(tx_free[pending[e][i].net_port]) < pending[e][i].least_free)
          pending[e][i].least_free = tx_free[pending[e][i].net_port];
        if (tx_port_reset[pending[e][i].net_port]) pending[e][i].saw_reset = 1'b1;
      end
  end

  // Clear every model and expectation, as a core reset does
  task automatic reset_models();
    shadow_return_labels = 11'h0FF;
    for (int p = 0; p < PORTS; p++) begin
      shadow_next_hop_high[p] = '0;
      shadow_next_hop_low[p]  = '0;
      for (int v = 0; v < MAP_ENTRIES; v++) shadow_map[p][v] = '0;
      for (int k = 0; k < COUNTERS; k++) expected_count[p][k] = 0;
      rx_line_frame[p].delete();
      rx_line_start[p].delete();
      rx_words[p].delete();
      rx_fifo_frames[p].delete();
      rx_head[p] = 0; rx_tail[p] = 0; rx_fill[p] = 0;
      rx_line_free[p] = 0;
      pending[p].delete();
      observing[p] = 1'b0;
      bound[p] = 1'b0;
      tx_handed[p] = 0;
      tx_sent[p] = 0;
      expected_discards[p] = 0;
      discards_at_reset[p] = 0;
      discard_check_cycle[p] = -1;
      tx_pause[p] = 1'b0;
      rx_hold_last[p] = 1'b0;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      shadow_ctx_return[c] = '0;
      shadow_tunnel[c]     = '0;
      next_sequence[c]     = 0;
    end
  endtask

  // Register access, started at a falling edge
  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int acks_before = ack_total;
    return_request = 1'b1;
    reg_write      = write;
    reg_address    = address[23:2];
    reg_write_data = data;
    @(negedge clk_core);
    return_request = 1'b0;
    repeat (ACK_LIMIT + 2) begin
      if (ack_total != acks_before) break;
      @(negedge clk_core);
    end
    if (ack_total == acks_before) begin
      expect_that("reg_ack_timing", 0, $sformatf("no acknowledge for %s of 0x%06x", write ? "write" : "read", address));
      request_open = 1'b0;
      result = 'x;
    end else begin
      expect_that("reg_ack_timing", ack_cycle - request_cycle <= ACK_LIMIT,
                  $sformatf("acknowledge of 0x%06x after %0d cycles", address, ack_cycle - request_cycle));
      result = ack_data;
    end
    reg_write = 1'b0;
  endtask

  function automatic void apply_write(logic [23:0] address, logic [31:0] data);
    int context_number;
    if (address == ADDRESS_RETURN_LABELS) shadow_return_labels = data[10:0];
    else if (address[23:8] == 16'h0001 && address[7:6] == 2'b00 && address[3:2] == 2'b10)
      shadow_next_hop_high[address[5:4]] = data & MASK_NEXT_HOP_HIGH;
    else if (address[23:8] == 16'h0001 && address[7:6] == 2'b00 && address[3:2] == 2'b11)
      shadow_next_hop_low[address[5:4]] = data;
    else if (table_address(address) && table_clearing())
      ;
    else if (address[23:13] == 11'h008 && address[3:0] == 4'h8) begin
      context_number = address[12:4];
      if (!shadow_ctx_return[context_number][24] && data[24]) next_sequence[context_number] = 1;
      shadow_ctx_return[context_number] = data & MASK_CTX_RETURN;
    end else if (address[23:12] == 12'h030) begin
      context_number = address[11:3];
      if (address[2]) next_sequence[context_number] = data[15:0] == 0 ? 1 : int'(data[15:0]);
      else shadow_tunnel[context_number] = data[19:0];
    end else if (address[23:16] == 8'h04 && !map_clearing())
      shadow_map[address[15:14]][address[13:2]] = data[15:0] & 16'h81FF;
  endfunction

  // Every write in a clear is refused, and no other
  task automatic write_register(input logic [23:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic [1:0]  refusal;
    refusal = {address[23:16] == 8'h04 && map_clearing(), table_address(address) && table_clearing()};
    access(1'b1, address, data, ignored);
    expect_that("clear_write_refusal", ack_refused === refusal,
                $sformatf("write of 0x%06x at cycle %0d after reset gives return_refused %b, expected %b",
                          address, cycle - release_cycle, ack_refused, refusal));
    apply_write(address, data);
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic read_expect(input string check, input logic [23:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    expect_that(check, (data & mask) === (expected & mask),
                $sformatf("0x%06x reads 0x%08x, expected 0x%08x under mask 0x%08x", address, data, expected & mask, mask));
    if ((data & ~mask) != 0 && !$isunknown(data)) unnamed_bits(address, data & ~mask);
  endtask

  int unnamed_notes = 0;
  function automatic void unnamed_bits(logic [23:0] address, logic [31:0] bits);
    if (unnamed_notes++ < 4) note($sformatf("0x%06x reads 0x%08x in bits that no field names", address, bits));
  endfunction

  function automatic logic [23:0] ctx_return_address(int c);
    return ADDRESS_CTX_RETURN + 24'(16 * c);
  endfunction
  function automatic logic [23:0] tunnel_address(int c);
    return ADDRESS_RET_TUNNEL + 24'(8 * c);
  endfunction
  function automatic logic [23:0] sequence_address(int c);
    return ADDRESS_RET_SEQUENCE + 24'(8 * c);
  endfunction
  function automatic logic [23:0] map_address(int a, int v);
    return ADDRESS_VLAN_MAP + 24'(16384 * a + 4 * v);
  endfunction
  function automatic logic [23:0] counter_address(int a, int k);
    return ADDRESS_ENCAPSULATOR + 24'(64 * a + 4 * k);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Wait until every line, FIFO and the unit have gone quiet, then settle the waiting frames
  task automatic wait_quiet(string check, int limit = 400_000);
    int waited = 0;
    forever begin
      bit busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (rx_line_frame[p].size() != 0 || rx_words[p].size() != 0 || rx_fill[p] != 0) busy = 1'b1;
        if (!tx_pause[p] && !tx_port_reset[p] && (tx_fill[p] != 0 || tx_sending[p] || tx_sent_at[p] >= 0)) busy = 1'b1;
      end
      if (cycle - last_activity < QUIET_CYCLES) busy = 1'b1;
      if (!busy) break;
      if (waited++ > limit) begin
        expect_that(check, 0, "traffic did not drain");
        break;
      end
      @(negedge clk_core);
    end
    for (int e = 0; e < PORTS; e++)
      while (pending[e].size() != 0) refuse(pending[e].pop_front());
  endtask

  task automatic check_counters(string check);
    logic [31:0] value[COUNTERS];
    for (int a = 0; a < PORTS; a++) begin
      longint sum = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        read_register(counter_address(a, k), value[k]);
        expect_that(check, value[k] === 32'(expected_count[a][k]),
                    $sformatf("encapsulator %0d counter %0d is %0d, expected %0d", a, k, value[k], expected_count[a][k]));
        if (k != 0) sum += value[k];
      end
      expect_that("counter_sum", longint'(value[0]) == sum,
                  $sformatf("encapsulator %0d: frames seen %0d, counters 1 to 6 add to %0d", a, value[0], sum));
    end
  endtask

  task automatic set_context(int c, int label, int net_port, bit enable, bit sequenced, bit control_word,
                             bit tunnel, int tunnel_label = 0);
    write_register(tunnel_address(c), 32'(tunnel_label));
    write_register(ctx_return_address(c), {4'b0, tunnel, control_word, sequenced, enable, 2'b0, 2'(net_port), 20'(label)});
  endtask

  task automatic map_vlan(int a, int v, int c, bit valid = 1'b1);
    write_register(map_address(a, v), {16'b0, valid, 6'b0, 9'(c)});
  endtask

  // Core reset and everything the specification says about the time after it
  task automatic core_reset(string check, bit sweep);
    logic [31:0] data;
    AttachmentFrame early;
    @(negedge clk_core);
    rst_n = 1'b0;
    tx_port_reset = 4'hF;
    reset_models();
    early = make_frame(0, 124, UNTAGGED, 0, 0, "reset_first_cycle", OUTCOME_NO_MAP);
    send(early);
    wait_cycles(24);

    // access in the first cycle after the reset ends
    rst_n = 1'b1;
    release_cycle = cycle;
    access(1'b0, ADDRESS_RETURN_LABELS, '0, data);
    expect_that("reg_first_cycle", data === 32'h0000_00FF,
                $sformatf("RETURN_LABELS read in the first cycle after reset gives 0x%08x", data));
    tx_port_reset = 4'h0;

    // reads and writes during the clears
    expect_that("clear_status", return_clearing === 2'b11,
                $sformatf("return_clearing %b in the table clear", return_clearing));
    write_register(ctx_return_address(5), 32'h0100_5005);
    write_register(tunnel_address(5), 32'h0005_5005);
    write_register(sequence_address(5), 32'h0000_1234);
    read_expect("reg_clear_reads", ctx_return_address(5), 0, '1);
    read_expect("reg_clear_reads", tunnel_address(5), 0, '1);
    read_expect("reg_clear_reads", sequence_address(5), 0, '1);
    for (int p = 0; p < PORTS; p++) begin
      read_register(ADDRESS_NEXT_HOP_HIGH + 24'(16 * p), data);
      if (data !== 0) note($sformatf("NEXT_HOP_HIGH[%0d] is 0x%08x after reset, no reset value is given", p, data));
      read_register(ADDRESS_NEXT_HOP_LOW + 24'(16 * p), data);
      if (data !== 0) note($sformatf("NEXT_HOP_LOW[%0d] is 0x%08x after reset, no reset value is given", p, data));
    end
    write_register(ADDRESS_NEXT_HOP_HIGH + 24'h10, 32'h8ABC_1234);
    read_expect("reg_first_cycle", ADDRESS_NEXT_HOP_HIGH + 24'h10, 32'h8ABC_1234, MASK_NEXT_HOP_HIGH);
    write_register(map_address(1, 7), 32'h0000_8005);
    read_expect("vlan_clear_writes", map_address(1, 7), 0, '1);
    read_expect("reg_clear_reads", map_address(3, 4095), 0, '1);
    while (cycle - release_cycle < CONFIG_CLEAR + SETTLE_CYCLES) @(negedge clk_core);
    expect_that("clear_status", return_clearing === 2'b10,
                $sformatf("return_clearing %b in the map clear", return_clearing));
    read_expect("clear_write_refusal", ctx_return_address(5), 0, '1);
    read_expect("clear_write_refusal", tunnel_address(5), 0, '1);
    read_expect("clear_write_refusal", sequence_address(5), 0, '1);
    read_expect("reg_clear_reads", map_address(2, 9), 0, '1);
    while (cycle - release_cycle < MAP_CLEAR - 40) @(negedge clk_core);
    write_register(map_address(2, 9), 32'h0000_8107);
    read_expect("vlan_clear_writes", map_address(2, 9), 0, '1);
    while (cycle - release_cycle < MAP_CLEAR + SETTLE_CYCLES) @(negedge clk_core);
    expect_that("clear_status", return_clearing === 2'b00,
                $sformatf("return_clearing %b after both clears", return_clearing));
    read_expect("vlan_clear_writes", map_address(1, 7), 0, '1);
    read_expect("vlan_clear_writes", map_address(2, 9), 0, '1);
    write_register(map_address(1, 7), 32'h0000_8005);
    read_expect("vlan_clear_writes", map_address(1, 7), 32'h0000_8005, MASK_VLAN_MAP);
    write_register(map_address(1, 7), 32'h0);

    // the frame offered from the first cycle was dropped as having no map entry
    wait_quiet(check);
    expect_that("reset_first_cycle", early.end_cycle >= release_cycle && early.end_cycle < release_cycle + MAP_CLEAR,
                $sformatf("frame offered at reset release ended at cycle %0d, release at %0d", early.end_cycle, release_cycle));
    check_counters("reset_first_cycle");

    // every return register back at its reset value
    read_expect("reg_reset_values", ADDRESS_RETURN_LABELS, 32'h0000_00FF, '1);
    for (int p = 0; p < PORTS; p++)
      expect_that("reg_reset_values", tx_reset_discards[p] === 0,
                  $sformatf("network port %0d: counter 9 is %0d after reset", p, tx_reset_discards[p]));
    for (int c = 0; c < CONTEXTS; c++)
      if (sweep || c % 61 == 0 || c >= 200) begin
        read_expect("reg_reset_values", ctx_return_address(c), 0, '1);
        read_expect("reg_reset_values", tunnel_address(c), 0, '1);
        read_expect("reg_reset_values", sequence_address(c), 0, '1);
      end
    for (int a = 0; a < PORTS; a++)
      for (int v = 0; v < MAP_ENTRIES; v++)
        if (sweep || v % 97 == 0 || v < 80)
          read_expect("reg_reset_values", map_address(a, v), 0, '1);
    read_expect("reg_reset_values", counter_address(0, 7), 0, '1);
  endtask

  // Every return register written and read back
  task automatic test_register_readback();
    logic [31:0] pattern;
    $display("test: register readback");
    write_register(ADDRESS_RETURN_LABELS, 32'hFFFF_F5A3);
    read_expect("reg_readback", ADDRESS_RETURN_LABELS, 32'h0000_05A3, MASK_RETURN_LABELS);
    for (int p = 0; p < PORTS; p++) begin
      write_register(ADDRESS_NEXT_HOP_HIGH + 24'(16 * p), 32'h7000_0000 ^ (32'h8123_4567 + 32'(p * 32'h0101_0101)));
      write_register(ADDRESS_NEXT_HOP_LOW + 24'(16 * p), 32'hDEAD_BEE0 + 32'(p));
    end
    for (int p = 0; p < PORTS; p++) begin
      read_expect("reg_readback", ADDRESS_NEXT_HOP_HIGH + 24'(16 * p), shadow_next_hop_high[p], MASK_NEXT_HOP_HIGH);
      read_expect("reg_readback", ADDRESS_NEXT_HOP_LOW + 24'(16 * p), shadow_next_hop_low[p], '1);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      pattern = 32'(c) * 32'h9E37_79B9;
      write_register(ctx_return_address(c), pattern);
      write_register(tunnel_address(c), ~pattern);
      write_register(sequence_address(c), c % 37 == 0 ? 32'hFFFF_0000 : pattern ^ 32'h5A5A_0000);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      read_expect("reg_readback", ctx_return_address(c), shadow_ctx_return[c], MASK_CTX_RETURN);
      read_expect("reg_readback", tunnel_address(c), 32'(shadow_tunnel[c]), MASK_RET_TUNNEL);
      read_expect(c % 37 == 0 ? "ret_sequence_zero" : "reg_readback", sequence_address(c), 32'(next_sequence[c]), MASK_RET_SEQUENCE);
    end
    for (int a = 0; a < PORTS; a++)
      for (int v = 0; v < MAP_ENTRIES; v++)
        write_register(map_address(a, v), 32'(a * 7919 + v * 104729) | 32'hFFFF_0000);
    for (int a = 0; a < PORTS; a++)
      for (int v = 0; v < MAP_ENTRIES; v++)
        read_expect("reg_readback", map_address(a, v), 32'(shadow_map[a][v]), MASK_VLAN_MAP);

    // enable from clear restarts the numbering, a write with enable already set does not
    write_register(ctx_return_address(3), 32'h0000_1234);
    write_register(sequence_address(3), 32'd500);
    read_expect("sequence_enable", sequence_address(3), 32'd500, MASK_RET_SEQUENCE);
    write_register(ctx_return_address(3), 32'h0300_1234);
    read_expect("sequence_enable", sequence_address(3), 32'd1, MASK_RET_SEQUENCE);
    write_register(sequence_address(3), 32'd42);
    write_register(ctx_return_address(3), 32'h0300_4321);
    read_expect("sequence_enable", sequence_address(3), 32'd42, MASK_RET_SEQUENCE);
    write_register(sequence_address(3), 32'd0);
    read_expect("ret_sequence_zero", sequence_address(3), 32'd1, MASK_RET_SEQUENCE);
  endtask

  // Next hops, ports 1 and 3 tagged
  task automatic set_next_hops();
    write_register(ADDRESS_NEXT_HOP_HIGH + 24'h00, 32'h0000_0A1B);
    write_register(ADDRESS_NEXT_HOP_LOW  + 24'h00, 32'h2C3D_4E50);
    write_register(ADDRESS_NEXT_HOP_HIGH + 24'h10, 32'h8ABC_0A1B);
    write_register(ADDRESS_NEXT_HOP_LOW  + 24'h10, 32'h2C3D_4E51);
    write_register(ADDRESS_NEXT_HOP_HIGH + 24'h20, 32'h0FFF_FEDC);
    write_register(ADDRESS_NEXT_HOP_LOW  + 24'h20, 32'hBA98_7652);
    write_register(ADDRESS_NEXT_HOP_HIGH + 24'h30, 32'h8001_FEDC);
    write_register(ADDRESS_NEXT_HOP_LOW  + 24'h30, 32'hBA98_7653);
  endtask

  // VLAN map index of untagged, priority-tagged and tagged frames
  task automatic test_map_index();
    $display("test: map index");
    for (int c = 100; c < 104; c++) set_context(c, 20'hC0000 + c, 0, 1, 1, 1, 0);
    map_vlan(2, 0, 100);
    map_vlan(2, 5, 101);
    map_vlan(2, 4095, 102);
    map_vlan(3, 5, 103);
    send(make_frame(2, 60, UNTAGGED, 0, 0, "map_index", OUTCOME_SENT));
    send(make_frame(2, 64, TAGGED, 0, 5, "map_index", OUTCOME_SENT));
    send(make_frame(2, 65, TAGGED, 5, 15, "map_index", OUTCOME_SENT));
    send(make_frame(2, 66, TAGGED, 4095, 0, "map_index", OUTCOME_SENT));
    send(make_frame(2, 67, OTHER_TPID, 5, 0, "map_index", OUTCOME_SENT));
    send(make_frame(2, 68, TAGGED, 6, 0, "map_index", OUTCOME_NO_MAP));
    send(make_frame(3, 69, TAGGED, 5, 0, "map_index", OUTCOME_SENT));
    send(make_frame(3, 70, UNTAGGED, 0, 0, "map_index", OUTCOME_NO_MAP));
    wait_quiet("map_index");
    check_counters("map_index");
  endtask

  // Tunnel label, control word and next-hop tag in all eight combinations
  task automatic test_header_variants();
    $display("test: header variants and payload lengths");
    write_register(ADDRESS_RETURN_LABELS, 32'h0000_053C);
    for (int k = 0; k < 8; k++) begin
      int port = (k[0] ? 2 : 0) + k[2];
      set_context(16 + k, 20'hF0000 + 20'h1111 * k, port, 1, k[1], k[1], k[0], 20'hABC00 + k);
      map_vlan(k % 4, 200 + k, 16 + k);
    end
    for (int length = 60; length < 68; length++)
      for (int k = 0; k < 8; k++)
        send(make_frame(k % 4, length, TAGGED, 200 + k, k, "header_variants", OUTCOME_SENT));
    send(make_frame(3, 1536, TAGGED, 207, 0, "header_variants", OUTCOME_SENT));
    send(make_frame(2, 1535, TAGGED, 206, 0, "header_variants", OUTCOME_SENT));
    send(make_frame(1, 1533, TAGGED, 205, 0, "header_variants", OUTCOME_SENT));
    send(make_frame(0, 1534, TAGGED, 204, 0, "header_variants", OUTCOME_SENT));
    wait_quiet("header_variants");
    check_counters("header_variants");
  endtask

  // Sequence numbering rules on one sequenced and one unsequenced context
  task automatic send_and_drain(AttachmentFrame frame, string check);
    send(frame);
    wait_quiet(check);
  endtask

  task automatic test_sequence();
    $display("test: sequence numbering");
    set_context(200, 20'h12345, 2, 0, 1, 1, 1, 20'h54321);
    map_vlan(1, 10, 200);
    write_register(ctx_return_address(200), 32'h0F21_2345);
    read_expect("sequence_enable", sequence_address(200), 1, MASK_RET_SEQUENCE);
    for (int i = 0; i < 3; i++) send(make_frame(1, 100 + i, TAGGED, 10, 0, "sequence_enable", OUTCOME_SENT));
    wait_quiet("sequence_enable");
    read_expect("sequence_enable", sequence_address(200), 4, MASK_RET_SEQUENCE);

    write_register(ctx_return_address(200), 32'h0F21_2346);
    send_and_drain(make_frame(1, 90, TAGGED, 10, 0, "sequence_enable", OUTCOME_SENT), "sequence_enable");

    write_register(ctx_return_address(200), 32'h0E21_2346);
    send_and_drain(make_frame(1, 90, TAGGED, 10, 0, "sequence_reenable", OUTCOME_DISABLED), "sequence_reenable");
    write_register(ctx_return_address(200), 32'h0F21_2346);
    read_expect("sequence_reenable", sequence_address(200), 1, MASK_RET_SEQUENCE);
    send_and_drain(make_frame(1, 91, TAGGED, 10, 0, "sequence_reenable", OUTCOME_SENT), "sequence_reenable");

    write_register(sequence_address(200), 32'h0000_1234);
    send(make_frame(1, 92, TAGGED, 10, 0, "sequence_write", OUTCOME_SENT));
    send(make_frame(1, 93, TAGGED, 10, 0, "sequence_write", OUTCOME_SENT));
    wait_quiet("sequence_write");
    write_register(sequence_address(200), 32'h0);
    read_expect("ret_sequence_zero", sequence_address(200), 1, MASK_RET_SEQUENCE);
    send_and_drain(make_frame(1, 94, TAGGED, 10, 0, "ret_sequence_zero", OUTCOME_SENT), "ret_sequence_zero");

    write_register(sequence_address(200), 32'd65534);
    for (int i = 0; i < 4; i++) send(make_frame(1, 95 + i, TAGGED, 10, 0, "sequence_wrap", OUTCOME_SENT));
    wait_quiet("sequence_wrap");
    read_expect("sequence_wrap", sequence_address(200), 3, MASK_RET_SEQUENCE);

    set_context(201, 20'h0BEEF, 2, 1, 0, 1, 0);
    map_vlan(1, 11, 201);
    write_register(sequence_address(201), 32'd77);
    for (int i = 0; i < 3; i++) send(make_frame(1, 80 + i, TAGGED, 11, 0, "unsequenced", OUTCOME_SENT));
    wait_quiet("unsequenced");
    read_expect("unsequenced", sequence_address(201), 77, MASK_RET_SEQUENCE);
    check_counters("sequence_counters");
  endtask

  // Every drop reason in order, then a refusal while the transmit port is in reset
  task automatic test_drop_order();
    AttachmentFrame frame;
    $display("test: drop reasons and their order");
    set_context(210, 20'h0D210, 3, 1, 1, 1, 0);
    set_context(211, 20'h0D211, 3, 0, 1, 1, 0);
    set_context(212, 20'h0D212, 3, 1, 1, 1, 0);
    set_context(213, 20'h0D213, 3, 1, 1, 1, 0);
    map_vlan(3, 301, 210);
    map_vlan(3, 302, 211);
    map_vlan(3, 303, 213, 1'b0);
    map_vlan(3, 304, 212);

    frame = make_frame(3, 1560, TAGGED, 301, 0, "drop_order", OUTCOME_MAC_ERROR);
    frame.error_kind = BAD_FCS;
    send(frame);
    frame = make_frame(3, 100, TAGGED, 301, 0, "drop_order", OUTCOME_MAC_ERROR);
    frame.error_kind = LENGTH_ERROR;
    send(frame);
    frame = make_frame(3, 120, TAGGED, 300, 0, "drop_order", OUTCOME_MAC_ERROR);
    frame.error_kind = PORT_RESET_CUT;
    frame.cut_bytes  = 40;
    send(frame);
    send(make_frame(3, 1537, TAGGED, 300, 0, "drop_order", OUTCOME_TOO_LONG));
    send(make_frame(3, 1596, TAGGED, 301, 0, "drop_order", OUTCOME_TOO_LONG));
    send(make_frame(3, 1536, TAGGED, 301, 0, "drop_order", OUTCOME_SENT));
    send(make_frame(3, 100, TAGGED, 300, 0, "drop_order", OUTCOME_NO_MAP));
    send(make_frame(3, 100, TAGGED, 303, 0, "drop_order", OUTCOME_NO_MAP));
    send(make_frame(3, 100, TAGGED, 302, 0, "drop_order", OUTCOME_DISABLED));
    wait_quiet("drop_order");
    check_counters("drop_order");

    $display("test: refusal while the transmit port is in reset");
    @(negedge clk_core);
    tx_port_reset[3] = 1'b1;
    for (int i = 0; i < 3; i++) send(make_frame(3, 200, TAGGED, 304, 0, "tx_reset_refusal", OUTCOME_REFUSED));
    wait_quiet("tx_reset_refusal");
    tx_port_reset[3] = 1'b0;
    wait_cycles(4);
    send_and_drain(make_frame(3, 200, TAGGED, 304, 0, "tx_reset_refusal", OUTCOME_SENT), "tx_reset_refusal");
    read_expect("tx_reset_refusal", sequence_address(212), 2, MASK_RET_SEQUENCE);
    check_counters("drop_order");
  endtask

  // Admission against the exact room of a paused network FIFO
  task automatic test_exact_room();
    $display("test: admission against the exact room");
    set_context(220, 20'h0E220, 2, 1, 1, 1, 1, 20'h0E221);
    map_vlan(0, 20, 220);
    tx_pause[2] = 1'b1;
    send(make_frame(0, 1536, TAGGED, 20, 0, "admission_exact_room", OUTCOME_SENT));
    send(make_frame(0, 1536, TAGGED, 20, 0, "admission_exact_room", OUTCOME_SENT));
    send(make_frame(0, 946, TAGGED, 20, 0, "admission_exact_room", OUTCOME_REFUSED));
    send(make_frame(0, 942, TAGGED, 20, 0, "admission_exact_room", OUTCOME_SENT));
    send(make_frame(0, 60, TAGGED, 20, 0, "admission_exact_room", OUTCOME_REFUSED));
    wait_quiet("admission_exact_room");
    expect_that("admission_exact_room", tx_fill[2] == TX_FIFO_WORDS,
                $sformatf("paused network FIFO holds %0d words, expected exactly full", tx_fill[2]));
    @(negedge clk_core);
    tx_pause[2] = 1'b0;
    wait_quiet("admission_exact_room");
    check_counters("admission_exact_room");
  endtask

  // Round robin of four encapsulators on one network port
  task automatic test_round_robin();
    longint start;
    int     expected_order[$];
    $display("test: round robin on one network port");
    for (int a = 0; a < PORTS; a++) begin
      set_context(230 + a, 20'h0F230 + a, 0, 1, 1, 1, 0);
      map_vlan(a, 30, 230 + a);
    end
    set_context(234, 20'h0F234, 1, 1, 1, 1, 0);
    map_vlan(1, 31, 234);
    grant_log[0].delete();
    send(make_frame(0, 1536, TAGGED, 30, 0, "round_robin", OUTCOME_SENT));
    start = rx_line_free[0];
    for (int i = 0; i < 3; i++) send(make_frame(0, 64, TAGGED, 30, 0, "round_robin", OUTCOME_SENT));
    for (int a = 1; a < PORTS; a++)
      for (int i = 0; i < 3; i++) send(make_frame(a, 64, TAGGED, 30, 0, "round_robin", OUTCOME_SENT), start + 200);
    wait_quiet("round_robin");
    expected_order = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0};
    expect_that("round_robin", same_order(grant_log[0], expected_order),
                $sformatf("network port 0 served encapsulators %s, expected %s",
                          order_text(grant_log[0]), order_text(expected_order)));

    $display("test: frame order of one encapsulator across network ports");
    send(make_frame(0, 1536, TAGGED, 30, 0, "encapsulator_order", OUTCOME_SENT));
    start = rx_line_free[0];
    send(make_frame(1, 64, TAGGED, 30, 0, "encapsulator_order", OUTCOME_SENT), start + 100);
    send(make_frame(1, 64, TAGGED, 31, 0, "encapsulator_order", OUTCOME_SENT));
    wait_quiet("encapsulator_order");
    check_counters("round_robin");
  endtask

  function automatic bit same_order(int seen[$], int wanted[$]);
    if (seen.size() != wanted.size()) return 0;
    foreach (seen[i]) if (seen[i] != wanted[i]) return 0;
    return 1;
  endfunction

  function automatic string order_text(int values[$]);
    string text = "";
    foreach (values[i]) text = {text, $sformatf("%0d ", values[i])};
    return text;
  endfunction

  // R6: one attachment port at line rate of 128-byte frames into one network port
  task automatic test_line_rate_refusal();
    int sent_before = expected_count[0][OUTCOME_SENT];
    int refused_before = expected_count[0][OUTCOME_REFUSED];
    $display("test: attachment line rate into one network port");
    set_context(240, 20'h0A240, 0, 1, 1, 1, 1, 20'h0A241);
    map_vlan(0, 40, 240);
    rx_mac_drops[0] = 0;
    for (int i = 0; i < 500; i++) send(make_frame(0, 124, TAGGED, 40, 0, "r6_line_rate", OUTCOME_EITHER));
    wait_quiet("r6_line_rate");
    $display("      %0d frames sent, %0d refused", expected_count[0][OUTCOME_SENT] - sent_before,
             expected_count[0][OUTCOME_REFUSED] - refused_before);
    expect_that("r6_line_rate", expected_count[0][OUTCOME_REFUSED] - refused_before > 0, "no frame was refused");
    expect_that("r6_line_rate", rx_mac_drops[0] == 0, $sformatf("%0d frames dropped at the receive FIFO", rx_mac_drops[0]));
    read_expect("r6_line_rate", sequence_address(240), 1 + expected_count[0][OUTCOME_SENT] - sent_before, MASK_RET_SEQUENCE);
    check_counters("r6_line_rate");
  endtask

  // Transmit port reset with whole frames in the FIFO and in the middle of a frame
  task automatic test_tx_reset_mid_frame();
    AttachmentFrame held;
    longint tx_release;
    int waited = 0;
    $display("test: transmit reset with frames in the FIFO and in the middle of a frame");
    set_context(250, 20'h0B250, 1, 1, 1, 1, 1, 20'h0B251);
    map_vlan(2, 50, 250);

    send_and_drain(make_frame(2, 100, TAGGED, 50, 0, "tx_reset_mid_frame", OUTCOME_SENT), "tx_reset_mid_frame");
    tx_pause[1] = 1'b1;
    send(make_frame(2, 100, TAGGED, 50, 0, "tx_reset_mid_frame", OUTCOME_SENT));
    send(make_frame(2, 200, TAGGED, 50, 0, "tx_reset_mid_frame", OUTCOME_SENT));
    send(make_frame(2, 1536, TAGGED, 50, 0, "tx_reset_mid_frame", OUTCOME_SENT));
    while (!(observing[1] && observed[1].size() > 400) && waited < 100_000) begin
      waited++;
      @(negedge clk_core);
    end
    expect_that("tx_reset_mid_frame", observing[1], "long frame never started on network port 1");
    tx_port_reset[1] = 1'b1;
    wait_cycles(40);

    // a frame whose last word is taken in the first cycle after the reset
    held = make_frame(2, 100, TAGGED, 50, 0, "tx_reset_first_cycle", OUTCOME_SENT);
    rx_hold_last[2] = 1'b1;
    send(held);
    waited = 0;
    while ((rx_line_frame[2].size() != 0 || rx_words[2].size() != 0 || rx_fill[2] != 1) && waited < 100_000) begin
      waited++;
      @(negedge clk_core);
    end
    wait_cycles(8);
    rx_hold_last[2] = 1'b0;
    @(negedge clk_core);
    tx_pause[1] = 1'b0;
    tx_port_reset[1] = 1'b0;
    tx_release = cycle;
    wait_quiet("tx_reset_mid_frame");
    expect_that("tx_reset_first_cycle", held.end_cycle >= 0, "frame held at the reset never ended");
    if (held.end_cycle != tx_release)
      note($sformatf("held frame ended at cycle %0d, the first cycle after the transmit reset was %0d",
                     held.end_cycle, tx_release));
    expect_that("tx_reset_discards", expected_discards[1] == 3,
                $sformatf("testbench counted %0d frames to discard, meant 3", expected_discards[1]));
    send_and_drain(make_frame(2, 100, TAGGED, 50, 0, "tx_reset_mid_frame", OUTCOME_SENT), "tx_reset_mid_frame");
    read_expect("tx_reset_mid_frame", sequence_address(250), 7, MASK_RET_SEQUENCE);
    check_counters("tx_reset_mid_frame");
  endtask

  // Four attachment ports at line rate, each into its own network port
  task automatic test_throughput();
    longint start_ns;
    longint busy_before[PORTS];
    $display("test: four ports at line rate of 128-byte frames");
    for (int a = 0; a < PORTS; a++) begin
      set_context(260 + a, 20'h0C260 + a, a, 1, 1, 1, 1, 20'h0C270 + a);
      map_vlan(a, 60, 260 + a);
      rx_fill_peak[a] = 0;
      rx_mac_drops[a] = 0;
      busy_before[a] = tx_busy_ns[a];
    end
    start_ns = cycle * CYCLE_NS + 1000;
    for (int i = 0; i < 80; i++)
      for (int a = 0; a < PORTS; a++) send(make_frame(a, 124, TAGGED, 60, 0, "throughput", OUTCOME_SENT), start_ns);
    wait_quiet("throughput");
    for (int a = 0; a < PORTS; a++) begin
      expect_that("throughput", rx_mac_drops[a] == 0,
                  $sformatf("attachment %0d: %0d frames dropped at the receive FIFO", a, rx_mac_drops[a]));
      expect_that("throughput", rx_fill_peak[a] <= RX_FILL_LIMIT,
                  $sformatf("attachment %0d: receive FIFO reached %0d words, limit %0d", a, rx_fill_peak[a], RX_FILL_LIMIT));
      $display("      attachment %0d: receive FIFO peak %0d words, network port %0d busy %0d ns", a, rx_fill_peak[a],
               a, tx_busy_ns[a] - busy_before[a]);
    end
    check_counters("throughput");
  endtask

  // A CTX_RETURN write while a frame of the context waits for its network port
  task automatic test_config_at_frame_end();
    AttachmentFrame waiting, later;
    longint start;
    int waited = 0;
    $display("test: configuration taken at the frame end, number at admission");
    set_context(270, 20'h0D270, 3, 1, 1, 1, 0);
    set_context(271, 20'h0D271, 3, 1, 1, 1, 0);
    map_vlan(1, 70, 270);
    map_vlan(0, 71, 271);
    write_register(sequence_address(270), 32'd500);
    send(make_frame(0, 1536, TAGGED, 71, 0, "config_at_frame_end", OUTCOME_SENT));
    start = rx_line_free[0];
    waiting = make_frame(1, 80, TAGGED, 70, 0, "config_at_frame_end", OUTCOME_SENT);
    send(waiting, start + 100);
    while (waiting.end_cycle < 0 && waited < 100_000) begin
      waited++;
      @(negedge clk_core);
    end
    wait_cycles(8);
    expect_that("config_at_frame_end", observing[3], "long frame is not being written while the short one waits");
    write_register(ctx_return_address(270), 32'h0E3D_0270);
    write_register(ctx_return_address(270), 32'h0F3E_0270);
    later = make_frame(1, 81, TAGGED, 70, 0, "config_at_frame_end", OUTCOME_SENT);
    send(later);
    wait_quiet("config_at_frame_end");
    read_expect("config_at_frame_end", sequence_address(270), 3, MASK_RET_SEQUENCE);
    check_counters("config_at_frame_end");
  endtask

  // Header registers and the map written while a frame waits for its port
  task automatic test_header_at_frame_end();
    AttachmentFrame waiting, later;
    longint start;
    int waited = 0;
    $display("test: header registers and map taken at the frame end");
    set_context(290, 20'h0D290, 2, 1, 0, 1, 1, 20'h0D2F0);
    set_context(291, 20'h0D291, 2, 1, 0, 1, 0);
    set_context(292, 20'h0D292, 2, 1, 0, 0, 0);
    map_vlan(1, 90, 290);
    map_vlan(0, 91, 291);
    send(make_frame(0, 1536, TAGGED, 91, 0, "header_at_frame_end", OUTCOME_SENT));
    start = rx_line_free[0];
    waiting = make_frame(1, 70, TAGGED, 90, 0, "header_at_frame_end", OUTCOME_SENT);
    send(waiting, start + 100);
    while (waiting.end_cycle < 0 && waited < 100_000) begin
      waited++;
      @(negedge clk_core);
    end
    wait_cycles(8);

    // change every field of the waiting frame's header and its mapping
    write_register(ADDRESS_NEXT_HOP_HIGH + 24'h20, 32'h8765_1357);
    write_register(ADDRESS_NEXT_HOP_LOW + 24'h20, 32'h2468_ACE0);
    write_register(ADDRESS_RETURN_LABELS, 32'h0000_0211);
    write_register(tunnel_address(290), 32'h0D2F1);
    map_vlan(1, 90, 292);
    port_mac[2] = 48'h0A_0B_0C_0D_0E_0F;
    expect_that("header_at_frame_end", observing[2], "long frame is not being written while the short one waits");
    later = make_frame(1, 71, TAGGED, 90, 0, "header_at_frame_end", OUTCOME_SENT);
    send(later);
    wait_quiet("header_at_frame_end");
    check_counters("header_at_frame_end");
    port_mac[2] = usual_mac(2);
  endtask

  // Core reset in the middle of traffic on all four ports
  task automatic test_core_reset_mid_traffic();
    int waited = 0;
    $display("test: core reset in mid-traffic");
    for (int i = 0; i < 20; i++)
      for (int a = 0; a < PORTS; a++) send(make_frame(a, 300, TAGGED, 60, 0, "core_reset_mid_traffic", OUTCOME_ANY));
    while (!(observing[0] && observing[1]) && waited < 100_000) begin
      waited++;
      @(negedge clk_core);
    end
    expect_that("core_reset_mid_traffic", observing[0] && observing[1], "traffic never reached the network ports");
    wait_cycles(5);
    core_reset("core_reset_mid_traffic", 1'b0);
    set_next_hops();
    set_context(280, 20'h0E280, 1, 1, 1, 1, 1, 20'h0E281);
    map_vlan(3, 80, 280);
    for (int i = 0; i < 3; i++) send(make_frame(3, 130, TAGGED, 80, 0, "core_reset_mid_traffic", OUTCOME_SENT));
    wait_quiet("core_reset_mid_traffic");
    read_expect("core_reset_mid_traffic", sequence_address(280), 4, MASK_RET_SEQUENCE);
    check_counters("core_reset_mid_traffic");
  endtask

  // Run every test
  initial begin
    string checks[$] = '{"reset_ports_quiet", "reg_first_cycle", "reg_ack_timing", "reg_clear_reads",
                         "vlan_clear_writes", "reg_reset_values", "reg_readback", "ret_sequence_zero",
                         "reset_first_cycle", "map_index", "header_variants", "header_bytes", "payload_bytes",
                         "sequence_numbers", "sequence_enable", "sequence_reenable", "sequence_write",
                         "sequence_wrap", "unsequenced", "drop_order", "counter_sum", "tx_reset_refusal",
                         "admission_exact_room", "refusal_justified", "round_robin", "encapsulator_order",
                         "r6_line_rate", "tx_reset_mid_frame", "tx_reset_first_cycle", "tx_reset_discards",
                         "throughput", "config_at_frame_end", "header_at_frame_end", "core_reset_mid_traffic", "admission_fits",
                         "tx_word_per_cycle", "tx_no_underrun", "tx_protocol", "frame_match", "testbench_setup",
                         "clear_write_refusal", "clear_status"};
    foreach (checks[i]) declare(checks[i]);
    for (int p = 0; p < PORTS; p++) begin
      tx_sent_at[p] = -1;
      tx_next_ns[p] = 0;
      tx_busy_ns[p] = 0;
      rx_mac_drops[p] = 0;
      rx_fill_peak[p] = 0;
    end

    $display("test: reset, first-cycle access and clears");
    core_reset("reset", 1'b1);
    test_register_readback();
    $display("test: reset over written tables");
    core_reset("reset", 1'b1);
    set_next_hops();
    test_map_index();
    test_header_variants();
    test_sequence();
    test_drop_order();
    test_exact_room();
    test_round_robin();
    test_line_rate_refusal();
    test_tx_reset_mid_frame();
    test_throughput();
    test_config_at_frame_end();
    test_header_at_frame_end();
    test_core_reset_mid_traffic();

    finished = 1'b1;
    summarize();
    $finish;
  end

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    if (!finished) begin
      expect_that("watchdog", 0, "simulation ran out of time");
      summarize();
      $finish;
    end
  end

endmodule
