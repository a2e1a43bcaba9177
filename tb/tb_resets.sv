// First cycles after resets

module tb_resets;

  import tb_pkg::*;

`ifdef RTL_PROBES
  localparam realtime CORE_PERIOD = 20.0;

  // receive clock edges, per MAC
  realtime rx_rise [8];
  realtime rx_period [8];
  bit      rx_armed [8];

  // +release_shift=N moves the first byte N receive cycles later, to show
  // that the check below catches a frame that misses the first cycle.
  int release_shift = 0;
  initial void'($value$plusargs("release_shift=%d", release_shift));

  // first cycle of a receive port after its reset
  // The check confirms from the design's own reset that the first preamble
  // byte is on the MAC's line register at its first edge out of reset, and
  // that the line was idle at the edge before.
  for (genvar m = 0; m < 8; m++) begin : first_cycle
    wire request = tb_top.dut.subsystem.rx_port[m].port.port_reset_request;
    wire rx_reset_n = tb_top.dut.subsystem.rx_port[m].port.rst_rx_n;
    wire line_valid = tb_top.dut.subsystem.rx_port[m].port.line_dv;
    wire clock = tb_top.dut.subsystem.rx_port[m].port.clk_rx;
    wire in_reset = tb_top.dut.subsystem.rx_port[m].port.port_in_reset;
    wire admit = tb_top.dut.subsystem.rx_port[m].port.admit;
    bit  reset_before = 1'b0;
    bit  line_before = 1'b0;
    bit  first_admit = 1'b0;

    // report when the port leaves reset and takes up its next frame
    always @(negedge in_reset)
      if (started) begin
        note("testbench", $sformatf("MAC %0d leaves reset", m));
        first_admit = 1'b1;
      end

    always @(posedge clock)
      if (first_admit && admit) begin
        note("testbench", $sformatf("MAC %0d takes up its first frame after the reset", m));
        first_admit = 1'b0;
      end

    always @(posedge clock) begin
      if (rx_rise[m] > 0.0) rx_period[m] = $realtime - rx_rise[m];
      rx_rise[m] = $realtime;
      if (rx_armed[m] && rx_reset_n && !reset_before) begin
        rx_armed[m] = 1'b0;
        if (line_valid && !line_before)
          note("testbench", $sformatf("MAC %0d sees the first preamble byte in its first cycle out of reset", m));
        else
          error("testbench", $sformatf("MAC %0d first cycle out of reset missed, line valid %0b after %0b",
                                       m, line_valid, line_before));
      end
      reset_before = rx_reset_n;
      line_before = line_valid;
    end
  end

  function automatic realtime next_rise(int m, realtime after);
    realtime rise = rx_rise[m];
    while (rise <= after) rise += rx_period[m];
    return rise;
  endfunction

  // wait for the reset request of MAC m to drop
  task automatic wait_request(int m);
    case (m)
      0: wait (!first_cycle[0].request);
      1: wait (!first_cycle[1].request);
      2: wait (!first_cycle[2].request);
      3: wait (!first_cycle[3].request);
      4: wait (!first_cycle[4].request);
      5: wait (!first_cycle[5].request);
      6: wait (!first_cycle[6].request);
      default: wait (!first_cycle[7].request);
    endcase
  endtask

  // pin time of the first preamble byte, called as the request drops
  // The core raises port_enable one cycle later, and the receive reset
  // synchronizer lets go at the second receive edge after that. The byte
  // must be on the pins three receive edges before the MAC's first edge
  // out of reset (IDDRX1F, its output register and the line register).
  function automatic realtime release_edge(int m);
    realtime enable = $realtime + CORE_PERIOD;
    realtime first = next_rise(m, enable) + release_shift * rx_period[m];
    if (first - enable < 0.05)
      error("testbench", $sformatf("MAC %0d receive edge meets the core edge", m));
    rx_armed[m] = 1'b1;
    return first - rx_period[m] - rx_period[m] / 2.0;
  endfunction

  // start a host frame in the first core cycle after a board reset
  task automatic wait_core_release();
    if (tb_top.dut.subsystem.rst_core_n) error("testbench", "release write outside a board reset");
    @(posedge tb_top.dut.subsystem.rst_core_n);
    note("host", "chip select falls in the first core cycle out of reset");
  endtask

  // first core cycle of an attachment transmit port after its reset
  // A release entry that waited through the reset must be taken by the
  // egress reader in the first core cycle in which the port is out of reset.
  for (genvar a = 0; a < 4; a++) begin : first_take
    wire in_reset = tb_top.dut.subsystem.tx_port_reset[4 + a];
    wire entry_valid = tb_top.dut.subsystem.egress[a].queue_valid;
    wire entry_taken = tb_top.dut.subsystem.egress[a].queue_ready;
    bit  reset_before = 1'b0;

    always @(posedge tb_top.dut.subsystem.clk_core) begin
      if (started && reset_before && !in_reset && entry_valid) begin
        if (entry_taken)
          note("testbench", $sformatf("attachment port %0d takes a waiting release in its first cycle out of reset", a));
        else
          error("testbench", $sformatf("attachment port %0d leaves a waiting release in its first cycle out of reset", a));
      end
      reset_before = in_reset;
    end
  end

  // first cycles of the usb domain after its reset
  // A byte that waits in the bridge at the release is taken as soon as the
  // bridge holds a capture view, with usb_oe_n low from the second to the
  // tenth cycle after the release.
  initial begin : usb_release
    bit reset_before = 1'b1;
    int cycle = -1;
    bit waiting = 1'b0;
    wait (started);
    forever begin
      @(posedge tb_top.usb_clk);
      if (cycle >= 0) begin
        cycle++;
        if (!tb_top.usb_oe_n || cycle > 10) begin
          if (waiting && (tb_top.usb_oe_n || cycle < 2))
            error("testbench", $sformatf("usb: waiting byte not taken, usb_oe_n %0s in cycle %0d",
                                         tb_top.usb_oe_n ? "high" : "low", cycle));
          else if (waiting)
            note("usb", $sformatf("byte waiting at the release, usb_oe_n low in cycle %0d after it",
                                  cycle));
          cycle = -1;
        end
      end
      if (tb_top.dut.subsystem.rst_usb_n && !reset_before) begin
        cycle = 1;
        waiting = !tb_top.usb_rxf_n;
        if (!tb_top.usb_oe_n) error("testbench", "usb: usb_oe_n low in the first cycle out of reset");
      end
      reset_before = tb_top.dut.subsystem.rst_usb_n;
    end
  end

`else
  // A netlist has none of the names above, so release accesses cannot be placed.
  task automatic wait_request(int m);
    error("testbench", "release frames need the RTL probes");
  endtask

  function automatic realtime release_edge(int m);
    return $realtime;
  endfunction

  task automatic wait_core_release();
    error("testbench", "release writes need the RTL probes");
  endtask
`endif

endmodule
