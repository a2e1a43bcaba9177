// Registered RAM, block RAM side against ASIC side

`timescale 1ns / 1ps

module ram_reg_check #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic write_clk,
  input  logic read_clk,
  input  logic stop,
  output int   checks,
  output int   faults
);

  logic             write_enable = 1'b0, read_enable = 1'b0, read_output_enable = 1'b0;
  logic [AW-1:0]    write_address = '0, read_address = '0;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] asic_data, fpga_data;

  pwe_ram_1r1w_2c_reg #(.WIDTH(WIDTH), .DEPTH(DEPTH)) asic (
    .write_clk, .write_enable, .write_address, .write_data,
    .read_clk, .read_enable, .read_address, .read_output_enable,
    .read_data(asic_data)
  );

  fpga_ram_1r1w_2c_reg #(.WIDTH(WIDTH), .DEPTH(DEPTH)) fpga (
    .write_clk, .write_enable, .write_address, .write_data,
    .read_clk, .read_enable, .read_address, .read_output_enable,
    .read_data(fpga_data)
  );

  // reference contents, and the words held by the read stages
  logic [WIDTH-1:0] contents [DEPTH];
  logic             written [DEPTH];
  logic [WIDTH-1:0] array_word, output_word;
  logic             array_known = 1'b0, output_known = 1'b0;

  initial begin
    checks = 0;
    faults = 0;
    for (int i = 0; i < DEPTH; i++) written[i] = 1'b0;
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [95:0] bits = {$urandom, $urandom, $urandom};
    return bits[WIDTH-1:0];
  endfunction

  // drive both sides between their clock edges
  always @(negedge write_clk) begin
    write_enable  <= !stop && $urandom_range(99) < 60;
    write_address <= AW'($urandom_range(DEPTH - 1));
    write_data    <= random_word();
  end

  always @(negedge read_clk) begin
    read_enable        <= !stop && $urandom_range(99) < 60;
    read_address       <= AW'($urandom_range(DEPTH - 1));
    read_output_enable <= $urandom_range(99) < 60;
  end

  // follow the writes
  always @(posedge write_clk) begin
    if (write_enable) begin
      contents[write_address] = write_data;
      written[write_address]  = 1'b1;
    end
  end

  // follow the read stages, the output register taking the older word
  always @(posedge read_clk) begin
    if (read_output_enable) begin
      output_word  = array_word;
      output_known = array_known;
    end
    if (read_enable) begin
      array_word  = contents[read_address];
      array_known = written[read_address];
    end
  end

  // compare both sides with the reference after every read clock edge
  always @(negedge read_clk) begin
    if (output_known) begin
      checks++;
      if (asic_data !== output_word || fpga_data !== output_word) begin
        faults++;
        if (faults <= 5)
          $display("tb: %0d x %0d error at %0t: asic %h, fpga %h, wanted %h",
                   WIDTH, DEPTH, $time, asic_data, fpga_data, output_word);
      end
    end
  end

endmodule

module tb_ram_reg;

  // Write edges fall on even and read edges on odd picoseconds, so no read
  // meets a write in the same time step.
  int   write_half_ps = 10000, read_half_ps = 3334, cycles = 20000;
  logic write_clk = 1'b0, read_clk = 1'b0, stop = 1'b0;

  initial begin
    void'($value$plusargs("write_half_ps=%d", write_half_ps));
    void'($value$plusargs("read_half_ps=%d", read_half_ps));
    void'($value$plusargs("cycles=%d", cycles));
    write_half_ps = write_half_ps / 2 * 2;
    read_half_ps  = read_half_ps / 2 * 2;
    $display("tb: write clock %0d ps, read clock %0d ps, %0d read cycles",
             2 * write_half_ps, 2 * read_half_ps, cycles);
    fork
      forever #(write_half_ps * 1ps) write_clk = !write_clk;
      begin
        #1ps;
        forever #(read_half_ps * 1ps) read_clk = !read_clk;
      end
    join_none
  end

  // the three shapes of the SRAM controller's queues
  int checks [3], faults [3];

  ram_reg_check #(.WIDTH(53), .DEPTH(512)) write_queue (
    .write_clk, .read_clk, .stop, .checks(checks[0]), .faults(faults[0])
  );
  ram_reg_check #(.WIDTH(27), .DEPTH(32)) command_queue (
    .write_clk, .read_clk, .stop, .checks(checks[1]), .faults(faults[1])
  );
  ram_reg_check #(.WIDTH(35), .DEPTH(512)) return_queue (
    .write_clk, .read_clk, .stop, .checks(checks[2]), .faults(faults[2])
  );

  // A shape with too few compared words fails, so a stuck stimulus
  // cannot pass.
  initial begin
    int passed = 0, failed = 0;
    string names [3] = '{"53 x 512", "27 x 32", "35 x 512"};

    repeat (cycles) @(posedge read_clk);
    stop = 1'b1;
    repeat (8) @(posedge read_clk);
    for (int i = 0; i < 3; i++) begin
      if (faults[i] == 0 && checks[i] >= cycles / 4) begin
        $display("tb: PASS %s, %0d words compared", names[i], checks[i]);
        passed++;
      end else begin
        $display("tb: FAIL %s, %0d of %0d words differ", names[i], faults[i], checks[i]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
