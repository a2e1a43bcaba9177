// Release and loss-wait scanner

module pwe_scanner
  import pwe_pkg::*;
#(
  parameter int INDEX          = 0,
  parameter int SCRUB_INTERVAL = 512
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [TIMER_W-1:0]    now,
  input  logic [ATT_PORTS-1:0]  credit_available,

  input  logic                  shadow_write,
  input  logic [CTX_W-1:0]      shadow_ctx,
  input  timer_shadow_t         shadow_data,

  output logic                  scan_req_valid,
  input  logic                  scan_req_ready,
  output scan_req_t             scan_req
);

  localparam int LOCAL_W   = CTX_W - 2;
  localparam int BANK_W    = 2;
  localparam int BANKS     = 2 ** BANK_W;
  localparam int ADDRESS_W = LOCAL_W - BANK_W;
  localparam int ROWS      = 2 ** ADDRESS_W;
  localparam int SCRUB_W   = $clog2(SCRUB_INTERVAL);
  localparam int QUEUE_LOG2 = 2;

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

  logic [ADDRESS_W-1:0] write_address;
  logic [BANK_W-1:0]    write_bank;

  assign write_address = write_local[LOCAL_W-1:BANK_W];
  assign write_bank    = write_local[BANK_W-1:0];

  // Clear the shadows after reset. The engine writes none before it has
  // cleared its own table, which takes longer.
  logic                 clearing;
  logic [ADDRESS_W-1:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == ADDRESS_W'(ROWS - 1)) clearing <= 1'b0;
    end
  end

  // Sweep one row of every bank per cycle

  logic [ADDRESS_W-1:0]            sweep_address, b_address, c_address;
  logic                            b_valid, c_valid, issue;
  logic [BANKS-1:0][QUEUE_LOG2:0]  queue_count;
  logic [BANKS-1:0]                queue_room;

  // Issue a row only if every bank queue can take a request from it and
  // from each row still in the pipeline.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      queue_room[bank] = queue_count[bank] + (QUEUE_LOG2 + 1)'(b_valid) + (QUEUE_LOG2 + 1)'(c_valid) <
                         (QUEUE_LOG2 + 1)'(2 ** QUEUE_LOG2);
  end

  assign issue = !clearing && (queue_room == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
      b_valid       <= 1'b0;
      c_valid       <= 1'b0;
    end else begin
      if (issue) sweep_address <= sweep_address + 1'b1;
      b_valid <= issue;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) b_address <= sweep_address;
    c_address <= b_address;
  end

  // Shadow banks

  timer_shadow_t        bank_data [BANKS];
  timer_shadow_t        c_data    [BANKS];
  logic [BANKS-1:0]     early_hit;
  timer_shadow_t        early_data;

  always_ff @(posedge clk) begin
    early_data <= write_data;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    pwe_ram_1r1w #(
      .WIDTH ($bits(timer_shadow_t)),
      .DEPTH (ROWS)
    ) shadow (
      .clk           (clk),
      .write_enable  (clearing || (write_valid && write_bank == BANK_W'(bank))),
      .write_address (clearing ? clear_address : write_address),
      .write_data    (clearing ? timer_shadow_t'('0) : write_data),
      .read_enable   (issue),
      .read_address  (sweep_address),
      .read_data     (bank_data[bank])
    );

    // The RAM returns old data for a write in the read cycle, so keep that
    // write and use it instead.
    always_ff @(posedge clk) begin
      early_hit[bank] <= write_valid && (write_local == {sweep_address, BANK_W'(bank)});
    end

    // Take the newest shadow into stage C
    always_ff @(posedge clk) begin
      if (write_valid && (write_local == {b_address, BANK_W'(bank)})) c_data[bank] <= write_data;
      else if (early_hit[bank])                                     c_data[bank] <= early_data;
      else                                                          c_data[bank] <= bank_data[bank];
    end
  end

  // Evaluate one context per bank in stage C

  logic [BANKS-1:0]                  c_request, c_skip;

  for (genvar bank = 0; bank < BANKS; bank++) begin : evaluate
    logic [LOCAL_W-1:0] index;
    timer_shadow_t      shadow;
    logic [TIMER_W-1:0] past;
    logic               reached, due, expired;

    assign index  = {c_address, BANK_W'(bank)};
    assign shadow = (write_valid && write_local == index) ? write_data : c_data[bank];

    // The deadline is reached while now is less than half the timer span
    // past it. The engine marks a head ready long before that ends.
    assign past    = now - shadow.deadline;
    assign reached = !past[TIMER_W-1];
    assign due     = shadow.head_present && (shadow.ready || reached);
    assign expired = shadow.loss_armed && reached;

    // A head that has just become due is reported without a credit too, so
    // the engine marks it ready.
    assign c_request[bank] = c_valid &&
                             ((due && (credit_available[shadow.att_port] || !shadow.ready)) || expired);

    assign c_skip[bank] = !due;
  end

  // Queue the row and hint of each request in its bank

  logic      [BANKS:0] source_valid, source_ready;
  scan_req_t [BANKS:0] source_req;

  for (genvar bank = 0; bank < BANKS; bank++) begin : queues
    logic                 write_ready_unused;
    logic [ADDRESS_W:0]   queued;

    pwe_sync_fifo #(
      .WIDTH      (ADDRESS_W + 1),
      .DEPTH_LOG2 (QUEUE_LOG2)
    ) queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .flush       (1'b0),
      .write_valid (c_request[bank]),
      .write_ready (write_ready_unused),
      .write_data  ({c_address, c_skip[bank]}),
      .read_valid  (source_valid[bank]),
      .read_ready  (source_ready[bank]),
      .read_data   (queued),
      .count       (queue_count[bank])
    );

    assign source_req[bank] = '{ctx: {queued[ADDRESS_W:1], BANK_W'(bank), 2'(INDEX)}, slot: '0,
                                scrub: 1'b0, skip: queued[0]};
  end

  // Scrub one slot every interval, so no slot's age passes half the span

  logic [SCRUB_W-1:0]          scrub_wait;
  logic [LOCAL_W+SLOT_W-1:0]   scrub_slot;
  logic                        scrub_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_wait    <= '0;
      scrub_slot    <= '0;
      scrub_pending <= 1'b0;
    end else begin
      if (!scrub_pending) scrub_wait <= scrub_wait + 1'b1;
      if (!scrub_pending && scrub_wait == SCRUB_W'(SCRUB_INTERVAL - 1)) scrub_pending <= 1'b1;
      if (source_valid[BANKS] && source_ready[BANKS]) begin
        scrub_pending <= 1'b0;
        scrub_slot    <= scrub_slot + 1'b1;
      end
    end
  end

  assign source_valid[BANKS] = scrub_pending;
  assign source_req[BANKS]   = '{ctx: {scrub_slot[LOCAL_W+SLOT_W-1:SLOT_W], 2'(INDEX)},
                                 slot: scrub_slot[SLOT_W-1:0], scrub: 1'b1, skip: 1'b0};

  pwe_scan_arbiter #(.INPUTS(BANKS + 1)) merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (source_valid),
    .in_ready  (source_ready),
    .in_req    (source_req),
    .out_valid (scan_req_valid),
    .out_ready (scan_req_ready),
    .out_req   (scan_req)
  );

endmodule
