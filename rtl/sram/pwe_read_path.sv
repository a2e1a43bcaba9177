// Payload read path

module pwe_read_path
  import pwe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [ATT_PORTS-1:0]                 req_valid,
  output logic [ATT_PORTS-1:0]                 req_ready,
  input  logic [ATT_PORTS-1:0][SRAM_AW-1:0]    req_address,
  input  logic [ATT_PORTS-1:0][4:0]            req_rows,

  output logic [SRAM_DEVICES-1:0]              rd_valid,
  input  logic [SRAM_DEVICES-1:0]              rd_ready,
  output logic [SRAM_DEVICES-1:0][SRAM_AW-1:0] rd_address,
  output logic [SRAM_DEVICES-1:0][4:0]         rd_rows,
  output logic [SRAM_DEVICES-1:0][PORT_W-1:0]  rd_tag,

  input  logic [SRAM_DEVICES-1:0]              ret_valid,
  output logic [SRAM_DEVICES-1:0]              ret_ready,
  input  logic [SRAM_DEVICES-1:0][31:0]        ret_data,
  input  logic [SRAM_DEVICES-1:0][PORT_W-1:0]  ret_tag,
  input  logic [SRAM_DEVICES-1:0]              ret_parity_error,

  output logic                                 row_valid,
  output logic [PORT_W-1:0]                    row_port,
  output logic [95:0]                          row_data,
  output logic                                 row_parity_error
);

  localparam int COMMAND_W = SRAM_AW + 5 + PORT_W;

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // grant one burst per cycle, round robin over the readers
  logic [SRAM_DEVICES-1:0] queue_ready;
  logic [ATT_PORTS-1:0]    eligible, grant;
  logic [PORT_W-1:0]       last_port, granted_port;
  logic                    accept;

  assign eligible = (running && (&queue_ready)) ? req_valid : '0;

  always_comb begin
    // Keep the index in an unsigned variable. A size cast keeps the sign of
    // the int sum, so synthesis would see ports 2 and 3 as the out-of-range
    // indexes -2 and -1.
    logic [PORT_W-1:0] candidate;

    grant = '0;
    for (int step = ATT_PORTS; step >= 1; step--) begin
      candidate = PORT_W'(int'(last_port) + step);
      if (eligible[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
      end
    end
  end

  always_comb begin
    granted_port = '0;
    for (int a = 0; a < ATT_PORTS; a++) begin
      if (grant[a]) granted_port = PORT_W'(a);
    end
  end

  assign req_ready = grant;
  assign accept    = |grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)      last_port <= '1;
    else if (accept) last_port <= granted_port;
  end

  // copy the burst into every device queue
  for (genvar d = 0; d < SRAM_DEVICES; d++) begin : device
    logic [1:0] count_unused;

    pwe_sync_fifo #(.WIDTH(COMMAND_W), .DEPTH_LOG2(1)) queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .flush       (1'b0),
      .write_valid (accept),
      .write_ready (queue_ready[d]),
      .write_data  ({req_address[granted_port], req_rows[granted_port], granted_port}),
      .read_valid  (rd_valid[d]),
      .read_ready  (rd_ready[d]),
      .read_data   ({rd_address[d], rd_rows[d], rd_tag[d]}),
      .count       (count_unused)
    );
  end

  // Take a word from every device at once. The devices see the same
  // commands in the same order, so their words belong to one row. Words
  // whose tags differ cannot form a row, and the row is flagged as bad.
  logic row_ready, tag_mismatch;

  assign tag_mismatch = (ret_tag[1] != ret_tag[0]) || (ret_tag[2] != ret_tag[0]);

  assign row_ready = &ret_valid;
  assign ret_ready = {SRAM_DEVICES{row_ready}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid        <= 1'b0;
      row_port         <= '0;
      row_data         <= '0;
      row_parity_error <= 1'b0;
    end else begin
      row_valid <= row_ready;
      if (row_ready) begin
        row_port         <= ret_tag[0];
        row_data         <= {ret_data[0], ret_data[1], ret_data[2]};
        row_parity_error <= (|ret_parity_error) || tag_mismatch;
      end
    end
  end

endmodule
