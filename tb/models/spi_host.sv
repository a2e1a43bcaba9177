// SPI host model

module spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  inout  wire  miso
);

  import tb_pkg::*;

  localparam byte unsigned COMMAND_WRITE = 8'h02;
  localparam byte unsigned COMMAND_READ = 8'h0b;

  // Host timing, assumed. SCK is 10 MHz, and chip select is given time on
  // both sides because the core samples it through a synchronizer.
  realtime half_period = 50.0;
  localparam realtime CS_SETUP = 100.0;
  localparam realtime CS_HOLD = 100.0;
  localparam realtime CS_HIGH = 200.0;

  string   name = "spi";
  bit      busy = 1'b0;
  bit      reading = 1'b0;
  realtime miso_change = 0.0;
  realtime miso_margin = 1.0e9;
  longint  accesses = 0;

  // An undriven pin reads as 0 in Verilator, so there only a driven 1 shows.
`ifdef VERILATOR
  pulldown (miso);
  wire miso_driven = miso !== 1'b0;
`else
  wire miso_driven = miso !== 1'bz;
`endif

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // MISO is released whenever chip select is high
  always @(miso) begin
    miso_change = $realtime;
    if (started && cs_n === 1'b1 && miso_driven)
      error(name, "MISO driven while chip select is high");
  end

  always @(posedge cs_n) begin
    #(half_period);
    if (started && cs_n === 1'b1 && miso_driven)
      error(name, "MISO still driven after chip select went high");
  end

  // one byte each way, MOSI set after the falling edge, MISO taken at the rising edge
  task automatic transfer(input byte unsigned out_value, output byte unsigned in_value);
    for (int i = 7; i >= 0; i--) begin
      mosi = out_value[i];
      #(half_period);
      sck = 1'b1;
      in_value[i] = miso;
      if (reading) begin
        if (miso === 1'bz || miso === 1'bx) error(name, "MISO undefined while read data is taken");
        if ($realtime - miso_change < miso_margin) miso_margin = $realtime - miso_change;
      end
      #(half_period);
      sck = 1'b0;
    end
  endtask

  task automatic begin_frame(byte unsigned command, logic [23:0] address);
    byte unsigned unused;
    while (busy) #(half_period);
    busy = 1'b1;
    cs_n = 1'b0;
    #(CS_SETUP - half_period);
    transfer(command, unused);
    transfer(address[23:16], unused);
    transfer(address[15:8], unused);
    transfer(address[7:0], unused);
  endtask

  task automatic end_frame();
    #(CS_HOLD);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(CS_HIGH);
    busy = 1'b0;
    accesses++;
  endtask

  task automatic write(input logic [23:0] address, input logic [31:0] data);
    byte unsigned unused;
    begin_frame(COMMAND_WRITE, address);
    for (int i = 3; i >= 0; i--) transfer(data[8*i +: 8], unused);
    end_frame();
  endtask

  task automatic read(input logic [23:0] address, output logic [31:0] data);
    byte unsigned value;
    begin_frame(COMMAND_READ, address);
    transfer(8'h00, value);
    reading = 1'b1;
    for (int i = 3; i >= 0; i--) begin
      transfer(8'h00, value);
      data[8*i +: 8] = value;
    end
    reading = 1'b0;
    end_frame();
  endtask

  // consecutive words from one address, in one frame
  task automatic read_burst(input logic [23:0] address, input int count,
                            output logic [31:0] data[$]);
    byte unsigned value;
    logic [31:0]  word;
    data.delete();
    begin_frame(COMMAND_READ, address);
    transfer(8'h00, value);
    reading = 1'b1;
    for (int w = 0; w < count; w++) begin
      for (int i = 3; i >= 0; i--) begin
        transfer(8'h00, value);
        word[8*i +: 8] = value;
      end
      data.push_back(word);
    end
    reading = 1'b0;
    end_frame();
  endtask

endmodule
