// Clock gate, pass-through

module pwe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  // pass the clock, the logic behind a gate holds its state while disabled
  assign gated_clk = clk;

  logic unused;
  assign unused = enable ^ scan_enable;

endmodule
