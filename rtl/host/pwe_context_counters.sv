// Context counters

module pwe_context_counters
  import pwe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ctx_count_valid,
  input  ctx_count_t              ctx_count,

  input  logic                    read_request,
  input  logic [CTX_W-1:0]        read_ctx,
  input  logic [2:0]              read_counter,
  output logic                    read_ack,
  output logic [31:0]             read_data
);

  localparam int QUEUE_LOG2 = 2;

  // Clear every counter after reset
  logic             clearing;
  logic [CTX_W-1:0] clear_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_ctx <= '0;
    end else if (clearing) begin
      clear_ctx <= clear_ctx + 1'b1;
      if (clear_ctx == CTX_W'(CONTEXTS - 1)) clearing <= 1'b0;
    end
  end

  // Queue the increments in front of the pipeline
  // An entry goes straight to the pipeline when the queue is empty, and a
  // full queue takes a new entry in the cycle it gives one, so the queue
  // only grows by one for each host read taken while the stream is busy.
  localparam int QUEUE_DEPTH = 2 ** QUEUE_LOG2;

  logic                  read_pending, read_issue;
  logic [CTX_W-1:0]      pending_ctx;
  logic [2:0]            pending_counter;
  logic [QUEUE_LOG2:0]   ahead;

  ctx_count_t            queue [QUEUE_DEPTH];
  logic [QUEUE_LOG2-1:0] queue_read_pointer, queue_write_pointer;
  logic [QUEUE_LOG2:0]   queue_count;
  logic                  queue_empty, queue_full, queue_push, queue_pop, take, bypass, lost;
  ctx_count_t            head;

  assign queue_empty = queue_count == '0;
  assign queue_full  = queue_count == (QUEUE_LOG2 + 1)'(QUEUE_DEPTH);
  assign head        = queue_empty ? ctx_count : queue[queue_read_pointer];
  assign take        = (ctx_count_valid || !queue_empty) && !clearing && !read_issue;
  assign bypass      = take && queue_empty;
  assign queue_pop   = take && !queue_empty;
  assign lost        = ctx_count_valid && !bypass && queue_full && !queue_pop;
  assign queue_push  = ctx_count_valid && !bypass && !lost;

  always_ff @(posedge clk) begin
    if (queue_push) queue[queue_write_pointer] <= ctx_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_pointer  <= '0;
      queue_write_pointer <= '0;
      queue_count         <= '0;
    end else begin
      if (queue_push) queue_write_pointer <= queue_write_pointer + 1'b1;
      if (queue_pop)  queue_read_pointer  <= queue_read_pointer + 1'b1;
      queue_count <= queue_count + (QUEUE_LOG2 + 1)'(queue_push) - (QUEUE_LOG2 + 1)'(queue_pop);
    end
  end

  // Place a host read behind every increment already presented
  // A read is taken in the cycle it is requested and waits for the entries
  // queued ahead of it, so it includes exactly the increments presented up
  // to and including that cycle.

  assign read_issue = read_pending && ahead == '0 && !clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      pending_ctx     <= '0;
      pending_counter <= '0;
      ahead           <= '0;
    end else begin
      if (read_request && !clearing) begin
        read_pending    <= 1'b1;
        pending_ctx     <= read_ctx;
        pending_counter <= read_counter;
        ahead           <= queue_count + (QUEUE_LOG2 + 1)'(queue_push) - (QUEUE_LOG2 + 1)'(queue_pop);
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end else if (read_pending && queue_pop) begin
        ahead <= ahead - 1'b1;
      end
    end
  end

  // Read all eight banks of one context
  logic                                   issue;
  logic [CTX_W-1:0]                       issue_ctx;
  logic [CTX_COUNTERS-1:0][31:0]          bank_read;
  logic [CTX_COUNTERS-1:0][31:0]          current, updated;
  logic                                   bank_write;
  logic [CTX_W-1:0]                       bank_address;
  logic [CTX_COUNTERS-1:0][31:0]          bank_data;

  assign issue     = read_issue || take;
  assign issue_ctx = read_issue ? pending_ctx : head.ctx;

  for (genvar n = 0; n < CTX_COUNTERS; n++) begin : bank
    pwe_ram_1r1w #(.WIDTH(32), .DEPTH(CONTEXTS)) counters (
      .clk           (clk),
      .write_enable  (bank_write),
      .write_address (bank_address),
      .write_data    (bank_data[n]),
      .read_enable   (issue),
      .read_address  (issue_ctx),
      .read_data     (bank_read[n])
    );
  end

  // Add in the stage after the read
  logic                                   stage_valid, stage_read;
  logic [CTX_W-1:0]                       stage_ctx;
  logic [2:0]                             stage_counter;
  logic [CTX_COUNTERS-1:0][CTX_INC_W-1:0] stage_inc;
  logic                                   last_valid;
  logic [CTX_W-1:0]                       last_ctx;
  logic [CTX_COUNTERS-1:0][31:0]          last_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_read    <= 1'b0;
      stage_ctx     <= '0;
      stage_counter <= '0;
      stage_inc     <= '0;
    end else begin
      stage_valid   <= issue;
      stage_read    <= read_issue;
      stage_ctx     <= issue_ctx;
      stage_counter <= pending_counter;
      stage_inc     <= head.inc;
    end
  end

  // Forward the write of the previous cycle, which the RAM read missed
  always_comb begin
    for (int n = 0; n < CTX_COUNTERS; n++) begin
      current[n] = last_valid && last_ctx == stage_ctx ? last_data[n] : bank_read[n];
      updated[n] = current[n] + 32'(stage_inc[n]);
    end
  end

  assign bank_write   = clearing || (stage_valid && !stage_read);
  assign bank_address = clearing ? clear_ctx : stage_ctx;
  assign bank_data    = clearing ? '0 : updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_ctx   <= '0;
      last_data  <= '0;
      read_ack   <= 1'b0;
      read_data  <= '0;
    end else begin
      last_valid <= bank_write;
      last_ctx   <= bank_address;
      last_data  <= bank_data;
      read_ack   <= stage_valid && stage_read;
      read_data  <= current[stage_counter];

      // answer zero while clearing, every counter is zero then
      if (read_request && clearing) begin
        read_ack  <= 1'b1;
        read_data <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (lost)
      $error("pwe_context_counters: increment lost, the queue is full");
  end
`endif

endmodule
