// Ingress write path

module pwe_ingress_path
  import pwe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [NET_PORTS-1:0]                 ing_valid,
  output logic [NET_PORTS-1:0]                 ing_ready,
  input  ingress_t [NET_PORTS-1:0]             ing,

  output logic [SRAM_DEVICES-1:0]              wr_valid,
  input  logic [SRAM_DEVICES-1:0]              wr_ready,
  output logic [SRAM_DEVICES-1:0]              wr_marker,
  output logic [SRAM_DEVICES-1:0][SRAM_AW-1:0] wr_address,
  output logic [SRAM_DEVICES-1:0][31:0]        wr_data,
  input  logic [SRAM_DEVICES-1:0]              marker_return,

  output logic                                 commit_valid,
  input  logic                                 commit_ready,
  output commit_t                              commit
);

  localparam int WRITE_W   = 1 + SRAM_AW + 32;
  localparam int PENDING_LOG2 = 3;

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // check room in every device queue, and for an end in the pending queue
  logic [SRAM_DEVICES-1:0] queue_ready;
  logic                    pending_ready, rows_room;
  logic [NET_PORTS-1:0]    eligible, grant;
  logic [PORT_W-1:0]       last_port;

  assign rows_room = running && (&queue_ready);

  always_comb begin
    for (int p = 0; p < NET_PORTS; p++) begin
      eligible[p] = rows_room && ing_valid[p] && (!ing[p].last || pending_ready);
    end
  end

  // pick round robin after the last port served
  always_comb begin
    // Keep the index in an unsigned variable. A size cast keeps the sign of
    // the int sum, so synthesis would see ports 2 and 3 as the out-of-range
    // indexes -2 and -1.
    logic [PORT_W-1:0] candidate;

    grant = '0;
    for (int step = NET_PORTS; step >= 1; step--) begin
      candidate = PORT_W'(int'(last_port) + step);
      if (eligible[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
      end
    end
  end

  assign ing_ready = grant;

  logic [PORT_W-1:0] granted_port;
  logic              accept;
  ingress_t          entry;

  always_comb begin
    granted_port = '0;
    for (int p = 0; p < NET_PORTS; p++) begin
      if (grant[p]) granted_port = PORT_W'(p);
    end
  end

  assign accept = |grant;
  assign entry  = ing[granted_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)      last_port <= '1;
    else if (accept) last_port <= granted_port;
  end

  // split the row over the device queues
  for (genvar d = 0; d < SRAM_DEVICES; d++) begin : device
    logic [WRITE_W-1:0] queue_entry;
    logic [1:0]         count_unused;

    assign queue_entry = entry.last ? {1'b1, SRAM_AW'(0), 32'h0}
                                    : {1'b0, entry.address, entry.row[95 - 32*d -: 32]};

    pwe_sync_fifo #(.WIDTH(WRITE_W), .DEPTH_LOG2(1)) queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .flush       (1'b0),
      .write_valid (accept),
      .write_ready (queue_ready[d]),
      .write_data  (queue_entry),
      .read_valid  (wr_valid[d]),
      .read_ready  (wr_ready[d]),
      .read_data   ({wr_marker[d], wr_address[d], wr_data[d]}),
      .count       (count_unused)
    );
  end

  // hold packet ends until their markers return
  logic                    pending_valid, commit_done;
  commit_t                 pending_head, pending_entry;
  logic [PENDING_LOG2:0]   pending_count_unused;

  assign pending_entry = '{ctx: entry.ctx, slot: entry.slot, good: entry.good,
                           length: entry.length};

  pwe_sync_fifo #(.WIDTH($bits(commit_t)), .DEPTH_LOG2(PENDING_LOG2)) pending (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (1'b0),
    .write_valid (accept && entry.last),
    .write_ready (pending_ready),
    .write_data  (pending_entry),
    .read_valid  (pending_valid),
    .read_ready  (commit_done),
    .read_data   (pending_head),
    .count       (pending_count_unused)
  );

  // count markers back per device
  logic [SRAM_DEVICES-1:0][PENDING_LOG2:0] markers_back;
  logic [SRAM_DEVICES-1:0]                 marker_seen;

  always_comb begin
    for (int d = 0; d < SRAM_DEVICES; d++) marker_seen[d] = markers_back[d] != '0;
  end

  assign commit_valid = pending_valid && (&marker_seen);
  assign commit_done  = commit_valid && commit_ready;
  assign commit       = pending_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      markers_back <= '0;
    end else begin
      for (int d = 0; d < SRAM_DEVICES; d++) begin
        markers_back[d] <= markers_back[d] + (PENDING_LOG2 + 1)'(marker_return[d])
                                           - (PENDING_LOG2 + 1)'(commit_done);
      end
    end
  end

endmodule
