// Block RAM model against a plain array

module bram_check_tb;

  // Ports of one DP16KD in the three shapes that yosys maps to: true dual
  // port at one width, pseudo dual port with a 36-bit write, and the 36-bit
  // read. A planted fault flips one written bit.
  parameter int WIDTH = 18;
  parameter int READ_WIDTH = 18;
  parameter bit PLANT = 1'b0;

  localparam int WRITE_SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 :
                               WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam int READ_SHIFT = READ_WIDTH == 36 ? 5 : READ_WIDTH == 18 ? 4 : READ_WIDTH == 9 ? 3 :
                              READ_WIDTH == 4 ? 2 : READ_WIDTH == 2 ? 1 : 0;

  logic        clock = 1'b0;
  logic [13:0] address_a = '0, address_b = '0;
  logic [17:0] data_a = '0, data_b = '0;
  logic        write_a = 1'b0;
  wire  [17:0] out_a, out_b;
  int          faults = 0;

  // expected contents as words of the write width
  logic [35:0] expected [int];

  DP16KD #(.DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(READ_WIDTH)) ram (
    .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]),
    .DIA13(data_a[13]), .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]),
    .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]),
    .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
    .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(write_a), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
    .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]),
    .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]),
    .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
    .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]),
    .DIB13(data_b[13]), .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]),
    .DIB9(data_b[9]), .DIB8(data_b[8]), .DIB7(data_b[7]), .DIB6(data_b[6]), .DIB5(data_b[5]),
    .DIB4(data_b[4]), .DIB3(data_b[3]), .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
    .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]),
    .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]),
    .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
  );

  task automatic tick();
    #5 clock = 1'b1;
    #5 clock = 1'b0;
  endtask

  initial begin
    int          words = 16384 / (WIDTH == 36 ? 32 : WIDTH == 18 ? 16 : WIDTH == 9 ? 8 : WIDTH);
    int          ratio;
    logic [35:0] value;
    logic [35:0] seen;
    logic [35:0] wanted;

    // write every word with all byte enables
    for (int w = 0; w < words; w++) begin
      value = {$urandom, $urandom} & ((36'd1 << WIDTH) - 1);
      if (PLANT && w == 5) expected[w] = value ^ 36'd1;
      else expected[w] = value;
      address_a = 14'(w << WRITE_SHIFT);
      if (WIDTH >= 18) address_a[3:0] = WIDTH == 36 ? 4'hf : 4'h3;
      data_a = value[17:0];
      data_b = 18'(value >> 18);
      write_a = 1'b1;
      tick();
    end
    write_a = 1'b0;

    // read back at the read width, low read words first within a write word
    ratio = WIDTH > READ_WIDTH ? WIDTH / READ_WIDTH : 1;
    for (int r = 0; r < words * ratio; r++) begin
      address_b = 14'(r << READ_SHIFT);
      tick();
      seen = READ_WIDTH == 36 ? {out_b, out_a} : {18'd0, out_b};
      wanted = (expected[r / ratio] >> ((r % ratio) * READ_WIDTH)) & ((36'd1 << READ_WIDTH) - 1);
      if (seen !== wanted) begin
        faults++;
        if (faults <= 5) $display("selftest: read %0d gives %h, wanted %h", r, seen, wanted);
      end
    end
    $display("selftest: DP16KD width %0d, read width %0d, %0d words, %0d faults", WIDTH,
             READ_WIDTH, words, faults);
    if (faults != 0) $fatal(1, "selftest: block RAM model differs");
    $finish;
  end

endmodule
