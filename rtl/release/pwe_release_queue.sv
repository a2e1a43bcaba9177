// Release queue of one attachment port

module pwe_release_queue
  import pwe_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,

  input  logic     release_push,
  input  release_t release_data,

  output logic     pop_valid,
  input  logic     pop_ready,
  output release_t pop_data,

  output logic     credit_return
);

  localparam int DEPTH_LOG2 = $clog2(RELEASE_CREDITS);

  logic                write_ready;
  logic [DEPTH_LOG2:0] count;

  // The engine pushes only with a credit, so the queue is never full and
  // write_ready and count are left unused.
  pwe_sync_fifo #(
    .WIDTH      ($bits(release_t)),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) entries (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (1'b0),
    .write_valid (release_push),
    .write_ready (write_ready),
    .write_data  (release_data),
    .read_valid  (pop_valid),
    .read_ready  (pop_ready),
    .read_data   (pop_data),
    .count       (count)
  );

  // return one credit per entry taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) credit_return <= 1'b0;
    else        credit_return <= pop_valid && pop_ready;
  end

  logic unused;
  assign unused = ^{write_ready, count};

endmodule
