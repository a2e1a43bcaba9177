// Clock divider, clock enable

module pwe_clock_divider #(
  parameter int DIVIDE = 20
) (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic divided_enable,
  output logic divided_fall_enable,
  output logic divided_wave
);

  localparam int CW = $clog2(DIVIDE);

  logic [CW-1:0] count;
  logic          phase;

  // mark the cycle after the divided wave falls, for logic on the falling edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) divided_fall_enable <= 1'b0;
    else        divided_fall_enable <= (count == CW'(DIVIDE / 2 - 1)) && phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      phase <= 1'b0;
    end else if (count == CW'(DIVIDE / 2 - 1)) begin
      count <= '0;
      phase <= ~phase;
    end else begin
      count <= count + 1'b1;
    end
  end

  // enable the edge at which the divided wave rises, as the divided clock would
  assign divided_enable = (count == CW'(DIVIDE / 2 - 1)) && !phase;
  assign divided_clk    = clk;
  assign divided_wave = phase;

endmodule
