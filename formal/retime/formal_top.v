// Clocks and reset of a proof

module formal_top (
  input slow_clock,
  input rst_por_n
);

`ifdef ONE_CLOCK
  // run both domains on the slow clock, one step per cycle
  wire fast_clock = slow_clock;
`else
  // The fast clock toggles at every step and the slow one is free, so the
  // proof covers any ratio and phase of the two with at most one slow edge
  // per fast cycle.
  reg fast_clock = 1'b0;

  always @($global_clock) fast_clock <= !fast_clock;
`endif

  // assert the board reset in the first step only
  initial assume (!rst_por_n);

  `CHECK check (.`FAST(fast_clock), .`SLOW(slow_clock), .rst_por_n(rst_por_n));

endmodule
