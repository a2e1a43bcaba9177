// ECP5 block RAM model, DP16KD

// The DP16KD of the yosys cell library is a black box, so the netlist run
// needs this model. It follows the block RAM mapping of yosys: widths 1 to
// 18 on either port, 36 for a pseudo dual-port write on A and read on B,
// byte enables on the low address bits at widths 18 and 36, and the
// three write modes. In a 36-bit read both halves of the output register
// run on port B's clock, enable and reset, as nextpnr maps a PDPW16KD.
// Collisions between the ports are not modelled.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
        DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
         DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
        DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
         DOB4, DOB3, DOB2, DOB1, DOB0
);

  // 1,024 rows of two 9-bit bytes
  reg [17:0] rows [0:1023];

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7,
                        DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                        DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3,
                           ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3,
                           ADB2, ADB1, ADB0};
  wire [2:0]  select_a = {CSA2, CSA1, CSA0};
  wire [2:0]  select_b = {CSB2, CSB1, CSB0};

  // chip select decode, a string such as "0b010"
  localparam [2:0] DECODE_A = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1",
                               CSDECODE_A[7:0] == "1"};
  localparam [2:0] DECODE_B = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1",
                               CSDECODE_B[7:0] == "1"};
  localparam WIDE = DATA_WIDTH_A == 36;

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // output latches and registers
  reg [17:0] latch_a = 18'd0;
  reg [17:0] latch_b = 18'd0;
  reg [17:0] register_a = 18'd0;
  reg [17:0] register_b = 18'd0;
  wire [17:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [17:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // physical bit of bit i of the word at address, for a port of width
  function integer position(input integer width, input [13:0] address, input integer i);
    integer data_bit;
    begin
      if (width >= 9) begin
        position = (address >> (width == 36 ? 5 : width == 18 ? 4 : 3)) * width + i;
      end else begin
        data_bit = (address >> (width == 4 ? 2 : width == 2 ? 1 : 0)) * width + i;
        position = (data_bit / 8) * 9 + data_bit % 8;
      end
    end
  endfunction

  function [35:0] read_word(input integer width, input [13:0] address);
    integer i, p;
    begin
      read_word = 36'd0;
      for (i = 0; i < width; i = i + 1) begin
        p = position(width, address, i);
        read_word[i] = rows[p / 18][p % 18];
      end
    end
  endfunction

  // byte enables sit on the low address bits at widths 18 and 36
  task write_word(input integer width, input [13:0] address, input [35:0] data);
    integer i, p;
    begin
      for (i = 0; i < width; i = i + 1)
        if (width < 18 || address[i / 9]) begin
          p = position(width, address, i);
          rows[p / 18][p % 18] = data[i];
        end
    end
  endtask

  task load_initval(input integer index, input [319:0] value);
    integer i;
    begin
      for (i = 0; i < 16; i = i + 1) rows[index * 16 + i] = value[i * 20 +: 18];
    end
  endtask

  initial begin
    load_initval(0, INITVAL_00);
    load_initval(1, INITVAL_01);
    load_initval(2, INITVAL_02);
    load_initval(3, INITVAL_03);
    load_initval(4, INITVAL_04);
    load_initval(5, INITVAL_05);
    load_initval(6, INITVAL_06);
    load_initval(7, INITVAL_07);
    load_initval(8, INITVAL_08);
    load_initval(9, INITVAL_09);
    load_initval(10, INITVAL_0A);
    load_initval(11, INITVAL_0B);
    load_initval(12, INITVAL_0C);
    load_initval(13, INITVAL_0D);
    load_initval(14, INITVAL_0E);
    load_initval(15, INITVAL_0F);
    load_initval(16, INITVAL_10);
    load_initval(17, INITVAL_11);
    load_initval(18, INITVAL_12);
    load_initval(19, INITVAL_13);
    load_initval(20, INITVAL_14);
    load_initval(21, INITVAL_15);
    load_initval(22, INITVAL_16);
    load_initval(23, INITVAL_17);
    load_initval(24, INITVAL_18);
    load_initval(25, INITVAL_19);
    load_initval(26, INITVAL_1A);
    load_initval(27, INITVAL_1B);
    load_initval(28, INITVAL_1C);
    load_initval(29, INITVAL_1D);
    load_initval(30, INITVAL_1E);
    load_initval(31, INITVAL_1F);
    load_initval(32, INITVAL_20);
    load_initval(33, INITVAL_21);
    load_initval(34, INITVAL_22);
    load_initval(35, INITVAL_23);
    load_initval(36, INITVAL_24);
    load_initval(37, INITVAL_25);
    load_initval(38, INITVAL_26);
    load_initval(39, INITVAL_27);
    load_initval(40, INITVAL_28);
    load_initval(41, INITVAL_29);
    load_initval(42, INITVAL_2A);
    load_initval(43, INITVAL_2B);
    load_initval(44, INITVAL_2C);
    load_initval(45, INITVAL_2D);
    load_initval(46, INITVAL_2E);
    load_initval(47, INITVAL_2F);
    load_initval(48, INITVAL_30);
    load_initval(49, INITVAL_31);
    load_initval(50, INITVAL_32);
    load_initval(51, INITVAL_33);
    load_initval(52, INITVAL_34);
    load_initval(53, INITVAL_35);
    load_initval(54, INITVAL_36);
    load_initval(55, INITVAL_37);
    load_initval(56, INITVAL_38);
    load_initval(57, INITVAL_39);
    load_initval(58, INITVAL_3A);
    load_initval(59, INITVAL_3B);
    load_initval(60, INITVAL_3C);
    load_initval(61, INITVAL_3D);
    load_initval(62, INITVAL_3E);
    load_initval(63, INITVAL_3F);
  end

  // Port A, the 36-bit write port in pseudo dual-port use. A reset held
  // across a clock edge keeps the output at zero in either reset mode.
  always @(posedge clock_a) begin
    if (RSTA) begin
      latch_a <= 18'd0;
    end else if (CEA && select_a == DECODE_A) begin
      if (WIDE) begin
        write_word(36, address_a, {data_b, data_a});
      end else if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
        write_word(DATA_WIDTH_A, address_a, {18'd0, data_a});
        if (WRITEMODE_A == "WRITETHROUGH") latch_a <= read_word(DATA_WIDTH_A, address_a);
      end else begin
        latch_a <= read_word(DATA_WIDTH_A, address_a);
      end
    end
    if (DATA_WIDTH_B != 36) begin
      if (RSTA) register_a <= 18'd0;
      else if (OCEA) register_a <= latch_a;
    end
  end

  // port B, which also drives port A's outputs on a 36-bit read
  always @(posedge clock_b) begin
    if (RSTB) begin
      latch_b <= 18'd0;
      if (DATA_WIDTH_B == 36) latch_a <= 18'd0;
    end else if (CEB && select_b == DECODE_B) begin
      if (DATA_WIDTH_B == 36) begin
        {latch_b, latch_a} <= read_word(36, address_b);
      end else if (WEB && !WIDE) begin
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
        write_word(DATA_WIDTH_B, address_b, {18'd0, data_b});
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_word(DATA_WIDTH_B, address_b);
      end else begin
        latch_b <= read_word(DATA_WIDTH_B, address_b);
      end
    end
    if (RSTB) begin
      register_b <= 18'd0;
      if (DATA_WIDTH_B == 36) register_a <= 18'd0;
    end else if (OCEB) begin
      register_b <= latch_b;
      if (DATA_WIDTH_B == 36) register_a <= latch_a;
    end
  end

  // asynchronous resets of the outputs
  always @(posedge RSTA)
    if (RESETMODE == "ASYNC") begin
      latch_a = 18'd0;
      register_a = 18'd0;
    end

  always @(posedge RSTB)
    if (RESETMODE == "ASYNC") begin
      latch_b = 18'd0;
      register_b = 18'd0;
      if (DATA_WIDTH_B == 36) begin
        latch_a = 18'd0;
        register_a = 18'd0;
      end
    end

endmodule
