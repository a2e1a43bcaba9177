// Release and loss-wait scanner

module pwe_scanner
  import pwe_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [TIME_W-1:0]     now,
  input  logic [ATT_PORTS-1:0]  credit_available,

  input  logic                  shadow_write,
  input  logic [CTX_W-1:0]      shadow_ctx,
  input  timer_shadow_t         shadow_data,

  output logic                  scan_req_valid,
  input  logic                  scan_req_ready,
  output scan_req_t             scan_req
);

  localparam int LOCAL_W     = CTX_W - 2;
  localparam int ADDRESS_W   = LOCAL_W - 1;
  localparam int LOCALS      = 2 ** LOCAL_W;
  localparam int ROWS        = LOCALS / 2;
  localparam int QUEUE_LOG2  = 3;
  localparam int QUEUE_DEPTH = 2 ** QUEUE_LOG2;

  // Own shadow writes

  logic                 write_valid;
  logic [LOCAL_W-1:0]   write_local;
  timer_shadow_t        write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_valid <= 1'b0;
    else        write_valid <= shadow_write && (shadow_ctx[1:0] == 2'(INDEX));
  end

  always_ff @(posedge clk) begin
    write_local <= shadow_ctx[CTX_W-1:2];
    write_data  <= shadow_data;
  end

  // Per-context flags in flops, by bank and address
  logic [1:0][ROWS-1:0] written, generation, due_sticky, expired_sticky;

  logic [ADDRESS_W-1:0] write_address;
  logic                 write_bank;
  logic                 write_clears_due, write_clears_expired;

  assign write_address = write_local[LOCAL_W-1:1];
  assign write_bank    = write_local[0];

  // A new generation means a new head or a new loss wait, so the sticky
  // bits of the old one no longer apply.
  always_comb begin
    logic new_generation;
    new_generation       = !written[write_bank][write_address] ||
                           (write_data.generation != generation[write_bank][write_address]);
    write_clears_due     = new_generation || !write_data.head_present;
    write_clears_expired = new_generation || !write_data.loss_armed;
  end

  // Sweep issue

  logic [ADDRESS_W-1:0] sweep_address;
  logic                 issue;
  logic [QUEUE_LOG2:0]  queue_count;
  logic [QUEUE_LOG2:0]  reserved;

  logic                 b_valid, c_valid;
  logic [ADDRESS_W-1:0] b_address, c_address;
  logic [1:0]           d_request;

  // Issue a read only if the queue can take both of its requests, counting
  // every request still in the pipeline.
  assign reserved = queue_count
                  + (QUEUE_LOG2 + 1)'(d_request[0]) + (QUEUE_LOG2 + 1)'(d_request[1])
                  + (QUEUE_LOG2 + 1)'({b_valid, 1'b0}) + (QUEUE_LOG2 + 1)'({c_valid, 1'b0});
  assign issue    = reserved <= (QUEUE_LOG2 + 1)'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sweep_address <= '0;
    else if (issue) sweep_address <= sweep_address + 1'b1;
  end

  // Shadow banks, even and odd local contexts

  timer_shadow_t        bank_data   [2];
  logic          [1:0]  early_hit;
  timer_shadow_t        early_data;
  timer_shadow_t        c_data      [2];

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    pwe_ram_1r1w #(
      .WIDTH ($bits(timer_shadow_t)),
      .DEPTH (ROWS)
    ) shadow (
      .clk           (clk),
      .write_enable  (write_valid && (write_bank == 1'(bank))),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (issue),
      .read_address  (sweep_address),
      .read_data     (bank_data[bank])
    );

    // The RAM returns old data for a write in the read cycle, so keep that
    // write and use it instead.
    always_ff @(posedge clk) begin
      early_hit[bank] <= write_valid && (write_local == {sweep_address, 1'(bank)});
    end

    // Take the newest shadow into stage C
    always_ff @(posedge clk) begin
      if (write_valid && (write_local == {b_address, 1'(bank)})) c_data[bank] <= write_data;
      else if (early_hit[bank])                                 c_data[bank] <= early_data;
      else                                                      c_data[bank] <= bank_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    early_data <= write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_valid <= issue;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) b_address <= sweep_address;
    c_address <= b_address;
  end

  // Evaluate two contexts in stage C

  logic      [1:0] c_due, c_expired, c_request;
  scan_req_t [1:0] c_req;

  for (genvar bank = 0; bank < 2; bank++) begin : evaluate
    logic [LOCAL_W-1:0] index;
    logic               hit;
    timer_shadow_t      shadow;
    logic [TIME_W-1:0]  head_elapsed, loss_elapsed;
    logic               known, due_sticky_now, expired_sticky_now;
    logic               due_now, expired_now;

    assign index  = {c_address, 1'(bank)};
    assign hit    = write_valid && (write_local == index);
    assign shadow = hit ? write_data : c_data[bank];
    assign known  = written[bank][c_address] || hit;

    // A write in this cycle clears the sticky bits before they are used
    assign due_sticky_now     = due_sticky[bank][c_address]     && !(hit && write_clears_due);
    assign expired_sticky_now = expired_sticky[bank][c_address] && !(hit && write_clears_expired);

    // Compare elapsed times modulo 2^20
    assign head_elapsed = now - shadow.head_commit_time;
    assign loss_elapsed = now - shadow.loss_start;
    assign due_now      = (shadow.jitter_delay == '0) || (head_elapsed > TIME_W'(shadow.jitter_delay));
    assign expired_now  = loss_elapsed > TIME_W'(shadow.loss_wait);

    assign c_due[bank]     = c_valid && known && shadow.head_present &&
                             (due_now || due_sticky_now);
    assign c_expired[bank] = c_valid && known && shadow.loss_armed &&
                             (expired_now || expired_sticky_now);
    assign c_request[bank] = (c_due[bank] || c_expired[bank]) &&
                             credit_available[shadow.att_port];

    assign c_req[bank].ctx  = {index, 2'(INDEX)};
    assign c_req[bank].skip = !c_due[bank];

    logic unused_generation;
    assign unused_generation = shadow.generation;
  end

  // Update flags

  logic [ROWS-1:0] evaluate_select, write_select;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      evaluate_select[row] = c_valid && (c_address == ADDRESS_W'(row));
      write_select[row]    = write_valid && (write_address == ADDRESS_W'(row));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written        <= '0;
      generation     <= '0;
      due_sticky     <= '0;
      expired_sticky <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          if (write_select[row] && (write_bank == 1'(bank))) begin
            written[bank][row]    <= 1'b1;
            generation[bank][row] <= write_data.generation;
          end

          // The evaluation wins, because it has already seen a write in its
          // own cycle.
          if (evaluate_select[row]) begin
            due_sticky[bank][row]     <= c_due[bank];
            expired_sticky[bank][row] <= c_expired[bank];
          end else if (write_select[row] && (write_bank == 1'(bank))) begin
            if (write_clears_due)     due_sticky[bank][row]     <= 1'b0;
            if (write_clears_expired) expired_sticky[bank][row] <= 1'b0;
          end
        end
      end
    end
  end

  // Stage D

  scan_req_t [1:0] d_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) d_request <= '0;
    else        d_request <= c_request;
  end

  always_ff @(posedge clk) begin
    d_req <= c_req;
  end

  // Request queue, two pushes and one pop per cycle

  scan_req_t [QUEUE_DEPTH-1:0] queue;
  logic      [QUEUE_LOG2:0]    queue_write, queue_read;

  always_ff @(posedge clk) begin
    if (d_request[0]) begin
      queue[queue_write[QUEUE_LOG2-1:0]] <= d_req[0];
      if (d_request[1]) queue[QUEUE_LOG2'(queue_write + 1'b1)] <= d_req[1];
    end else if (d_request[1]) begin
      queue[queue_write[QUEUE_LOG2-1:0]] <= d_req[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      queue_write <= queue_write + (QUEUE_LOG2 + 1)'(d_request[0]) + (QUEUE_LOG2 + 1)'(d_request[1]);
      if (scan_req_valid && scan_req_ready) queue_read <= queue_read + 1'b1;
    end
  end

  assign queue_count    = queue_write - queue_read;
  assign scan_req_valid = queue_count != '0;
  assign scan_req       = queue[queue_read[QUEUE_LOG2-1:0]];

endmodule
