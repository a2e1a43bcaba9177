// Pseudowire termination FPGA top level

module pwe_fpga_top
  import pwe_pkg::*;
#(
  // SRAM clock phase in eighths of a VCO period (0.167 ns), chosen by the SRAM budget
  parameter int SRAM_CLOCK_PHASE = 26
) (
  input  logic         clk_ref,
  input  logic         rst_n,

  input  logic [3:0]   net_rxc,
  input  logic [3:0]   net_rx_ctl,
  input  logic [15:0]  net_rxd,
  output logic [3:0]   net_txc,
  output logic [3:0]   net_tx_ctl,
  output logic [15:0]  net_txd,

  input  logic [3:0]   att_rxc,
  input  logic [3:0]   att_rx_ctl,
  input  logic [15:0]  att_rxd,
  output logic [3:0]   att_txc,
  output logic [3:0]   att_tx_ctl,
  output logic [15:0]  att_txd,

  output logic [2:0]   sram_clk,
  output logic [2:0]   sram_ce_n,
  output logic [2:0]   sram_we_n,
  output logic [2:0]   sram_adv_ld,
  output logic [2:0]   sram_oe_n,
  output logic [11:0]  sram_bw_n,
  output logic [59:0]  sram_a,
  inout  wire  [107:0] sram_dq,

  output logic         net_mdc,
  inout  wire          net_mdio,
  output logic         net_phy_rst_n,
  output logic         att_mdc,
  inout  wire          att_mdio,
  output logic         att_phy_rst_n,

  input  logic         spi_sck,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output wire          spi_miso,
  output logic         host_irq_n,

  input  logic         usb_clk,
  inout  wire  [7:0]   usb_data,
  input  logic         usb_rxf_n,
  input  logic         usb_txe_n,
  output logic         usb_rd_n,
  output logic         usb_wr_n,
  output logic         usb_oe_n,
  output logic         usb_siwu_n
);

  logic       clk_core, clk_sram, clk_tx, clk_sram_out, pll_lock;
  logic [7:0] clk_rx;
  logic [2:0] pll_unused;

  // SRAM clock phase steps, on the reference clock
  logic       phase_step_request, phase_step_direction, phase_step_ack;
  logic [1:0] phase_sel;
  logic       phase_dir, phase_step, phase_load, phase_release;

  pwe_phase_control phase_control (
    .clk_ref        (clk_ref),
    .rst_n          (rst_n),
    .pll_lock       (pll_lock),
    .step_request   (phase_step_request),
    .step_direction (phase_step_direction),
    .step_ack       (phase_step_ack),
    .phase_sel      (phase_sel),
    .phase_dir      (phase_dir),
    .phase_step     (phase_step),
    .phase_load     (phase_load),
    .reset_release  (phase_release)
  );

  // PLL, 25 MHz in, 750 MHz VCO
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "150",
     FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "50",
     FREQUENCY_PIN_CLKOS3 = "150", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("ENABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (6),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (6),
    .CLKOS_CPHASE     (5),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (15),
    .CLKOS2_CPHASE    (14),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (5),
    .CLKOS3_CPHASE    (4 + SRAM_CLOCK_PHASE / 8),
    .CLKOS3_FPHASE    (SRAM_CLOCK_PHASE % 8)
  ) pll (
    .CLKI         (clk_ref),
    .CLKFB        (clk_sram),
    .PHASESEL1    (phase_sel[1]),
    .PHASESEL0    (phase_sel[0]),
    .PHASEDIR     (phase_dir),
    .PHASESTEP    (phase_step),
    .PHASELOADREG (phase_load),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sram),
    .CLKOS        (clk_tx),
    .CLKOS2       (clk_core),
    .CLKOS3       (clk_sram_out),
    .LOCK         (pll_lock),
    .INTLOCK      (pll_unused[0]),
    .REFCLK       (pll_unused[1]),
    .CLKINTFB     (pll_unused[2])
  );

  // hold the subsystem in reset until the SRAM clock is back at its built phase
  logic rst_por_n;
  assign rst_por_n = rst_n & pll_lock & phase_release;

  // receive delay steps, on the core clock
  logic                             rst_delay_n;
  logic [7:0][RX_DELAY_W-1:0]       rx_delay_offset, rx_delay_applied;
  logic [7:0]                       rx_delay_load_n, rx_delay_limit;
  logic [7:0]                       delay_load_n, delay_move, delay_direction, delay_flag;

  pwe_reset_sync delay_reset (.clk(clk_core), .rst_n_in(rst_por_n), .rst_n_out(rst_delay_n));

  pwe_rx_delay_control #(.PORTS(8), .WIDTH(RX_DELAY_W)) rx_delay_control (
    .clk             (clk_core),
    .rst_n           (rst_delay_n),
    .offset          (rx_delay_offset),
    .load_n          (rx_delay_load_n),
    .applied         (rx_delay_applied),
    .limit           (rx_delay_limit),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_flag      (delay_flag)
  );

  assign clk_rx = {att_rxc, net_rxc};

  // RGMII receive, DDR capture
  logic [7:0][7:0] rx_data;
  logic [7:0]      rx_dv, rx_er;
  logic [7:0][3:0] rxd_pins;
  logic [7:0]      rx_ctl_pins;

  assign rxd_pins    = {att_rxd, net_rxd};
  assign rx_ctl_pins = {att_rx_ctl, net_rx_ctl};

  for (genvar m = 0; m < 8; m++) begin : rgmii_rx
    logic [3:0] rising, falling;
    logic [3:0] rxd_delayed, data_flag;
    logic       ctl_rising, ctl_falling, ctl_delayed, ctl_flag;

    // Delay data by the receive clock's insertion, data is centred on RXC.
    // The five cells of a port move together from that start.
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data
      DELAYF #(.DEL_MODE("SCLK_CENTERED")) delay (
        .A(rxd_pins[m][bit_index]), .LOADN(delay_load_n[m]), .MOVE(delay_move[m]),
        .DIRECTION(delay_direction[m]), .Z(rxd_delayed[bit_index]), .CFLAG(data_flag[bit_index])
      );
      IDDRX1F capture (
        .D(rxd_delayed[bit_index]), .SCLK(clk_rx[m]), .RST(1'b0),
        .Q0(rising[bit_index]), .Q1(falling[bit_index])
      );
    end

    DELAYF #(.DEL_MODE("SCLK_CENTERED")) ctl_delay (
      .A(rx_ctl_pins[m]), .LOADN(delay_load_n[m]), .MOVE(delay_move[m]),
      .DIRECTION(delay_direction[m]), .Z(ctl_delayed), .CFLAG(ctl_flag)
    );
    IDDRX1F ctl_capture (
      .D(ctl_delayed), .SCLK(clk_rx[m]), .RST(1'b0),
      .Q0(ctl_rising), .Q1(ctl_falling)
    );

    assign rx_data[m]    = {falling, rising};
    assign rx_dv[m]      = ctl_rising;
    assign rx_er[m]      = ctl_rising ^ ctl_falling;
    assign delay_flag[m] = |{data_flag, ctl_flag};
  end

  // RGMII transmit, DDR launch
  logic [7:0][7:0] tx_data;
  logic [7:0]      tx_en, tx_er;
  logic [7:0][3:0] txd_pins;
  logic [7:0]      tx_ctl_pins, txc_pins;

  for (genvar m = 0; m < 8; m++) begin : rgmii_tx
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data
      ODDRX1F launch (
        .SCLK(clk_tx), .RST(1'b0),
        .D0(tx_data[m][bit_index]), .D1(tx_data[m][bit_index + 4]),
        .Q(txd_pins[m][bit_index])
      );
    end

    ODDRX1F ctl_launch (
      .SCLK(clk_tx), .RST(1'b0),
      .D0(tx_en[m]), .D1(tx_en[m] ^ tx_er[m]), .Q(tx_ctl_pins[m])
    );

    // forward the transmit clock edge aligned, the PHY adds the delay
    ODDRX1F clock_launch (
      .SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_pins[m])
    );
  end

  assign {att_txd, net_txd}       = txd_pins;
  assign {att_tx_ctl, net_tx_ctl} = tx_ctl_pins;
  assign {att_txc, net_txc}       = txc_pins;

  // SRAM pins, every register in its I/O cell on clk_sram
  logic [2:0]        sram_ce_n_core, sram_we_n_core, sram_adv_ld_core, sram_oe_n_core;
  logic [2:0][3:0]   sram_bw_n_core;
  logic [2:0][19:0]  sram_addr_core;
  logic [2:0][35:0]  sram_dq_out_core, sram_dq_in_core;
  logic [2:0]        sram_dq_oe_unused;
  logic [2:0][3:0]   sram_dq_off_core;

  for (genvar d = 0; d < 3; d++) begin : sram_io
    logic [27:0] command_core, command_pins;

    assign command_core = {sram_addr_core[d], sram_bw_n_core[d], sram_oe_n_core[d],
                           sram_adv_ld_core[d], sram_we_n_core[d], sram_ce_n_core[d]};

    for (genvar bit_index = 0; bit_index < 28; bit_index++) begin : command
      OFS1P3DX #(.GSR("DISABLED")) register (
        .SCLK(clk_sram), .SP(1'b1), .CD(1'b0),
        .D(command_core[bit_index]), .Q(command_pins[bit_index])
      );
    end

    assign {sram_a[d*20 +: 20], sram_bw_n[d*4 +: 4], sram_oe_n[d], sram_adv_ld[d],
            sram_we_n[d], sram_ce_n[d]} = command_pins;

    for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : data
      logic data_out, data_off, data_in;

      OFS1P3DX #(.GSR("DISABLED")) out_register (
        .SCLK(clk_sram), .SP(1'b1), .CD(1'b0),
        .D(sram_dq_out_core[d][bit_index]), .Q(data_out)
      );
      // one tristate register per pin, each must sit in its own I/O cell
      (* keep *)
      OFS1P3DX #(.GSR("DISABLED")) off_register (
        .SCLK(clk_sram), .SP(1'b1), .CD(1'b0),
        .D(sram_dq_off_core[d][bit_index / 9]), .Q(data_off)
      );
      IFS1P3DX #(.GSR("DISABLED")) in_register (
        .SCLK(clk_sram), .SP(1'b1), .CD(1'b0),
        .D(data_in), .Q(sram_dq_in_core[d][bit_index])
      );
      BB buffer (
        .I(data_out), .T(data_off), .O(data_in), .B(sram_dq[d*36 + bit_index])
      );
    end

    // forward the phased SRAM clock through an output DDR cell
    ODDRX1F clock_launch (
      .SCLK(clk_sram_out), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk[d])
    );
  end

  // management buses
  logic [1:0] mdc, mdio_out, mdio_oe, mdio_in, phy_rst_n;

  assign net_mdc       = mdc[0];
  assign att_mdc       = mdc[1];
  assign net_mdio      = mdio_oe[0] ? mdio_out[0] : 1'bz;
  assign att_mdio      = mdio_oe[1] ? mdio_out[1] : 1'bz;
  assign mdio_in       = {att_mdio, net_mdio};
  assign net_phy_rst_n = phy_rst_n[0];
  assign att_phy_rst_n = phy_rst_n[1];

  // host SPI and bridge
  logic       spi_miso_out, spi_miso_oe;
  logic [7:0] usb_data_out, usb_data_in;
  logic       usb_data_oe;

  assign spi_miso    = spi_miso_oe ? spi_miso_out : 1'bz;
  assign usb_data    = usb_data_oe ? usb_data_out : 8'bz;
  assign usb_data_in = usb_data;

  pwe_subsystem #(.SRAM_PHASE_BUILT(SRAM_CLOCK_PHASE)) subsystem (
    .clk_core         (clk_core),
    .clk_sram         (clk_sram),
    .clk_tx           (clk_tx),
    .clk_rx           (clk_rx),
    .clk_usb          (usb_clk),
    .rst_por_n        (rst_por_n),
    .scan_enable      (1'b0),
    .rx_data          (rx_data),
    .rx_dv            (rx_dv),
    .rx_er            (rx_er),
    .tx_data          (tx_data),
    .tx_en            (tx_en),
    .tx_er            (tx_er),
    .sram_ce_n        (sram_ce_n_core),
    .sram_we_n        (sram_we_n_core),
    .sram_adv_ld      (sram_adv_ld_core),
    .sram_oe_n        (sram_oe_n_core),
    .sram_bw_n        (sram_bw_n_core),
    .sram_addr        (sram_addr_core),
    .sram_dq_out      (sram_dq_out_core),
    .sram_dq_oe       (sram_dq_oe_unused),
    .sram_dq_off      (sram_dq_off_core),
    .sram_dq_in       (sram_dq_in_core),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in),
    .phy_rst_n        (phy_rst_n),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso_out),
    .spi_miso_oe      (spi_miso_oe),
    .host_irq_n       (host_irq_n),
    .usb_data_in      (usb_data_in),
    .usb_data_out     (usb_data_out),
    .usb_data_oe      (usb_data_oe),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_siwu_n       (usb_siwu_n),
    .phase_step_request   (phase_step_request),
    .phase_step_direction (phase_step_direction),
    .phase_step_ack       (phase_step_ack),
    .rx_delay_offset      (rx_delay_offset),
    .rx_delay_load_n      (rx_delay_load_n),
    .rx_delay_applied     (rx_delay_applied),
    .rx_delay_limit       (rx_delay_limit)
  );

endmodule
