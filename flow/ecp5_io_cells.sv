// I/O cell declarations for synthesis

(* blackbox *)
module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, input D, input SP, input SCLK, output Q);
endmodule

(* blackbox *)
module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, input D, input SP, input SCLK, output Q);
endmodule

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule
