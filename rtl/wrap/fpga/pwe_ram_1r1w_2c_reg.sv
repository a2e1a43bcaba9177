// Dual-clock two-port RAM with output register, block RAM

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

  // Yosys does not infer the DP16KD output register, so the blocks are
  // placed here in the 512 x 36 mode, one for every 36 bits of width.
  localparam int TILES = (WIDTH + 35) / 36;

  if (DEPTH > 512) begin : depth_check
    $error("pwe_ram_1r1w_2c_reg: the FPGA side holds at most 512 words");
  end

  // word address in bits 13 to 5, the write's four byte enables in bits 3 to 0
  logic [13:0] write_word, read_word;

  assign write_word = {9'(write_address), 1'b0, 4'b1111};
  assign read_word  = {9'(read_address), 5'b00000};

  logic [36*TILES-1:0] padded_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36*TILES-1:0] padded_output;
  /* verilator lint_on UNUSEDSIGNAL */

  assign padded_data = (36 * TILES)'(write_data);
  assign read_data   = padded_output[WIDTH-1:0];

  // The low half of a word is written on DIA and read on DOA. In this mode
  // both halves of the output register run on port B's clock and OCEB,
  // and OCEA is left tied high as for a PDPW16KD.
  for (genvar tile = 0; tile < TILES; tile++) begin : block
    logic [17:0] low_in, high_in, low_out, high_out;

    assign {high_in, low_in} = padded_data[36*tile +: 36];
    assign padded_output[36*tile +: 36] = {high_out, low_out};

    DP16KD #(
      .DATA_WIDTH_A(36),
      .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .GSR("DISABLED")
    ) ram (
      .CLKA(write_clk), .CEA(write_enable), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_word[13]), .ADA12(write_word[12]), .ADA11(write_word[11]), .ADA10(write_word[10]),
      .ADA9(write_word[9]), .ADA8(write_word[8]), .ADA7(write_word[7]), .ADA6(write_word[6]),
      .ADA5(write_word[5]), .ADA4(write_word[4]), .ADA3(write_word[3]), .ADA2(write_word[2]),
      .ADA1(write_word[1]), .ADA0(write_word[0]),
      .DIA17(low_in[17]), .DIA16(low_in[16]), .DIA15(low_in[15]), .DIA14(low_in[14]),
      .DIA13(low_in[13]), .DIA12(low_in[12]), .DIA11(low_in[11]), .DIA10(low_in[10]),
      .DIA9(low_in[9]), .DIA8(low_in[8]), .DIA7(low_in[7]), .DIA6(low_in[6]),
      .DIA5(low_in[5]), .DIA4(low_in[4]), .DIA3(low_in[3]), .DIA2(low_in[2]),
      .DIA1(low_in[1]), .DIA0(low_in[0]),
      .DOA17(low_out[17]), .DOA16(low_out[16]), .DOA15(low_out[15]), .DOA14(low_out[14]),
      .DOA13(low_out[13]), .DOA12(low_out[12]), .DOA11(low_out[11]), .DOA10(low_out[10]),
      .DOA9(low_out[9]), .DOA8(low_out[8]), .DOA7(low_out[7]), .DOA6(low_out[6]),
      .DOA5(low_out[5]), .DOA4(low_out[4]), .DOA3(low_out[3]), .DOA2(low_out[2]),
      .DOA1(low_out[1]), .DOA0(low_out[0]),
      .CLKB(read_clk), .CEB(read_enable), .WEB(1'b0), .OCEB(read_output_enable),
      .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_word[13]), .ADB12(read_word[12]), .ADB11(read_word[11]), .ADB10(read_word[10]),
      .ADB9(read_word[9]), .ADB8(read_word[8]), .ADB7(read_word[7]), .ADB6(read_word[6]),
      .ADB5(read_word[5]), .ADB4(read_word[4]), .ADB3(read_word[3]), .ADB2(read_word[2]),
      .ADB1(read_word[1]), .ADB0(read_word[0]),
      .DIB17(high_in[17]), .DIB16(high_in[16]), .DIB15(high_in[15]), .DIB14(high_in[14]),
      .DIB13(high_in[13]), .DIB12(high_in[12]), .DIB11(high_in[11]), .DIB10(high_in[10]),
      .DIB9(high_in[9]), .DIB8(high_in[8]), .DIB7(high_in[7]), .DIB6(high_in[6]),
      .DIB5(high_in[5]), .DIB4(high_in[4]), .DIB3(high_in[3]), .DIB2(high_in[2]),
      .DIB1(high_in[1]), .DIB0(high_in[0]),
      .DOB17(high_out[17]), .DOB16(high_out[16]), .DOB15(high_out[15]), .DOB14(high_out[14]),
      .DOB13(high_out[13]), .DOB12(high_out[12]), .DOB11(high_out[11]), .DOB10(high_out[10]),
      .DOB9(high_out[9]), .DOB8(high_out[8]), .DOB7(high_out[7]), .DOB6(high_out[6]),
      .DOB5(high_out[5]), .DOB4(high_out[4]), .DOB3(high_out[3]), .DOB2(high_out[2]),
      .DOB1(high_out[1]), .DOB0(high_out[0])
    );
  end

endmodule
