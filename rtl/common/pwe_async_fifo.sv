// Dual-clock FIFO with Gray pointers

module pwe_async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_free,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic [DEPTH_LOG2:0]   read_count
);

  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction, because the running form of the decode
  // was mapped as a chain of 12 LUTs in series.
  function automatic logic [PW-1:0] from_gray(logic [PW-1:0] value);
    logic [PW-1:0] result;
    for (int position = 0; position < PW; position++)
      result[position] = ^(value >> position);
    return result;
  endfunction

  logic [PW-1:0] write_pointer, write_gray, read_gray_sync, read_seen;
  logic [PW-1:0] read_pointer, read_gray, write_gray_sync, write_seen;
  logic          write_accept, fetch, data_valid;

  // write side, the decoded read pointer is registered to keep the decode off the full path
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) read_seen <= '0;
    else              read_seen <= from_gray(read_gray_sync);
  end

  // Decide full by comparing pointers, so the accept path has no carry chain
  assign write_free   = PW'(2 ** DEPTH_LOG2) - (write_pointer - read_seen);
  assign write_ready  = !((write_pointer[DEPTH_LOG2] != read_seen[DEPTH_LOG2]) &&
                          (write_pointer[DEPTH_LOG2-1:0] == read_seen[DEPTH_LOG2-1:0]));
  assign write_accept = write_valid && write_ready;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  pwe_bit_sync #(.WIDTH(PW)) read_gray_to_write (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_gray), .q(read_gray_sync)
  );

  // storage
  pwe_ram_1r1w_2c #(.WIDTH(WIDTH), .DEPTH(2 ** DEPTH_LOG2)) storage (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[DEPTH_LOG2-1:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (fetch),
    .read_address  (read_pointer[DEPTH_LOG2-1:0]),
    .read_data     (read_data)
  );

  // read side, the RAM output register is the head of the FIFO
  pwe_bit_sync #(.WIDTH(PW)) write_gray_to_read (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_gray), .q(write_gray_sync)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) write_seen <= '0;
    else             write_seen <= from_gray(write_gray_sync);
  end

  assign fetch      = (write_seen != read_pointer) && (!data_valid || read_ready);
  assign read_valid = data_valid;
  assign read_count = (write_seen - read_pointer) + PW'(data_valid);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      data_valid   <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
        data_valid   <= 1'b1;
      end else if (read_ready) begin
        data_valid   <= 1'b0;
      end
    end
  end

endmodule
