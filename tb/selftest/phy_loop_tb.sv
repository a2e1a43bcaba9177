// RGMII PHY model self-test

module phy_loop_tb;

  import tb_pkg::*;

  // Delay of the looped data. With 2.0 ns the data window is centred on the
  // sampling point of the far PHY, with 0 it straddles it.
  parameter realtime DATA_DELAY = 2.0;

  wire       rxc, rx_ctl;
  wire [3:0] rxd;
  logic      tx_ctl;
  logic [3:0] txd;
  int        failures = 0;

  always @(rx_ctl) tx_ctl <= #(DATA_DELAY) rx_ctl;
  always @(rxd) txd <= #(DATA_DELAY) rxd;

  rgmii_phy #(.NETWORK(1'b1), .PORT(0)) source (
    .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd), .txc(1'b0), .tx_ctl(1'b0), .txd(4'h0));
  rgmii_phy #(.NETWORK(1'b0), .PORT(1)) sink (
    .rxc(), .rx_ctl(), .rxd(), .txc(rxc), .tx_ctl(tx_ctl), .txd(txd));

  function automatic string frame(int seed, int length);
    string text = "";
    for (int i = 0; i < length; i++) text = {text, $sformatf("%02x", 8'(seed * 13 + i))};
    return text;
  endfunction

  task automatic expect_count(string what, int seen, int wanted);
    if (seen != wanted) begin
      failures++;
      $display("selftest FAIL: %s %0d, expected %0d", what, seen, wanted);
    end else begin
      $display("selftest pass: %s %0d", what, seen);
    end
  endtask

  initial begin
    int errors_before;
    observed_fd = $fopen("phy_loop_observed.txt", "w");
    started = 1'b1;
    pll_locked = 1'b1;
    source.queue_frame(1000.0, frame(1, 60), 1'b0, 1'b0);
    source.queue_frame(2000.0, frame(2, 200), 1'b1, 1'b0);
    source.queue_frame(4000.0, frame(3, 100), 1'b0, 1'b1);
    source.queue_frame(6000.0, frame(4, 1500), 1'b0, 1'b0);
    #(5000.0);
    source.set_ppm(100.0);
    #(3000.0);
    source.stop_clock(2000.0);
    #(10000.0);
    source.set_ppm(-100.0);
    source.queue_frame(21000.0, frame(5, 64), 1'b0, 1'b0);
    source.queue_frame(21000.0, frame(6, 64), 1'b0, 1'b0);
    #(10000.0);
    $fclose(observed_fd);
    observed_fd = 0;
    if (DATA_DELAY == 2.0) begin
      expect_count("frames decoded", sink.frames_received, 6);
      expect_count("TX_ER errors", errors_with("TX_ER asserted inside", 0), 1);
      expect_count("timing errors", errors_with("sampling point", 0), 0);
      expect_count("stopped clock errors", errors_with("TXC low", 0), 1);
      expect_count("all errors", error_count, 2);
    end else begin
      expect_count("timing errors seen", errors_with("sampling point", 0) > 0, 1);
    end
    if (failures == 0) $display("selftest: phy model PASS");
    else $fatal(1, "selftest: phy model FAIL");
    $finish;
  end

endmodule
