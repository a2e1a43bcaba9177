// Black boxes of the retiming proofs

// Their outputs are left undriven, and the proof scripts make every
// undriven net a free input, so a proof holds for any memory contents and
// any behaviour of the memory test unit.

module pwe_ram_1r1w_2c #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  output logic [WIDTH-1:0] read_data
);
endmodule

module pwe_ram_1r1w_2c_reg #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  input  logic             read_output_enable,
  output logic [WIDTH-1:0] read_data
);
endmodule

module pwe_sram_test
  import pwe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     abort,
  input  logic [1:0]               pattern,
  input  logic [SRAM_AW-1:0]       first,
  input  logic [SRAM_AW-1:0]       last,
  input  logic [31:0]              seed,
  output logic                     active,
  output logic                     command_write,
  output logic                     command_read,
  output logic [SRAM_AW-1:0]       command_address,
  output logic [SRAM_DW-1:0]       command_data,
  input  logic                     capture_valid,
  input  logic [SRAM_DW-1:0]       capture_data,
  output logic                     running,
  output logic                     finish_toggle,
  output logic                     aborted,
  output logic [TEST_ERRORS_W-1:0] errors,
  output logic [SRAM_DW-1:0]       lanes,
  output logic                     fail_valid,
  output logic [SRAM_AW-1:0]       fail_address,
  output logic [SRAM_DW-1:0]       fail_expected,
  output logic [SRAM_DW-1:0]       fail_received
);
endmodule
