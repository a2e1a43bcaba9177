Clocks and resets
=================

The subsystem runs on five kinds of clock: the 50 MHz core clock, the
150 MHz SRAM clock, one 125 MHz transmit clock, eight 125 MHz receive clocks
from the PHYs and the 60 MHz clock of the USB bridge. The first three come
from one PLL. Every pair of clocks is treated as asynchronous, including two
outputs of the PLL, because the timing analysis does not relate them. Each
clock has its own reset, asserted asynchronously and released by a two-flop
synchronizer on that clock.

Clock plan
----------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk_ref``
     - 25 MHz
     - board oscillator on the PLL input pin (bank 6)
     - PLL and the SRAM clock phase controller
   * - ``clk_core``
     - 50 MHz
     - PLL output CLKOS2
     - classifiers, engine, scanners, readers, host bus, core sides of every FIFO
   * - ``clk_sram``
     - 150 MHz
     - PLL output CLKOP
     - SRAM controllers and every SRAM I/O register
   * - ``clk_sram_out``
     - 150 MHz, phase set by ``SRAM_CLOCK_PHASE``
     - PLL output CLKOS3
     - the three ODDRX1F cells of the forwarded SRAM clocks only
   * - ``clk_tx``
     - 125 MHz
     - PLL output CLKOS
     - eight transmit MACs and their ODDRX1F cells
   * - ``clk_rx[7:0]``
     - 125 MHz ±100 ppm
     - PHY receive clocks on PCLK pins
     - eight receive MACs and their IDDRX1F cells
   * - ``clk_usb``
     - 60 MHz
     - bridge clock on a bank 4 pin
     - bridge interface and the read side of trace capture
   * - ``mdc``
     - 2.5 MHz
     - clock divider from ``clk_core``
     - MDIO master

PLL
~~~

One EHXPLLL takes the 25 MHz reference without division and feeds back from
CLKOP, so its VCO runs at 25 x 6 x 5 = 750 MHz, a period of 1.333 ns. Every
output divides the VCO. ``CPHASE`` delays an output by whole VCO periods and
``FPHASE`` by eighths of one (ECP5 and ECP5-5G sysCLOCK PLL/DCS/DCC Usage
Guide, section on phase adjustment). The loop aligns CLKOP with the reference,
so a phase set on CLKOP itself cancels.

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - Value
     - Phase against ``clk_sram``
   * - ``CLKI_DIV``, ``CLKFB_DIV``, ``FEEDBK_PATH``
     - 1, 6, CLKOP
     -
   * - CLKOP (``clk_sram``)
     - divider 5, ``CPHASE`` 4, 150 MHz
     - feedback, aligned with ``clk_ref``
   * - CLKOS (``clk_tx``)
     - divider 6, ``CPHASE`` 5, 125 MHz
     - 0
   * - CLKOS2 (``clk_core``)
     - divider 15, ``CPHASE`` 14, 50 MHz
     - 0
   * - CLKOS3 (``clk_sram_out``)
     - divider 5, ``CPHASE`` 4 + ``SRAM_CLOCK_PHASE`` / 8, ``FPHASE`` ``SRAM_CLOCK_PHASE`` mod 8, 150 MHz
     - 4.33 ns at setting 26

``SRAM_CLOCK_PHASE`` delays CLKOS3 in eighths of a VCO period (0.167 ns), and
40 steps make one SRAM period. The SRAM budget in the Budgets guide picks 26,
a lead of 2.33 ns over CLKOP. The host can step CLKOS3 at run time through
the PLL's dynamic phase ports (``DPHASE_SOURCE`` = ``ENABLED``), which the
static ``CPHASE`` and ``FPHASE`` still start from (assumed, Budgets guide,
SRAM clock phase at run time). ``rst_por_n`` of the subsystem is ``rst_n``,
the PLL lock and the release of the phase controller together.

Phase of the outputs
~~~~~~~~~~~~~~~~~~~~

The settings give an output zero phase with a coarse phase of its divider
minus one, which is what the vendor's configuration tool is reported to write
for an output without shift. ``clk_sram``, ``clk_tx`` and ``clk_core`` then rise together
with every reference edge, once every 40 ns. Every ``clk_core`` edge meets a
``clk_sram`` edge, and ``clk_tx`` meets ``clk_sram`` once every 40 ns.

Open configuration tools also read ``CPHASE`` as a plain count of VCO periods
from a common start. Under that reading ``clk_tx`` rises 1.333 ns and
``clk_core`` 13.333 ns after ``clk_sram``. Which reading the device follows
could not be settled from the vendor documents, and it has not been measured.
It does not matter inside the design. The plain count moves every output by
the same 6.667 ns, one CLKOP period, because 1.333 + 6.667 = 8 ns and
13.333 + 6.667 = 20 ns are whole periods of ``clk_tx`` and ``clk_core``. In
general the two readings differ by one period of the feedback output for
every output at once. The outputs therefore keep exactly the same phases
against each other, and only their phase against ``clk_ref`` differs, which
no logic samples. The testbench's PLL model uses the zero-phase reading and
prints the delay of each output after CLKOP when it starts.

.. list-table:: Figures that rest on the phase of the outputs
   :header-rows: 1

   * - Figure
     - What it depends on
     - Under either reading
   * - SRAM clock phase and margins (Budgets guide, SRAM)
     - CLKOS3 against CLKOP, two outputs with the same divider
     - the same
   * - Routed bound of every crossing between PLL clocks, the FIFOs between ``clk_sram`` and ``clk_core`` included (`Clock crossings`_)
     - no phase, because every pair is treated as asynchronous
     - the same
   * - Latency bounds of the reference model (Budgets guide, Model bounds)
     - the worst phase between domains
     - the same
   * - Clock edges in simulation, which decide the cycle in which a synchronizer takes a value
     - phases between the outputs
     - the same, moved by 6.667 ns against ``clk_ref`` and the testbench's own clocks

Pin clocks
~~~~~~~~~~

Each receive clock enters on a PCLKT pin of its bank and drives the primary
clock network directly, which the DELAYF cells of the receive data match
(Budgets guide, RGMII receive). The USB bridge clock enters on a bank 4 pin,
which has no PCLK, so it reaches the clock network through general routing.
Its insertion delay is part of the bridge budget. With the three PLL clocks
and the forwarded SRAM clock, 13 clocks use the primary network. The sites
are listed in the Pin and bank plan guide.

Management clock
~~~~~~~~~~~~~~~~

``pwe_clock_divider`` divides the core clock by 20 to give 2.5 MHz, and both
management buses carry the same MDC at all times. The two sides of the
wrapper differ as follows.

.. list-table:: Clock divider wrapper
   :header-rows: 1

   * - Side
     - Clock of the logic behind it
     - MDC at the port
   * - ASIC
     - the divided clock, a flop output
     - the divided clock itself
   * - FPGA
     - ``clk_core``, with an enable at the core edge where the divided wave rises
     - the divided wave, a register on ``clk_core``

On the FPGA side the MDIO master has no clock of its own, so its crossings to
the core disappear, and the register that drives MDIO on the falling edge
runs on the falling edge of the core clock.

Resets
------

``rst_por_n`` resets every domain. The core and SRAM domains form one reset
group, because the payload memory means nothing without the context state,
and nothing resets either of them alone. Each receive port, each transmit
port and the USB domain can also be reset alone, and no port accepts a
transfer while the logic behind it is in reset.

.. list-table:: Reset domains
   :header-rows: 1

   * - Domain
     - Reset by
     - Synchronization
     - While in reset and after
   * - core
     - ``rst_por_n``
     - ``pwe_reset_sync`` on ``clk_core``
     - Every core unit starts empty, also after a board reset in mid-traffic, which loses every frame in flight as the specification (Board reset) gives. The classifiers clear their context table in 512 cycles with ``rxw_ready`` low. The host, the engine and the return table clear their context tables in 512 cycles (10.24 µs) and the encapsulators their VLAN maps in 4,096 cycles (81.92 µs). Meanwhile reads of those tables return 0, ``CTX_STATUS`` included, writes to them are refused, and ``TABLE_STATUS`` shows both (Interfaces guide, Register map).
   * - sram
     - ``rst_por_n``
     - ``pwe_reset_sync`` on ``clk_sram``
     - The controllers hold ``wr_ready`` and ``rd_ready`` low until their sram side runs, seen through a two-flop synchronizer in the core. The reset cuts a command still in the controller's command register together with its write data. A write command that has reached the I/O register is sent to the SRAM whatever the reset does, so its data is still driven two cycles later: the last two stages of the write data pipeline and the DQ output enable take no reset, and they empty within three ``clk_sram`` cycles of the reset. A reset that lands in the setup window of the clock edge that moves a write command into the I/O register can still split the command from its data, in either direction: the SRAM then writes an undriven word, or the data is driven on an idle bus. Neither matters after a board reset, which makes the whole payload memory meaningless, and the turnaround rule keeps every earlier read's data off the bus by then.
   * - receive port *m*
     - ``rst_por_n``, ``PORT_RESET[m]``, loss of ``clk_rx[m]``
     - The core register ``port_enable`` asserts the reset of the receive side asynchronously, and ``pwe_reset_sync`` on ``clk_rx[m]`` releases it. The core keeps ``port_enable`` low until it has seen the receive side in reset, so a short request still resets both sides.
     - The MAC and both sides of its FIFO are flushed. ``rxw_valid`` stays low until both sides are out of reset. A frame the core was reading is closed with an error word and counted in MAC counter 5, and every other frame the reset meets is counted in MAC counter 10. The MAC counters and the receive side's line accounting are not reset.
   * - transmit port *m*
     - ``rst_por_n``, ``PORT_RESET[8 + m]``
     - as for a receive port, on ``clk_tx``
     - The MAC and its FIFO are flushed and a frame on the wire is cut. ``txw_ready`` is low and ``tx_port_reset`` high until both sides are out of reset. The egress reader drops the frame in progress, and later releases wait.
   * - usb
     - ``rst_por_n``, ``PORT_RESET[16]``
     - ``pwe_reset_sync`` on ``clk_usb``
     - The bridge strobes stay high and no byte is taken or sent. The capture in the core goes on, and the read-out starts again at the first record of the capture. The core sends its capture view again after the reset, and a command waiting in the bridge at the release is answered from that view.
   * - mdc (ASIC side only)
     - ``rst_por_n``
     - ``pwe_reset_sync`` on MDC, from the core reset
     - The MDIO master is idle and MDIO is released.

``PORT_STATUS`` shows the reset state of every port, and ``IRQ_STATUS`` bits
7 to 0 flag a lost receive clock. The specification (Clocks and resets) gives
what a reset of each domain does to the traffic and the counters.

SRAM clock phase controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pwe_phase_control`` drives PHASESTEP and PHASEDIR from registers on
``clk_ref``, which runs from configuration and does not depend on the PLL.
Its count of applied steps and its sequencer take no reset at all, so only
configuration clears them and a board reset can never cut a PHASESTEP pulse
or lose a step. Its release of ``rst_por_n`` is cleared asynchronously by
``rst_n``. With the phase at the built value the release rises about 100 ns
after ``rst_n``, so at power-up ``rst_por_n`` still rises with the PLL lock.

.. list-table:: Phase controller across a board reset
   :header-rows: 1

   * - Event
     - What the controller does
   * - ``rst_n`` falls, at any length, inside a step or between steps
     - clears the release at once, so ``rst_por_n`` stays low, and finishes a step under way
   * - ``rst_n`` is high again and the PLL is locked
     - steps CLKOS3 back to the built phase the short way round, at most 20 steps (6.4 µs)
   * - count at 0
     - raises the release, and the subsystem leaves reset with its phase register at ``SRAM_CLOCK_PHASE``
   * - PLL out of lock
     - makes no step until the lock is back, and clears the release if the phase is off the built value (the lock itself holds ``rst_por_n`` low)

The subsystem's own request is ignored while the release is low, and an
acknowledge that a board reset meets falls with it. The handshake and the
release cross between ``clk_ref`` and the core as listed in `Clock
crossings`_.

Receive delay controller
~~~~~~~~~~~~~~~~~~~~~~~~

``pwe_rx_delay_control`` runs on ``clk_core`` and is reset from
``rst_por_n`` through its own ``pwe_reset_sync``. In reset it holds LOADN
low on every DELAYF cell, so a board reset returns every port to its start
tap while the subsystem resets its offsets to 0. ``rx_delay_load_n[m]``
does the same for one port on ``PORT_RESET[m]``. The cells' LOADN, MOVE and
DIRECTION are register outputs on ``clk_core``. CFLAG reaches the core
through a two-flop synchronizer and is read only after a move has settled.

Receive clock supervisor
~~~~~~~~~~~~~~~~~~~~~~~~

Each receive port divides its own clock by 32, which toggles an alive bit
every 128 ns. The core samples that bit through a two-flop synchronizer. If
it does not change for 2 µs (100 core cycles), the clock is declared lost,
the port is held in reset and ``IRQ_STATUS[m]`` is set. The clock is declared
present again after 100 µs (5,000 core cycles) of toggling with no gap over
0.5 µs, and the port then leaves reset without any reset of the core, well
within the 1 ms that the requirements allow. After a core reset every
receive clock is taken as present and its port leaves reset at once, and a
clock that is not running then is declared lost 2 µs later. The divider has
its own reset from the core, so it keeps running while its port is held in
reset.

Clock crossings
---------------

Multi-bit values cross only as Gray-coded pointers or counts, or as data that
is held stable while a synchronized pulse or toggle announces it. The storage
RAM of a dual-clock FIFO is written on one clock and read on the other, but a
word is read only after its write pointer has crossed, so it needs no bound
of its own. Every synchronizer has two flops. The routed delay of every
pointer or count bit, and of announced data, must stay below the shorter of
the two clock periods, so that two steps of a faster source can never
arrive out of order.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - What, per instance
     - Synchronization
     - Bound
     - Report rows
   * - ``clk_rx[m]``
     - ``clk_core``
     - receive FIFO write pointer (12 bits network, 11 bits attachment)
     - Gray pointer, two flops
     - 8 ns
     - ``rx_port[*].port.fifo.* -> rx_port[*].port.fifo.write_gray_to_read.chain*``
   * - ``clk_core``
     - ``clk_rx[m]``
     - receive FIFO read pointer
     - Gray pointer, two flops
     - 8 ns
     - ``rx_port[*].port.fifo.* -> rx_port[*].port.fifo.read_gray_to_write.chain*``
   * - ``clk_rx[m]``
     - ``clk_core``
     - counts of frames dropped at admission, bursts lost to a reset and preamble faults (MAC counters 4, 10 and 11), 4 bits each
     - Gray count, two flops, at most one step a receive cycle
     - 8 ns
     - ``rx_port[*].port.* -> rx_port[*].port.line_event[*].to_core.chain*``
   * - ``clk_rx[m]``
     - ``clk_core``
     - count of frames taken up (12 bits network, 11 bits attachment)
     - Gray count, two flops
     - 8 ns
     - ``rx_port[*].port.* -> rx_port[*].port.admitted_to_core.chain*``
   * - ``clk_rx[m]``
     - ``clk_core``
     - clock-alive toggle of the supervisor
     - two flops
     - 8 ns
     - ``rx_port[*].port.supervisor.* -> rx_port[*].port.supervisor.alive_to_core.chain*``
   * - ``clk_rx[m]``
     - ``clk_core``
     - reset state of the receive side
     - two flops
     - 8 ns
     - ``rx_port[*].port.* -> rx_port[*].port.rx_reset_to_core.chain*``
   * - ``clk_core``
     - ``clk_rx[m]``
     - port reset request, supervisor divider reset
     - asynchronous assert, two-flop release
     - none, reset input
     - ``* -> rx_port[*].port.rx_reset.chain*`` ``* -> rx_port[*].port.supervisor.alive_reset.chain*``
   * - ``clk_core``
     - ``clk_tx``
     - transmit FIFO write pointer (11 bits)
     - Gray pointer, two flops
     - 8 ns
     - ``tx_port[*].port.fifo.* -> tx_port[*].port.fifo.write_gray_to_read.chain*``
   * - ``clk_tx``
     - ``clk_core``
     - transmit FIFO read pointer
     - Gray pointer, two flops
     - 8 ns
     - ``tx_port[*].port.fifo.* -> tx_port[*].port.fifo.read_gray_to_write.chain*``
   * - ``clk_core``
     - ``clk_tx``
     - count of complete frames (11 bits), two core cycles behind the write pointer
     - Gray count, two flops
     - 8 ns
     - ``tx_port[*].port.* -> tx_port[*].port.frames_to_tx.chain*``
   * - ``clk_core``
     - ``clk_tx``
     - ``PORT_PAUSE[m]``, quasi-static
     - two flops
     - 8 ns
     - ``* -> tx_port[*].port.pause_to_tx.chain*``
   * - ``clk_tx``
     - ``clk_core``
     - reset state of the transmit side
     - two flops
     - 8 ns
     - ``tx_port[*].port.* -> tx_port[*].port.tx_reset_to_core.chain*``
   * - ``clk_tx``
     - ``clk_core``
     - per-frame transmit report pulse
     - toggle pulse synchronizer
     - 8 ns
     - ``tx_port[*].port.done_to_core.* -> tx_port[*].port.done_to_core.sync.chain*``
   * - ``clk_tx``
     - ``clk_core``
     - per-frame transmit report (length, bad FCS), held for a frame time
     - sampled on the report pulse
     - 8 ns
     - ``tx_port[*].port.report_bytes* -> tx_port[*].port.counters*`` ``tx_port[*].port.report_bad* -> tx_port[*].port.counters*``
   * - ``clk_core``
     - ``clk_tx``
     - core reset of the transmit report, which a port reset does not clear
     - asynchronous assert, two-flop release
     - none, reset input
     - ``* -> tx_port[*].port.report_reset.chain*``
   * - ``clk_core``
     - ``clk_tx``
     - port reset request
     - asynchronous assert, two-flop release
     - none, reset input
     - ``* -> tx_port[*].port.tx_reset.chain*``
   * - ``clk_core``
     - ``clk_sram``
     - write queue write pointer (10 bits), read command queue write pointer (6 bits), return queue read pointer (10 bits)
     - Gray pointers, two flops
     - 6.67 ns
     - ``sram[*].controller.write_fifo.* -> sram[*].controller.write_fifo.write_gray_to_read.chain*`` ``sram[*].controller.command_fifo.* -> sram[*].controller.command_fifo.write_gray_to_read.chain*`` ``sram[*].controller.return_fifo.* -> sram[*].controller.return_fifo.read_gray_to_write.chain*``
   * - ``clk_sram``
     - ``clk_core``
     - write queue read pointer, read command queue read pointer, return queue write pointer
     - Gray pointers, two flops
     - 6.67 ns
     - ``sram[*].controller.write_fifo.* -> sram[*].controller.write_fifo.read_gray_to_write.chain*`` ``sram[*].controller.command_fifo.* -> sram[*].controller.command_fifo.read_gray_to_write.chain*`` ``sram[*].controller.return_fifo.* -> sram[*].controller.return_fifo.write_gray_to_read.chain*``
   * - ``clk_sram``
     - ``clk_core``
     - returned commit markers (5 bits)
     - Gray count, two flops
     - 6.67 ns
     - ``sram[*].controller.* -> sram[*].controller.marker_sync.chain*``
   * - ``clk_core``
     - ``clk_sram``
     - acknowledged commit markers (5 bits)
     - Gray count, two flops
     - 6.67 ns
     - ``sram[*].controller.* -> sram[*].controller.marker_ack_sync.chain*``
   * - ``clk_sram``
     - ``clk_core``
     - SRAM side out of reset
     - two flops
     - 6.67 ns
     - ``sram[*].controller.* -> sram[*].controller.sram_running_sync.chain*``
   * - ``clk_core``
     - ``clk_sram``
     - memory test start toggle and abort request
     - two flops each
     - 6.67 ns
     - ``sram[*].controller.* -> sram[*].controller.test_start_sync.chain*`` ``sram[*].controller.* -> sram[*].controller.test_abort_sync.chain*``
   * - ``clk_core``
     - ``clk_sram``
     - memory test pattern, first and last word and seed, held by the host block from start to done
     - sampled a cycle after the start toggle has crossed
     - 6.67 ns
     - ``host.maintenance_registers.test_pattern* -> sram[*].controller.test*`` ``host.maintenance_registers.test_first* -> sram[*].controller.test*`` ``host.maintenance_registers.test_last* -> sram[*].controller.test*`` ``host.maintenance_registers.test_seed* -> sram[*].controller.test*``
   * - ``clk_sram``
     - ``clk_core``
     - memory test finish toggle
     - two flops
     - 6.67 ns
     - ``sram[*].controller.test* -> sram[*].controller.test_finish_sync.chain*``
   * - ``clk_sram``
     - ``clk_core``
     - memory test results (aborted, errors, lanes, first failure), held from the finish toggle until the next start
     - sampled on the finish toggle
     - 6.67 ns
     - ``sram[*].controller.test* -> sram[*].controller.test_aborted*`` ``sram[*].controller.test* -> sram[*].controller.test_errors*`` ``sram[*].controller.test* -> sram[*].controller.test_lanes*`` ``sram[*].controller.test* -> sram[*].controller.test_fail_*``
   * - ``clk_sram``
     - ``clk_core``
     - sram side of the controller idle flag
     - two flops
     - 6.67 ns
     - ``sram[*].controller.* -> sram[*].controller.sram_idle_sync.chain*``
   * - ``clk_usb``
     - ``clk_core``
     - USB domain in reset, for ``PORT_STATUS[24]`` and for trace capture
     - two flops each
     - 16.7 ns
     - ``* -> usb_reset_state.chain*`` ``* -> trace.usb_reset_to_core.chain*``
   * - ``clk_core``
     - ``clk_usb``
     - trace buffer write pointer (14 bits)
     - Gray pointer, two flops
     - 16.7 ns
     - ``trace.capture.* -> trace.write_gray_to_usb.chain*``
   * - ``clk_usb``
     - ``clk_core``
     - records read in the capture (14 bits), back to 0 at a rewind, an arm or a usb reset
     - Gray count, two flops, used when two samples agree
     - 16.7 ns
     - ``trace.bridge.* -> trace.read_count_to_core.chain*``
   * - ``clk_core``
     - ``clk_usb``
     - capture view (state, first record, trigger position and flags, arm and command done)
     - held stable while a toggle announces it, toggle on two flops
     - 16.7 ns
     - ``trace.capture.view* -> trace.*``
   * - ``clk_usb``
     - ``clk_core``
     - view answer, arm answer
     - toggles, two flops
     - 16.7 ns
     - ``trace.bridge.* -> trace.view_answer_to_core.chain*`` ``trace.bridge.* -> trace.arm_answer_to_core.chain*``
   * - ``clk_core``
     - ``clk_usb``
     - arm request
     - toggle, two flops
     - 16.7 ns
     - ``trace.capture.* -> trace.arm_request_to_usb.chain*``
   * - ``clk_usb``
     - ``clk_core``
     - bridge command (arm, disarm, trigger), its 2-bit code held stable
     - toggle, two flops
     - 16.7 ns
     - ``trace.bridge.* -> trace.command_toggle_to_core.chain*`` ``trace.bridge.command_code[*] -> trace.*``
   * - ``clk_tx``
     - ``clk_core``
     - transmit report into trace capture (length, bad FCS)
     - sampled on the report pulse, as the counters do
     - 8 ns
     - ``tx_port[*].port.report_bytes* -> trace.capture.*`` ``tx_port[*].port.report_bad* -> trace.capture.*``
   * - ``clk_core``
     - ``clk_usb``
     - ``PORT_RESET[16]``
     - asynchronous assert, two-flop release
     - none, reset input
     - ``* -> usb_reset.chain*``
   * - pins
     - ``clk_core``
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - two flops
     - none, asynchronous inputs
     - ``spi_* -> *pin_sync.chain*``
   * - ``clk_core``
     - ``mdc`` (ASIC side)
     - MDIO start toggle, command fields held while busy
     - two flops for the toggle
     - 20 ns
     - none, ASIC side only
   * - ``mdc`` (ASIC side)
     - ``clk_core``
     - MDIO done toggle, read data held until the next command
     - two flops for the toggle, data sampled on it
     - 20 ns
     - none, ASIC side only
   * - pins
     - ``clk_core``, ``clk_sram``, ``clk_tx``, ``clk_rx[m]``, ``clk_usb``, ``clk_ref``
     - ``rst_n`` and the PLL lock, into every reset synchronizer and the phase controller
     - asynchronous assert, two-flop release
     - none, reset input
     - ``rst_n* -> *``
   * - ``clk_rx[m]``
     - ``clk_core``
     - storage RAM of the receive FIFO
     - a word is read only after its write pointer has crossed
     - none
     - ``rx_port[*].port.fifo.storage.* -> *``
   * - ``clk_core``
     - ``clk_tx``
     - storage RAM of the transmit FIFO
     - a word is read only after its write pointer has crossed
     - none
     - ``tx_port[*].port.fifo.storage.* -> *``
   * - ``clk_core``
     - ``clk_sram``
     - storage RAM of the write queue and the read command queue
     - a word is read only after its write pointer has crossed
     - none
     - ``sram[*].controller.write_fifo.storage.* -> *`` ``sram[*].controller.command_fifo.storage.* -> *``
   * - ``clk_sram``
     - ``clk_core``
     - storage RAM of the return queue
     - a word is read only after its write pointer has crossed
     - none
     - ``sram[*].controller.return_fifo.storage.* -> *``
   * - ``clk_core``
     - ``clk_usb``
     - trace buffer
     - a record is read only after the write pointer that covers it has crossed
     - none
     - ``trace.buffer.* -> trace.buffer.*``
   * - ``clk_core``
     - ``clk_ref``
     - phase step request
     - two flops
     - 20 ns
     - ``* -> phase_control.request_sync.chain*``
   * - ``clk_core``
     - ``clk_ref``
     - phase step direction, held while the request is high
     - two flops, taken a cycle after the synchronized request
     - 20 ns
     - ``* -> phase_control.direction_sync.chain*``
   * - ``clk_ref``
     - ``clk_core``
     - phase step acknowledge
     - two flops inside the subsystem (``phase_ack_sync``)
     - 20 ns
     - ``* -> *phase_ack_sync.chain*``
   * - ``clk_ref``
     - ``clk_core``, ``clk_sram``, ``clk_tx``, ``clk_rx[m]``, ``clk_usb``
     - release of ``rst_por_n`` once the SRAM clock is at its built phase
     - asynchronous assert, two-flop release
     - none, reset input
     - ``* -> *reset.chain*``
   * - pins
     - ``clk_core``
     - CFLAG of the DELAYF cells of each receive port
     - two flops, read only after the move has settled
     - none, asynchronous input
     - none, CFLAG is not a register output in the report
   * - ``clk_core``
     - DELAYF cells
     - LOADN, MOVE and DIRECTION of each receive port
     - registers, DIRECTION held around the falling edge of MOVE
     - none, the delay line has no clock
     - none, these are not register inputs in the report

Each receive row applies to all eight receive ports, each transmit row to all
eight transmit ports and each SRAM row to all three controllers. Synthesis
does not keep the name of the phase controller's release flop, so the row
of the ``rst_por_n`` release from ``clk_ref`` is matched by its
destinations, the reset synchronizers. It is the only logic on ``clk_ref``
that reaches another clock's reset. Synthesis names the memory test's
configuration flops after the controller's ports, so their row also matches
those names. The two
MDIO rows exist only on the ASIC side, because on the FPGA both ends run on
``clk_core``. The trace buffer is a dual-clock RAM written on ``clk_core``
and read on ``clk_usb``, and a record is read only after the write pointer
that covers it has crossed.

Routed delay check
~~~~~~~~~~~~~~~~~~

``flow/post_route.py`` runs inside nextpnr after every place and route
(``make pnr``) and writes ``crossings.txt`` to the seed's build folder. It
walks the routed netlist once. Every register output starts a path: a
flip-flop, a block RAM output on the clock of its port, an I/O register, the
write clock of a distributed RAM, and an input pin. The path is followed
through any number of LUTs, carry cells and distributed RAM read ports to
every register input on another clock. The inputs are the data, enable and
synchronous reset pins of a flip-flop, the pins of a block RAM port on that
port's clock, the data pins of an I/O register and the write pins of a
distributed RAM. Each row gives the longest path from one source to one
destination, measured as the sum of the routed net delays and an upper bound
of every cell delay on the way, including the clock-to-out of the source.

A flip-flop is reported under the name of its register, one bit of it (for
example ``tx_port[0].port.report_bytes[3]``). The netlist names a flip-flop
after one alias of its output net, which is often a port of another instance
(``sent_bytes``, or ``fifo.read_gray_to_write.rst_n`` for the last flop of the
receive reset). Synthesis therefore lists every register while the
flip-flops still drive them directly (``registers.txt`` beside the netlist),
and the report takes the alias that is in that list. Synthesis flattens an
unpacked array with its first element in the top bits, so the first flop of a
two-flop ``chain`` is reported as ``chain[1]``. A flip-flop whose register
name synthesis drops keeps its cell name, which still begins with its
instance path. Most of these are inside trace capture. Block RAMs, I/O
registers and distributed RAMs keep their cell names.

.. list-table:: Cell delay bounds, speed grade 8
   :header-rows: 1

   * - Cell and arc
     - Bound
   * - flip-flop clock to Q
     - 0.40 ns
   * - LUT input to F
     - 0.20 ns
   * - LUT input to the wide multiplexer output, carry input to F
     - 0.35 ns to 0.36 ns
   * - carry cell input to carry output
     - 0.40 ns
   * - carry input to carry output
     - 0.07 ns
   * - block RAM clock to output
     - 4.40 ns
   * - I/O register clock to output
     - 0.55 ns
   * - distributed RAM write clock to F
     - 4.40 ns, assumed

The flow self-test compares every bound with the largest figure of its arc
that nextpnr writes into its SDF file for a small design. nextpnr has no
arc from the write clock of a distributed RAM to its output, so that bound
is taken as the block RAM's, which no fabric cell reaches.

.. list-table:: Kinds of crossing row
   :header-rows: 1

   * - Kind
     - Destination
     - Bound
   * - ``sync``
     - the first flop of a synchronizer, which has no enable and whose output feeds only data inputs of flip-flops on its own clock that have no enable either
     - the shorter of the two periods
   * - ``data``
     - any other register input, such as data sampled on an announcing toggle
     - the shorter of the two periods
   * - ``reset``
     - an asynchronous reset pin
     - none
   * - ``ram``
     - a RAM written on one clock and read on another (block RAM with ``CLKA`` and ``CLKB`` on two clocks, or a distributed RAM read into another clock)
     - none, the word is read only after its pointer has crossed

Input pins are reported only where they reach a synchronizer or a reset.
Other input pins belong to synchronous interfaces, whose timing is in the
Budgets guide. ``scripts/timing_report.py`` checks the rows against the
Clock crossings table above. A row must match both the clocks and a Report
rows pattern of one listed crossing, and every pattern must match at least
one row, or the summary fails. A pattern is ``source -> destination``, with
``*`` for any text and a match at any level of the instance path. The clocks
of a crossing are every pair of a From clock and a To clock, and the report's
clock nets are taken to the clocks of the plan by the table below. A row whose
cells match a crossing listed for other clocks fails as a crossing on the
wrong clocks. The summary prints the first 20 unlisted rows, or as many as
``CROSSING_LIST_ROWS`` gives, and counts the rest, and any unlisted row
fails it.

.. list-table:: Clock names in the crossing report
   :header-rows: 1

   * - Clock
     - Report names
   * - ``clk_ref``
     - ``clk_ref``
   * - ``clk_core``
     - ``clk_core``
   * - ``clk_sram``
     - ``clk_sram``
   * - ``clk_tx``
     - ``clk_tx``
   * - ``clk_rx[m]``
     - ``clk_rx[*]`` (network ports), ``att_rxc[*]`` (attachment ports)
   * - ``clk_usb``
     - ``usb_clk``
   * - pins
     - ``pin``

A ``sync`` row that passes through a LUT fails unless it matches the table
below, which gives the reason why that logic cannot glitch.

.. list-table:: Logic in front of a synchronizer
   :header-rows: 1

   * - Report rows
     - Proof
   * - ``* -> usb_reset_state.chain*`` ``* -> trace.usb_reset_to_core.chain*``
     - The LUT inverts the last flop of the USB reset synchronizer and has no other input, so its output changes exactly once for each change of that flop.

Hold
~~~~

nextpnr 0.11.1 prints hold violations only when it finds some, as
``N Hold/min time violations`` followed by one path report per violation
whose last line, ``hold``, gives the slack. Its analysis includes the routed
delay of the clock to every register. The summary therefore computes the
worst hold slack of every clock from nextpnr's own figures. It takes the
least arrival time of every register input from the detailed timing report
(``--detailed-timing-report``) and subtracts the routed clock delay and the
hold time of that input from the SDF file (``--sdf``), which is the rule
that nextpnr applies. Each violation that nextpnr lists is computed again
the same way, and the two figures must agree within 0.015 ns. A net that
carries arrivals of two clocks is charged with the smaller one.

nextpnr 0.11.1 applies the delay between related clocks (two clocks with one
common driver, for example a clock taken through a LUT) with the wrong sign.
It reports a hold violation where the launch clock is the late one and
misses the real one where the capture clock is late. The summary fails on
any path between related clocks, which nextpnr shows as a ``clk-to-clk``
step. In this design every clock is a PLL output or a pin, so no two clocks
are related.

The figures of each place and route run are recorded with it in ``runs/``.
