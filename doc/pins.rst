Pin and bank plan
=================

``pwe_fpga_top`` uses 319 of the 365 pins of the LFE5U-85F in the CABGA756
package, and none of the 13 pins of the configuration bank. The network PHYs
sit on the left edge and the attachment PHYs on the right, both at 2.5 V, so
each SRAM shares the banks of one side and the third SRAM takes the top edge.
The host and the USB bridge have bank 4 to themselves at 3.3 V. Every pin in
a 2.5 V bank is LVCMOS25 and every pin in bank 4 is LVCMOS33.

Banks
-----

.. list-table:: Pins by bank
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Pins used
     - Use
   * - 7
     - left, upper
     - 2.5 V
     - 48 of 48
     - network RGMII 0 and 1 (24), SRAM 0 (24)
   * - 6
     - left, lower
     - 2.5 V
     - 64 of 64
     - network RGMII 2 and 3 (24), reference clock, board reset, network MDC, MDIO and PHY reset (5), SRAM 0 (35)
   * - 0
     - top, left
     - 2.5 V
     - 56 of 56
     - SRAM 2 (50), SRAM 0 data bits 30 to 35 (6)
   * - 1
     - top, right
     - 2.5 V
     - 19 of 48
     - SRAM 2 (15), SRAM 1 data bits 32 to 35 (4)
   * - 2
     - right, upper
     - 2.5 V
     - 48 of 48
     - attachment RGMII 0 and 1 (24), SRAM 1 (24)
   * - 3
     - right, lower
     - 2.5 V
     - 64 of 64
     - attachment RGMII 2 and 3 (24), attachment MDC, MDIO and PHY reset (3), SRAM 1 (37)
   * - 4
     - bottom, right
     - 3.3 V
     - 20 of 24
     - SPI (4) and interrupt (1), USB bridge data (8), strobes and flags (6) and clock (1)
   * - 8
     - bottom, left
     - configuration
     - 0 of 13
     - configuration flash only

Each SRAM has 65 pins: 36 data, 20 address, 4 byte writes, chip enable,
write enable, advance/load, output enable and its forwarded clock. SRAM 0
spills six data pins into bank 0 and SRAM 1 four into bank 1, because their
side banks are full. Each RGMII port has 12 pins in one bank. With 29 pins
free in bank 1 and 4 in bank 4, the plan has room for a few more signals but
not for another bus.

Clock pins
----------

.. list-table:: Clock pins
   :header-rows: 1

   * - Pin
     - Site
     - Bank
     - Function
   * - ``clk_ref``
     - AD1
     - 6
     - LLC_GPLL0T_IN, the PLL reference input
   * - ``net_rxc[0]``, ``net_rxc[1]``
     - P6, N6
     - 7
     - PCLKT7_0, PCLKT7_1
   * - ``net_rxc[2]``, ``net_rxc[3]``
     - R7, P5
     - 6
     - PCLKT6_0, PCLKT6_1
   * - ``att_rxc[0]``, ``att_rxc[1]``
     - P27, N27
     - 2
     - PCLKT2_0, PCLKT2_1
   * - ``att_rxc[2]``, ``att_rxc[3]``
     - R26, P28
     - 3
     - PCLKT3_0, PCLKT3_1
   * - ``usb_clk``
     - AK32
     - 4
     - general I/O, the bank has no PCLK pin
   * - ``net_txc[0]`` to ``net_txc[3]``
     - L4, L1, U5, U3
     - 7, 7, 6, 6
     - forwarded transmit clock
   * - ``att_txc[0]`` to ``att_txc[3]``
     - L29, L32, U28, U31
     - 2, 2, 3, 3
     - forwarded transmit clock
   * - ``sram_clk[0]``, ``sram_clk[1]``, ``sram_clk[2]``
     - C3, C29, A7
     - 7, 2, 0
     - forwarded SRAM clock
   * - ``net_mdc``, ``att_mdc``
     - V1, U32
     - 6, 3
     - management clock
   * - ``spi_sck``
     - AM28
     - 4
     - host SPI clock, sampled by the core clock

The clock plan and the reasons for these sites are in the Clocks and resets
guide.

Placing and checking pins
-------------------------

``flow/pins.py`` reads the package pins of the device from the Trellis
database, places every port of ``pwe_fpga_top`` and writes ``flow/pwe.lpf``.
You must not edit the LPF by hand. Change the script, run it and commit the
LPF it writes. The script places the pins in this order:

1. ``clk_ref`` on the PLL reference pin.
2. Each RGMII port, its receive clock on its PCLK pin and its other 11 pins
   on the free pins of the same bank nearest to that clock.
3. The board reset and the network management pins in bank 6, the
   attachment management pins in bank 3, in row and column order.
4. The host and bridge pins in bank 4.
5. The pins of SRAM 0, 1 and 2 in turn, each filling its banks in order of
   preference (SRAM 0 in banks 7, 6 and 0, SRAM 1 in banks 2, 3 and 1,
   SRAM 2 in banks 0 and 1).

It then checks that no site is used twice, that no pin is in bank 8, that
every host and bridge pin is in bank 4, every network pin on the left edge
and every attachment pin on the right, that every receive clock is on its
PCLK pin and that 319 pins are placed. Besides the sites, the LPF gives each
pin its I/O standard, the frequencies of ``clk_ref``, the receive clocks and
``usb_clk``, and blocks the reset and asynchronous paths. Drive strength and
slew are left at their defaults.

Run the check with

::

    python3 flow/pins.py --check

It prints the pins of every bank, plans the pins again into a scratch file
and fails if that differs from the committed LPF. CI runs it as ``make pins``.

Floorplan
---------

``flow/floorplan.py`` runs in nextpnr before placement and binds whole units
to regions by the instance path that every cell name starts with. Synthesis
keeps one module per unit instance until the end, so these names are
reliable. The regions are given in tiles, x across from the left edge and y
down from the top edge, and block RAM lies in four rows at y 22, 46, 70 and
82.

.. list-table:: Floorplan regions
   :header-rows: 1

   * - Region
     - Tiles (x, y)
     - Units
     - Reason
   * - ``sram_left``
     - 1 to 17, 1 to 22
     - SRAM 0 controller and its memory test unit
     - beside the control and address pins of SRAM 0, which start at y 11
   * - ``sram_top``
     - 34 to 58, 1 to 22
     - SRAM 2 controller and its memory test unit
     - at the middle of the address pins of SRAM 2 on the top edge
   * - ``sram_right``
     - 109 to 125, 1 to 22
     - SRAM 1 controller and its memory test unit
     - beside the control and address pins of SRAM 1
   * - ``port_left_0`` to ``port_left_3``
     - columns 1 to 34, rows around y 23 to 68
     - network receive and transmit port *n*
     - next to the port's RGMII pins and the RAM row nearest to them
   * - ``port_right_0`` to ``port_right_3``
     - columns 92 to 125, rows around y 23 to 68
     - attachment receive and transmit port *n*
     - as for the network ports

The data pins of each SRAM spread along a whole edge, and an unbound
controller was drawn out over 40 columns and missed the SRAM clock. The side
regions were 14 columns wide until the memory test units joined the
controllers, when the placer could no longer legalise them. At 17 columns
they overlap the corners of ``port_left_1`` and ``port_right_1`` (rows 16
to 22). The controller keeps four copies of the data output disable, one
per group of nine data pins, because a single enable missed the SRAM clock
on its way to the pins at the far end of an edge. An
unbound receive port let its frame-start logic follow its Gray count toward
the synchronizer in the core and missed its receive clock. The classifiers,
the ingress and read paths, the engine, the release unit, the return
direction, the host and trace capture are left free. Binding their block
RAMs to row stretches pulled the engine's RAMs 40 rows away from its logic
and missed the core clock, so it is not done. The 96-bit ingress row path
and the read return path cross between the two sides, and both are
registered at their ends (the two-entry device buffers of the ingress path
and the return FIFOs of the controllers). The script fails if a region
binds nothing or holds more block RAMs than it has sites. The run record
``runs/15-congestion-and-closure.md`` gives the rounds that chose these
regions and the placement picture of the closing run.
