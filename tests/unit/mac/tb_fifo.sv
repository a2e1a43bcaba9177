// Common FIFO testbench

`timescale 1ns/1ps

module async_fifo_check #(
  parameter int  DEPTH_LOG2  = 4,
  parameter real WRITE_HALF  = 3.7,
  parameter real READ_HALF   = 9.55,
  parameter int  WORDS       = 20000
) (
  output int  errors,
  output bit  done
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic write_clk = 1'b0, read_clk = 1'b0, rst_n = 1'b0;
  logic write_valid = 1'b0, write_ready, read_valid, read_ready = 1'b0;
  logic [35:0] write_data = '0, read_data;
  logic [DEPTH_LOG2:0] write_free, read_count;

  always #(WRITE_HALF) write_clk = ~write_clk;
  always #(READ_HALF)  read_clk  = ~read_clk;

  pwe_async_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .write_clk, .write_rst_n(rst_n), .write_valid, .write_ready, .write_data, .write_free,
    .read_clk, .read_rst_n(rst_n), .read_valid, .read_ready, .read_data, .read_count
  );

  logic [35:0] expected [$];
  int  written = 0, read = 0, write_percent = 50, read_percent = 50;
  bit  write_ready_seen, read_valid_seen;
  logic [35:0] read_data_seen;

  function automatic void fail(string text);
    errors++;
    if (errors < 10) $display("[%0t] ERROR async FIFO depth %0d: %s", $realtime, DEPTH, text);
  endfunction

  // sample outputs between edges
  always @(negedge write_clk) begin
    write_ready_seen = write_ready;
    if (rst_n && int'(write_free) > DEPTH - (written - read) + 1)
      fail($sformatf("write_free %0d with %0d words held", write_free, written - read));
  end

  always @(negedge read_clk) begin
    read_valid_seen = read_valid;
    read_data_seen  = read_data;
    if (rst_n && int'(read_count) > written - read)
      fail($sformatf("read_count %0d with %0d words written", read_count, written - read));
  end

  // write random words, holding each until it is taken
  always @(posedge write_clk) begin
    logic [35:0] word;
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      if (write_valid && write_ready_seen) begin
        expected.push_back(write_data);
        written++;
      end
      if (!(write_valid && !write_ready_seen)) begin
        if (written < WORDS && $urandom_range(99) < write_percent) begin
          word = {4'($urandom), 32'($urandom)};
          write_valid <= 1'b1;
          write_data  <= word;
        end else begin
          write_valid <= 1'b0;
        end
      end
    end
  end

  // read with random ready and check order
  always @(posedge read_clk) begin
    logic [35:0] want;
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else begin
      if (read_valid_seen && read_ready) begin
        if (expected.size() == 0) fail("read from an empty FIFO");
        else begin
          want = expected.pop_front();
          if (read_data_seen !== want) fail($sformatf("read %h, expected %h", read_data_seen, want));
        end
        read++;
      end
      read_ready <= $urandom_range(99) < read_percent;
    end
  end

  initial begin
    errors = 0;
    done   = 1'b0;
    #100.0 rst_n = 1'b1;

    // mixed rates, then a slow reader to fill it, then a slow writer to drain it
    $display("async FIFO depth %0d: random traffic", DEPTH);
    wait (written >= WORDS / 3);
    write_percent = 95;
    read_percent  = 10;
    wait (written >= 2 * WORDS / 3);
    write_percent = 10;
    read_percent  = 95;
    wait (written >= WORDS);
    #(400.0 * READ_HALF);
    read_percent = 100;
    #(100.0 * READ_HALF + 100.0 * WRITE_HALF);
    if (read != written) fail($sformatf("%0d words read of %0d", read, written));
    if (write_free != (DEPTH_LOG2 + 1)'(DEPTH)) fail($sformatf("write_free %0d when empty", write_free));
    if (read_count != 0) fail($sformatf("read_count %0d when empty", read_count));

    // fill it with the reader stopped and check the free count settles
    read_percent  = 0;
    write_percent = 100;
    written = 0;
    read    = 0;
    #(200.0 * READ_HALF + 200.0 * WRITE_HALF + 4.0 * DEPTH * WRITE_HALF);
    if (written - read > DEPTH + 1) fail($sformatf("%0d words held in a FIFO of %0d", written - read, DEPTH));
    if (written - read < DEPTH) fail($sformatf("only %0d words accepted into a FIFO of %0d", written - read, DEPTH));
    $display("async FIFO depth %0d: holds %0d words, %0d errors", DEPTH, written - read, errors);
    done = 1'b1;
  end

endmodule

module sync_fifo_check #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter int WORDS      = 20000
) (
  output int  errors,
  output bit  done
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic clk = 1'b0, rst_n = 1'b0, flush = 1'b0;
  logic write_valid = 1'b0, write_ready, read_valid, read_ready = 1'b0;
  logic [WIDTH-1:0] write_data = '0, read_data;
  logic [DEPTH_LOG2:0] count;

  always #5.0 clk = ~clk;

  pwe_sync_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .clk, .rst_n, .flush, .write_valid, .write_ready, .write_data,
    .read_valid, .read_ready, .read_data, .count
  );

  logic [WIDTH-1:0] expected [$];
  int  written = 0, write_percent = 50, read_percent = 50, flushes = 0, most = 0;
  bit  write_ready_seen, read_valid_seen;
  logic [WIDTH-1:0] read_data_seen;
  logic [DEPTH_LOG2:0] count_seen;

  function automatic void fail(string text);
    errors++;
    if (errors < 10) $display("[%0t] ERROR sync FIFO %0dx%0d: %s", $realtime, DEPTH, WIDTH, text);
  endfunction

  always @(negedge clk) begin
    write_ready_seen = write_ready;
    read_valid_seen  = read_valid;
    read_data_seen   = read_data;
    count_seen       = count;
    if (rst_n && int'(count) != expected.size())
      fail($sformatf("count %0d with %0d words held", count, expected.size()));
    if (rst_n && !write_ready && expected.size() < DEPTH)
      fail($sformatf("full with %0d words held", expected.size()));
    if (rst_n && read_valid && expected.size() == 0) fail("read_valid with no word held");
    if (expected.size() > most) most = expected.size();
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] want;
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      // a flush empties the FIFO and drops both transfers of the cycle
      if (flush) begin
        expected = {};
      end else begin
        if (read_valid_seen && read_ready) begin
          want = expected.pop_front();
          if (read_data_seen !== want) fail($sformatf("read %h, expected %h", read_data_seen, want));
        end
        if (write_valid && write_ready_seen) begin
          expected.push_back(write_data);
          written++;
        end
      end
      flush <= $urandom_range(999) == 0;
      if (flush || !(write_valid && !write_ready_seen)) begin
        write_valid <= written < WORDS && $urandom_range(99) < write_percent;
        write_data  <= WIDTH'({$urandom, $urandom});
      end
      read_ready <= $urandom_range(99) < read_percent;
    end
  end

  initial begin
    errors = 0;
    done   = 1'b0;
    #20.0 rst_n = 1'b1;
    $display("sync FIFO %0dx%0d: random traffic with flushes", DEPTH, WIDTH);
    wait (written >= WORDS / 2);
    write_percent = 90;
    read_percent  = 20;
    wait (written >= WORDS);
    read_percent = 100;
    #1000.0;
    if (expected.size() != 0) fail($sformatf("%0d words never read", expected.size()));
    $display("sync FIFO %0dx%0d: at most %0d words held, %0d errors", DEPTH, WIDTH, most, errors);
    done = 1'b1;
  end

endmodule

module tb_fifo;

  int errors [6];
  bit done [6];
  int passed, failed;

  async_fifo_check #(.DEPTH_LOG2(4), .WRITE_HALF(3.7), .READ_HALF(9.55))
    async_small (.errors(errors[0]), .done(done[0]));
  async_fifo_check #(.DEPTH_LOG2(4), .WRITE_HALF(10.3), .READ_HALF(4.01))
    async_small_fast_read (.errors(errors[1]), .done(done[1]));
  async_fifo_check #(.DEPTH_LOG2(10), .WRITE_HALF(4.0), .READ_HALF(10.0007))
    async_large (.errors(errors[2]), .done(done[2]));
  async_fifo_check #(.DEPTH_LOG2(11), .WRITE_HALF(10.0), .READ_HALF(3.9996))
    async_network (.errors(errors[3]), .done(done[3]));
  sync_fifo_check #(.WIDTH(8), .DEPTH_LOG2(4))
    sync_flops (.errors(errors[4]), .done(done[4]));
  sync_fifo_check #(.WIDTH(36), .DEPTH_LOG2(5))
    sync_ram (.errors(errors[5]), .done(done[5]));

  initial begin
    passed = 0;
    failed = 0;
    fork
      wait (done[0] && done[1] && done[2] && done[3] && done[4] && done[5]);
      #20.0e6;
    join_any
    for (int i = 0; i < 6; i++) begin
      if (done[i] && errors[i] == 0) passed++;
      else failed++;
    end
    $display("tb_fifo: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
