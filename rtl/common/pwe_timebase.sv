// Microsecond timebase

module pwe_timebase #(
  parameter int CYCLES_PER_TICK = 50,
  parameter int TIME_WIDTH      = 20
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  tick,
  output logic [TIME_WIDTH-1:0] now,
  output logic [$clog2(CYCLES_PER_TICK)-1:0] cycle
);

  localparam int CW = $clog2(CYCLES_PER_TICK);

  logic [CW-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      tick  <= 1'b0;
      now   <= '0;
    end else begin
      tick <= 1'b0;
      if (count == CW'(CYCLES_PER_TICK - 1)) begin
        count <= '0;
        tick  <= 1'b1;
        now   <= now + 1'b1;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  assign cycle = count;

endmodule
