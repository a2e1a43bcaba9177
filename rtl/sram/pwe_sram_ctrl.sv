// SRAM controller

module pwe_sram_ctrl
  import pwe_pkg::*;
#(
  parameter int WRITE_BATCH = 32,
  parameter int READ_BATCH  = 32
) (
  input  logic                clk_core,
  input  logic                rst_core_n,

  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic                wr_marker,
  input  logic [SRAM_AW-1:0]  wr_address,
  input  logic [31:0]         wr_data,

  input  logic                rd_valid,
  output logic                rd_ready,
  input  logic [SRAM_AW-1:0]  rd_address,
  input  logic [4:0]          rd_rows,
  input  logic [PORT_W-1:0]   rd_tag,

  output logic                ret_valid,
  input  logic                ret_ready,
  output logic [31:0]         ret_data,
  output logic [PORT_W-1:0]   ret_tag,
  output logic                ret_parity_error,

  output logic                marker_return,
  output logic                parity_error_pulse,
  output logic                controller_idle,

  input  logic                     test_start,
  input  logic                     test_abort,
  input  logic [1:0]               test_pattern,
  input  logic [SRAM_AW-1:0]       test_first,
  input  logic [SRAM_AW-1:0]       test_last,
  input  logic [31:0]              test_seed,
  output logic                     test_running,
  output logic                     test_done,
  output logic                     test_aborted,
  output logic [TEST_ERRORS_W-1:0] test_errors,
  output logic [SRAM_DW-1:0]       test_lanes,
  output logic                     test_fail_valid,
  output logic [SRAM_AW-1:0]       test_fail_address,
  output logic [SRAM_DW-1:0]       test_fail_expected,
  output logic [SRAM_DW-1:0]       test_fail_received,

  input  logic                clk_sram,
  input  logic                rst_sram_n,

  output logic                sram_ce_n,
  output logic                sram_we_n,
  output logic                sram_adv_ld,
  output logic                sram_oe_n,
  output logic [3:0]          sram_bw_n,
  output logic [SRAM_AW-1:0]  sram_addr,
  output logic [SRAM_DW-1:0]  sram_dq_out,
  output logic                sram_dq_oe,
  output logic [3:0]          sram_dq_off,
  input  logic [SRAM_DW-1:0]  sram_dq_in
);

  localparam int WRITE_W     = 1 + SRAM_AW + 32;
  localparam int COMMAND_W   = SRAM_AW + 5 + PORT_W;
  localparam int RETURN_W    = PORT_W + 1 + 32;
  localparam int RETURN_LOG2 = 9;
  localparam int MARKER_W    = 5;
  localparam int BATCH_W     = $clog2(WRITE_BATCH > READ_BATCH ? WRITE_BATCH : READ_BATCH) + 1;

  // Keep room for four commands of the largest row count and one word,
  // because a command is reserved a cycle after it is taken, the headroom
  // and the room figure are each a cycle older still, and the free count
  // lags its last write.
  localparam int RETURN_MARGIN = 128;

  function automatic logic [MARKER_W-1:0] to_gray(logic [MARKER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [MARKER_W-1:0] from_gray(logic [MARKER_W-1:0] value);
    logic [MARKER_W-1:0] result;
    result[MARKER_W-1] = value[MARKER_W-1];
    for (int i = MARKER_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // hold the core ports until the sram side runs
  logic sram_running, sram_running_core, core_running;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) sram_running <= 1'b0;
    else             sram_running <= 1'b1;
  end

  pwe_bit_sync sram_running_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(sram_running), .q(sram_running_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_running <= 1'b0;
    else             core_running <= sram_running_core;
  end

  // write queue
  logic                 write_fifo_ready, write_head_valid, write_head_pop;
  logic [WRITE_W-1:0]   write_head;
  logic [9:0]           write_free;

  // The host starts a test only with the controller idle. Taking no request
  // while the test runs keeps the controller's own issue idle meanwhile.
  assign wr_ready = write_fifo_ready && core_running && !test_running;

  pwe_sram_fifo #(.WIDTH(WRITE_W), .DEPTH_LOG2(9)) write_fifo (
    .write_clk   (clk_core),
    .write_rst_n (rst_core_n),
    .write_valid (wr_valid && wr_ready),
    .write_ready (write_fifo_ready),
    .write_data  ({wr_marker, wr_address, wr_data}),
    .write_free  (write_free),
    .read_clk    (clk_sram),
    .read_rst_n  (rst_sram_n),
    .read_valid  (write_head_valid),
    .read_ready  (write_head_pop),
    .read_data   (write_head)
  );

  // read command queue
  logic                 command_fifo_ready, command_valid, command_pop;
  logic [COMMAND_W-1:0] command;
  logic [5:0]           command_free;

  assign rd_ready = command_fifo_ready && core_running && !test_running;

  pwe_sram_fifo #(.WIDTH(COMMAND_W), .DEPTH_LOG2(5)) command_fifo (
    .write_clk   (clk_core),
    .write_rst_n (rst_core_n),
    .write_valid (rd_valid && rd_ready),
    .write_ready (command_fifo_ready),
    .write_data  ({rd_address, rd_rows, rd_tag}),
    .write_free  (command_free),
    .read_clk    (clk_sram),
    .read_rst_n  (rst_sram_n),
    .read_valid  (command_valid),
    .read_ready  (command_pop),
    .read_data   (command)
  );

  // stage the next write or marker
  // The stage holds a write (stage_write) or a marker (stage_mark), each
  // a register of its own, so the issue terms below take one input for what
  // waits in the stage instead of a valid bit and a kind.
  logic               stage_valid, stage_write, stage_mark;
  logic [SRAM_AW-1:0] stage_address;
  logic [31:0]        stage_data;
  logic               marker_room;
  logic               marker_done;
  // keep: these nets stay as mapped nets, so logic mapping cannot deepen
  // the issue terms to the depth of the controller's slowest cone (see
  // "choose the direction" below)
  (* keep *) logic    issue_write, issue_read, stage_free;

  assign stage_valid    = stage_write || stage_mark;
  assign marker_done    = stage_mark && marker_room;
  assign stage_free     = !stage_valid || issue_write || marker_done;

  // Pop the write queue into a spare entry whenever that is empty, so the
  // queue's pop depends on registers alone and not on the write issue. The
  // stage takes the spare first, else the queue head, so a write still
  // moves from the queue to the stage in one cycle.
  logic               spare_write_valid, stage_ready;
  logic [WRITE_W-1:0] spare_write, stage_source;

  assign write_head_pop = write_head_valid && !spare_write_valid;
  assign stage_source   = spare_write_valid ? spare_write : write_head;
  assign stage_ready    = spare_write_valid || write_head_valid;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      spare_write_valid <= 1'b0;
      spare_write       <= '0;
    end else begin
      if (write_head_pop && !stage_free) spare_write_valid <= 1'b1;
      else if (stage_free)               spare_write_valid <= 1'b0;
      if (!spare_write_valid)            spare_write       <= write_head;
    end
  end

  // The address and data load on every free cycle, even with nothing to
  // take, because the flags then mark the stage empty. Their enable is then
  // stage_free itself, one level less than the take.
  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      stage_write   <= 1'b0;
      stage_mark    <= 1'b0;
      stage_address <= '0;
      stage_data    <= '0;
    end else if (stage_free) begin
      stage_write <= stage_ready && !stage_source[WRITE_W-1];
      stage_mark  <= stage_ready && stage_source[WRITE_W-1];
      {stage_address, stage_data} <= stage_source[WRITE_W-2:0];
    end
  end

  // next read command
  logic                 next_valid;
  (* keep *) logic      next_take, last_read;
  logic [COMMAND_W-1:0] next_command;
  logic [4:0]           next_rows;
  logic                 burst_active, burst_fresh, burst_last, burst_taken, return_room;
  logic [SRAM_AW-1:0]   burst_address;
  logic [4:0]           burst_remaining;
  logic [PORT_W-1:0]    burst_tag;

  // Move the command through a spare register before it becomes the next
  // burst, so the queue's pop depends on registers alone and not on the
  // read issue. A command then takes at least two cycles, and a burst at
  // least one.
  logic                 spare_valid, next_load;
  logic [COMMAND_W-1:0] spare_command;

  assign next_rows   = next_command[PORT_W +: 5];
  assign next_take   = next_valid && return_room && (!burst_active || last_read);
  assign next_load   = spare_valid && (!next_valid || next_take);
  assign command_pop = command_valid && !spare_valid;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      spare_valid   <= 1'b0;
      spare_command <= '0;
      next_valid    <= 1'b0;
      next_command  <= '0;
    end else begin
      if (command_pop) begin
        spare_valid   <= 1'b1;
        spare_command <= command;
      end else if (next_load) begin
        spare_valid   <= 1'b0;
      end

      if (next_load) begin
        next_valid   <= 1'b1;
        next_command <= spare_command;
      end else if (next_take) begin
        next_valid   <= 1'b0;
      end
    end
  end

  // step through the burst, drop a command of no rows
  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      burst_active    <= 1'b0;
      burst_fresh     <= 1'b0;
      burst_last      <= 1'b0;
      burst_address   <= '0;
      burst_remaining <= '0;
      burst_tag       <= '0;
    end else if (next_take) begin
      {burst_address, burst_remaining, burst_tag} <= next_command;
      burst_active <= next_rows != 5'd0;
      burst_last   <= next_rows == 5'd1;
      burst_fresh  <= 1'b1;
    end else if (issue_read) begin
      burst_address   <= burst_address + 1'b1;
      burst_remaining <= burst_remaining - 1'b1;
      burst_active    <= !burst_last;
      burst_last      <= burst_remaining == 5'd2;
      burst_fresh     <= 1'b0;
    end
  end

  // choose the direction
  logic               mode_read;
  logic [BATCH_W-1:0] batch_count, batch_next;
  logic               write_waiting, write_backlog, write_limit, read_limit;
  logic               read_waiting, to_read, to_write;
  logic               fresh_limit, fresh_next, read_limit_next;

  assign write_waiting = stage_write;
  assign write_backlog = stage_valid || spare_write_valid || write_head_valid;
  assign read_waiting  = burst_active;

  // fresh_limit is burst_fresh && read_limit, kept as one register so that
  // the read issue is a function of four registers, one LUT deep, and the
  // next command's take two. The read issue feeds the burst registers'
  // enables and the command address, so each level here is a route across
  // the controller's region (the read issue path limited clk_sram in the
  // placed image).
  assign issue_write = !mode_read && write_waiting && !(read_waiting && write_limit);
  assign to_read     = !mode_read && read_waiting && (!write_backlog || write_limit);

  assign issue_read  = mode_read && read_waiting && !(fresh_limit && write_waiting);
  assign to_write    = mode_read && write_waiting && (!read_waiting || fresh_limit);

  // last_read: the read issued now, if any, ends the burst. The burst's
  // activity is implied by the issue and left out (next_take tests it), so
  // the term takes four registers.
  assign last_read   = burst_last && mode_read && !(fresh_limit && write_waiting);

  always_comb begin
    batch_next = batch_count;
    if (to_read || to_write)                                   batch_next = '0;
    else if ((issue_write || issue_read) && batch_count != '1) batch_next = batch_count + 1'b1;
  end

  assign read_limit_next = batch_next >= BATCH_W'(READ_BATCH);
  assign fresh_next      = next_take || (burst_fresh && !issue_read);

  // The cycle of a direction change never carries an access, so every
  // change leaves one idle cycle on the bus.
  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      mode_read   <= 1'b0;
      batch_count <= '0;
      write_limit <= 1'b0;
      read_limit  <= 1'b0;
      fresh_limit <= 1'b0;
    end else begin
      if (to_read || to_write) mode_read <= to_read;
      batch_count <= batch_next;
      write_limit <= batch_next >= BATCH_W'(WRITE_BATCH);
      read_limit  <= read_limit_next;
      fresh_limit <= fresh_next && read_limit_next;
    end
  end

`ifndef SYNTHESIS
  // Check that the split registers equal the terms that they replace. The
  // check starts once a reset has been seen, because a simulation whose
  // reset is low from time 0 applies it only at the first clock edge.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_sram) begin
    if (reset_seen && sram_running && fresh_limit != (burst_fresh && read_limit))
      $error("pwe_sram_ctrl: fresh_limit differs from burst_fresh && read_limit");
    if (reset_seen && sram_running && stage_write && stage_mark)
      $error("pwe_sram_ctrl: the stage holds a write and a marker at once");
  end
`endif

  // register the command
  logic               command_write, command_read;
  logic [SRAM_AW-1:0] command_address;
  logic [PORT_W-1:0]  command_tag;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      command_write   <= 1'b0;
      command_read    <= 1'b0;
      command_address <= '0;
      command_tag     <= '0;
    end else begin
      command_write <= issue_write;
      command_read  <= issue_read;
      command_tag   <= burst_tag;
      if (issue_write)     command_address <= stage_address;
      else if (issue_read) command_address <= burst_address;
    end
  end

  // memory test unit
  logic               test_active, test_write, test_read;
  logic [SRAM_AW-1:0] test_address;
  logic [SRAM_DW-1:0] test_data;
  logic               test_start_sram, test_abort_sram, test_busy;
  logic               test_finish_toggle, test_capture;
  logic               test_aborted_sram, test_fail_valid_sram;
  logic [TEST_ERRORS_W-1:0] test_errors_sram;
  logic [SRAM_DW-1:0] test_lanes_sram, test_fail_expected_sram, test_fail_received_sram;
  logic [SRAM_AW-1:0] test_fail_address_sram;
  logic [SRAM_DW-1:0] capture_data;

  pwe_sram_test test (
    .clk             (clk_sram),
    .rst_n           (rst_sram_n),
    .start           (test_start_sram),
    .abort           (test_abort_sram),
    .pattern         (test_pattern),
    .first           (test_first),
    .last            (test_last),
    .seed            (test_seed),
    .active          (test_active),
    .command_write   (test_write),
    .command_read    (test_read),
    .command_address (test_address),
    .command_data    (test_data),
    .capture_valid   (test_capture),
    .capture_data    (capture_data),
    .running         (test_busy),
    .finish_toggle   (test_finish_toggle),
    .aborted         (test_aborted_sram),
    .errors          (test_errors_sram),
    .lanes           (test_lanes_sram),
    .fail_valid      (test_fail_valid_sram),
    .fail_address    (test_fail_address_sram),
    .fail_expected   (test_fail_expected_sram),
    .fail_received   (test_fail_received_sram)
  );

  // Merge the test commands one register after the controller's own, so
  // the select and both sources are registers and the issue logic keeps
  // its depth. The whole bus moves one cycle later as a result.
  logic merge_write, merge_read;

  assign merge_write = test_active ? test_write : command_write;
  assign merge_read  = test_active ? test_read  : command_read;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      sram_ce_n   <= 1'b1;
      sram_we_n   <= 1'b1;
      sram_adv_ld <= 1'b0;
      sram_bw_n   <= 4'hF;
      sram_addr   <= '0;
    end else begin
      sram_ce_n   <= !(merge_write || merge_read);
      sram_we_n   <= !merge_write;
      sram_adv_ld <= 1'b0;
      sram_bw_n   <= 4'h0;
      sram_addr   <= test_active ? test_address : command_address;
    end
  end

  // Drive write data two cycles after its command. A reset that comes while
  // the command is still in the register above cuts the command and its
  // data together, since write_data_valid[0] is reset with sram_we_n. Once
  // the command has passed on to the I/O register, the SRAM takes the data
  // of the write whatever happens here, so the rest of the pipeline takes no
  // reset and drives the data in its cycle. It empties within three clk_sram
  // cycles of a reset, which holds issue_write low. A reset here once left
  // the SRAM to take undriven data (case reset_core_mid_traffic).
  logic [1:0]         write_data_valid;
  logic [31:0]        write_data;
  logic [SRAM_DW-1:0] write_word [2];

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) write_data_valid[0] <= 1'b0;
    else             write_data_valid[0] <= merge_write;
  end

  always_ff @(posedge clk_sram) begin
    write_data_valid[1] <= write_data_valid[0];
    sram_dq_oe <= write_data_valid[1];
  end

  // Copy the enable, inverted, once per nine data lanes, for I/O cells whose
  // tristate input is active high. Each copy can sit by its own pins, which
  // spread along a whole edge of the FPGA, and needs no inverter there.
  for (genvar group = 0; group < 4; group++) begin : dq_off_copy
    (* keep *) logic copy;

    always_ff @(posedge clk_sram) copy <= !write_data_valid[1];

    assign sram_dq_off[group] = copy;
  end

  // The data registers have no reset, so the reset release does not have to
  // reach the 36 registers at the I/O edge; the output enable guards them.
  // Test words go out raw, without parity.
  always_ff @(posedge clk_sram) begin
    if (issue_write)         write_data    <= stage_data;
    if (merge_write)         write_word[0] <= test_active ? test_data : add_parity(write_data);
    if (write_data_valid[0]) write_word[1] <= write_word[0];
    if (write_data_valid[1]) sram_dq_out   <= write_word[1];
  end

  // Drive the output enable low from one to two cycles after a read
  // command, which covers the data cycle at the pins with a cycle of lead
  // for the device's output enable time.
  logic [4:0]         read_track, test_track;
  logic [PORT_W-1:0]  read_tag [5];

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      read_track <= '0;
      test_track <= '0;
      sram_oe_n  <= 1'b1;
      for (int i = 0; i < 5; i++) read_tag[i] <= '0;
    end else begin
      read_track  <= {read_track[3:0], merge_read};
      test_track  <= {test_track[3:0], test_active && test_read};
      read_tag[0] <= command_tag;
      for (int i = 1; i < 5; i++) read_tag[i] <= read_tag[i-1];
      sram_oe_n   <= !(read_track[0] || read_track[1]);
    end
  end

  // capture read data and check its parity
  logic                capture_valid, return_write;
  logic [PORT_W-1:0]   capture_tag;
  logic [RETURN_W-1:0] return_word;
  logic                return_fifo_ready_unused;
  logic [RETURN_LOG2:0] return_free;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      capture_valid <= 1'b0;
      test_capture  <= 1'b0;
      capture_tag   <= '0;
      capture_data  <= '0;
      return_write  <= 1'b0;
      return_word   <= '0;
    end else begin
      capture_valid <= read_track[4] && !test_track[4];
      test_capture  <= test_track[4];
      capture_tag   <= read_tag[4];
      capture_data  <= sram_dq_in;
      return_write  <= capture_valid;
      return_word   <= {capture_tag, parity_error(capture_data), capture_data[31:0]};
    end
  end

  // reserve return space per command
  logic [RETURN_LOG2:0] reserved, reserved_next, headroom;

  assign reserved_next = reserved
                       + (burst_taken ? (RETURN_LOG2 + 1)'(burst_remaining) : '0)
                       - (return_write ? (RETURN_LOG2 + 1)'(1) : '0);

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      burst_taken <= 1'b0;
      reserved    <= '0;
      headroom    <= '0;
      return_room <= 1'b0;
    end else begin
      burst_taken <= next_take;
      reserved    <= reserved_next;
      headroom    <= return_free - reserved;
      return_room <= headroom >= (RETURN_LOG2 + 1)'(RETURN_MARGIN);
    end
  end

  // return queue
  logic ret_parity_flag;

  pwe_sram_fifo #(.WIDTH(RETURN_W), .DEPTH_LOG2(RETURN_LOG2)) return_fifo (
    .write_clk   (clk_sram),
    .write_rst_n (rst_sram_n),
    .write_valid (return_write),
    .write_ready (return_fifo_ready_unused),
    .write_data  (return_word),
    .write_free  (return_free),
    .read_clk    (clk_core),
    .read_rst_n  (rst_core_n),
    .read_valid  (ret_valid),
    .read_ready  (ret_ready),
    .read_data   ({ret_tag, ret_parity_flag, ret_data})
  );

  assign ret_parity_error = ret_parity_flag;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) parity_error_pulse <= 1'b0;
    else             parity_error_pulse <= ret_valid && ret_ready && ret_parity_flag;
  end

  // Markers cross as a Gray count with its own acknowledge count, a FIFO
  // without data. A marker waits in the stage while the count is nearly
  // full, because the room figure is one cycle old.
  logic [MARKER_W-1:0] marker_count, marker_gray, marker_acked;
  logic [MARKER_W-1:0] seen_gray_sram, marker_gray_core;
  logic [MARKER_W-1:0] marker_seen, marker_seen_gray;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      marker_count <= '0;
      marker_gray  <= '0;
      marker_room  <= 1'b0;
    end else begin
      if (marker_done) begin
        marker_count <= marker_count + 1'b1;
        marker_gray  <= to_gray(marker_count + 1'b1);
      end
      marker_room <= (marker_count - marker_acked) < MARKER_W'(2 ** MARKER_W - 2);
    end
  end

  pwe_bit_sync #(.WIDTH(MARKER_W)) marker_ack_sync (
    .clk(clk_sram), .rst_n(rst_sram_n), .d(marker_seen_gray), .q(seen_gray_sram)
  );

  assign marker_acked = from_gray(seen_gray_sram);

  pwe_bit_sync #(.WIDTH(MARKER_W)) marker_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(marker_gray), .q(marker_gray_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      marker_seen      <= '0;
      marker_seen_gray <= '0;
      marker_return    <= 1'b0;
    end else begin
      marker_return <= from_gray(marker_gray_core) != marker_seen;
      if (from_gray(marker_gray_core) != marker_seen) begin
        marker_seen      <= marker_seen + 1'b1;
        marker_seen_gray <= to_gray(marker_seen + 1'b1);
      end
    end
  end

  // Start and abort cross as a toggle and a level on two flops each. The
  // test configuration is held by the host from start to done, and the test
  // unit samples it a cycle after the start toggle has crossed.
  logic test_start_toggle, test_abort_request, test_start_seen, test_start_level;
  logic test_finish_core, test_finish_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      test_start_toggle  <= 1'b0;
      test_abort_request <= 1'b0;
      test_finish_seen   <= 1'b0;
      test_running       <= 1'b0;
      test_done          <= 1'b0;
      test_aborted       <= 1'b0;
      test_errors        <= '0;
      test_lanes         <= '0;
      test_fail_valid    <= 1'b0;
      test_fail_address  <= '0;
      test_fail_expected <= '0;
      test_fail_received <= '0;
    end else begin
      if (test_start && !test_running) begin
        test_start_toggle  <= !test_start_toggle;
        test_abort_request <= 1'b0;
        test_running       <= 1'b1;
        test_done          <= 1'b0;
      end else if (test_abort && test_running) begin
        test_abort_request <= 1'b1;
      end

      // take the results, which stay still from the finish toggle on
      if (test_finish_core != test_finish_seen) begin
        test_finish_seen   <= test_finish_core;
        test_running       <= 1'b0;
        test_done          <= 1'b1;
        test_aborted       <= test_aborted_sram;
        test_errors        <= test_errors_sram;
        test_lanes         <= test_lanes_sram;
        test_fail_valid    <= test_fail_valid_sram;
        test_fail_address  <= test_fail_address_sram;
        test_fail_expected <= test_fail_expected_sram;
        test_fail_received <= test_fail_received_sram;
      end
    end
  end

  pwe_bit_sync test_start_sync (
    .clk(clk_sram), .rst_n(rst_sram_n), .d(test_start_toggle), .q(test_start_level)
  );

  pwe_bit_sync test_abort_sync (
    .clk(clk_sram), .rst_n(rst_sram_n), .d(test_abort_request), .q(test_abort_sram)
  );

  pwe_bit_sync test_finish_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(test_finish_toggle), .q(test_finish_core)
  );

  // Register the start edge, because the start loads the test unit's
  // configuration across its whole region.
  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      test_start_seen <= 1'b0;
      test_start_sram <= 1'b0;
    end else begin
      test_start_seen <= test_start_level;
      test_start_sram <= test_start_level != test_start_seen;
    end
  end

  // sram side of the idle flag
  // The terms are gathered in three registers and then joined, a cycle
  // later than in one step, which the core side's filter covers.
  logic sram_idle, sram_idle_core, idle_issue, idle_bus, idle_return;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      idle_issue  <= 1'b0;
      idle_bus    <= 1'b0;
      idle_return <= 1'b0;
      sram_idle   <= 1'b0;
    end else begin
      idle_issue  <= !write_head_valid && !spare_write_valid && !stage_valid && !command_valid &&
                     !spare_valid && !next_valid && !burst_active && !command_write && !command_read;
      idle_bus    <= !write_data_valid[0] && !write_data_valid[1] && !sram_dq_oe && read_track == '0 &&
                     !capture_valid && !return_write && !test_busy;
      idle_return <= return_free == (RETURN_LOG2 + 1)'(2 ** RETURN_LOG2) && marker_count == marker_acked;
      sram_idle   <= idle_issue && idle_bus && idle_return;
    end
  end

  pwe_bit_sync sram_idle_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(sram_idle), .q(sram_idle_core)
  );

  // Call the controller idle only once both sides have looked empty for
  // four core cycles, which covers an entry on its way between the two
  // sides, whose pointer takes that long to cross.
  logic       core_idle;
  logic [2:0] idle_count;

  assign core_idle = sram_idle_core && !test_running && core_running &&
                     write_free == 10'd512 && command_free == 6'd32 && !ret_valid &&
                     !(wr_valid && wr_ready) && !(rd_valid && rd_ready) && !marker_return;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      idle_count      <= '0;
      controller_idle <= 1'b0;
    end else begin
      if (!core_idle)              idle_count <= '0;
      else if (idle_count != 3'd4) idle_count <= idle_count + 1'b1;
      controller_idle <= core_idle && idle_count >= 3'd3;
    end
  end

endmodule
