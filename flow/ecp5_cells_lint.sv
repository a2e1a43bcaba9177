// Device primitive declarations for lint

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */

module EHXPLLL #(
  parameter PLLRST_ENA = "DISABLED", parameter INTFB_WAKE = "DISABLED",
  parameter STDBY_ENABLE = "DISABLED", parameter DPHASE_SOURCE = "DISABLED",
  parameter OUTDIVIDER_MUXA = "DIVA", parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC", parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer CLKI_DIV = 1, parameter integer CLKFB_DIV = 1,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_ENABLE = "ENABLED", parameter integer CLKOP_DIV = 8,
  parameter integer CLKOP_CPHASE = 0, parameter integer CLKOP_FPHASE = 0,
  parameter CLKOS_ENABLE = "DISABLED", parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS_CPHASE = 0, parameter integer CLKOS_FPHASE = 0,
  parameter CLKOS2_ENABLE = "DISABLED", parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS2_CPHASE = 0, parameter integer CLKOS2_FPHASE = 0,
  parameter CLKOS3_ENABLE = "DISABLED", parameter integer CLKOS3_DIV = 8,
  parameter integer CLKOS3_CPHASE = 0, parameter integer CLKOS3_FPHASE = 0
) (
  input CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

module IDDRX1F (input D, SCLK, RST, output Q0, Q1);
endmodule

module ODDRX1F (input SCLK, RST, D0, D1, output Q);
endmodule

module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (input A, output Z);
endmodule

module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q);
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q);
endmodule

module BB (input I, T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
