// Microsecond timebase

module pwe_timebase #(
  parameter int CYCLES_PER_TICK = 50,
  parameter int TIME_WIDTH      = 20,
  parameter int FRACTION_WIDTH  = 4,
  parameter int TIMER_WIDTH     = 21
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   tick,
  output logic [TIME_WIDTH-1:0]  now,
  output logic [$clog2(CYCLES_PER_TICK)-1:0] cycle,
  output logic [TIMER_WIDTH-1:0] timer
);

  localparam int CW   = $clog2(CYCLES_PER_TICK);
  localparam int STEP = 2 ** FRACTION_WIDTH;

  logic [CW-1:0]             count;
  logic [CW-1:0]             phase;
  logic [FRACTION_WIDTH-1:0] fraction;

  // Step the fraction 16 times per tick, every third or fourth cycle. The
  // phase adds 16 per cycle modulo the tick length.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      phase    <= '0;
      fraction <= '0;
      tick     <= 1'b0;
      now      <= '0;
    end else begin
      tick <= 1'b0;
      if (count == CW'(CYCLES_PER_TICK - 1)) begin
        count    <= '0;
        phase    <= '0;
        fraction <= '0;
        tick     <= 1'b1;
        now      <= now + 1'b1;
      end else begin
        count <= count + 1'b1;
        if (phase >= CW'(CYCLES_PER_TICK - STEP)) begin
          phase    <= phase - CW'(CYCLES_PER_TICK - STEP);
          fraction <= fraction + 1'b1;
        end else begin
          phase <= phase + CW'(STEP);
        end
      end
    end
  end

  assign cycle = count;
  assign timer = {now[TIMER_WIDTH-FRACTION_WIDTH-1:0], fraction};

endmodule
