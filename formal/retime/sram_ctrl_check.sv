// Retimed terms of the SRAM controller

module sram_ctrl_check
  import pwe_pkg::*;
(
  input logic clk_core,
  input logic clk_sram,
  input logic rst_por_n
);

  // reset group
  // The board reset clears both domains at once and each is released by a
  // synchronizer of its own, as in the subsystem. Every input that is not
  // connected here is undriven, and the proof scripts make it free.
  logic rst_core_n, rst_sram_n;

  pwe_reset_sync core_reset (.clk(clk_core), .rst_n_in(rst_por_n), .rst_n_out(rst_core_n));
  pwe_reset_sync sram_reset (.clk(clk_sram), .rst_n_in(rst_por_n), .rst_n_out(rst_sram_n));

  logic                     wr_valid, wr_marker, rd_valid, ret_ready;
  logic [SRAM_AW-1:0]       wr_address, rd_address, test_first, test_last;
  logic [31:0]              wr_data, test_seed;
  logic [4:0]               rd_rows;
  logic [PORT_W-1:0]        rd_tag;
  logic                     test_start, test_abort;
  logic [1:0]               test_pattern;
  logic [SRAM_DW-1:0]       sram_dq_in;

  logic                     wr_ready, rd_ready, ret_valid, ret_parity_error;
  logic [31:0]              ret_data;
  logic [PORT_W-1:0]        ret_tag;
  logic                     marker_return, parity_error_pulse, controller_idle;
  logic                     test_running, test_done, test_aborted, test_fail_valid;
  logic [TEST_ERRORS_W-1:0] test_errors;
  logic [SRAM_DW-1:0]       test_lanes, test_fail_expected, test_fail_received, sram_dq_out;
  logic [SRAM_AW-1:0]       test_fail_address, sram_addr;
  logic                     sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_dq_oe;
  logic [3:0]               sram_bw_n, sram_dq_off;

  pwe_sram_ctrl controller (.*);

  // synchronizer chains
  // A chain releases from its first flop, so it never holds 2'b10.
  always_comb begin
    reset_core_chain: assert (!core_reset.chain[1] || core_reset.chain[0]);
    reset_sram_chain: assert (!sram_reset.chain[1] || sram_reset.chain[0]);
  end

  // fresh_limit and the stage flags
  always_comb begin
    fresh_limit: assert (controller.fresh_limit == (controller.burst_fresh && controller.read_limit));
    stage_one_kind: assert (!(controller.stage_write && controller.stage_mark));
  end

  // output disable copies
  // The copies and the enable take no reset, so they agree only from the
  // first clk_sram edge on.
  logic sram_clocked = 1'b0;

  always_ff @(posedge clk_sram) sram_clocked <= 1'b1;

  always_comb begin
    if (sram_clocked)
      dq_off_copies: assert (sram_dq_off == {4{!sram_dq_oe}});
  end

  // return queue pointers
  // Each pointer of the queue and each copy of it on the other side is a
  // past value of the one before it, so their distances behind the write
  // pointer never decrease along the chain and never exceed the depth.
  localparam int PW    = 10;
  localparam int DEPTH = 512;

  function automatic logic [PW-1:0] gray_encode(logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] gray_decode(logic [PW-1:0] value);
    logic [PW-1:0] result;
    result[PW-1] = value[PW-1];
    for (int i = PW - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [PW-1:0] write_pointer, write_near, write_far, write_seen;
  logic [PW-1:0] read_pointer, read_near, read_far, read_seen;

  assign write_pointer = controller.return_fifo.write_pointer;
  assign write_near    = gray_decode(controller.return_fifo.write_gray_to_read.chain[0]);
  assign write_far     = gray_decode(controller.return_fifo.write_gray_to_read.chain[1]);
  assign write_seen    = gray_decode(controller.return_fifo.write_seen_gray);
  assign read_pointer  = gray_decode(controller.return_fifo.read_gray);
  assign read_near     = gray_decode(controller.return_fifo.read_gray_to_write.chain[0]);
  assign read_far      = gray_decode(controller.return_fifo.read_gray_to_write.chain[1]);
  assign read_seen     = controller.return_fifo.read_seen;

  always_comb begin
    queue_write_gray: assert (controller.return_fifo.write_gray == gray_encode(write_pointer));
    queue_read_next: assert (controller.return_fifo.read_pointer_next == read_pointer + 1'b1);
    queue_read_gray_next: assert (controller.return_fifo.read_gray_next ==
                                  gray_encode(controller.return_fifo.read_pointer_next));
    queue_read_address: assert (controller.return_fifo.read_pointer == read_pointer[PW-2:0]);
    queue_order: assert (PW'(write_pointer - write_near) <= PW'(write_pointer - write_far) &&
                         PW'(write_pointer - write_far) <= PW'(write_pointer - write_seen) &&
                         PW'(write_pointer - write_seen) <= PW'(write_pointer - read_pointer) &&
                         PW'(write_pointer - read_pointer) <= PW'(write_pointer - read_near) &&
                         PW'(write_pointer - read_near) <= PW'(write_pointer - read_far) &&
                         PW'(write_pointer - read_far) <= PW'(write_pointer - read_seen) &&
                         PW'(write_pointer - read_seen) <= PW'(DEPTH));
    if (controller.return_fifo.filled)
      queue_filled: assert (read_pointer != write_seen);
    queue_free_count: assert (11'(controller.return_fifo.write_free) +
                              11'(PW'(write_pointer - read_seen)) <= 11'(DEPTH + 1));
  end

  // return space accounting
  // Every word that a taken command will still write is reserved, so the
  // words held, reserved and about to be reserved never exceed the depth.
  // The headroom and the room flag bound that sum from a cycle and two
  // cycles back, with at most one more word and one more command of
  // ROWS_MAX rows in each of those cycles.
  localparam int ROWS_MAX = 31;
  localparam int MARGIN   = 128;

  logic [11:0] in_flight, held, committed, pending, demand;

  always_comb begin
    in_flight = controller.burst_taken ? 12'd0 : 12'(controller.burst_remaining);
    in_flight += 12'(controller.command_read) + 12'(controller.capture_valid) + 12'(controller.return_write);
    for (int i = 0; i < 5; i++)
      in_flight += 12'(controller.read_track[i] && !controller.test_track[i]);
  end

  assign held      = 12'(PW'(write_pointer - read_seen));
  assign committed = held + 12'(controller.reserved);
  assign pending   = controller.burst_taken ? 12'(controller.burst_remaining) : 12'd0;
  assign demand    = committed + pending;

  always_comb begin
    return_burst_active: assert (controller.burst_active == (controller.burst_remaining != 5'd0));
    return_burst_last: assert (controller.burst_last == (controller.burst_remaining == 5'd1));
    return_reserved: assert (in_flight <= 12'(controller.reserved));
    return_demand: assert (demand <= 12'(DEPTH - 1));
    return_reserved_free: assert (controller.reserved == '0 ||
                                  controller.reserved < controller.return_free);
    return_headroom: assert (committed + 12'(controller.headroom) <= 12'(DEPTH + 1 + ROWS_MAX));
    if (controller.return_room)
      return_room: assert (committed <= 12'(DEPTH + 1 + 2 * ROWS_MAX - MARGIN));
  end

  // return writes
  // The queue drops a word written without write_ready, so the property is
  // that every return write finds write_ready and a queue that is not full.
  always_comb begin
    if (controller.return_write)
      return_taken: assert (controller.return_fifo.write_ready);
    if (controller.return_write)
      return_not_full: assert (PW'(write_pointer - read_pointer) < PW'(DEPTH));
  end

`ifdef FILL_RETURN_QUEUE
  // fill the return queue
  // A margin fault shows only once the queue is nearly full, over 500
  // clk_sram cycles from reset. Hold the inputs to one schedule, so that a
  // basecase of that depth has a single trace to follow: a 31-row read
  // offered in every cycle, no returned word taken, no write, no test, one
  // clock rate and no reset after the first step.
  logic fill_started = 1'b0;

  always_ff @(posedge clk_sram) fill_started <= 1'b1;

  always_comb begin
    assume (rd_valid && !ret_ready && !wr_valid && !test_start);
    assume (controller.command[PORT_W +: 5] == 5'd31 && !controller.test_active);
    assume (clk_core == clk_sram);
    if (fill_started)
      assume (rst_por_n);
  end
`endif

endmodule
