// Top-level testbench

`ifndef PWE_TOP
`define PWE_TOP pwe_fpga_top
`endif

module tb_top;

  import tb_pkg::*;

  // Board figures, assumed: an exact 25 MHz reference and a 2 us board reset.
  localparam realtime REF_HALF_PERIOD = 20.0;
  localparam realtime RESET_TIME = 2000.0;

  // pins of the top level
  logic            clk_ref = 1'b0;
  logic            rst_n = 1'b0;
  wire [3:0]       net_rxc, net_rx_ctl, net_txc, net_tx_ctl;
  wire [3:0][3:0]  net_rxd, net_txd;
  wire [3:0]       att_rxc, att_rx_ctl, att_txc, att_tx_ctl;
  wire [3:0][3:0]  att_rxd, att_txd;
  wire [2:0]       sram_clk, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n;
  wire [2:0][3:0]  sram_bw_n;
  wire [2:0][19:0] sram_a;
  wire [2:0][35:0] sram_dq;
  wire             net_mdc, net_mdio, net_phy_rst_n;
  wire             att_mdc, att_mdio, att_phy_rst_n;
  wire             spi_sck, spi_cs_n, spi_mosi, spi_miso, host_irq_n;
  wire             usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0]       usb_data;

  // board pull-ups on the management data lines
  pullup (net_mdio);
  pullup (att_mdio);

  // The pin models see a driver by the pull in Verilator, and a pull inside
  // a model is lost on a slice of a net, so the nets are pulled here.
`ifndef IO_DELAY_NONE
  for (genvar i = 0; i < 8; i++) begin : usb_keeper
    pullup (usb_data[i]);
  end
  pulldown (spi_miso);
`elsif VERILATOR
  for (genvar i = 0; i < 108; i++) begin : sram_keeper
    pullup (sram_dq[i / 36][i % 36]);
  end
  for (genvar i = 0; i < 8; i++) begin : usb_keeper
    pullup (usb_data[i]);
  end
  pulldown (spi_miso);
`endif

`ifdef TB_LIGHT_PINS
`ifdef IO_DELAY_MIN
  initial $fatal(1, "testbench: the light pin models have no delay corners");
`elsif IO_DELAY_MAX
  initial $fatal(1, "testbench: the light pin models have no delay corners");
`endif
`endif

  // The SRAM clock phase can be set for a diagnostic build.
`ifdef SRAM_CLOCK_PHASE
  `PWE_TOP #(.SRAM_CLOCK_PHASE(`SRAM_CLOCK_PHASE)) dut (
`else
  `PWE_TOP dut (
`endif
    .clk_ref(clk_ref), .rst_n(rst_n),
    .net_rxc(net_rxc), .net_rx_ctl(net_rx_ctl), .net_rxd(net_rxd),
    .net_txc(net_txc), .net_tx_ctl(net_tx_ctl), .net_txd(net_txd),
    .att_rxc(att_rxc), .att_rx_ctl(att_rx_ctl), .att_rxd(att_rxd),
    .att_txc(att_txc), .att_tx_ctl(att_tx_ctl), .att_txd(att_txd),
    .sram_clk(sram_clk), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n),
    .sram_adv_ld(sram_adv_ld), .sram_oe_n(sram_oe_n), .sram_bw_n(sram_bw_n),
    .sram_a(sram_a), .sram_dq(sram_dq),
    .net_mdc(net_mdc), .net_mdio(net_mdio), .net_phy_rst_n(net_phy_rst_n),
    .att_mdc(att_mdc), .att_mdio(att_mdio), .att_phy_rst_n(att_phy_rst_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_irq_n(host_irq_n),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  // stimulus, per MAC 0 to 3 network and 4 to 7 attachment
  realtime frame_time [8][$];
  string   frame_hex [8][$];
  bit      frame_bad_fcs [8][$];
  bit      frame_rx_error [8][$];
  int      frame_preamble [8][$];
  int      frame_line [8][$];
  bit      frame_release [8][$];
  bit      feed_done [8];

  // stream records, with the addresses written before them in file order
  realtime stream_time [$];
  int      stream_port [$];
  longint  stream_count [$];
  int      stream_length [$];
  int      stream_context_first [$];
  int      stream_context_count [$];
  longint  stream_destination [$];
  int      stream_label_base [$];
  int      stream_line [$];
  int      stream_period [$];
  int      stream_pair [$];

  // attachment stream records
  realtime att_stream_time [$];
  int      att_stream_port [$];
  longint  att_stream_count [$];
  int      att_stream_length [$];
  realtime att_stream_interval [$];
  int      att_stream_line [$];

  // SRAM drive to FPGA pins, the round trip of the SRAM model
  localparam realtime SRAM_ROUND_TRIP = 1.0;

  // Frames go to a PHY model this long before their start time, so a stream
  // never sits in memory as a whole.
  localparam realtime FEED_LEAD = 2000.0;
  realtime clock_time [8][$];
  bit      clock_is_stop [8][$];
  real     clock_value [8][$];
  bit      mac_done [8];

  // host records in file order, with the fields of the bring-up records
  string   host_kind [$];
  bit      host_at_release [$];
  realtime host_time [$];
  longint  host_address [$];
  longint  host_data [$];
  longint  host_mask [$];
  longint  host_value [$];
  realtime host_timeout [$];

  // timed board faults, sram_fault and phy_skew
  realtime fault_time [$];
  string   fault_kind [$];
  int      fault_unit [$];
  longint  fault_first [$];
  longint  fault_second [$];
  bit      sweep_in_case = 1'b0;
  longint  counter_address [$];
  longint  expected_read_address [$];
  longint  expected_read_value [$];

  // bridge bytes from the host PC, and runs of bytes that the design sends back
  realtime usb_time [$];
  string   usb_hex [$];
  byte unsigned usb_in [$];
  realtime usb_in_first = 0.0;
  realtime usb_in_last = 0.0;

  // A pause this long ends a run of bridge bytes in observed.txt.
  localparam realtime USB_IDLE = 1000.0;

  // board reset pulses in the middle of a case
  realtime board_reset_time [$];
  realtime board_reset_length [$];

  // alignment checks of the engine's commits, the scanners' requests and
  // the core edge at a case time, in file order
  string   alignment_kind [$];
  realtime alignment_time [$];
  int      alignment_context [$];
  int      alignment_value [$];
  realtime alignment_tolerance [$];
  int      alignment_line [$];

  realtime end_time = -1.0;
  bit      stimulus_loaded = 1'b0;
  bit      end_reached = 1'b0;
  bit      host_done = 1'b0;
  string   case_dir;
  string   observed_path;
  int      stimulus_faults = 0;

  // Every transmit pin and every SRAM clock comes from an ODDRX1F, all of one
  // kind on one clock, so each group reaches its pins through one delay.
  wire [3:0]       net_txc_pin, net_tx_ctl_pin, att_txc_pin, att_tx_ctl_pin;
  wire [3:0][3:0]  net_txd_pin, att_txd_pin;
  wire [2:0]       sram_clk_pin;

  ecp5_output_delay #(.WIDTH(48), .DELAY(ecp5_timing::DDR_OUTPUT_DELAY)) transmit_delay (
    .launched({net_txc, net_tx_ctl, net_txd, att_txc, att_tx_ctl, att_txd}),
    .pins({net_txc_pin, net_tx_ctl_pin, net_txd_pin, att_txc_pin, att_tx_ctl_pin, att_txd_pin}));

  ecp5_output_delay #(.WIDTH(3), .DELAY(ecp5_timing::DDR_OUTPUT_DELAY)) sram_clock_delay (
    .launched(sram_clk), .pins(sram_clk_pin));

  // models on the pins
  // The receive pins carry the PHY's data as the input register takes it,
  // undefined wherever its setup and hold window does not fit, and each PHY
  // checks that window itself at the register's sampling point.
  for (genvar p = 0; p < 4; p++) begin : net
    rgmii_phy #(.NETWORK(1'b1), .PORT(p), .START_PHASE(0.37 * p)) phy (
      .rxc(net_rxc[p]), .rx_ctl(), .rxd(), .rx_ctl_seen(net_rx_ctl[p]), .rxd_seen(net_rxd[p]),
      .txc(net_txc_pin[p]), .tx_ctl(net_tx_ctl_pin[p]), .txd(net_txd_pin[p]));
  end

  for (genvar p = 0; p < 4; p++) begin : att
    rgmii_phy #(.NETWORK(1'b0), .PORT(p), .START_PHASE(1.61 + 0.29 * p)) phy (
      .rxc(att_rxc[p]), .rx_ctl(), .rxd(), .rx_ctl_seen(att_rx_ctl[p]), .rxd_seen(att_rxd[p]),
      .txc(att_txc_pin[p]), .tx_ctl(att_tx_ctl_pin[p]), .txd(att_txd_pin[p]));
  end

`ifdef IO_DELAY_NONE
  for (genvar d = 0; d < 3; d++) begin : sram
    sram_nobl #(.DEVICE(d)) device (
      .clk(sram_clk_pin[d]), .ce_n(sram_ce_n[d]), .we_n(sram_we_n[d]), .adv_ld(sram_adv_ld[d]),
      .oe_n(sram_oe_n[d]), .bw_n(sram_bw_n[d]), .a(sram_a[d]), .dq(sram_dq[d]));
  end
`else
  // SRAM data in two states. Each pad's tristate register is read and its
  // input buffer driven across the hierarchy, because resolving a tristate
  // net of 108 pads took 40 % of the run time. Every SRAM output register has
  // the same delay to its pin, so each bus of a device takes it as one
  // vector, and one check covers the windows of its input registers.
  for (genvar d = 0; d < 3; d++) begin : sram
    wire  [27:0] command = {sram_a[d], sram_bw_n[d], sram_oe_n[d], sram_adv_ld[d], sram_we_n[d],
                            sram_ce_n[d]};
    wire  [35:0] data = sram_dq[d];
    wire  [35:0] off;
    wire  [27:0] command_pins;
    wire  [35:0] data_pins;
    wire  [35:0] off_early, off_late, off_pins;

    wire  [35:0] captured;

    for (genvar i = 0; i < 36; i++) begin : pad
      assign off[i] = dut.sram_io[d].data[i].data_off;
      assign dut.sram_io[d].data[i].buffer.pin = captured[i];
    end

    // The driver turns on with its data, OUTPUT_DELAY after the clock, but
    // lets go only OUTPUT_DISABLE after it.
    ecp5_output_delay #(.WIDTH(28), .DELAY(ecp5_timing::OUTPUT_DELAY)) command_delay (
      .launched(command), .pins(command_pins));
    ecp5_output_delay #(.WIDTH(36), .DELAY(ecp5_timing::OUTPUT_DELAY)) data_delay (
      .launched(data), .pins(data_pins));
    ecp5_output_delay #(.WIDTH(36), .DELAY(ecp5_timing::OUTPUT_DELAY)) enable_delay (
      .launched(off), .pins(off_early));
    ecp5_output_delay #(.WIDTH(36), .DELAY(ecp5_timing::OUTPUT_DISABLE)) disable_delay (
      .launched(off), .pins(off_late));
    assign off_pins = off_early & off_late;

    sram_nobl #(.DEVICE(d)) device (
      .clk(sram_clk_pin[d]), .ce_n(command_pins[0]), .we_n(command_pins[1]),
      .adv_ld(command_pins[2]), .oe_n(command_pins[3]), .bw_n(command_pins[7:4]),
      .a(command_pins[27:8]), .dq(data_pins), .dq_off(off_pins));
`ifndef TB_LIGHT_PINS
    ecp5_input_window #(.WIDTH(36)) window (.clock(dut.clk_sram), .pins(device.fpga_pins));

    // The input registers take an undefined word wherever a change of the
    // pins falls inside their window, so a sweep meets a failing read where
    // the budget puts it. The SRAM's drive reaches the pins a round trip
    // after it changes, so the window can be opened before the change. The
    // drive changes at least 1.7 ns apart, so the windows never overlap.
    logic        blur_start = 1'b0;
    logic        blurred = 1'b0;
    logic [35:0] blur_value;

    always @(device.drive_data or device.driving)
      blur_start <= #(SRAM_ROUND_TRIP - ecp5_timing::INPUT_HOLD) ~blur_start;

    always @(blur_start) begin
      blur_value = unknown36();
      blurred = 1'b1;
      #(ecp5_timing::INPUT_HOLD + ecp5_timing::INPUT_SETUP);
      blurred = 1'b0;
    end
    assign captured = blurred ? blur_value : device.fpga_pins;

    // The SRAM model stores the bus as it is at its edge, also when the
    // write data moved inside its window. Spoil the word written at the last
    // edge instead, the pending write being noted at each falling edge.
    int          violations_seen = 0;
    bit          pending_write = 1'b0;
    logic [19:0] pending_address;

    always @(negedge sram_clk_pin[d]) begin
      if (sram_write_violations[d] != violations_seen && pending_write)
        device.poke(pending_address, unknown36());
      violations_seen = sram_write_violations[d];
      pending_write = int'(device.stage2_command) == 2;
      pending_address = device.stage2_address;
    end
`else
    assign captured = device.fpga_pins;
`endif
  end
`endif

  spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  usb_fifo_bridge bridge (
    .clkout(usb_clk), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n));

  // reference clock
  always #(REF_HALF_PERIOD) clk_ref = ~clk_ref;

  // read the test case
  function automatic void stimulus_fault(string file, int line_number, string text);
    stimulus_faults++;
    error("testbench", $sformatf("%s line %0d: %s", file, line_number, text));
  endfunction

  function automatic void add_host(string kind, realtime start, longint address, longint data,
                                   longint mask, longint value, realtime timeout, bit at_release);
    host_kind.push_back(kind);
    host_at_release.push_back(at_release);
    host_time.push_back(start);
    host_address.push_back(address);
    host_data.push_back(data);
    host_mask.push_back(mask);
    host_value.push_back(value);
    host_timeout.push_back(timeout);
  endfunction

  function automatic void load_stimulus(string path);
    int      fd = $fopen(path, "r");
    string   line;
    string   fields [$];
    int      line_number = 0;
    longint  number;
    longint  value;
    realtime start;
    longint  label_base = 0;
    longint  mac_high [4] = '{default: 0};
    longint  mac_low [4] = '{default: 0};
    if (fd == 0) begin
      stimulus_fault(path, 0, "cannot be opened");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split(line, fields);
      if (fields.size() == 0 || fields[0].getc(0) == "#") continue;
      if (fields.size() < 2 || !parse_time(fields[1], start)) begin
        stimulus_fault(path, line_number, "record without a time");
        continue;
      end
      case (fields[0])
        "write", "read": begin
          bit is_read = fields[0] == "read";
          bit at_release = !is_read && fields.size() == 5 && fields[4] == "release";
          if (fields.size() != (is_read ? 3 : 4) + at_release || !parse_number(fields[2], value)) begin
            stimulus_fault(path, line_number, "bad host record");
            continue;
          end
          if (!is_read && !parse_number(fields[3], number)) begin
            stimulus_fault(path, line_number, "bad data");
            continue;
          end
          add_host(fields[0], start, value, is_read ? 0 : number, 0, 0, 0.0, at_release);
          if (is_read) continue;

          // note the addresses that stream frames are built from
          if (value == 'h20) label_base = number & 'hfffff;
          for (int port = 0; port < 4; port++) begin
            if (value == 'h100 + 16 * port) mac_high[port] = number;
            if (value == 'h104 + 16 * port) mac_low[port] = number;
          end
        end
        "net", "att": begin
          int  mac;
          bit  bad_fcs = 1'b0;
          bit  rx_error = 1'b0;
          int  preamble = 0;
          bit  at_release = 1'b0;
          if (fields.size() < 4 || !parse_number(fields[2], value) || value < 0 || value > 3) begin
            stimulus_fault(path, line_number, "bad frame record");
            continue;
          end
          mac = int'(value) + (fields[0] == "att" ? 4 : 0);
          for (int i = 4; i < fields.size(); i++) begin
            if (fields[i] == "badfcs") bad_fcs = 1'b1;
            else if (fields[i] == "rxer") rx_error = 1'b1;
            else if (fields[i] == "nopreamble" && preamble == 0) preamble = 1;
            else if (fields[i] == "badpreamble" && preamble == 0) preamble = 2;
            else if (fields[i] == "release") at_release = 1'b1;
            else stimulus_fault(path, line_number, {"unknown frame flag ", fields[i]});
          end
          frame_time[mac].push_back(start);
          frame_hex[mac].push_back(fields[3]);
          frame_bad_fcs[mac].push_back(bad_fcs);
          frame_rx_error[mac].push_back(rx_error);
          frame_preamble[mac].push_back(preamble);
          frame_line[mac].push_back(line_number);
          frame_release[mac].push_back(at_release);
        end
        "clock_stop", "drift": begin
`ifdef TB_LIGHT_PINS
          if (fields[0] == "drift")
            stimulus_fault(path, line_number, "drift needs the full pin models");
`endif
          if (fields.size() != 4 || !parse_number(fields[2], value) || value < 0 || value > 7) begin
            stimulus_fault(path, line_number, "bad clock record");
            continue;
          end
          clock_time[value].push_back(start);
          clock_is_stop[value].push_back(fields[0] == "clock_stop");
          clock_value[value].push_back(fields[3].atoreal());
        end
        "board_reset": begin
          realtime length;
          if (fields.size() != 3 || !parse_time(fields[2], length) || length <= 0.0) begin
            stimulus_fault(path, line_number, "bad board_reset record");
            continue;
          end
          board_reset_time.push_back(start);
          board_reset_length.push_back(length);
        end
        "end": end_time = start;
        "poll", "check_read": begin
          longint  poll_fields [3];
          realtime timeout = 0.0;
          bit      is_poll = fields[0] == "poll";
          bit      good = fields.size() == (is_poll ? 6 : 5);
          for (int i = 0; i < 3 && good; i++) good = parse_number(fields[i + 2], poll_fields[i]);
          if (good && is_poll) good = parse_time(fields[5], timeout) && timeout > 0.0;
          if (!good) begin
            stimulus_fault(path, line_number, {"bad ", fields[0], " record"});
            continue;
          end
          add_host(fields[0], start, poll_fields[0], 0, poll_fields[1], poll_fields[2], timeout, 1'b0);
        end
        "phase_sweep": begin
          if (fields.size() != 3 || !parse_number(fields[2], value) || value < 1 || value > 1048576) begin
            stimulus_fault(path, line_number, "bad phase_sweep record");
            continue;
          end
          add_host("phase_sweep", start, 0, value, 0, 0, 0.0, 1'b0);
          sweep_in_case = 1'b1;
        end
        "delay_sweep": begin
          longint sweep_fields [3] = '{0, 0, 1};
          bit     good = fields.size() == 4 || fields.size() == 5;
          for (int i = 0; i + 2 < fields.size() && good; i++) good = parse_number(fields[i + 2], sweep_fields[i]);
          if (!good || sweep_fields[0] < 0 || sweep_fields[0] > 7 || sweep_fields[1] < 1 ||
              sweep_fields[2] < 1 || sweep_fields[2] > 64) begin
            stimulus_fault(path, line_number, "bad delay_sweep record");
            continue;
          end
          add_host("delay_sweep", start, sweep_fields[0], sweep_fields[1], sweep_fields[2], 0, 0.0, 1'b0);
          sweep_in_case = 1'b1;
        end
        "barrier": begin
          if (fields.size() != 2) begin
            stimulus_fault(path, line_number, "bad barrier record");
            continue;
          end
          add_host("barrier", start, 0, 0, 0, 0, 0.0, 1'b0);
        end
        "check_commit", "check_request", "check_edge": begin
          longint  check_fields [2] = '{0, 0};
          realtime tolerance = 0.0;
          bit      is_edge = fields[0] == "check_edge";
          bit      good = fields.size() == (is_edge ? 3 : 5);
          for (int i = 0; i < (is_edge ? 1 : 2) && good; i++)
            good = parse_number(fields[i + 2], check_fields[i]);
          if (good && !is_edge) good = parse_time(fields[4], tolerance);
          if (!good || check_fields[0] < 0 || check_fields[1] < 0 ||
              (!is_edge && (check_fields[0] > 511 || check_fields[1] > 65535))) begin
            stimulus_fault(path, line_number, {"bad ", fields[0], " record"});
            continue;
          end
`ifndef RTL_PROBES
          stimulus_fault(path, line_number, {fields[0], " needs the RTL probes, which this build leaves out"});
`endif
          alignment_kind.push_back(fields[0]);
          alignment_time.push_back(start);
          alignment_context.push_back(is_edge ? 0 : int'(check_fields[0]));
          alignment_value.push_back(int'(is_edge ? check_fields[0] : check_fields[1]));
          alignment_tolerance.push_back(tolerance);
          alignment_line.push_back(line_number);
        end
        "sram_fault": begin
          longint fault_fields [3];
          bit     stuck = fields.size() == 6 && fields[3] == "stuck";
          bit     good = (stuck || (fields.size() == 6 && fields[3] == "bridge")) &&
                         parse_number(fields[2], fault_fields[0]) &&
                         parse_number(fields[4], fault_fields[1]) &&
                         parse_number(fields[5], fault_fields[2]);
          if (!good || fault_fields[0] < 0 || fault_fields[0] > 2 || fault_fields[1] < 0 ||
              fault_fields[1] > 35 || fault_fields[2] < 0 ||
              fault_fields[2] > (stuck ? 1 : 35)) begin
            stimulus_fault(path, line_number, "bad sram_fault record");
            continue;
          end
`ifndef TB_SRAM_FAULTS
          stimulus_fault(path, line_number, "sram_fault needs the SRAM model's fault functions, which a build with TB_SRAM_FAULTS calls");
`endif
          fault_time.push_back(start);
          fault_kind.push_back(fields[3]);
          fault_unit.push_back(int'(fault_fields[0]));
          fault_first.push_back(fault_fields[1]);
          fault_second.push_back(fault_fields[2]);
        end
        "phy_skew": begin
`ifdef TB_LIGHT_PINS
          stimulus_fault(path, line_number, "phy_skew needs the full pin models");
`endif
          if (fields.size() != 4 || !parse_number(fields[2], value) || value < 0 || value > 7 ||
              !parse_number(fields[3], number)) begin
            stimulus_fault(path, line_number, "bad phy_skew record");
            continue;
          end
          fault_time.push_back(start);
          fault_kind.push_back("skew");
          fault_unit.push_back(int'(value));
          fault_first.push_back(number);
          fault_second.push_back(0);
        end
        "usb": begin
          byte unsigned data [$];
          if (fields.size() != 3 || !hex_to_bytes(fields[2], data) || data.size() == 0) begin
            stimulus_fault(path, line_number, "bad usb record");
            continue;
          end
          usb_time.push_back(start);
          usb_hex.push_back(fields[2]);
        end
        "stream": begin
          longint stream_fields [7];
          bit     good = fields.size() >= 7 && fields.size() <= 9;
          stream_fields[5] = 0;
          stream_fields[6] = 0;
          for (int i = 0; i + 2 < fields.size() && good; i++)
            good = parse_number(fields[i + 2], stream_fields[i]);
          if (!good || stream_fields[0] < 0 || stream_fields[0] > 3 || stream_fields[1] < 0 ||
              stream_fields[2] < 64 || stream_fields[2] > 1600 || stream_fields[4] < 1 ||
              stream_fields[3] < 0 || stream_fields[3] + stream_fields[4] > 512 ||
              (stream_fields[5] != 0 && stream_fields[5] < 64) || stream_fields[6] < 0) begin
            stimulus_fault(path, line_number, "bad stream record");
            continue;
          end
          stream_time.push_back(start);
          stream_port.push_back(int'(stream_fields[0]));
          stream_count.push_back(stream_fields[1]);
          stream_length.push_back(int'(stream_fields[2]));
          stream_context_first.push_back(int'(stream_fields[3]));
          stream_context_count.push_back(int'(stream_fields[4]));
          stream_destination.push_back({mac_high[stream_fields[0]][15:0],
                                        mac_low[stream_fields[0]][31:0]});
          stream_label_base.push_back(int'(label_base));
          stream_line.push_back(line_number);
          stream_period.push_back(int'(stream_fields[5]));
          stream_pair.push_back(int'(stream_fields[6]));
        end
        "att_stream": begin
          longint  att_fields [3];
          realtime interval;
          bit      good = fields.size() == 6 && parse_time(fields[5], interval);
          for (int i = 0; i < 3 && good; i++) good = parse_number(fields[i + 2], att_fields[i]);
          if (!good || att_fields[0] < 0 || att_fields[0] > 3 || att_fields[1] < 0 ||
              att_fields[2] < 64 || att_fields[2] > 1518 ||
              interval < (att_fields[2] + 20) * 8.0) begin
            stimulus_fault(path, line_number, "bad att_stream record");
            continue;
          end
          att_stream_time.push_back(start);
          att_stream_port.push_back(int'(att_fields[0]));
          att_stream_count.push_back(att_fields[1]);
          att_stream_length.push_back(int'(att_fields[2]));
          att_stream_interval.push_back(interval);
          att_stream_line.push_back(line_number);
        end
        default: stimulus_fault(path, line_number, {"unknown record ", fields[0]});
      endcase
    end
    $fclose(fd);
    if (end_time < 0.0) stimulus_fault(path, line_number, "no end record");
  endfunction

  function automatic void load_expect(string path);
    int      fd = $fopen(path, "r");
    string   line;
    string   fields [$];
    int      line_number = 0;
    longint  value;
    longint  port;
    if (fd == 0) begin
      stimulus_fault(path, 0, "cannot be opened");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split(line, fields);
      if (fields.size() == 0 || fields[0].getc(0) == "#") continue;
      case (fields[0])
        "counter":
          if (fields.size() == 3 && parse_number(fields[1], value)) counter_address.push_back(value);
          else stimulus_fault(path, line_number, "bad counter record");
        "att_frame":
          if (fields.size() == 4 && parse_number(fields[1], port) && port >= 0 && port < 4) begin
            if (fields[3] == "-") expected_last_in[port].push_back(-1);
            else if (parse_number(fields[3], value)) expected_last_in[port].push_back(value);
            else stimulus_fault(path, line_number, "bad LAST_IN");
          end else begin
            stimulus_fault(path, line_number, "bad att_frame record");
          end
        "read":
          if (fields.size() == 3 && parse_number(fields[1], value) &&
              parse_number(fields[2], port)) begin
            expected_read_address.push_back(value);
            expected_read_value.push_back(port);
          end else begin
            stimulus_fault(path, line_number, "bad read record");
          end
        "att_digest":
          if (fields.size() == 4 && parse_number(fields[1], port) && port >= 0 && port < 4 &&
              parse_number(fields[2], value) && fields[3].len() == 64)
            digest_port[port] = 1'b1;
          else
            stimulus_fault(path, line_number, "bad att_digest record");
        "net_digest":
          if (fields.size() == 4 && parse_number(fields[1], port) && port >= 0 && port < 4 &&
              parse_number(fields[2], value) && fields[3].len() == 64)
            net_digest_port[port] = 1'b1;
          else
            stimulus_fault(path, line_number, "bad net_digest record");
        "latency_limit":
          if (fields.size() == 2 && parse_number(fields[1], value)) latency_limit = real'(value);
          else stimulus_fault(path, line_number, "bad latency_limit record");
        "counter_observed":
          if (fields.size() >= 5 && parse_number(fields[1], value)) counter_address.push_back(value);
          else stimulus_fault(path, line_number, "bad counter_observed record");
        "net_frame", "net_stream", "net_offer", "trace_response", "trace_record",
        "phase_window_expect", "delay_window_expect", "lane_fault": ;
        default: stimulus_fault(path, line_number, {"unknown record ", fields[0]});
      endcase
    end
    $fclose(fd);
  endfunction

  // Frames of one MAC in order of start time, then of line in the case file,
  // each handed to the PHY model shortly before it is due.
  for (genvar m = 0; m < 8; m++) begin : feed
    initial begin
      int           order [$];
      int           streams [$];
      longint       stream_next [$];
      int           file_next = 0;
      byte unsigned data [$];
      int           chosen;
      realtime      chosen_time;
      int           chosen_line;
      realtime      start;
      int           index;
      longint       k;
      wait (stimulus_loaded);

      // sort the file frames, stable
      for (int i = 0; i < frame_time[m].size(); i++) begin
        index = order.size();
        while (index > 0 && frame_time[m][order[index - 1]] > frame_time[m][i]) index--;
        order.insert(index, i);
      end
      if (m < 4)
        foreach (stream_port[i])
          if (stream_port[i] == m) begin
            streams.push_back(i);
            stream_next.push_back(0);
          end
      if (m >= 4)
        foreach (att_stream_port[i])
          if (att_stream_port[i] == m - 4) begin
            streams.push_back(i);
            stream_next.push_back(0);
          end
      wait (started);

      forever begin
        chosen = -1;
        chosen_time = 0.0;
        chosen_line = 0;
        if (file_next < order.size()) begin
          chosen_time = frame_time[m][order[file_next]];
          chosen_line = frame_line[m][order[file_next]];
          chosen = streams.size();
        end
        foreach (streams[j]) begin
          longint count;
          int     line;
          index = streams[j];
          if (m < 4) begin
            start = stream_time[index] + stream_next[j] * (stream_length[index] + 20) * 8.0;
            count = stream_count[index];
            line = stream_line[index];
          end else begin
            start = att_stream_time[index] + stream_next[j] * att_stream_interval[index];
            count = att_stream_count[index];
            line = att_stream_line[index];
          end
          if (stream_next[j] < count &&
              (chosen < 0 || start < chosen_time ||
               (start == chosen_time && line < chosen_line))) begin
            chosen = j;
            chosen_time = start;
            chosen_line = line;
          end
        end
        if (chosen < 0) break;
        if (chosen == streams.size() && frame_release[m][order[file_next]]) begin
          if (time_zero + chosen_time > $realtime) #(time_zero + chosen_time - $realtime);
        end else if (time_zero + chosen_time - FEED_LEAD > $realtime) begin
          #(time_zero + chosen_time - FEED_LEAD - $realtime);
        end

        if (chosen == streams.size() && frame_release[m][order[file_next]]) begin
          index = order[file_next];
          file_next++;
          void'(hex_to_bytes(frame_hex[m][index], data));
          resets.wait_request(m);
          chosen_time = resets.release_edge(m) - time_zero;
          if (m < 4) net[m % 4].phy.queue_bytes(chosen_time, data, frame_bad_fcs[m][index],
                                                 frame_rx_error[m][index], frame_preamble[m][index]);
          else       att[m % 4].phy.queue_bytes(chosen_time, data, frame_bad_fcs[m][index],
                                                 frame_rx_error[m][index], frame_preamble[m][index]);
        end else if (chosen == streams.size()) begin
          index = order[file_next];
          file_next++;
          void'(hex_to_bytes(frame_hex[m][index], data));
          if (m < 4) net[m % 4].phy.queue_bytes(chosen_time, data, frame_bad_fcs[m][index],
                                                 frame_rx_error[m][index], frame_preamble[m][index]);
          else       att[m % 4].phy.queue_bytes(chosen_time, data, frame_bad_fcs[m][index],
                                                 frame_rx_error[m][index], frame_preamble[m][index]);
        end else if (m < 4) begin
          int     context_index;
          longint slot;
          int     sequence_number;
          int     period;
          index = streams[chosen];
          k = stream_next[chosen];
          stream_next[chosen] = k + 1;
          context_index = stream_context_first[index] + int'(k % stream_context_count[index]);
          slot = k / stream_context_count[index];
          period = stream_period[index];
          sequence_number = int'(stream_number(slot, period, m) % 65535) + 1;
          stream_frame(48'(stream_destination[index]), stream_label_base[index], m,
                       context_index, sequence_number, stream_length[index],
                       stream_pair[index] != 0 && k % stream_pair[index] == 0, k, data);
          net[m % 4].phy.queue_bytes(chosen_time, data, 1'b0, 1'b0);

          // note the last byte in for the latency
          stream_last_in[context_index * 65536 + sequence_number] =
            chosen_time + (stream_length[index] + 8) * 8.0;
          stream_prompt[context_index * 65536 + sequence_number] =
            period == 0 || slot % period < 10 || slot % period >= 200;
        end else begin
          index = streams[chosen];
          k = stream_next[chosen];
          stream_next[chosen] = k + 1;
          att_stream_frame(att_stream_length[index], int'(k), data);
          att[m % 4].phy.queue_bytes(chosen_time, data, 1'b0, 1'b0);
        end
      end
      feed_done[m] = 1'b1;
    end
  end

  // first cycles after resets, watched inside the design
  tb_resets resets ();

  // clock events of one MAC
  for (genvar m = 0; m < 8; m++) begin : mac
    initial begin
      wait (stimulus_loaded);
      wait (started);
      for (int i = 0; i < clock_time[m].size(); i++) begin
        if (time_zero + clock_time[m][i] > $realtime) #(time_zero + clock_time[m][i] - $realtime);
        if (m < 4) begin
          if (clock_is_stop[m][i]) net[m % 4].phy.stop_clock(clock_value[m][i]);
          else net[m % 4].phy.set_ppm(clock_value[m][i]);
        end else begin
          if (clock_is_stop[m][i]) att[m % 4].phy.stop_clock(clock_value[m][i]);
          else att[m % 4].phy.set_ppm(clock_value[m][i]);
        end
      end
      wait (end_reached);
      wait (feed_done[m]);
      if (m < 4) while (net[m % 4].phy.busy()) #(100.0);
      else       while (att[m % 4].phy.busy()) #(100.0);
      mac_done[m] = 1'b1;
    end
  end

  // pull the board reset pin in mid-case
  // The PLL is not reset by rst_n, so it stays locked and case time runs on.
  initial begin : board_resets
    wait (started);
    foreach (board_reset_time[i]) begin
      if (time_zero + board_reset_time[i] > $realtime)
        #(time_zero + board_reset_time[i] - $realtime);
      rst_n = 1'b0;
      board_reset_at = now_ns();
      for (int m = 0; m < 8; m++) phy_sample_shift(m, 0.0);
`ifdef TB_BRINGUP_PROBES
      // show whether the reset cuts a phase step
      note("testbench", $sformatf("board reset meets phase_step_request %0d, phase_step_ack %0d",
                                  dut.subsystem.phase_step_request, dut.subsystem.phase_step_ack));
`endif
      $display("[%0.3f ns] testbench: board reset asserted for %0.0f ns", now_ns(),
               board_reset_length[i]);
      #(board_reset_length[i]);
      rst_n = 1'b1;
      $display("[%0.3f ns] testbench: board reset released", now_ns());
    end
  end

  // per-MAC access to the PHY models, whose instances need a constant index
  function automatic void phy_queue(int mac, realtime start, byte unsigned data[$]);
    case (mac)
      0: net[0].phy.queue_bytes(start, data, 1'b0, 1'b0);
      1: net[1].phy.queue_bytes(start, data, 1'b0, 1'b0);
      2: net[2].phy.queue_bytes(start, data, 1'b0, 1'b0);
      3: net[3].phy.queue_bytes(start, data, 1'b0, 1'b0);
      4: att[0].phy.queue_bytes(start, data, 1'b0, 1'b0);
      5: att[1].phy.queue_bytes(start, data, 1'b0, 1'b0);
      6: att[2].phy.queue_bytes(start, data, 1'b0, 1'b0);
      default: att[3].phy.queue_bytes(start, data, 1'b0, 1'b0);
    endcase
  endfunction

  function automatic bit phy_busy(int mac);
    case (mac)
      0: return net[0].phy.busy();
      1: return net[1].phy.busy();
      2: return net[2].phy.busy();
      3: return net[3].phy.busy();
      4: return att[0].phy.busy();
      5: return att[1].phy.busy();
      6: return att[2].phy.busy();
      default: return att[3].phy.busy();
    endcase
  endfunction

  function automatic void phy_sample_shift(int mac, realtime shift);
    case (mac)
      0: net[0].phy.set_sample_shift(shift);
      1: net[1].phy.set_sample_shift(shift);
      2: net[2].phy.set_sample_shift(shift);
      3: net[3].phy.set_sample_shift(shift);
      4: att[0].phy.set_sample_shift(shift);
      5: att[1].phy.set_sample_shift(shift);
      6: att[2].phy.set_sample_shift(shift);
      default: att[3].phy.set_sample_shift(shift);
    endcase
  endfunction

  function automatic void phy_skew(int mac, realtime skew);
    case (mac)
      0: net[0].phy.set_skew(skew);
      1: net[1].phy.set_skew(skew);
      2: net[2].phy.set_skew(skew);
      3: net[3].phy.set_skew(skew);
      4: att[0].phy.set_skew(skew);
      5: att[1].phy.set_skew(skew);
      6: att[2].phy.set_skew(skew);
      default: att[3].phy.set_skew(skew);
    endcase
  endfunction

  function automatic string phy_name(int mac);
    return $sformatf("%s_phy%0d", side_name(mac < 4), mac % 4);
  endfunction

  // bring-up registers
  localparam logic [23:0] MEM_STATUS = 24'h000064;
  localparam logic [23:0] MEM_TEST_CONTROL = 24'h000070;
  localparam logic [23:0] MEM_TEST_FIRST = 24'h000074;
  localparam logic [23:0] MEM_TEST_LAST = 24'h000078;
  localparam logic [23:0] MEM_TEST_SEED = 24'h00007C;
  localparam logic [23:0] SRAM_PHASE = 24'h000080;
  localparam logic [23:0] RX_DELAY = 24'h000180;
  localparam logic [23:0] MEM_TEST_STATUS = 24'h000200;
  localparam logic [23:0] MAC_COUNTERS = 24'h001000;
  localparam int          PHASE_STEPS = 40;

  // Limits of the sweeps. A side without a failing setting within half the
  // phase circle, or within the DELAYF range, stops the sweep with an error.
  localparam int          PHASE_SIDE_LIMIT = 20;
  localparam int          DELAY_SIDE_LIMIT = 128;
  localparam realtime     STEP_TIMEOUT = 100000.0;
  localparam realtime     TEST_TIMEOUT = 2000000.0;
  localparam realtime     MOVE_TIMEOUT = 100000.0;
  localparam logic [31:0] SWEEP_SEED = 32'h2545f491;

  // A read of RX_DELAY tells the PHY model where the input register samples.
  function automatic void note_host_read(logic [23:0] address, logic [31:0] data);
    if (address >= RX_DELAY && address < RX_DELAY + 32 && address[1:0] == 2'b00)
      phy_sample_shift((address - RX_DELAY) / 4,
                       $signed(data[15:8]) * ecp5_timing::DELAY_TAP);
  endfunction

  task automatic host_read(input logic [23:0] address, output logic [31:0] data);
    host.read(address, data);
    note_host_read(address, data);
  endtask

  // read until the masked value matches, 0 on a time-out
  task automatic poll_register(input logic [23:0] address, input logic [31:0] mask,
                               input logic [31:0] value, input realtime timeout,
                               output logic [31:0] data, output bit matched);
    realtime begin_time = now_ns();
    matched = 1'b0;
    forever begin
      host_read(address, data);
      if ((data & mask) == value) begin
        matched = 1'b1;
        return;
      end
      if (now_ns() - begin_time > timeout) return;
    end
  endtask

  // one SRAM phase step, 0 if it did not land where it should
  task automatic phase_step(input bit later, input int base, inout int position, output bit moved);
    logic [31:0] data;
    bit          matched;
    int          wanted;
    host.write(SRAM_PHASE, {1'b1, 30'd0, later});
    poll_register(SRAM_PHASE, 32'h100, 32'h0, STEP_TIMEOUT, data, matched);
    position += later ? 1 : -1;
    wanted = ((base + position) % PHASE_STEPS + PHASE_STEPS) % PHASE_STEPS;
    moved = matched && data[5:0] == wanted;
    if (!moved) begin
      logic [31:0] status;
      host_read(MEM_STATUS, status);
      error("phase_sweep", $sformatf("step to %0d from the built phase not done, SRAM_PHASE reads 0x%08x, MEM_STATUS 0x%08x",
                                     position, data, status));
    end
  endtask

  // short LFSR test on all three devices, 0 in ok if it could not be run
  task automatic memory_test(input string caller, output bit passed, output bit ok);
    logic [31:0] data;
    logic [31:0] words [$];
    bit          matched;
    passed = 1'b1;
    ok = 1'b1;
    host.write(MEM_TEST_CONTROL, 32'h0000_0127);
    poll_register(MEM_STATUS, 32'h4, 32'h0, TEST_TIMEOUT, data, matched);
    if (!matched || (data & 32'h0019_0000) != 0) begin
      error(caller, $sformatf("memory test not run, MEM_STATUS 0x%08x", data));
      host.write(MEM_STATUS, 32'h0019_0000);
      ok = 1'b0;
      passed = 1'b0;
      return;
    end
    for (int device = 0; device < 3; device++) begin
      host.read_burst(MEM_TEST_STATUS + 24'(32 * device), 2, words);
      if (!words[0][0]) begin
        error(caller, $sformatf("memory test of device %0d not done, MEM_TEST_STATUS 0x%08x",
                                device, words[0]));
        ok = 1'b0;
      end
      if (words[1] != 0) passed = 1'b0;
      $display("[%0.3f ns] %s: device %0d, %0d words wrong", now_ns(), caller, device, words[1]);
    end
    passed &= ok;
  endtask

  // SRAM phase sweep outward from the built phase
  task automatic phase_sweep(input longint words);
    logic [31:0] data;
    int          base;
    int          position = 0;
    int          low = 0;
    int          high = 0;
    int          middle;
    bit          moved = 1'b1;
    bit          passed;
    bit          ok = 1'b1;
    int          faults_before = tolerated_count;

    host_read(SRAM_PHASE, data);
    base = data[5:0];
    if (!data[9]) error("phase_sweep", $sformatf("sweep does not start at the built phase, SRAM_PHASE 0x%08x", data));
    host.write(MEM_TEST_FIRST, 0);
    host.write(MEM_TEST_LAST, 32'(words - 1));
    host.write(MEM_TEST_SEED, SWEEP_SEED);
    tolerated_keys.push_back("sram");

    // step later until a test fails, then back to the built phase
    while (ok && moved) begin
      phase_step(1'b1, base, position, moved);
      if (!moved) break;
      memory_test("phase_sweep", passed, ok);
      note("phase_sweep", $sformatf("setting %0d (%0d from the built phase) %s", (base + position) % PHASE_STEPS,
                                    position, passed ? "passes" : "fails"));
      if (!passed) begin
        high = position;
        break;
      end
      if (position >= PHASE_SIDE_LIMIT) begin
        error("phase_sweep", $sformatf("no failing setting within %0d steps later", position));
        ok = 1'b0;
      end
    end
    while (ok && moved && position > 0) phase_step(1'b0, base, position, moved);

    // then earlier until a test fails
    while (ok && moved) begin
      phase_step(1'b0, base, position, moved);
      if (!moved) break;
      memory_test("phase_sweep", passed, ok);
      note("phase_sweep", $sformatf("setting %0d (%0d from the built phase) %s",
                                    ((base + position) % PHASE_STEPS + PHASE_STEPS) % PHASE_STEPS,
                                    position, passed ? "passes" : "fails"));
      if (!passed) begin
        low = position;
        break;
      end
      if (position <= -PHASE_SIDE_LIMIT) begin
        error("phase_sweep", $sformatf("no failing setting within %0d steps earlier", -position));
        ok = 1'b0;
      end
    end

    // set the middle of the passing settings and test there
    middle = low + (high - low) / 2;
    while (ok && moved && position < middle) phase_step(1'b1, base, position, moved);
    void'(tolerated_keys.pop_back());
    note("phase_sweep", $sformatf("%0d faults on the SRAM pins provoked by the failing settings",
                                  tolerated_count - faults_before));
    if (!ok || !moved) begin
      error("phase_sweep", "sweep abandoned");
      return;
    end
    memory_test("phase_sweep", passed, ok);
    if (!passed) error("phase_sweep", $sformatf("memory test fails at the middle setting, %0d from the built phase", middle));
    note("phase_sweep", $sformatf("window from %0d to %0d, middle %0d", low, high, middle));
    if (observed_fd != 0) $fdisplay(observed_fd, "phase_window %0d %0d %0d", low, high, middle);
  endtask

  // one receive delay setting: 1 if it passed, and whether CFLAG stopped it
  task automatic delay_setting(input int mac, input int setting, input int frames,
                               inout logic [31:0] counts [4], output bit passed, output bit limit);
    logic [23:0] address = RX_DELAY + 24'(4 * mac);
    logic [31:0] data;
    logic [31:0] words [$];
    byte unsigned frame [$];
    bit          matched;
    host.write(address, 32'(8'(setting)));
    poll_register(address, 32'h2_0000, 32'h0, MOVE_TIMEOUT, data, matched);
    if (!matched) error("delay_sweep", $sformatf("RX_DELAY[%0d] still moving to %0d, reads 0x%08x", mac, setting, data));
    limit = data[16] || $signed(data[15:8]) != setting;
    passed = 1'b0;
    if (limit) return;

    // send known frames, then judge by the MAC counters
    for (int k = 0; k < frames; k++) begin
      att_stream_frame(64, k, frame);
      phy_queue(mac, now_ns() + 200.0, frame);
    end
    #(400.0);
    while (phy_busy(mac)) #(100.0);
    #(2000.0);
    host.read_burst(MAC_COUNTERS + 24'(64 * mac), 4, words);
    passed = words[0] - counts[0] == frames && words[2] == counts[2] && words[3] == counts[3];
    for (int i = 0; i < 4; i++) counts[i] = words[i];
  endtask

  // receive delay sweep of one MAC outward from 0
  task automatic delay_sweep(input int mac, input int frames, input int step);
    logic [31:0] counts [4];
    logic [31:0] words [$];
    logic [31:0] data;
    bit          passed;
    bit          limit;
    bit          matched;
    int          low = 0;
    int          high = 0;
    bit          limit_low = 1'b0;
    bit          limit_high = 1'b0;
    int          middle;
    int          faults_before = tolerated_count;

    host.read_burst(MAC_COUNTERS + 24'(64 * mac), 4, words);
    foreach (counts[i]) counts[i] = words[i];
    tolerated_keys.push_back(phy_name(mac));
    delay_setting(mac, 0, frames, counts, passed, limit);
    if (!passed) error("delay_sweep", $sformatf("MAC %0d fails at its built delay", mac));

    // later, then earlier
    for (int setting = step; ; setting += step) begin
      delay_setting(mac, setting, frames, counts, passed, limit);
      note("delay_sweep", $sformatf("MAC %0d offset %0d %s", mac, setting,
                                    limit ? "stopped by CFLAG" : passed ? "passes" : "fails"));
      if (!passed || setting >= DELAY_SIDE_LIMIT) begin
        high = setting;
        limit_high = limit;
        break;
      end
    end
    for (int setting = -step; ; setting -= step) begin
      delay_setting(mac, setting, frames, counts, passed, limit);
      note("delay_sweep", $sformatf("MAC %0d offset %0d %s", mac, setting,
                                    limit ? "stopped by CFLAG" : passed ? "passes" : "fails"));
      if (!passed || setting <= -DELAY_SIDE_LIMIT) begin
        low = setting;
        limit_low = limit;
        break;
      end
    end

    // set the middle
    middle = low + (high - low) / 2;
    host.write(RX_DELAY + 24'(4 * mac), 32'(8'(middle)));
    poll_register(RX_DELAY + 24'(4 * mac), 32'h2_0000, 32'h0, MOVE_TIMEOUT, data, matched);
    if (!matched || $signed(data[15:8]) != middle)
      error("delay_sweep", $sformatf("RX_DELAY[%0d] does not reach the middle %0d, reads 0x%08x", mac, middle, data));
    #(1000.0);
    void'(tolerated_keys.pop_back());
    note("delay_sweep", $sformatf("MAC %0d window from %0d to %0d, middle %0d, %0d receive faults provoked",
                                  mac, low, high, middle, tolerated_count - faults_before));
    if (observed_fd != 0)
      $fdisplay(observed_fd, "delay_window %0d %0d %0d %0d %0d %0d", mac, low, high, middle,
                limit_low, limit_high);
  endtask

  // host records in file order
  // A release write starts its chip select in the first core cycle after the
  // board reset that runs at its time.
  initial begin : host_accesses
    logic [31:0] data;
    bit          matched;
    int          read_index = 0;
    wait (started);
    for (int i = 0; i < host_time.size(); i++) begin
      if (host_kind[i] == "barrier") begin
        if (now_ns() > host_time[i])
          error("testbench", $sformatf("barrier at %0.0f ns reached at %0.0f ns", host_time[i], now_ns()));
        else
          note("testbench", $sformatf("barrier at %0.0f ns reached %0.0f ns early", host_time[i],
                                      host_time[i] - now_ns()));
        continue;
      end
      if (time_zero + host_time[i] > $realtime) #(time_zero + host_time[i] - $realtime);
      if (host_at_release[i]) resets.wait_core_release();
      case (host_kind[i])
        "read": begin
          host_read(24'(host_address[i]), data);
          if (observed_fd != 0)
            $fdisplay(observed_fd, "read %0d 0x%06x 0x%08x", longint'(host_time[i]),
                      host_address[i], data);
          if (read_index < expected_read_value.size())
            $display("[%0.3f ns] host: read 0x%06x = 0x%08x, expected 0x%08x", now_ns(),
                     host_address[i], data, 32'(expected_read_value[read_index]));
          else
            $display("[%0.3f ns] host: read 0x%06x = 0x%08x", now_ns(), host_address[i], data);
          read_index++;
        end
        "write": begin
          host.write(24'(host_address[i]), 32'(host_data[i]));
          $display("[%0.3f ns] host: write 0x%06x = 0x%08x", now_ns(), host_address[i],
                   host_data[i]);
        end
        "check_read": begin
          host_read(24'(host_address[i]), data);
          if (observed_fd != 0)
            $fdisplay(observed_fd, "check_read %0d 0x%06x 0x%08x", longint'(host_time[i]),
                      host_address[i], data);
          if ((data & 32'(host_mask[i])) != 32'(host_value[i]))
            error("host", $sformatf("read of 0x%06x gives 0x%08x, expected 0x%08x under mask 0x%08x",
                                    host_address[i], data, host_value[i], host_mask[i]));
          else
            $display("[%0.3f ns] host: read 0x%06x = 0x%08x as expected", now_ns(), host_address[i], data);
        end
        "poll": begin
          poll_register(24'(host_address[i]), 32'(host_mask[i]), 32'(host_value[i]),
                        host_timeout[i], data, matched);
          if (!matched)
            error("host", $sformatf("0x%06x reads 0x%08x after %0.0f ns, waiting for 0x%08x under mask 0x%08x",
                                    host_address[i], data, host_timeout[i], host_value[i], host_mask[i]));
          else
            $display("[%0.3f ns] host: 0x%06x reads 0x%08x", now_ns(), host_address[i], data);
          if (matched && observed_fd != 0)
            $fdisplay(observed_fd, "poll %0d 0x%06x 0x%08x", longint'(now_ns()), host_address[i], data);
        end
        "phase_sweep": phase_sweep(host_data[i]);
        "delay_sweep": delay_sweep(int'(host_address[i]), int'(host_data[i]), int'(host_mask[i]));
        default: ;
      endcase
    end
    host_done = 1'b1;
  end

  // SRAM faults and PHY skews at their times
  initial begin : board_faults
    wait (started);
    foreach (fault_time[i]) begin
      if (time_zero + fault_time[i] > $realtime) #(time_zero + fault_time[i] - $realtime);
      if (fault_kind[i] == "skew") begin
        phy_skew(fault_unit[i], fault_first[i] / 1000.0);
        continue;
      end
`ifdef TB_SRAM_FAULTS
      case (fault_unit[i])
        0: if (fault_kind[i] == "stuck") sram[0].device.plant_stuck(int'(fault_first[i]), fault_second[i] != 0);
           else sram[0].device.plant_bridge(int'(fault_first[i]), int'(fault_second[i]));
        1: if (fault_kind[i] == "stuck") sram[1].device.plant_stuck(int'(fault_first[i]), fault_second[i] != 0);
           else sram[1].device.plant_bridge(int'(fault_first[i]), int'(fault_second[i]));
        default: if (fault_kind[i] == "stuck") sram[2].device.plant_stuck(int'(fault_first[i]), fault_second[i] != 0);
                 else sram[2].device.plant_bridge(int'(fault_first[i]), int'(fault_second[i]));
      endcase
`endif
    end
  end

  // bytes to the bridge in file order
  initial begin : usb_commands
    byte unsigned data [$];
    wait (started);
    for (int i = 0; i < usb_time.size(); i++) begin
      if (time_zero + usb_time[i] > $realtime) #(time_zero + usb_time[i] - $realtime);
      void'(hex_to_bytes(usb_hex[i], data));
      foreach (data[j]) bridge.send_to_device(data[j]);
      $display("[%0.3f ns] usb: %0d bytes to the bridge, %s", now_ns(), data.size(), usb_hex[i]);
    end
  end

  // collect the bytes that the design sends through the bridge
  function automatic void flush_usb();
    if (usb_in.size() == 0) return;
    $display("[%0.3f ns] usb: %0d bytes from the design since %0.0f ns", now_ns(), usb_in.size(),
             usb_in_first);
    if (observed_fd != 0)
      $fdisplay(observed_fd, "usb_in %0d %s", longint'(usb_in_first),
                bytes_to_hex(usb_in, usb_in.size()));
    usb_in.delete();
  endfunction

  initial begin : usb_responses
    wait (started);
    forever begin
      @(negedge usb_clk);
      if (bridge.from_device.size() > 0) begin
        if (usb_in.size() == 0) usb_in_first = now_ns();
        usb_in_last = now_ns();
        while (bridge.from_device.size() > 0) usb_in.push_back(bridge.from_device.pop_front());
      end else if (usb_in.size() > 0 && now_ns() - usb_in_last > USB_IDLE) begin
        flush_usb();
      end
    end
  end

  // progress report
  initial begin : progress
    realtime interval = 100000.0;
    string   text;
    bit      detail = $test$plusargs("progress_ports");
    if ($value$plusargs("progress_ns=%s", text)) interval = text.atoreal();
    wait (started);
    forever begin
      longint frames_in;
      longint frames_out;
      #(interval);
      frames_in = 0;
      frames_out = 0;
      for (int side = 0; side < 2; side++)
        for (int port = 0; port < 4; port++) begin
          frames_in += in_frames[side][port];
          frames_out += out_frames[side][port];
        end
      $display("[%0.3f ns] progress: %0d frames in, %0d frames out, %0d errors", now_ns(),
               frames_in, frames_out, error_count);
      if (detail) begin
        text = "";
        for (int side = 0; side < 2; side++)
          for (int port = 0; port < 4; port++)
            text = {text, $sformatf(" %s%0d %0d/%0d", side_name(side == 0), port,
                                    in_frames[side][port], out_frames[side][port])};
        $display("[%0.3f ns] progress: in/out by port%s", now_ns(), text);
        $fflush();
      end
    end
  end

  // end the run with an error record if it gets stuck
  initial begin : watchdog
    realtime margin = 2000000.0;
    string   text;
    if ($value$plusargs("watchdog_ns=%s", text)) margin = text.atoreal();
    wait (stimulus_loaded);
    #(RESET_TIME + 1000000.0);
    if (!started) begin
      error("watchdog", "PLL model did not lock within 1 ms of reset");
      finish_run(1);
    end
    #(time_zero + end_time + margin - $realtime);
    error("watchdog", $sformatf("run not finished %0.0f ns after its end time", margin));
    finish_run(1);
  end

`ifdef RTL_PROBES
  // host answers and engine waits
  // A late answer shows at the pins only as the previous word shifted out
  // again, so the SPI slave's own request is watched. A request still open
  // when the slave issues the next one, the prefetch at the end of a read's
  // dummy byte included, was answered late and the next one is dropped.
  int longest_register_wait = 0;
  int longest_engine_host_wait = 0;
  int longest_allocation_wait = 0;
  int host_cycles_behind_follow_on = 0;
  int late_answers = 0;

  initial begin : host_answers
    int register_wait = 0;
    int engine_host_wait = 0;
    int allocation_wait [4] = '{default: 0};
    wait (started);
    forever begin
      @(negedge dut.subsystem.clk_core);

      // answer of the register bus
      if (dut.subsystem.host.spi_slave.reg_request && !dut.subsystem.host.spi_slave.reg_ack) begin
        register_wait++;
        if (dut.subsystem.host.spi_slave.issue) begin
          late_answers++;
          if (dut.subsystem.host.spi_slave.reg_write)
            error("host", $sformatf("write to 0x%06x still open after %0d cycles, next request dropped",
                                    dut.subsystem.host.spi_slave.reg_address, register_wait));
          else
            error("host", $sformatf("read of 0x%06x not answered within its dummy byte, open %0d cycles",
                                    dut.subsystem.host.spi_slave.reg_address, register_wait));
        end
      end else begin
        if (register_wait > longest_register_wait) longest_register_wait = register_wait;
        register_wait = 0;
      end

      // host access offered to the engine
      if (dut.subsystem.engine.cfg_write_valid || dut.subsystem.engine.status_request_valid) begin
        if (dut.subsystem.engine.follow_valid) host_cycles_behind_follow_on++;
        if (dut.subsystem.engine.cfg_write_ready || dut.subsystem.engine.status_request_ready) begin
          if (engine_host_wait > longest_engine_host_wait) longest_engine_host_wait = engine_host_wait;
          engine_host_wait = 0;
        end else begin
          engine_host_wait++;
        end
      end

      // allocation requests of the four classifiers
      for (int p = 0; p < 4; p++) begin
        if (dut.subsystem.engine.alloc_req_valid[p] && !dut.subsystem.engine.alloc_req_ready[p]) begin
          allocation_wait[p]++;
        end else if (dut.subsystem.engine.alloc_req_valid[p]) begin
          if (allocation_wait[p] > longest_allocation_wait) longest_allocation_wait = allocation_wait[p];
          allocation_wait[p] = 0;
        end
      end
    end
  end

  function automatic void report_waits();
    $display("testbench: longest waits in core cycles, register answer %0d, host access at the engine %0d, allocation %0d",
             longest_register_wait, longest_engine_host_wait, longest_allocation_wait);
    $display("testbench: %0d cycles of host access behind follow-on events, %0d late answers",
             host_cycles_behind_follow_on, late_answers);
  endfunction

  // alignment of commits, scanner requests and core edges
  localparam realtime CORE_PERIOD = 20.0;

  bit      alignment_done [];
  bit      alignment_armed [];
  int      alignment_offset [];

  // Take a scanner request where the row evaluation queues it, because the
  // arbiters behind the scanner hold it for as long as the engine is busy.
  logic [3:0][3:0] scan_found;
  logic [3:0][4:0] scan_row;

  for (genvar s = 0; s < 4; s++) begin : scan_probe
    assign scan_found[s] = dut.subsystem.scanner[s].sweep.c_request;
    assign scan_row[s] = dut.subsystem.scanner[s].sweep.c_address;
  end

  function automatic string alignment_name(int i);
    if (alignment_kind[i] == "check_edge")
      return $sformatf("check_edge at %0.0f ns (line %0d)", alignment_time[i], alignment_line[i]);
    return $sformatf("%s of context %0d sequence %0d at %0.0f ns (line %0d)", alignment_kind[i],
                     alignment_context[i], alignment_value[i], alignment_time[i], alignment_line[i]);
  endfunction

  // judge one commit or request against its record
  function automatic void alignment_seen(int i, realtime seen);
    int offset = int'((seen - alignment_time[i]) / CORE_PERIOD);
    alignment_done[i] = 1'b1;
    alignment_offset[i] = offset;
    if (observed_fd != 0)
      $fdisplay(observed_fd, "%s %0.0f %0d %0d", alignment_kind[i], seen, alignment_context[i],
                alignment_value[i]);
    if (seen - alignment_time[i] > alignment_tolerance[i] ||
        alignment_time[i] - seen > alignment_tolerance[i])
      error("alignment", $sformatf("%s seen at %0.0f ns, %0d cycles off, beyond %0.0f ns",
                                   alignment_name(i), seen, offset, alignment_tolerance[i]));
    else
      note("alignment", $sformatf("%s seen %0d cycles off", alignment_name(i), offset));
  endfunction

  initial begin : alignment
    int      asked_context [4];
    int      asked_sequence [4];
    int      slot_sequence [int];
    int      edge_number = -1;
    longint  cycle = 0;
    longint  zero = -1;
    realtime last_time = 0.0;
    int      last_edge = -1;
    bit      core_running;
    bit      committed;
    int      commit_context;
    int      commit_slot;
    logic [3:0][3:0] found;
    logic [3:0][4:0] row;
    int      measured;
    int      key;
    realtime seen;
    bit      late;
    int      number;
    realtime at;
    wait (stimulus_loaded);
    alignment_done = new[alignment_kind.size()];
    alignment_armed = new[alignment_kind.size()];
    alignment_offset = new[alignment_kind.size()];
    if (alignment_kind.size() > 0) forever begin
      @(negedge dut.subsystem.clk_core);
      core_running = dut.subsystem.rst_core_n;

      // A commit names its slot and not its sequence, so keep the sequence
      // of every accepted allocation by slot, the answers first.
      for (int p = 0; p < 4; p++) begin
        if (dut.subsystem.engine.alloc_rsp_valid[p] &&
            dut.subsystem.engine.alloc_rsp[p].outcome == pwe_pkg::ALLOC_ACCEPT)
          slot_sequence[16 * asked_context[p] + int'(dut.subsystem.engine.alloc_rsp[p].slot)] =
            asked_sequence[p];
        if (dut.subsystem.engine.alloc_req_valid[p] && dut.subsystem.engine.alloc_req_ready[p]) begin
          asked_context[p] = int'(dut.subsystem.engine.alloc_req[p].ctx);
          asked_sequence[p] = int'(dut.subsystem.engine.alloc_req[p].seq);
        end
      end

      // sample the commit and the scanner requests of this cycle
      committed = dut.subsystem.engine.commit_valid && dut.subsystem.engine.commit_ready;
      commit_context = int'(dut.subsystem.engine.commit.ctx);
      commit_slot = int'(dut.subsystem.engine.commit.slot);
      found = scan_found;
      row = scan_row;

      // count the edge that ends the cycle, 0 being the first out of reset
      @(posedge dut.subsystem.clk_core);
      cycle++;
      edge_number = core_running ? edge_number + 1 : -1;

      // An edge at exactly case time zero can run ahead of the main
      // sequence that starts the case, so take the last edge if it was.
      if (zero < 0 && started) zero = last_time >= time_zero ? cycle - 1 : cycle;

      // time the cycle in whole periods from the edge at case time zero
      seen = (cycle - zero) * CORE_PERIOD;

      if (zero >= 0) foreach (alignment_kind[i]) begin
        if (alignment_done[i]) continue;
        case (alignment_kind[i])
          "check_edge":
            if (seen >= alignment_time[i]) begin
              late = seen - CORE_PERIOD >= alignment_time[i];
              number = late ? last_edge : edge_number;
              at = late ? seen - CORE_PERIOD : seen;
              alignment_done[i] = 1'b1;
              alignment_offset[i] = number - alignment_value[i];
              if (observed_fd != 0) $fdisplay(observed_fd, "check_edge %0.0f %0d", at, number);
              if (number != alignment_value[i])
                error("alignment", $sformatf("%s found core edge %0d after the core reset, expected %0d",
                                             alignment_name(i), number, alignment_value[i]));
              else
                note("alignment", $sformatf("case time %0.0f ns is core edge %0d after the core reset",
                                            at, number));
            end
          "check_commit", "check_request": begin
            measured = alignment_context[i];
            key = 16 * commit_context + commit_slot;
            if (committed && commit_context == measured && slot_sequence.exists(key) &&
                slot_sequence[key] == alignment_value[i]) begin
              if (alignment_kind[i] == "check_commit") alignment_seen(i, seen);
              else alignment_armed[i] = 1'b1;
            end else if (alignment_armed[i] && found[measured % 4][measured / 4 % 4] &&
                         int'(row[measured % 4]) == measured / 16) begin
              alignment_seen(i, seen);
            end
          end
          default: ;
        endcase
      end
      last_time = $realtime;
      last_edge = edge_number;
    end
  end

  // fail every check that saw nothing, and print the spread of the offsets
  function automatic void report_alignment();
    string kinds [3] = '{"check_edge", "check_commit", "check_request"};
    foreach (alignment_kind[i])
      if (!alignment_done[i]) error("alignment", $sformatf("%s never seen", alignment_name(i)));
    foreach (kinds[k]) begin
      int count = 0;
      int low = 0;
      int high = 0;
      foreach (alignment_kind[i]) begin
        if (alignment_kind[i] != kinds[k] || !alignment_done[i]) continue;
        if (count == 0 || alignment_offset[i] < low) low = alignment_offset[i];
        if (count == 0 || alignment_offset[i] > high) high = alignment_offset[i];
        count++;
      end
      if (count > 0)
        $display("testbench: %0d %s records seen, offsets %0d to %0d cycles", count, kinds[k],
                 low, high);
    end
  endfunction
`else
  function automatic void report_waits();
  endfunction

  function automatic void report_alignment();
  endfunction
`endif

  function automatic string corner_key();
`ifdef TB_LIGHT_PINS
    return "none";
`elsif IO_DELAY_NONE
    return "none";
`elsif IO_DELAY_MIN
    return "minimum";
`elsif IO_DELAY_MAX
    return "maximum";
`else
    return "middle";
`endif
  endfunction

  function automatic void finish_run(bit stuck);
    if (host.accesses > 0)
      $display("testbench: %0d host accesses, MISO stable %0.1f ns before a sampling edge at least",
               host.accesses, host.miso_margin);
    report_waits();
    report_alignment();
    flush_usb();
    write_digests();
    $display("testbench: %0d errors", error_count);
    report_rates();
    if (observed_fd != 0) $fclose(observed_fd);
    observed_fd = 0;
    if (stuck) $fatal(1, "testbench: run ended by the watchdog");
    $display("testbench: run complete");
    $finish;
  endfunction

  // main sequence
  initial begin : main
    logic [31:0] words [$];
    int          first;
    int          count;
    realtime     settle = 200.0;
    string       text;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = ".";
    if (!$value$plusargs("observed=%s", observed_path)) observed_path = "observed.txt";
    if ($test$plusargs("quiet")) print_latency = 1'b0;
    observed_fd = $fopen(observed_path, "w");
    if (observed_fd == 0) $fatal(1, "testbench: cannot write %s", observed_path);
    $display("testbench: case %s, observed %s", case_dir, observed_path);
    $display("testbench: pin timing at the %s corner", ecp5_timing::CORNER);

    load_stimulus({case_dir, "/stimulus.txt"});
    load_expect({case_dir, "/expect.txt"});
    if (stimulus_faults > 0) begin
      $display("testbench: %0d faults in the case files", stimulus_faults);
      if (observed_fd != 0) $fclose(observed_fd);
      $fatal(1, "testbench: case files rejected");
    end
    $display("testbench: %0d host records, %0d counters, end at %0.0f ns", host_time.size(),
             counter_address.size(), end_time);

    // The window edges of a sweep depend on the pin delay corner.
    if (sweep_in_case && observed_fd != 0) $fdisplay(observed_fd, "corner %s", corner_key());
    stimulus_loaded = 1'b1;

    // reset, then wait for lock
    rst_n = 1'b0;
    #(RESET_TIME);
    rst_n = 1'b1;
    $display("[%0.3f ns] testbench: reset released", $realtime);
    // Start case time a little after lock, once the core reset synchronizers
    // have let go, because an SPI frame begun during reset is ignored.
    if ($value$plusargs("settle_ns=%s", text)) settle = text.atoreal();
    wait (pll_locked);
    #(settle);
    time_zero = $realtime;
    started = 1'b1;
    $display("[%0.3f ns] testbench: PLL locked, case time starts", $realtime);

    // run to the end record with every model idle
    #(end_time);
    end_reached = 1'b1;
    wait (host_done);
    for (int m = 0; m < 8; m++) wait (mac_done[m]);
    $display("[%0.3f ns] testbench: traffic done, reading %0d counters", now_ns(),
             counter_address.size());

    // Read the counters of the expectation, runs of consecutive addresses in
    // one SPI frame each, which halves the time the reads take.
    first = 0;
    while (first < counter_address.size()) begin
      count = 1;
      while (first + count < counter_address.size() &&
             counter_address[first + count] == counter_address[first] + 4 * count)
        count++;
      host.read_burst(24'(counter_address[first]), count, words);
      for (int i = 0; i < count; i++)
        if (observed_fd != 0)
          $fdisplay(observed_fd, "counter 0x%06x %0d", counter_address[first + i], words[i]);
      first += count;
    end
    $display("testbench: SRAM accesses read/write %0d/%0d, %0d/%0d, %0d/%0d",
             sram[0].device.reads, sram[0].device.writes, sram[1].device.reads,
             sram[1].device.writes, sram[2].device.reads, sram[2].device.writes);
    finish_run(0);
  end

endmodule
