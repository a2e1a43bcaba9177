// ECP5 DDR I/O register models

// The testbench top checks the window of each receive port at its pins.
module IDDRX1F #(parameter GSR = "ENABLED") (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  reg rising;
  reg falling;

  // capture on both edges
  always @(posedge SCLK or posedge RST)
    if (RST) rising <= 1'b0;
    else     rising <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) falling <= 1'b0;
    else     falling <= D;

  // Present a rising sample and the falling sample after it together at the
  // next rising edge, so Q0 holds the earlier half of the pair.
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rising;
      Q1 <= falling;
    end

endmodule

// The testbench top delays the pins of all cells on one clock together.
module ODDRX1F #(parameter GSR = "ENABLED") (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg first;
  reg second;

  // register both halves on the rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;

endmodule

// Input delay. The testbench checks the receive windows at the pins, which
// holds while the data delay matches the PCLK clock insertion, as
// SCLK_CENTERED makes it, so any other delay stops the run.
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  import ecp5_timing::*;

  localparam realtime DELAY = DEL_MODE == "SCLK_CENTERED" ? CLOCK_INSERTION : DEL_VALUE * DELAY_TAP;

  initial begin
    if (DEL_MODE != "SCLK_CENTERED" && DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYG: mode %s is not modelled", DEL_MODE);
    if (DELAY != CLOCK_INSERTION)
      $fatal(1, "DELAYG: a delay of %0.3f ns, other than the clock insertion, is not modelled",
             DELAY);
  end

  assign Z = A;

endmodule
