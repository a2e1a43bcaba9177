// Network port of the return direction

module pwe_return_port
  import pwe_return_pkg::ENCAPSULATORS, pwe_return_pkg::RING_LOG2;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [ENCAPSULATORS-1:0]       request,
  input  logic [ENCAPSULATORS-1:0]       give_back,
  input  logic [ENCAPSULATORS-1:0]       admit,
  output logic                           active,
  output logic [1:0]                     owner,
  output logic [RING_LOG2:0]             room,

  input  logic [ENCAPSULATORS-1:0]       in_valid,
  output logic                           in_ready,
  input  logic [ENCAPSULATORS-1:0][31:0] in_data,
  input  logic [ENCAPSULATORS-1:0]       in_last,
  input  logic [ENCAPSULATORS-1:0][1:0]  in_bytes,

  output logic                           txw_valid,
  input  logic                           txw_ready,
  output logic [31:0]                    txw_data,
  output logic                           txw_last,
  output logic [1:0]                     txw_bytes,
  input  logic [RING_LOG2:0]             tx_free,
  input  logic                           tx_port_reset,
  input  logic                           tx_frame_sent,
  output logic [31:0]                    tx_reset_discards
);

  localparam int UNSENT_W = 11;  // one frame per transmit FIFO word at most

  // Grant the port round robin by frame
  logic [1:0] next_owner;
  logic       any_request;

  always_comb begin
    any_request = 1'b0;
    next_owner  = owner;
    for (int step = ENCAPSULATORS; step >= 1; step--) begin
      if (request[2'(32'(owner) + step)]) begin
        any_request = 1'b1;
        next_owner  = 2'(32'(owner) + step);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      owner  <= '0;
    end else if (!active) begin
      active <= any_request;
      if (any_request) owner <= next_owner;
    end else if (give_back[owner]) begin
      active <= 1'b0;
    end
  end

  // Register the stream toward the MAC
  // The buffer is emptied while the port is in reset, because the words of
  // a frame cut by the reset must not reach the MAC after it.
  logic [1:0] buffered;
  logic       buffer_ready;

  pwe_sync_fifo #(.WIDTH(35), .DEPTH_LOG2(1)) buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (tx_port_reset),
    .write_valid (active && in_valid[owner]),
    .write_ready (buffer_ready),
    .write_data  ({in_last[owner], in_bytes[owner], in_data[owner]}),
    .read_valid  (txw_valid),
    .read_ready  (txw_ready),
    .read_data   ({txw_last, txw_bytes, txw_data}),
    .count       (buffered)
  );

  assign in_ready = active && buffer_ready;

  // room for the next frame, words still in the buffer are taken off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                              room <= '0;
    else if (tx_free >= (RING_LOG2 + 1)'(buffered)) room <= tx_free - (RING_LOG2 + 1)'(buffered);
    else                                     room <= '0;
  end

  // Count frames lost to a transmit reset
  // An admitted frame is lost unless the MAC reports it sent, as on an
  // attachment port. The count is settled as the reset ends.
  logic [UNSENT_W-1:0] unsent;
  logic                reset_seen, settle;

  assign settle = reset_seen && !tx_port_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsent            <= '0;
      reset_seen        <= 1'b0;
      tx_reset_discards <= '0;
    end else begin
      unsent     <= (settle ? '0 : unsent) + UNSENT_W'(|admit) - UNSENT_W'(tx_frame_sent);
      reset_seen <= tx_port_reset;
      if (settle) tx_reset_discards <= tx_reset_discards + 32'(unsent);
    end
  end

endmodule
