// Dual-clock FIFO with registered flags

module pwe_sram_fifo #(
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
  output logic [WIDTH-1:0]      read_data
);

  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] gray_encode(logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] gray_decode(logic [PW-1:0] value);
    logic [PW-1:0] result;
    result[PW-1] = value[PW-1];
    for (int i = PW - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [PW-1:0] write_pointer, write_gray, read_gray_sync, read_seen;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [PW-1:0] read_pointer_next, read_gray, read_gray_next;
  logic [PW-1:0] write_gray_sync, write_seen_gray;
  logic          write_accept, fetch, data_valid, filled;

  // Every flag is registered from the synchronized pointers, so the FIFO
  // adds one gate to the RAM enables. The free count is one cycle old and
  // write_ready keeps one entry in hand to cover the write of that cycle.
  assign write_ready  = write_free[DEPTH_LOG2:1] != '0;
  assign write_accept = write_valid && write_ready;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      read_seen     <= '0;
      write_free    <= '0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= gray_encode(write_pointer + 1'b1);
      end
      read_seen  <= gray_decode(read_gray_sync);
      write_free <= PW'(2 ** DEPTH_LOG2) - (write_pointer - read_seen);
    end
  end

  pwe_bit_sync #(.WIDTH(PW)) read_gray_to_write (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_gray), .q(read_gray_sync)
  );

  // storage
  // The head register of the FIFO is the RAM's own output register, loaded
  // by head_load, because the block RAM's clock-to-output delay takes most
  // of a 200 MHz cycle. The RAM read and the head form a two-entry prefetch.
  logic ram_valid, head_load;

  pwe_ram_1r1w_2c_reg #(.WIDTH(WIDTH), .DEPTH(2 ** DEPTH_LOG2)) storage (
    .write_clk          (write_clk),
    .write_enable       (write_accept),
    .write_address      (write_pointer[DEPTH_LOG2-1:0]),
    .write_data         (write_data),
    .read_clk           (read_clk),
    .read_enable        (fetch),
    .read_address       (read_pointer),
    .read_output_enable (head_load),
    .read_data          (read_data)
  );

  // read side
  // The fill test compares Gray codes, because a Gray decode maps to a
  // chain of one LUT per bit, too slow for the SRAM clock.
  pwe_bit_sync #(.WIDTH(PW)) write_gray_to_read (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_gray), .q(write_gray_sync)
  );

  assign head_load  = ram_valid && (!data_valid || read_ready);
  assign fetch      = filled && (!ram_valid || head_load);
  assign read_valid = data_valid;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer      <= '0;
      read_pointer_next <= PW'(1);
      read_gray         <= '0;
      read_gray_next    <= gray_encode(PW'(1));
      write_seen_gray   <= '0;
      filled            <= 1'b0;
      ram_valid         <= 1'b0;
      data_valid        <= 1'b0;
    end else begin
      write_seen_gray <= write_gray_sync;
      filled          <= fetch ? write_seen_gray != read_gray_next : write_seen_gray != read_gray;
      if (fetch) begin
        read_pointer      <= read_pointer_next[DEPTH_LOG2-1:0];
        read_pointer_next <= read_pointer_next + 1'b1;
        read_gray         <= read_gray_next;
        read_gray_next    <= gray_encode(read_pointer_next + 1'b1);
      end
      if (fetch)          ram_valid <= 1'b1;
      else if (head_load) ram_valid <= 1'b0;
      if (head_load)       data_valid <= 1'b1;
      else if (read_ready) data_valid <= 1'b0;
    end
  end

endmodule
