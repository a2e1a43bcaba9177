// Dual-clock two-port RAM with output register, ASIC model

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

  logic [WIDTH-1:0] cells [DEPTH];
  logic [WIDTH-1:0] array_data;

  always_ff @(posedge write_clk) begin
    if (write_enable) cells[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) array_data <= cells[read_address];
  end

  // output register
  always_ff @(posedge read_clk) begin
    if (read_output_enable) read_data <= array_data;
  end

endmodule
