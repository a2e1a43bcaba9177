// ECP5 I/O buffer and I/O register models

// Two-state pad. B always carries I, and the testbench top sets PIN to the
// value at the pin, from both drivers. The four-state run and IO_DELAY_NONE
// builds keep a tristate pad.
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  import ecp5_timing::*;

  logic pin;

  if (TRISTATE_PADS) begin : tristate
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : two_state
    assign B = I;
    assign O = pin;
  end
endmodule

module IB (
  input  I,
  output O
);
  assign O = I;
endmodule

module OB (
  input  I,
  output O
);
  assign O = I;
endmodule

module OBZ (
  input  I,
  input  T,
  output O
);
  assign O = T ? 1'bz : I;
endmodule

// One body for the eight flavours. A register starts at its set or reset
// value because the global set and reset initializes it after configuration.
// The testbench top takes the pin delays and windows of a bus together.
module ecp5_io_register #(
  parameter bit SET = 1'b0,
  parameter bit ASYNC = 1'b1
) (
  input      clock,
  input      enable,
  input      force_value,
  input      d,
  output reg q
);

  initial q = SET;

  generate
    if (ASYNC) begin : async
      always @(posedge clock or posedge force_value)
        if (force_value) q <= SET;
        else if (enable) q <= d;
    end else begin : sync
      always @(posedge clock)
        if (force_value) q <= SET;
        else if (enable) q <= d;
    end
  endgenerate

endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q);
  ecp5_io_register #(.SET(1'b0), .ASYNC(1'b1)) register (
    .clock(SCLK), .enable(SP), .force_value(CD), .d(D), .q(Q));
endmodule

module IFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output Q);
  ecp5_io_register #(.SET(1'b1), .ASYNC(1'b1)) register (
    .clock(SCLK), .enable(SP), .force_value(PD), .d(D), .q(Q));
endmodule

module IFS1P3IX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q);
  ecp5_io_register #(.SET(1'b0), .ASYNC(1'b0)) register (
    .clock(SCLK), .enable(SP), .force_value(CD), .d(D), .q(Q));
endmodule

module IFS1P3JX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output Q);
  ecp5_io_register #(.SET(1'b1), .ASYNC(1'b0)) register (
    .clock(SCLK), .enable(SP), .force_value(PD), .d(D), .q(Q));
endmodule

module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q);
  ecp5_io_register #(.SET(1'b0), .ASYNC(1'b1)) register (
    .clock(SCLK), .enable(SP), .force_value(CD), .d(D), .q(Q));
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output Q);
  ecp5_io_register #(.SET(1'b1), .ASYNC(1'b1)) register (
    .clock(SCLK), .enable(SP), .force_value(PD), .d(D), .q(Q));
endmodule

module OFS1P3IX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q);
  ecp5_io_register #(.SET(1'b0), .ASYNC(1'b0)) register (
    .clock(SCLK), .enable(SP), .force_value(CD), .d(D), .q(Q));
endmodule

module OFS1P3JX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output Q);
  ecp5_io_register #(.SET(1'b1), .ASYNC(1'b0)) register (
    .clock(SCLK), .enable(SP), .force_value(PD), .d(D), .q(Q));
endmodule

// Transport delay from the output registers of one bus to their pins. One
// process sends the changes from a queue, because in Verilator both a
// delayed nonblocking assignment and a forked delay took a later value when
// the next change came within the delay, and a fork on every change of a
// clock did not converge.
module ecp5_output_delay #(
  parameter int      WIDTH = 1,
  parameter realtime DELAY = 0.0
) (
  input  [WIDTH-1:0]       launched,
  output logic [WIDTH-1:0] pins
);

  if (DELAY > 0.0) begin : late
    realtime          due [$];
    logic [WIDTH-1:0] queued [$];
    event             changed;

    initial pins = '0;

    always @(launched) begin
      due.push_back($realtime + DELAY);
      queued.push_back(launched);
      -> changed;
    end

    initial forever begin
      if (due.size() == 0) @(changed);
      #(due[0] - $realtime);
      pins = queued.pop_front();
      void'(due.pop_front());
    end
  end else begin : direct
    assign pins = launched;
  end

endmodule

// Setup and hold of the input registers of one bus at their pins. Every
// register of the bus shares the clock, so one check covers them all, which
// costs far less than a check in each register.
module ecp5_input_window #(
  parameter int WIDTH = 1,
  parameter bit BOTH_EDGES = 1'b0
) (
  input             clock,
  input [WIDTH-1:0] pins
);
  import ecp5_timing::*;

  realtime last_edge = -100.0;
  realtime last_change = -100.0;
  string   name = $sformatf("%m");

  function automatic void take_edge(string edge_name);
    if (checking() && $realtime - last_change < INPUT_SETUP)
      violation(name, $sformatf("input changed %0.3f ns before the %s clock edge",
                                $realtime - last_change, edge_name));
    last_edge = $realtime;
  endfunction

  // setup before every sampling edge
  always @(posedge clock) take_edge("rising");

  if (BOTH_EDGES) begin : falling
    always @(negedge clock) take_edge("falling");
  end

  // hold after the last edge
  always @(pins) begin
    if (checking() && $realtime - last_edge < INPUT_HOLD)
      violation(name, $sformatf("input changed %0.3f ns after the clock edge",
                                $realtime - last_edge));
    last_change = $realtime;
  end

endmodule

// TRELLIS_IO for the netlist run. The yosys model compares T with z, which
// is not simulated in a two-state run, so the netlist's cells are renamed to
// this one.
module ecp5_trellis_io #(parameter DIR = "INPUT") (
  inout  B,
  input  I,
  input  T,
  output O
);
  generate
    if (DIR == "INPUT") begin : input_only
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_only
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : both
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule
