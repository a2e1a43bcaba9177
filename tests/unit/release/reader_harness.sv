// Engine model, release queue, egress reader and transmit sink of one port

`timescale 1ns / 1ps

module reader_harness
  import pwe_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  output logic               req_valid,
  input  logic               req_ready,
  output logic [SRAM_AW-1:0] req_address,
  output logic [4:0]         req_rows,

  input  logic               row_valid,
  input  logic [PORT_W-1:0]  row_port,
  input  logic [95:0]        row_data,
  input  logic               row_parity_error
);

  // settings
  int ready_percent   = 80;
  int done_percent    = 70;
  int push_percent    = 30;
  int length_mode     = 0;
  bit push_enable     = 1;
  int mac_percent     = 20;
  bit mac_hold        = 0;
  logic tx_port_reset = 1'b0;

  // results
  int failures         = 0;
  int frames_done      = 0;
  int frames_discarded = 0;
  int bytes_done       = 0;
  int read_dones       = 0;
  int parity_pulses    = 0;
  int row_errors       = 0;
  int words_in_frame   = 0;
  int pushes           = 0;
  int mac_frames       = 0;
  int frames_reported  = 0;
  bit after_reset_checked = 0;
  bit after_reset_ok      = 0;

  logic     release_push = 1'b0;
  release_t release_data = '0;
  logic     queue_valid, queue_ready, credit_return;
  release_t queue_data;

  logic        txw_valid, txw_last, txw_error;
  logic        txw_ready = 1'b0;
  logic [31:0] txw_data;
  logic [1:0]  txw_bytes;
  logic        read_done_valid;
  logic        read_done_ready = 1'b0;
  read_done_t  read_done;
  logic        parity_error;
  logic [31:0] tx_reset_discards;
  logic        tx_frame_sent = 1'b0;

  pwe_release_queue queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .release_push  (release_push),
    .release_data  (release_data),
    .pop_valid     (queue_valid),
    .pop_ready     (queue_ready),
    .pop_data      (queue_data),
    .credit_return (credit_return)
  );

  pwe_egress_reader #(.PORT(PORT)) reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .release_valid     (queue_valid),
    .release_ready     (queue_ready),
    .release_data      (queue_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_address       (req_address),
    .req_rows          (req_rows),
    .row_valid         (row_valid),
    .row_port          (row_port),
    .row_data          (row_data),
    .row_parity_error  (row_parity_error),
    .txw_valid         (txw_valid),
    .txw_ready         (txw_ready),
    .txw_data          (txw_data),
    .txw_last          (txw_last),
    .txw_bytes         (txw_bytes),
    .txw_error         (txw_error),
    .tx_port_reset     (tx_port_reset),
    .tx_frame_sent     (tx_frame_sent),
    .read_done_valid   (read_done_valid),
    .read_done_ready   (read_done_ready),
    .read_done         (read_done),
    .parity_error      (parity_error),
    .tx_reset_discards (tx_reset_discards)
  );

  // Expected frames and read_done entries

  typedef struct {
    release_t entry;
    int       row_first;
    int       rows;
  } frame_t;

  frame_t frames [$];
  frame_t dones [$];
  int     rows_pushed = 0;
  int     credits = RELEASE_CREDITS;
  bit     errors [$];
  int     rows_seen = 0;

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9e3779b1;
    x = x ^ (x >> 15);
    x = x * 32'h85ebca6b;
    return x ^ (x >> 13);
  endfunction

  function automatic logic [7:0] frame_byte(release_t entry, int index);
    logic [19:0] address;
    logic [95:0] row;
    address = row_address(entry.ctx, entry.slot, ROW_W'(index / 12));
    row = {mix({12'h0, address} * 3), mix({12'h0, address} * 3 + 1), mix({12'h0, address} * 3 + 2)};
    return row[95 - 8 * (index % 12) -: 8];
  endfunction

  function automatic int random_length();
    case (length_mode)
      1: return SLOT_BYTES;
      2: return $urandom_range(14, 40);
      default:
        case ($urandom_range(0, 5))
          0: return $urandom_range(14, 40);
          1: return $urandom_range(41, 200);
          2: return $urandom_range(186, 198);
          3: return $urandom_range(SLOT_BYTES - 8, SLOT_BYTES);
          default: return $urandom_range(14, SLOT_BYTES);
        endcase
    endcase
  endfunction

  // Engine model, pushes only with a credit
  always @(negedge clk) begin
    release_push = 1'b0;
    if (rst_n && push_enable && credits > 0 && ($urandom_range(1, 100) <= push_percent)) begin
      frame_t frame;
      release_data.ctx    = CTX_W'($urandom_range(0, CONTEXTS - 1));
      release_data.slot   = SLOT_W'($urandom_range(0, SLOTS - 1));
      release_data.length = LEN_W'(random_length());
      release_push = 1'b1;
      credits--;
      pushes++;
      frame.entry = release_data;
      frame.row_first = rows_pushed;
      frame.rows = (int'(release_data.length) + 11) / 12;
      rows_pushed += frame.rows;
      frames.push_back(frame);
      dones.push_back(frame);
    end
  end

  always @(posedge clk) begin
    if (credit_return) begin
      credits++;
      if (credits > RELEASE_CREDITS) begin
        $display("FAIL port %0d got more credits back than it spent", PORT);
        failures++;
      end
    end
  end

  // Sink and read_done handshakes
  always @(negedge clk) begin
    txw_ready       = !tx_port_reset && ($urandom_range(1, 100) <= ready_percent);
    read_done_ready = ($urandom_range(1, 100) <= done_percent);
  end

  // MAC model
  // Whole frames leave one at a time, each reported one to three cycles
  // later as the report crosses from the transmit clock. A reset flushes the
  // frames not yet sent, but a report already on its way still arrives.
  int report_delays [$];
  int mac_wait = 0;

  task automatic send_frame(int delay);
    mac_frames--;
    report_delays.push_back(delay);
    mac_wait = 3;
  endtask

  always @(negedge clk) begin
    tx_frame_sent = 1'b0;
    foreach (report_delays[i]) report_delays[i]--;
    if (report_delays.size() > 0 && report_delays[0] <= 0) begin
      void'(report_delays.pop_front());
      tx_frame_sent = 1'b1;
      frames_reported++;
    end
    if (mac_wait > 0) mac_wait--;
    else if (!tx_port_reset && !mac_hold && mac_frames > 0 && $urandom_range(1, 100) <= mac_percent)
      send_frame($urandom_range(1, 3));
  end

  // Rows back to this port
  always @(posedge clk) begin
    if (row_valid && row_port == PORT_W'(PORT)) begin
      errors.push_back(row_parity_error);
      rows_seen++;
      if (row_parity_error) row_errors++;
      if (!reader.rows.write_ready) begin
        $display("FAIL port %0d row buffer refused a row", PORT);
        failures++;
      end
    end
    if (parity_error) parity_pulses++;
  end

  // Check the transmit words
  bit reset_before = 0;

  always @(posedge clk) begin
    reset_before <= tx_port_reset;

    if (tx_port_reset && txw_valid) begin
      $display("FAIL port %0d wrote a word during a transmit reset", PORT);
      failures++;
    end

    if (tx_port_reset && queue_valid && queue_ready) begin
      $display("FAIL port %0d took a release during a transmit reset", PORT);
      failures++;
    end

    // the MAC drops the partial frame and the whole frames not yet sent
    if (tx_port_reset && words_in_frame > 0) begin
      frames_discarded++;
      words_in_frame = 0;
      void'(frames.pop_front());
    end
    if (tx_port_reset) begin
      frames_discarded += mac_frames;
      mac_frames = 0;
    end

    if (reset_before && !tx_port_reset && !after_reset_checked) begin
      after_reset_checked = 1;
      after_reset_ok = txw_valid && txw_ready && words_in_frame == 0;
    end

    if (txw_valid && txw_ready) begin
      if (frames.size() == 0) begin
        $display("FAIL port %0d word with no frame expected", PORT);
        failures++;
      end else begin
        frame_t frame;
        int length, offset, valid_bytes;
        bit last, error;
        frame = frames[0];
        length = int'(frame.entry.length);
        offset = 4 * words_in_frame;
        last = (offset + 4 >= length);
        valid_bytes = last ? length - offset : 4;
        for (int b = 0; b < valid_bytes; b++) begin
          if (txw_data[31 - 8 * b -: 8] != frame_byte(frame.entry, offset + b)) begin
            $display("FAIL port %0d frame %0d byte %0d is %02x, expected %02x", PORT,
                     frames_done, offset + b, txw_data[31 - 8 * b -: 8], frame_byte(frame.entry, offset + b));
            failures++;
            break;
          end
        end
        if (txw_last != last) begin
          $display("FAIL port %0d last flag %0d at byte %0d of %0d", PORT, txw_last, offset, length);
          failures++;
        end
        if (last) begin
          error = 0;
          for (int r = 0; r < frame.rows; r++) error |= errors[frame.row_first + r];
          if (int'(txw_bytes) != valid_bytes - 1) begin
            $display("FAIL port %0d bytes %0d, expected %0d", PORT, txw_bytes, valid_bytes - 1);
            failures++;
          end
          if (txw_error != error) begin
            $display("FAIL port %0d error flag %0d, expected %0d", PORT, txw_error, error);
            failures++;
          end
          frames_done++;
          mac_frames++;
          bytes_done += length;
          words_in_frame = 0;
          void'(frames.pop_front());
        end else begin
          words_in_frame++;
        end
      end
    end

    // read_done only after the packet's last row
    if (read_done_valid && read_done_ready) begin
      frame_t frame;
      frame = dones.pop_front();
      read_dones++;
      if (read_done.ctx != frame.entry.ctx || read_done.slot != frame.entry.slot) begin
        $display("FAIL port %0d read_done %0d.%0d, expected %0d.%0d", PORT, read_done.ctx,
                 read_done.slot, frame.entry.ctx, frame.entry.slot);
        failures++;
      end
      if (rows_seen < frame.row_first + frame.rows) begin
        $display("FAIL port %0d read_done before the last row", PORT);
        failures++;
      end
    end
  end

  // Final checks of the counters
  function automatic int final_check();
    int bad;
    bad = 0;
    if (tx_reset_discards != 32'(frames_discarded)) begin
      $display("FAIL port %0d discard counter %0d, expected %0d", PORT, tx_reset_discards, frames_discarded);
      bad++;
    end
    if (mac_frames != 0 || report_delays.size() != 0) begin
      $display("FAIL port %0d MAC still holds %0d frames and %0d reports", PORT, mac_frames, report_delays.size());
      bad++;
    end
    if (parity_pulses != row_errors) begin
      $display("FAIL port %0d parity pulses %0d, rows with errors %0d", PORT, parity_pulses, row_errors);
      bad++;
    end
    if (read_dones != pushes || frames.size() != 0) begin
      $display("FAIL port %0d pushed %0d, read_done %0d, frames left %0d", PORT, pushes, read_dones, frames.size());
      bad++;
    end
    if (credits != RELEASE_CREDITS) begin
      $display("FAIL port %0d holds %0d credits at the end", PORT, credits);
      bad++;
    end
    return bad + failures;
  endfunction

endmodule
