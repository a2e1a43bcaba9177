// Encapsulator of one attachment port

module pwe_encapsulator
  import pwe_pkg::CTX_W, pwe_pkg::SEQ_W, pwe_pkg::PORT_W;
  import pwe_return_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           rxw_valid,
  output logic                           rxw_ready,
  input  logic [31:0]                    rxw_data,
  input  logic                           rxw_last,
  input  logic [1:0]                     rxw_bytes,
  input  logic                           rxw_error,

  output logic                           lookup_request,
  output logic [CTX_W-1:0]               lookup_ctx,
  input  logic                           lookup_done,
  output logic                           take_request,
  output logic [CTX_W-1:0]               take_ctx,
  input  logic                           take_done,
  input  return_entry_t                  table_entry,
  input  header_t                        frame_header,

  output logic                           port_request,
  output logic [PORT_W-1:0]              port_select,
  input  logic                           port_granted,
  input  logic [RING_LOG2:0]             port_room,
  input  logic                           port_in_reset,
  output logic                           port_admit,
  output logic                           port_release,

  output logic                           txw_valid,
  input  logic                           txw_ready,
  output logic [31:0]                    txw_data,
  output logic                           txw_last,
  output logic [1:0]                     txw_bytes,

  input  logic                           map_request,
  input  logic                           map_write,
  input  logic [MAP_LOG2-1:0]            map_index,
  input  logic [31:0]                    map_write_data,
  output logic                           map_done,
  output logic                           map_refused,
  output logic [31:0]                    map_read_data,
  output logic                           map_clearing,

  output logic [ENCAP_COUNTERS-1:0][31:0] counters
);

  localparam int PW = RING_LOG2 + 1;
  localparam int DW = DESCRIPTOR_WORDS;

  typedef enum logic [2:0] {
    W_RECEIVE,
    W_CHECK,
    W_MAP,
    W_TABLE,
    W_DECIDE,
    W_DESCRIBE,
    W_RESERVE
  } write_state_e;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DESCRIBE,
    S_PREPARE,
    S_REQUEST,
    S_TAKE,
    S_LOAD,
    S_HEADER,
    S_FIELDS,
    S_PAYLOAD,
    S_TAIL,
    S_DISCARD
  } send_state_e;

  write_state_e              write_state;
  send_state_e               send_state;
  logic [ENCAP_COUNTERS-1:0] count_up;

  // Frame ring
  logic                 ring_write, ring_read;
  logic [RING_LOG2-1:0] ring_write_address, ring_read_address;
  logic [35:0]          ring_write_data, ring_read_data;

  pwe_ram_1r1w #(.WIDTH(36), .DEPTH(2 ** RING_LOG2)) ring (
    .clk           (clk),
    .write_enable  (ring_write),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_enable   (ring_read),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data)
  );

  // VLAN map
  logic                map_ram_write, map_ram_read, lookup_issue, host_reading;
  logic                host_start, host_read_issue;
  logic [MAP_LOG2-1:0] clear_index, frame_vlan;
  logic [9:0]          map_entry;

  // Hold a host write while a frame end looks up the map and the table,
  // so that the frame sees the map as it stands when its row is read.
  logic frame_lookup;

  assign frame_lookup    = write_state inside {W_CHECK, W_MAP, W_TABLE};
  assign lookup_issue    = write_state == W_CHECK;
  assign host_start      = map_request && !map_done && !host_reading && !(map_write && frame_lookup);
  assign host_read_issue = host_start && !map_write && !map_clearing && !lookup_issue;
  assign map_ram_write   = map_clearing || (host_start && map_write);
  assign map_ram_read    = lookup_issue || host_read_issue;

  pwe_ram_1r1w #(.WIDTH(10), .DEPTH(2 ** MAP_LOG2)) map (
    .clk           (clk),
    .write_enable  (map_ram_write),
    .write_address (map_clearing ? clear_index : map_index),
    .write_data    (map_clearing ? 10'd0 : {map_write_data[15], map_write_data[8:0]}),
    .read_enable   (map_ram_read),
    .read_address  (lookup_issue ? frame_vlan : map_index),
    .read_data     (map_entry)
  );

  // Clear the map after reset
  // The host reads zero meanwhile, and its writes are refused because the
  // clear owns the write port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_clearing  <= 1'b1;
      clear_index   <= '0;
      host_reading  <= 1'b0;
      map_done      <= 1'b0;
      map_refused   <= 1'b0;
      map_read_data <= '0;
    end else begin
      if (map_clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == '1) map_clearing <= 1'b0;
      end

      map_done     <= 1'b0;
      map_refused  <= 1'b0;
      host_reading <= host_read_issue;
      if (host_reading) begin
        map_done      <= 1'b1;
        map_read_data <= {16'd0, map_entry[9], 6'd0, map_entry[8:0]};
      end else if (host_start && (map_write || map_clearing)) begin
        map_done      <= 1'b1;
        map_refused   <= map_write && map_clearing;
        map_read_data <= '0;
      end
    end
  end

  // Receive frames into the ring
  // Each frame starts with six reserved words for its descriptor. Words
  // past the longest payload are taken but not stored, because such a
  // frame is dropped anyway.
  logic [PW-1:0]        write_pointer, frame_start, free_pointer, ring_used;
  logic [8:0]           word_index, frame_words;
  logic                 running, keep_word, accept, frame_error, frame_long, commit, take_frame;
  logic [1:0]           frame_bytes;
  logic [RING_LOG2-1:0] frames_ready;
  return_settings_t     frame_settings;
  logic [19:0]          frame_tunnel;
  header_t              frame_fields;
  logic [2:0]           describe_word;
  descriptor_t          written;
  logic [35:0]          written_word;

  assign ring_used = write_pointer - free_pointer;
  assign keep_word = word_index != 9'(PAYLOAD_WORDS);
  assign rxw_ready = running && write_state == W_RECEIVE && (!keep_word || !ring_used[RING_LOG2]);
  assign accept    = rxw_valid && rxw_ready;
  assign commit    = write_state == W_DESCRIBE && describe_word == 3'(DW - 1);

  assign lookup_request = write_state == W_TABLE;

  assign written = '{
    spare:        '0,
    words:        frame_words,
    bytes:        frame_bytes,
    ctx:          lookup_ctx,
    settings:     frame_settings,
    tunnel_label: frame_tunnel,
    header:       frame_fields
  };

  // Pick the descriptor word by compare, because a variable part-select
  // of the whole descriptor is built as a wide shifter.
  always_comb begin
    written_word = '0;
    for (int w = 0; w < DW; w++)
      if (describe_word == 3'(w)) written_word = written[36 * (DW - 1 - w) +: 36];
  end

  always_comb begin
    ring_write         = accept && keep_word;
    ring_write_address = write_pointer[RING_LOG2-1:0];
    ring_write_data    = {4'd0, rxw_data};
    if (write_state == W_DECIDE || write_state == W_DESCRIBE) begin
      ring_write         = write_state == W_DESCRIBE || frame_settings.enable;
      ring_write_address = frame_start[RING_LOG2-1:0] + RING_LOG2'(describe_word);
      ring_write_data    = written_word;
    end
  end

  // take no word while in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state   <= W_RECEIVE;
      write_pointer <= PW'(DW);
      frame_start   <= '0;
      word_index    <= '0;
      frame_vlan    <= '0;
      frame_words   <= '0;
      frame_bytes   <= '0;
      frame_error   <= 1'b0;
      frame_long    <= 1'b0;
      lookup_ctx    <= '0;
      frame_settings <= '0;
      frame_tunnel  <= '0;
      frame_fields  <= '0;
      describe_word <= '0;
    end else begin
      unique case (write_state)
        W_RECEIVE: begin
          if (accept) begin
            if (keep_word) write_pointer <= write_pointer + 1'b1;
            if (word_index == 9'd3)
              frame_vlan <= rxw_data[31:16] == 16'h8100 ? rxw_data[11:0] : '0;
            if (rxw_last) begin
              word_index  <= '0;
              frame_words <= word_index + 1'b1;
              frame_bytes <= rxw_bytes;
              frame_error <= rxw_error;
              frame_long  <= !keep_word;
              write_state <= W_CHECK;
            end else if (keep_word) begin
              word_index  <= word_index + 1'b1;
            end
          end
        end

        // take the reasons in order, the map read is issued here
        W_CHECK: begin
          frame_vlan  <= '0;
          write_state <= W_MAP;
          if (frame_error || frame_long) begin
            write_pointer <= frame_start + PW'(DW);
            write_state   <= W_RECEIVE;
          end
        end

        W_MAP: begin
          lookup_ctx  <= map_entry[8:0];
          write_state <= W_TABLE;
          if (map_clearing || !map_entry[9]) begin
            write_pointer <= frame_start + PW'(DW);
            write_state   <= W_RECEIVE;
          end
        end

        W_TABLE: begin
          if (lookup_done) begin
            frame_settings <= table_entry.settings;
            frame_tunnel   <= table_entry.tunnel_label;
            frame_fields   <= frame_header;
            write_state <= W_DECIDE;
          end
        end

        W_DECIDE: begin
          write_state   <= W_DESCRIBE;
          describe_word <= 3'd1;
          if (!frame_settings.enable) begin
            describe_word <= '0;
            write_pointer <= frame_start + PW'(DW);
            write_state   <= W_RECEIVE;
          end
        end

        W_DESCRIBE: begin
          describe_word <= describe_word + 1'b1;
          if (commit) begin
            describe_word <= '0;
            frame_start   <= write_pointer;
            write_state   <= W_RESERVE;
          end
        end

        default: begin
          if (ring_used <= PW'(2 ** RING_LOG2 - DW)) begin
            write_pointer <= write_pointer + PW'(DW);
            write_state   <= W_RECEIVE;
          end
        end
      endcase
    end
  end

  // count frames decided on the receive side
  always_comb begin
    count_up                 = '0;
    count_up[COUNT_SEEN]     = accept && rxw_last;
    count_up[COUNT_MAC]      = write_state == W_CHECK && frame_error;
    count_up[COUNT_LONG]     = write_state == W_CHECK && !frame_error && frame_long;
    count_up[COUNT_NO_MAP]   = write_state == W_MAP && (map_clearing || !map_entry[9]);
    count_up[COUNT_DISABLED] = write_state == W_DECIDE && !frame_settings.enable;
    count_up[COUNT_SENT]     = port_admit;
    count_up[COUNT_REFUSED]  = send_state == S_REQUEST && port_granted && !port_admit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int n = 0; n < ENCAP_COUNTERS; n++)
        if (count_up[n]) counters[n] <= counters[n] + 1'b1;
    end
  end

  // frames queued for sending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frames_ready <= '0;
    else        frames_ready <= frames_ready + RING_LOG2'(commit) - RING_LOG2'(take_frame);
  end

  // Read ahead of the payload
  logic          fetch_inflight, fetch_issue, prefetch_valid, prefetch_pop, prefetch_flush, prefetch_ready;
  logic [8:0]    fetch_left;
  logic [PW-1:0] fetch_pointer;
  logic [31:0]   prefetch_head;
  logic [2:0]    prefetch_count;
  logic [2:0]    read_word;

  assign fetch_issue = fetch_left != '0 && send_state != S_DISCARD &&
                       (prefetch_count + 3'(fetch_inflight)) < 3'd4;
  assign take_frame  = send_state == S_IDLE && frames_ready != '0;
  assign ring_read   = fetch_issue || take_frame || (send_state == S_DESCRIBE && read_word != 3'(DW));

  always_comb begin
    if (fetch_left != '0) ring_read_address = fetch_pointer[RING_LOG2-1:0];
    else                  ring_read_address = free_pointer[RING_LOG2-1:0] + RING_LOG2'(read_word);
  end

  pwe_sync_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) prefetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (prefetch_flush),
    .write_valid (fetch_inflight),
    .write_ready (prefetch_ready),
    .write_data  (ring_read_data[31:0]),
    .read_valid  (prefetch_valid),
    .read_ready  (prefetch_pop),
    .read_data   (prefetch_head),
    .count       (prefetch_count)
  );

  // Send frames to their network port
  descriptor_t      frame;
  logic             frame_tagged;
  logic [10:0]      labels;
  logic [8:0]       out_words, payload_left;
  logic [SEQ_W-1:0] number;
  logic [1:0]       step;
  logic [15:0]      carry;
  logic             room, accepted, finish, abort;

  assign port_select  = frame.settings.port;
  assign port_request = send_state == S_REQUEST;
  assign room         = !port_in_reset && port_room >= (RING_LOG2 + 1)'(out_words);
  assign port_admit   = port_request && port_granted && room;
  assign take_request = send_state == S_TAKE;
  assign take_ctx     = frame.ctx;

  assign accepted   = txw_valid && txw_ready;
  assign finish   = accepted && txw_last;
  assign abort    = port_in_reset &&
                    send_state inside {S_LOAD, S_HEADER, S_FIELDS, S_PAYLOAD, S_TAIL};

  assign port_release   = (port_request && port_granted && !room) || (finish && !abort) ||
                          (send_state == S_DISCARD && !fetch_inflight);
  assign prefetch_flush = send_state == S_DISCARD && !fetch_inflight;
  assign prefetch_pop   = send_state == S_PAYLOAD && accepted;

  // Header words
  // The fields after the EtherType are shifted by two bytes like the
  // payload.
  logic [31:0] address_word, tunnel_entry, label_entry, control_word, field_word;
  logic [1:0]  aligned_last, field_last;

  assign tunnel_entry = {frame.tunnel_label, labels[10:8], 1'b0, labels[7:0]};
  assign label_entry  = {frame.settings.label, labels[10:8], 1'b1, labels[7:0]};
  assign control_word = {16'd0, number};
  assign aligned_last = frame_tagged ? 2'd3 : 2'd2;
  assign field_last   = 2'(frame.settings.tunnel) + 2'(frame.settings.control_word);

  always_comb begin
    unique case (step)
      2'd0:    address_word = frame.header.next_hop.address[47:16];
      2'd1:    address_word = {frame.header.next_hop.address[15:0], frame.header.source[47:32]};
      2'd2:    address_word = frame.header.source[31:0];
      default: address_word = {16'h8100, 4'd0, frame.header.next_hop.vlan};
    endcase
  end

  always_comb begin
    unique case (step)
      2'd0:    field_word = frame.settings.tunnel ? tunnel_entry : label_entry;
      2'd1:    field_word = frame.settings.tunnel ? label_entry : control_word;
      default: field_word = control_word;
    endcase
  end

  always_comb begin
    txw_valid = 1'b0;
    txw_data  = {carry, prefetch_head[31:16]};
    txw_last  = 1'b0;
    txw_bytes = 2'd3;
    unique case (send_state)
      S_HEADER: begin
        txw_valid = 1'b1;
        txw_data  = address_word;
      end
      S_FIELDS: begin
        txw_valid = 1'b1;
        txw_data  = {carry, field_word[31:16]};
      end
      S_PAYLOAD: begin
        txw_valid = prefetch_valid;
        txw_last  = payload_left == 9'd1 && !frame.bytes[1];
        txw_bytes = frame.bytes + 2'd2;
      end
      S_TAIL: begin
        txw_valid = 1'b1;
        txw_data  = {carry, 16'd0};
        txw_last  = 1'b1;
        txw_bytes = frame.bytes - 2'd2;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state     <= S_IDLE;
      free_pointer   <= '0;
      fetch_left     <= '0;
      fetch_pointer  <= '0;
      fetch_inflight <= 1'b0;
      frame          <= '0;
      read_word      <= '0;
      frame_tagged   <= 1'b0;
      labels         <= '0;
      out_words      <= '0;
      payload_left   <= '0;
      number         <= '0;
      step           <= '0;
      carry          <= '0;
    end else begin
      fetch_inflight <= fetch_issue;
      if (fetch_issue) begin
        fetch_left    <= fetch_left - 1'b1;
        fetch_pointer <= fetch_pointer + 1'b1;
      end

      unique case (send_state)
        S_IDLE: begin
          if (take_frame) begin
            read_word  <= 3'd1;
            send_state <= S_DESCRIBE;
          end
        end

        // shift the descriptor in, one ring word per cycle
        S_DESCRIBE: begin
          frame     <= {frame[36 * DW - 37:0], ring_read_data};
          read_word <= read_word + 1'b1;
          if (read_word == 3'(DW)) begin
            read_word  <= '0;
            send_state <= S_PREPARE;
          end
        end

        // fix the length of the frame on the wire
        S_PREPARE: begin
          frame_tagged <= frame.header.next_hop.vlan_tagged;
          labels       <= frame.header.labels;
          out_words    <= 9'd4 + 9'(frame.header.next_hop.vlan_tagged) + 9'(frame.settings.tunnel)
                          + 9'(frame.settings.control_word) + frame.words + 9'(frame.bytes[1]);
          send_state   <= S_REQUEST;
        end

        S_REQUEST: begin
          if (port_granted) begin
            if (room) begin
              fetch_left    <= frame.words;
              fetch_pointer <= free_pointer + PW'(DW);
              payload_left  <= frame.words;
              number        <= '0;
              send_state    <= frame.settings.sequenced ? S_TAKE : S_LOAD;
            end else begin
              free_pointer  <= free_pointer + PW'(DW) + PW'(frame.words);
              send_state    <= S_IDLE;
            end
          end
        end

        S_TAKE: begin
          if (take_done) begin
            number     <= table_entry.next_number;
            send_state <= S_LOAD;
          end
        end

        S_LOAD: begin
          step       <= '0;
          carry      <= 16'h8847;
          send_state <= abort ? S_DISCARD : S_HEADER;
        end

        S_HEADER: begin
          if (abort) begin
            send_state <= S_DISCARD;
          end else if (accepted) begin
            step <= step + 1'b1;
            if (step == aligned_last) begin
              step       <= '0;
              send_state <= S_FIELDS;
            end
          end
        end

        S_FIELDS: begin
          if (abort) begin
            send_state <= S_DISCARD;
          end else if (accepted) begin
            step  <= step + 1'b1;
            carry <= field_word[15:0];
            if (step == field_last) send_state <= S_PAYLOAD;
          end
        end

        S_PAYLOAD: begin
          if (abort) begin
            send_state <= S_DISCARD;
          end else if (accepted) begin
            carry        <= prefetch_head[15:0];
            payload_left <= payload_left - 1'b1;
            if (payload_left == 9'd1) send_state <= frame.bytes[1] ? S_TAIL : S_IDLE;
          end
        end

        S_TAIL: begin
          if (abort) send_state <= S_DISCARD;
          else if (accepted) send_state <= S_IDLE;
        end

        // stop reading ahead and empty the buffer once the last read is in
        S_DISCARD: begin
          fetch_left <= '0;
          if (!fetch_inflight) send_state <= S_IDLE;
        end

        default: send_state <= S_IDLE;
      endcase

      if ((finish && !abort) || (send_state == S_DISCARD && !fetch_inflight))
        free_pointer <= free_pointer + PW'(DW) + PW'(frame.words);
    end
  end

  // The read-ahead credit keeps the buffer from overflowing
  logic unused;
  assign unused = ^{prefetch_ready, frame.spare, table_entry.next_number, map_write_data[31:16],
                    map_write_data[14:9]};

endmodule
