// ECP5 I/O buffer and I/O register models

`ifdef TB_LIGHT_PINS
// Two-state pad for the long runs. B always carries I, and the testbench top
// sets the far end's drive on DEVICE_DRIVE and DEVICE_DATA.
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  logic device_drive;
  logic device_data;
  assign B = I;
  assign O = device_drive ? device_data : T ? 1'b1 : I;
endmodule
`else
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
`endif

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
