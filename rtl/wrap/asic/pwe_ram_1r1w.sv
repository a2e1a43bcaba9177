// Two-port RAM, ASIC model

module pwe_ram_1r1w #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] cells [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable) cells[write_address] <= write_data;
  end

  // read old data on a collision, as the compiled macro does
  always_ff @(posedge clk) begin
    if (read_enable) read_data <= cells[read_address];
  end

endmodule
