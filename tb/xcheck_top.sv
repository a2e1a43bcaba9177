// Four-state check of the top-level outputs after reset

`ifndef PWE_TOP
`define PWE_TOP pwe_fpga_top
`endif

module xcheck_top;

  // Board figures, assumed as in the main testbench.
  localparam realtime REF_HALF_PERIOD = 20.0;
  localparam realtime RX_HALF_PERIOD = 4.0;
  localparam realtime USB_HALF_PERIOD = 1000.0 / 60.0 / 2.0;
  localparam realtime RESET_TIME = 2000.0;

  reg clk_ref = 1'b0;
  reg rx_clock = 1'b0;
  reg usb_clk = 1'b0;
  reg rst_n = 1'b0;
  realtime settle = 40000.0;
  realtime window = 20000.0;
  integer faults = 0;
  integer data_unknown = 0;

  wire [3:0]       net_txc, net_tx_ctl, att_txc, att_tx_ctl;
  wire [3:0][3:0]  net_txd, att_txd;
  wire [2:0]       sram_clk, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n;
  wire [2:0][3:0]  sram_bw_n;
  wire [2:0][19:0] sram_a;
  wire [2:0][35:0] sram_dq;
  wire             net_mdc, net_mdio, net_phy_rst_n, att_mdc, att_mdio, att_phy_rst_n;
  wire             spi_miso, host_irq_n;
  wire [7:0]       usb_data;
  wire             usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  pullup (net_mdio);
  pullup (att_mdio);

  // Receive clocks run, every other input rests. SRAM data and the bridge
  // bus float, so an output enable that is unknown shows on them.
  `PWE_TOP dut (
    .clk_ref(clk_ref), .rst_n(rst_n),
    .net_rxc({4{rx_clock}}), .net_rx_ctl(4'h0), .net_rxd(16'h0),
    .net_txc(net_txc), .net_tx_ctl(net_tx_ctl), .net_txd(net_txd),
    .att_rxc({4{rx_clock}}), .att_rx_ctl(4'h0), .att_rxd(16'h0),
    .att_txc(att_txc), .att_tx_ctl(att_tx_ctl), .att_txd(att_txd),
    .sram_clk(sram_clk), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n),
    .sram_adv_ld(sram_adv_ld), .sram_oe_n(sram_oe_n), .sram_bw_n(sram_bw_n),
    .sram_a(sram_a), .sram_dq(sram_dq),
    .net_mdc(net_mdc), .net_mdio(net_mdio), .net_phy_rst_n(net_phy_rst_n),
    .att_mdc(att_mdc), .att_mdio(att_mdio), .att_phy_rst_n(att_phy_rst_n),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
    .host_irq_n(host_irq_n),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(1'b1), .usb_txe_n(1'b1),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  always #(REF_HALF_PERIOD) clk_ref = ~clk_ref;
  always #(RX_HALF_PERIOD) rx_clock = ~rx_clock;
  always #(USB_HALF_PERIOD) usb_clk = ~usb_clk;

  // control outputs must be 0 or 1
  wire [51:0] control = {net_txc, net_tx_ctl, att_txc, att_tx_ctl, sram_clk, sram_ce_n,
                         sram_we_n, sram_adv_ld, sram_oe_n, sram_bw_n, net_mdc, net_phy_rst_n,
                         att_mdc, att_phy_rst_n, host_irq_n, usb_rd_n, usb_wr_n, usb_oe_n,
                         usb_siwu_n};

  // pin name of a bit of control
  function [8*24-1:0] control_name(input integer i);
    begin
      if (i >= 48)      control_name = "net_txc";
      else if (i >= 44) control_name = "net_tx_ctl";
      else if (i >= 40) control_name = "att_txc";
      else if (i >= 36) control_name = "att_tx_ctl";
      else if (i >= 33) control_name = "sram_clk";
      else if (i >= 30) control_name = "sram_ce_n";
      else if (i >= 27) control_name = "sram_we_n";
      else if (i >= 24) control_name = "sram_adv_ld";
      else if (i >= 21) control_name = "sram_oe_n";
      else if (i >= 9)  control_name = "sram_bw_n";
      else if (i == 8)  control_name = "net_mdc";
      else if (i == 7)  control_name = "net_phy_rst_n";
      else if (i == 6)  control_name = "att_mdc";
      else if (i == 5)  control_name = "att_phy_rst_n";
      else if (i == 4)  control_name = "host_irq_n";
      else if (i == 3)  control_name = "usb_rd_n";
      else if (i == 2)  control_name = "usb_wr_n";
      else if (i == 1)  control_name = "usb_oe_n";
      else              control_name = "usb_siwu_n";
    end
  endfunction

  task check_once;
    integer i;
    begin
      for (i = 0; i < 52; i = i + 1)
        if (control[i] === 1'bx || control[i] === 1'bz) begin
          faults = faults + 1;
          if (faults <= 20) $display("xcheck: error: %0s (control bit %0d) is %b at %0.3f ns",
                                     control_name(i), i, control[i], $realtime);
        end
      if (spi_miso !== 1'bz) begin
        faults = faults + 1;
        if (faults <= 20) $display("xcheck: error: spi_miso is %b with chip select high", spi_miso);
      end
      if (net_mdio === 1'bx || att_mdio === 1'bx) begin
        faults = faults + 1;
        if (faults <= 20) $display("xcheck: error: MDIO is unknown");
      end
      if (^sram_dq === 1'bx && sram_dq !== {108{1'bz}}) begin
        faults = faults + 1;
        if (faults <= 20) $display("xcheck: error: SRAM DQ partly driven or unknown");
      end
      if (usb_data !== 8'bzzzzzzzz) begin
        faults = faults + 1;
        if (faults <= 20) $display("xcheck: error: usb_data driven while the bridge is idle");
      end
      if (^{net_txd, att_txd, sram_a} === 1'bx) data_unknown = data_unknown + 1;
    end
  endtask

  initial begin
    if ($value$plusargs("settle_ns=%f", settle)) ;
    $display("xcheck: reset for %0.0f ns, checks from %0.0f ns for %0.0f ns", RESET_TIME, settle,
             window);
    #(RESET_TIME);
    rst_n = 1'b1;
    $display("xcheck: reset released at %0.0f ns", $realtime);
    #(settle - RESET_TIME);
    $display("xcheck: checking outputs every 1 ns");
    repeat (window) begin
      check_once;
      #1.0;
    end
    $display("xcheck: %0d samples with unknown data outputs (address, transmit data)", data_unknown);
    if (faults != 0) begin
      $display("xcheck: FAIL, %0d unknown control samples", faults);
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
