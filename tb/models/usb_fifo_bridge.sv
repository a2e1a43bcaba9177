// Synchronous FIFO bridge model, FT232H style

module usb_fifo_bridge (
  output logic       clkout,
  inout  wire  [7:0] data,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  import tb_pkg::*;

  // Synchronous 245 FIFO timing, all assumed. Outputs change T_CO after
  // the rising edge of CLKOUT, inputs need T_SETUP before it and T_HOLD after.
  localparam realtime HALF_PERIOD = 1000.0 / 60.0 / 2.0;
  localparam realtime T_CO = 7.0;
  localparam realtime T_SETUP = 7.5;
  localparam realtime T_HOLD = 0.0;
  localparam realtime T_OE = 7.0;

  string name = "usb";

  // bytes from the host to the device, and bytes the device has sent
  byte unsigned to_device [$];
  byte unsigned from_device [$];
  bit           host_paused = 1'b0;
  bit           txe_before = 1'b1;

  logic         drive_enable = 1'b0;
  logic [7:0]   drive_data = 8'h00;
  realtime      last_rise = -100.0;
  realtime      strobe_change = -100.0;
  realtime      data_change = -100.0;
  longint       reads = 0;
  longint       writes = 0;

  assign data = drive_enable ? drive_data : 8'bz;

  // An undriven pin reads as 0 in Verilator, so a pull-up makes the idle bus
  // all ones there, and a driven 0xff goes unseen.
`ifdef VERILATOR
  for (genvar i = 0; i < 8; i++) begin : keeper
    pullup (data[i]);
  end
  wire          data_driven = data !== 8'hff;
`else
  wire          data_driven = data !== 8'bz;
`endif

  function automatic void send_to_device(byte unsigned value);
    to_device.push_back(value);
  endfunction

  // free running CLKOUT
  initial begin
    clkout = 1'b0;
    rxf_n = 1'b1;
    txe_n = 1'b1;
    forever begin
      #(HALF_PERIOD);
      clkout = ~clkout;
    end
  end

  always @(rd_n or wr_n or oe_n) begin
    if (started && $realtime - last_rise < T_HOLD)
      error(name, "strobe hold violated");
    strobe_change = $realtime;
  end

  always @(data) if (!drive_enable) data_change = $realtime;

  // sample the strobes, move a byte, then update the flags after T_CO
  always @(posedge clkout) clock_edge();

  task automatic clock_edge();
    bit take_read;
    bit take_write;
    last_rise = $realtime;
    if (!started) return;

    // strobe checks
    if (^{rd_n, wr_n, oe_n, siwu_n} === 1'bx)
      error(name, "strobe unknown or floating");
    if ($realtime - strobe_change < T_SETUP)
      error(name, $sformatf("strobe setup of %0.3f ns", $realtime - strobe_change));
    if (rd_n === 1'b0 && rxf_n)
      error(name, "RD# low while RXF# is high");
    // A write may meet a rising TXE#, which takes no byte, but never one
    // that was already high at the edge before.
    if (wr_n === 1'b0 && txe_before)
      error(name, "WR# low although TXE# was high at the edge before");
    if (wr_n === 1'b0 && oe_n === 1'b0)
      error(name, "WR# and OE# low together");

    txe_before = txe_n;
    take_read = rd_n === 1'b0 && !rxf_n && oe_n === 1'b0;
    take_write = wr_n === 1'b0 && !txe_n;
    if (take_write) begin
      if ($realtime - data_change < T_SETUP)
        error(name, $sformatf("write data setup of %0.3f ns", $realtime - data_change));
      if (drive_enable || ^data === 1'bx) error(name, "write data not driven by the FPGA");
      from_device.push_back(data);
      writes++;
    end
    if (take_read) begin
      void'(to_device.pop_front());
      reads++;
    end

    // outputs follow after the clock-to-output delay
    fork
      begin
        #(T_CO);
        rxf_n = to_device.size() == 0 || host_paused;
        txe_n = host_paused;
      end
    join_none
  endtask

  // The bridge drives the bus while OE# is low, in step with the clock.
  always @(posedge clkout) begin
    bit enable;
    enable = started && oe_n === 1'b0;
    #(T_OE);
    if (enable && !drive_enable && data_driven)
      error(name, "bus contention, data driven by the FPGA while OE# is low");
    drive_enable = enable;
    drive_data = to_device.size() > 0 ? to_device[0] : unknown8();
  end

endmodule
