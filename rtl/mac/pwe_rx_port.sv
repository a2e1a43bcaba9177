// Gigabit receive MAC and bridge FIFO

module pwe_rx_port
  import pwe_pkg::*;
  import pwe_mac_pkg::*;
#(
  parameter int FIFO_DEPTH_LOG2 = 10
) (
  input  logic        clk_rx,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        port_reset_request,

  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,

  output logic        rxw_valid,
  input  logic        rxw_ready,
  output logic [31:0] rxw_data,
  output logic        rxw_last,
  output logic [1:0]  rxw_bytes,
  output logic        rxw_error,
  output logic        frame_end,
  output logic [2:0]  frame_end_flags,
  output logic [10:0] frame_end_bytes,

  output logic        clock_present,
  output logic        port_in_reset,
  output logic        clock_lost,
  output logic [31:0] counters [8]
);

  localparam int PW          = FIFO_DEPTH_LOG2 + 1;
  localparam int FRAME_WORDS = MAX_FRAME_BYTES / 4;
  localparam logic [PW-1:0] FRAME_LIMIT = PW'(FRAME_WORDS);
  localparam int MIN_FRAME   = 64;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef enum logic [2:0] {
    RX_WAIT,
    RX_IDLE,
    RX_PREAMBLE,
    RX_DATA,
    RX_DROP
  } rx_state_e;

  // port reset
  // The core holds the port until it has seen the receive side enter reset,
  // so that a short request still resets both domains and both FIFO sides.
  // Both resets are also sampled as data, to report the reset state.
  /* verilator lint_off SYNCASYNCNET */
  logic port_enable, rst_rx_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rx_released, rst_alive_n;

  pwe_rx_clock_supervisor supervisor (
    .clk_rx        (clk_rx),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_alive_n   (rst_alive_n),
    .clock_present (clock_present),
    .clock_lost    (clock_lost)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) port_enable <= 1'b0;
    else port_enable <= !port_reset_request && clock_present && (port_enable || !rx_released);
  end

  pwe_reset_sync rx_reset (
    .clk(clk_rx), .rst_n_in(port_enable), .rst_n_out(rst_rx_n)
  );

  pwe_bit_sync rx_reset_to_core (
    .clk(clk_core), .rst_n(rst_core_n), .d(rst_rx_n), .q(rx_released)
  );

  assign port_in_reset = !port_enable || !rx_released;

  // register the line
  // The line register and the frame accounting are reset with the core
  // only, so they keep seeing the line while the port is held in reset.
  // The preamble and SFD bytes are recognized ahead of the register, to
  // keep the byte compare off the admission and byte packing paths.
  logic [7:0] line_data;
  logic       line_dv, line_er;
  logic       line_preamble, line_sfd;

  always_ff @(posedge clk_rx or negedge rst_alive_n) begin
    if (!rst_alive_n) begin
      line_data     <= '0;
      line_dv       <= 1'b0;
      line_er       <= 1'b0;
      line_preamble <= 1'b0;
      line_sfd      <= 1'b0;
    end else begin
      line_data     <= rx_data;
      line_dv       <= rx_dv;
      line_er       <= rx_er;
      line_preamble <= rx_data == 8'h55;
      line_sfd      <= rx_data == 8'hD5;
    end
  end

  // receive state
  rx_state_e   rx_state;
  logic [31:0] crc;
  logic [10:0] frame_bytes, kept_bytes;
  logic        frame_short, frame_long;
  logic        line_error;
  logic [31:0] tail;
  logic [2:0]  tail_count;
  logic        tail_full, keep_room;
  logic [31:0] part_word, full_word;
  logic [1:0]  part_count;
  logic        full_valid;
  logic        room, start_delimiter, admit, refuse, preamble_fault;
  logic        fifo_write_valid;
  logic [35:0] fifo_write_data;
  logic [PW-1:0] write_free;
  logic        emit;
  logic [7:0]  emit_byte;
  logic        length_error, fcs_error;
  logic [31:0] end_data;
  logic [1:0]  end_bytes;

  // judge the room for a whole frame
  // The compare with the constant limit is built bit by bit. A compare
  // operator becomes a carry chain in series with the FIFO's own
  // subtraction, which is too slow for the receive clock.
  function automatic logic frame_fits(logic [PW-1:0] free);
    logic fits;
    fits = 1'b1;
    for (int i = 0; i < PW; i++) fits = FRAME_LIMIT[i] ? free[i] && fits : free[i] || fits;
    return fits;
  endfunction

  // Pass a byte on once four newer bytes have arrived, to strip the FCS.
  // tail_full and keep_room are the count compares kept as registers,
  // because this term enables the FIFO word and missed the receive clock
  // on some placements.
  assign emit      = rx_state == RX_DATA && line_dv && tail_full && keep_room;
  assign emit_byte = tail[31:24];

  // judge the start of a burst
  // A burst must open with one or more 0x55 bytes and then the SFD. Any
  // other burst is dropped as a preamble fault, a burst of preamble alone
  // included.
  assign start_delimiter = rx_state == RX_PREAMBLE && line_dv && line_sfd;
  assign admit           = start_delimiter && room;
  assign refuse          = start_delimiter && !room;
  assign preamble_fault  = line_dv ? (rx_state == RX_IDLE && !line_preamble) ||
                                     (rx_state == RX_PREAMBLE && !line_sfd && !line_preamble)
                                   : rx_state == RX_PREAMBLE;

  // judge the frame at its end
  assign length_error = frame_short || frame_long || line_error;
  assign fcs_error    = crc != CRC_RESIDUE;

  always_comb begin
    if (part_count != 2'd0) begin
      end_data  = part_word;
      end_bytes = part_count - 2'd1;
    end else if (full_valid) begin
      end_data  = full_word;
      end_bytes = 2'd3;
    end else begin
      end_data  = '0;
      end_bytes = 2'd0;
    end

    // An errored frame carries its error class in place of its last bytes,
    // because the FIFO word has no spare bit for it. Bit 0 set means a
    // length or RX_ER error, clear means a bad FCS.
    if (length_error || fcs_error) end_data = {31'd0, length_error};
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_state         <= RX_WAIT;
      crc              <= '1;
      frame_bytes      <= '0;
      frame_short      <= 1'b1;
      frame_long       <= 1'b0;
      kept_bytes       <= '0;
      keep_room        <= 1'b1;
      line_error       <= 1'b0;
      tail             <= '0;
      tail_count       <= '0;
      tail_full        <= 1'b0;
      part_word        <= '0;
      part_count       <= '0;
      full_word        <= '0;
      full_valid       <= 1'b0;
      fifo_write_valid <= 1'b0;
      fifo_write_data  <= '0;
      room             <= 1'b0;
    end else begin
      fifo_write_valid <= 1'b0;
      room             <= frame_fits(write_free);

      case (rx_state)
        // wait for a gap after reset or a dropped frame
        RX_WAIT, RX_DROP: begin
          if (!line_dv) rx_state <= RX_IDLE;
        end

        RX_IDLE: begin
          line_error <= line_er;
          if (line_dv) rx_state <= line_preamble ? RX_PREAMBLE : RX_DROP;
        end

        // admit the frame at its SFD
        RX_PREAMBLE: begin
          line_error <= line_error | line_er;
          if (!line_dv) begin
            rx_state <= RX_IDLE;
          end else if (line_sfd) begin
            crc         <= '1;
            frame_bytes <= '0;
            frame_short <= 1'b1;
            frame_long  <= 1'b0;
            kept_bytes  <= '0;
            keep_room   <= 1'b1;
            tail_count  <= '0;
            tail_full   <= 1'b0;
            part_word   <= '0;
            part_count  <= '0;
            full_valid  <= 1'b0;
            rx_state    <= room ? RX_DATA : RX_DROP;
          end else if (!line_preamble) begin
            rx_state <= RX_DROP;
          end
        end

        RX_DATA: begin
          if (line_dv) begin
            crc        <= crc_step(crc, line_data);
            line_error <= line_error | line_er;
            tail       <= {tail[23:0], line_data};
            // keep the length limits beside the count, off the frame end path
            if (frame_bytes != '1) begin
              frame_bytes <= frame_bytes + 1'b1;
              frame_short <= frame_bytes < 11'(MIN_FRAME - 1);
              frame_long  <= frame_bytes >= 11'(MAX_FRAME_BYTES);
            end
            if (tail_count != 3'd4) begin
              tail_count <= tail_count + 1'b1;
              tail_full  <= tail_count == 3'd3;
            end

            // pack bytes, holding back each full word until the next byte
            if (emit) begin
              kept_bytes <= kept_bytes + 1'b1;
              keep_room  <= kept_bytes != 11'(MAX_FRAME_BYTES - 1);
              part_count <= part_count + 1'b1;
              part_word[{~part_count, 3'b000} +: 8] <= emit_byte;
              if (part_count == 2'd3) begin
                full_word  <= {part_word[31:8], emit_byte};
                full_valid <= 1'b1;
                part_word  <= '0;
              end
              if (part_count == 2'd0 && full_valid) begin
                full_valid       <= 1'b0;
                fifo_write_valid <= 1'b1;
                fifo_write_data  <= {1'b0, 1'b0, 2'd3, full_word};
              end
            end
          end else begin
            rx_state         <= RX_IDLE;
            fifo_write_valid <= 1'b1;
            fifo_write_data  <= {1'b1, length_error || fcs_error, end_bytes, end_data};
          end
        end

        default: rx_state <= RX_WAIT;
      endcase
    end
  end

  // bridge FIFO
  // Admission leaves room for a whole frame, so writes never see it full.
  logic        fifo_read_valid, fifo_read_ready;
  logic [35:0] fifo_read_data;
  logic        unused_write_ready;
  logic [PW-1:0] unused_read_count;

  pwe_async_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) fifo (
    .write_clk   (clk_rx),
    .write_rst_n (rst_rx_n),
    .write_valid (fifo_write_valid),
    .write_ready (unused_write_ready),
    .write_data  (fifo_write_data),
    .write_free  (write_free),
    .read_clk    (clk_core),
    .read_rst_n  (port_enable),
    .read_valid  (fifo_read_valid),
    .read_ready  (fifo_read_ready),
    .read_data   (fifo_read_data),
    .read_count  (unused_read_count)
  );

  // claim every burst on the line
  // Each burst is claimed once, by admission, a refusal or a preamble
  // fault. A burst that ends unclaimed was cut or hidden by a port reset.
  // The claims are decoded from registers on the port reset, which is
  // asserted asynchronously. The transmit port's frame report samples its
  // sequencer in the same way.
  logic burst_open, burst_claimed, line_discard;

  assign line_discard = burst_open && !line_dv && !burst_claimed && !preamble_fault;

  always_ff @(posedge clk_rx or negedge rst_alive_n) begin
    if (!rst_alive_n) begin
      burst_open    <= 1'b0;
      burst_claimed <= 1'b0;
    end else begin
      burst_open    <= line_dv;
      burst_claimed <= line_dv && (burst_claimed || admit || refuse || preamble_fault);
    end
  end

  // count admitted frames for the core, as a Gray count
  logic [PW-1:0] admitted, admitted_gray, admitted_sync;

  always_ff @(posedge clk_rx or negedge rst_alive_n) begin
    if (!rst_alive_n) begin
      admitted      <= '0;
      admitted_gray <= '0;
    end else if (admit) begin
      admitted      <= admitted + 1'b1;
      admitted_gray <= PW'(to_gray(12'(PW'(admitted + 1'b1))));
    end
  end

  pwe_bit_sync #(.WIDTH(PW)) admitted_to_core (
    .clk(clk_core), .rst_n(rst_core_n), .d(admitted_gray), .q(admitted_sync)
  );

  // count the line events for the core, as Gray counts
  // Events are refusals, unclaimed bursts and preamble faults, in that
  // order. Each count steps at most once a receive cycle, and the core
  // samples it every 2.5 receive cycles and adds the difference from its
  // last sample, so 4 bits never lap and no event is lost, whatever the gap
  // between bursts.
  localparam int EVENTS  = 3;
  localparam int EVENT_W = 4;
  logic [EVENTS-1:0]              event_now;
  logic [EVENTS-1:0][EVENT_W-1:0] event_count, event_gray, event_sync, event_core, event_taken,
                                  event_new;

  assign event_now = {preamble_fault, line_discard, refuse};

  always_ff @(posedge clk_rx or negedge rst_alive_n) begin
    if (!rst_alive_n) begin
      event_count <= '0;
      event_gray  <= '0;
    end else begin
      for (int e = 0; e < EVENTS; e++) begin
        if (event_now[e]) begin
          event_count[e] <= event_count[e] + 1'b1;
          event_gray[e]  <= EVENT_W'(to_gray(12'(EVENT_W'(event_count[e] + 1'b1))));
        end
      end
    end
  end

  for (genvar e = 0; e < EVENTS; e++) begin : line_event
    pwe_bit_sync #(.WIDTH(EVENT_W)) to_core (
      .clk(clk_core), .rst_n(rst_core_n), .d(event_gray[e]), .q(event_sync[e])
    );

    assign event_core[e] = EVENT_W'(from_gray(12'(event_sync[e])));
    assign event_new[e]  = event_core[e] - event_taken[e];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) event_taken <= '0;
    else             event_taken <= event_core;
  end

  // word stream, with an error word to close a frame cut by a reset
  logic        in_frame, abort_pending, take;
  logic [10:0] frame_length;
  logic        held, held_seen, flush_due;
  logic [PW-1:0] admitted_core, closed, flushed;

  always_comb begin
    if (abort_pending) begin
      rxw_valid       = 1'b1;
      rxw_data        = '0;
      rxw_last        = 1'b1;
      rxw_bytes       = 2'd3;
      rxw_error       = 1'b1;
      fifo_read_ready = 1'b0;
    end else begin
      rxw_valid       = fifo_read_valid && !port_in_reset;
      {rxw_last, rxw_error, rxw_bytes, rxw_data} = fifo_read_data;
      fifo_read_ready = rxw_ready && !port_in_reset;
    end
  end

  assign take = rxw_valid && rxw_ready;

  // report each frame end on the word stream
  assign frame_end       = take && rxw_last;
  assign frame_end_flags = {abort_pending, rxw_error && rxw_data[0], rxw_error};
  assign frame_end_bytes = abort_pending ? frame_length : frame_length + 11'(rxw_bytes) + 11'd1;

  // count the frames flushed by a port reset
  // A frame is closed by its last word or when its abort is decided. Once
  // both sides are in reset the admitted count has stopped, and a cycle
  // later its crossing has settled. Every admitted frame not closed then
  // has been flushed.
  assign held          = !port_enable && !rx_released;
  assign admitted_core = PW'(from_gray(12'(admitted_sync)));
  assign flushed       = admitted_core - closed;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_seen <= 1'b0;
      flush_due <= 1'b0;
      closed    <= '0;
    end else begin
      held_seen <= held;
      flush_due <= held && !held_seen;
      if (flush_due)
        closed <= admitted_core;
      else if ((take && rxw_last && !abort_pending) || (!take && !port_enable && in_frame && !abort_pending))
        closed <= closed + 1'b1;
    end
  end

  // count frames as the core takes them
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_frame      <= 1'b0;
      abort_pending <= 1'b0;
      frame_length  <= '0;
      for (int i = 0; i < 8; i++) counters[i] <= '0;
    end else begin
      if (take) begin
        if (abort_pending) begin
          abort_pending <= 1'b0;
          in_frame      <= 1'b0;
          frame_length  <= '0;
          counters[5]   <= counters[5] + 1'b1;
        end else if (rxw_last) begin
          in_frame     <= 1'b0;
          frame_length <= '0;
          if (!rxw_error) begin
            counters[0] <= counters[0] + 1'b1;
            counters[1] <= counters[1] + 32'(frame_length) + 32'(rxw_bytes) + 32'd5;
          end else if (rxw_data[0]) begin
            counters[3] <= counters[3] + 1'b1;
          end else begin
            counters[2] <= counters[2] + 1'b1;
          end
        end else begin
          in_frame     <= 1'b1;
          frame_length <= frame_length + 11'd4;
        end
      end else if (!port_enable && in_frame) begin
        abort_pending <= 1'b1;
      end

      counters[4] <= counters[4] + 32'(event_new[0]);
      counters[6] <= counters[6] + 32'(flush_due ? flushed : '0) + 32'(event_new[1]);
      counters[7] <= counters[7] + 32'(event_new[2]);
    end
  end

`ifndef SYNTHESIS
  // Check the count flags against the compares that they replace, once a
  // reset has been seen.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_rx) begin
    if (reset_seen && rst_rx_n && tail_full != (tail_count == 3'd4))
      $error("pwe_rx_port: tail_full differs from tail_count == 4");
    if (reset_seen && rst_rx_n && keep_room != (kept_bytes != 11'(MAX_FRAME_BYTES)))
      $error("pwe_rx_port: keep_room differs from the kept byte count");
  end
`endif

endmodule
