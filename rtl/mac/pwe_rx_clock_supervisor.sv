// Receive clock supervisor

module pwe_rx_clock_supervisor #(
  parameter int LOST_US   = 2,
  parameter int STEADY_US = 100
) (
  input  logic clk_rx,
  input  logic clk_core,
  input  logic rst_core_n,
  output logic rst_alive_n,
  output logic clock_present,
  output logic clock_lost
);

  localparam int LOST_CYCLES   = LOST_US * pwe_pkg::CORE_CYCLES_PER_US;
  localparam int GAP_CYCLES    = pwe_pkg::CORE_CYCLES_PER_US / 2;
  localparam int STEADY_CYCLES = STEADY_US * pwe_pkg::CORE_CYCLES_PER_US;
  localparam int SILENCE_W     = $clog2(LOST_CYCLES + 1);
  localparam int STEADY_W      = $clog2(STEADY_CYCLES + 1);

  logic [4:0]           divider;
  logic                 alive, alive_seen;
  logic [SILENCE_W-1:0] silence;
  logic [STEADY_W-1:0]  steady;
  logic                 lost, gap;

  // divide the receive clock by 32
  // The divider has its own reset from the core so that it keeps running
  // while the port is held in reset, which is when the supervisor needs it.
  // The port's frame accounting shares that reset.
  pwe_reset_sync alive_reset (
    .clk(clk_rx), .rst_n_in(rst_core_n), .rst_n_out(rst_alive_n)
  );

  always_ff @(posedge clk_rx or negedge rst_alive_n) begin
    if (!rst_alive_n) divider <= '0;
    else              divider <= divider + 1'b1;
  end

  // bring the toggle into the core
  pwe_bit_sync alive_to_core (
    .clk(clk_core), .rst_n(rst_core_n), .d(divider[4]), .q(alive)
  );

  // time the silence since the last edge
  assign lost = silence == SILENCE_W'(LOST_CYCLES);
  assign gap  = silence >= SILENCE_W'(GAP_CYCLES);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      alive_seen <= 1'b0;
      silence    <= '0;
    end else begin
      alive_seen <= alive;
      if (alive != alive_seen) silence <= '0;
      else if (!lost)          silence <= silence + 1'b1;
    end
  end

  // declare the clock lost or back
  // A clock comes back only after STEADY_US without any gap longer than
  // half a microsecond, which is about four toggle periods.
  // Start with the clock taken as present, so a port whose clock runs is
  // usable right after reset. A clock that is missing then is lost 2 us later.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      steady        <= '0;
      clock_present <= 1'b1;
      clock_lost    <= 1'b0;
    end else begin
      clock_lost <= 1'b0;
      if (clock_present) begin
        steady <= '0;
        if (lost) begin
          clock_present <= 1'b0;
          clock_lost    <= 1'b1;
        end
      end else if (gap) begin
        steady <= '0;
      end else if (steady == STEADY_W'(STEADY_CYCLES)) begin
        clock_present <= 1'b1;
      end else begin
        steady <= steady + 1'b1;
      end
    end
  end

endmodule
