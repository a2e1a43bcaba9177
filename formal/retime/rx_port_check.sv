// Retimed terms of the receive port

module rx_port_check
  import pwe_pkg::*;
(
  input logic clk_core,
  input logic clk_rx,
  input logic rst_por_n
);

  // reset group
  // The board reset clears the core, and the core holds the port in reset
  // until its receive side has followed. Every input that is not connected
  // here is undriven, and the proof scripts make it free.
  logic rst_core_n;

  pwe_reset_sync core_reset (.clk(clk_core), .rst_n_in(rst_por_n), .rst_n_out(rst_core_n));

  logic        port_reset_request, rx_dv, rx_er, rxw_ready;
  logic [7:0]  rx_data;

  logic        rxw_valid, rxw_last, rxw_error, frame_end;
  logic [31:0] rxw_data;
  logic [1:0]  rxw_bytes;
  logic [2:0]  frame_end_flags;
  logic [10:0] frame_end_bytes;
  logic        clock_present, port_in_reset, clock_lost;
  logic [31:0] counters [8];

  pwe_rx_port port (.*);

  // synchronizer chains
  // A chain releases from its first flop, so it never holds 2'b10.
  always_comb begin
    reset_core_chain: assert (!core_reset.chain[1] || core_reset.chain[0]);
    reset_rx_chain: assert (!port.rx_reset.chain[1] || port.rx_reset.chain[0]);
  end

  // count flags
  always_comb begin
    tail_full: assert (port.tail_full == (port.tail_count == 3'd4));
    keep_room: assert (port.keep_room == (port.kept_bytes != 11'(MAX_FRAME_BYTES)));
  end

endmodule
