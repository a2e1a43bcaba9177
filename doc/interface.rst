Interfaces of the pseudowire termination subsystem
===================================================

This guide gives what you see at the pins of ``pwe_fpga_top``, at the ports
of ``pwe_subsystem``, on the streams between its units and in its register
map. Where two requests can meet on one address or resource, the outcome is
given, or the order is said to be free.

Conventions
-----------

Every bus is big-endian on the wire and in the datapath. The first byte of a
frame is carried in bits ``[31:24]`` of a 32-bit word, in bits ``[95:88]`` of
a 96-bit row and in bits ``[127:120]`` of a 128-bit beat. Registers are 32
bits wide and word aligned. Every reset is active low, asserted
asynchronously and released synchronously to its own clock. A valid and
ready pair transfers on a rising clock edge where both are high, and a
source never withdraws valid before the transfer.

FPGA top level
--------------

``pwe_fpga_top`` holds the pins, the PLL, the DDR cells of RGMII, the I/O
registers of the SRAMs, the clock buffers and one ``pwe_subsystem``. The pin
sites and banks are in ``flow/pins.py``, which writes ``flow/pwe.lpf``.

.. list-table:: Pins of pwe_fpga_top
   :header-rows: 1

   * - Pin
     - Width
     - Dir
     - Standard
     - Use
   * - ``clk_ref``
     - 1
     - in
     - LVCMOS25
     - 25 MHz reference on the LLC PLL input
   * - ``rst_n``
     - 1
     - in
     - LVCMOS25
     - board reset, active low
   * - ``net_rxc[p]``, ``net_rx_ctl[p]``, ``net_rxd[p][3:0]``
     - 6 per port
     - in
     - LVCMOS25
     - network RGMII receive, ports 0 to 3
   * - ``net_txc[p]``, ``net_tx_ctl[p]``, ``net_txd[p][3:0]``
     - 6 per port
     - out
     - LVCMOS25
     - network RGMII transmit
   * - ``att_rxc[p]``, ``att_rx_ctl[p]``, ``att_rxd[p][3:0]``
     - 6 per port
     - in
     - LVCMOS25
     - attachment RGMII receive, ports 0 to 3
   * - ``att_txc[p]``, ``att_tx_ctl[p]``, ``att_txd[p][3:0]``
     - 6 per port
     - out
     - LVCMOS25
     - attachment RGMII transmit
   * - ``sram_clk[d]``
     - 1 per device
     - out
     - LVCMOS25
     - forwarded SRAM clock, devices 0 to 2
   * - ``sram_ce_n[d]``, ``sram_we_n[d]``, ``sram_adv_ld[d]``, ``sram_oe_n[d]``
     - 4 per device
     - out
     - LVCMOS25
     - SRAM control
   * - ``sram_bw_n[d][3:0]``
     - 4 per device
     - out
     - LVCMOS25
     - byte write enables, driven low on every write
   * - ``sram_a[d][19:0]``
     - 20 per device
     - out
     - LVCMOS25
     - word address
   * - ``sram_dq[d][35:0]``
     - 36 per device
     - inout
     - LVCMOS25
     - data, ``[35:32]`` even parity of bytes 3 to 0
   * - ``net_mdc``, ``net_mdio``, ``net_phy_rst_n``
     - 3
     - out, inout, out
     - LVCMOS25
     - network PHY management
   * - ``att_mdc``, ``att_mdio``, ``att_phy_rst_n``
     - 3
     - out, inout, out
     - LVCMOS25
     - attachment PHY management
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - 3
     - in
     - LVCMOS33
     - host SPI, mode 0
   * - ``spi_miso``
     - 1
     - out
     - LVCMOS33
     - host SPI data out, driven only while ``spi_cs_n`` is low
   * - ``host_irq_n``
     - 1
     - out
     - LVCMOS33
     - interrupt, active low
   * - ``usb_clk``
     - 1
     - in
     - LVCMOS33
     - 60 MHz bridge clock (CLKOUT)
   * - ``usb_data[7:0]``
     - 8
     - inout
     - LVCMOS33
     - bridge data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - 2
     - in
     - LVCMOS33
     - bridge has data, bridge has room
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - 4
     - out
     - LVCMOS33
     - bridge strobes, all high while idle

RGMII runs at 1 Gb/s only. The receive pins are captured by IDDRX1F on the
rising edge of ``rxc`` (data bits 3 to 0, ``rx_ctl`` = RX_DV) and on the
falling edge (data bits 7 to 4, ``rx_ctl`` = RX_DV xor RX_ER). The transmit
pins are launched by ODDRX1F in the same order, and ``txc`` is a copy of the
125 MHz transmit clock through an ODDRX1F, edge aligned with the data. The
PHYs add the clock delay in both directions.

Every SRAM output, output enable and input sits in an I/O register on the
sram clock. A command the subsystem puts on its SRAM port in cycle *n*
reaches the pins at edge *n* + 1, and the device takes it at edge *n* + 2.
The devices are pipelined with no bus latency, so read data is at the pins
for edge *n* + 4, is registered in the I/O cell at that edge, and the
subsystem sees it in cycle *n* + 4. Write data for a command of cycle *n* is
driven by the subsystem in cycle *n* + 2 and is at the pins for edge *n* + 4.

SRAM clock phase and receive delay at run time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top level turns two plain requests of the subsystem into the device's
primitive controls. ``pwe_phase_control`` runs on ``clk_ref`` and steps the
phase of CLKOS3, the forwarded SRAM clock, through the EHXPLLL's dynamic
phase ports (``DPHASE_SOURCE`` = ``ENABLED``). ``pwe_rx_delay_control`` runs
on ``clk_core`` and moves the DELAYF cells of the receive pins. The subsystem
carries no primitive of either kind.

.. list-table:: Bring-up ports between the subsystem and the top level
   :header-rows: 1

   * - Port
     - Width
     - Dir (subsystem)
     - Clock
     - Use
   * - ``phase_step_request``
     - 1
     - out
     - ``clk_core``
     - rises to ask for one step, falls once the acknowledge is seen
   * - ``phase_step_direction``
     - 1
     - out
     - ``clk_core``
     - 1 for later (setting + 1), 0 for earlier, stable while the request is high
   * - ``phase_step_ack``
     - 1
     - in
     - ``clk_ref``, synchronized inside
     - rises when the step has settled, falls after the request falls
   * - ``rx_delay_offset[m][7:0]``
     - 8 per MAC
     - out
     - ``clk_core``
     - signed tap offset from the start value
   * - ``rx_delay_load_n[m]``
     - 1 per MAC
     - out
     - ``clk_core``
     - low loads the start value into the port's five cells and clears its count
   * - ``rx_delay_applied[m][7:0]``
     - 8 per MAC
     - in
     - ``clk_core``
     - signed offset the cells have reached
   * - ``rx_delay_limit[m]``
     - 1 per MAC
     - in
     - ``clk_core``
     - the last move of the port ended at an end of the range (CFLAG)

A step is a four-phase handshake. Request and direction each pass a
two-flop synchronizer on ``clk_ref``. The controller takes the direction one
cycle after it sees the request, drives one PHASESTEP pulse with PHASESEL at CLKOS3 and
PHASEDIR set one ``clk_ref`` cycle ahead, waits 4 cycles (160 ns) for the
output to settle and then raises the acknowledge. PHASESEL is a constant
that selects CLKOS3 and can never select CLKOP, the feedback output.
PHASELOADREG stays low. A step moves CLKOS3 by one eighth of a VCO period,
0.167 ns. The controller counts the applied steps, signed and modulo 40
around the built phase (``SRAM_CLOCK_PHASE``), in a register that only
configuration clears.

``rst_por_n`` of the subsystem is ``rst_n``, the PLL lock and the
controller's release together. A board reset clears the release at once,
even when it is shorter than a ``clk_ref`` cycle. The controller never takes
a reset itself, so a step under way always finishes and is counted. Once
``rst_n`` is high and the PLL locked, it steps back to the built phase the
short way round, at most 20 steps of 320 ns (6.4 µs), and only then raises the
release. The subsystem therefore always leaves reset with CLKOS3 at
``SRAM_CLOCK_PHASE``, which its phase register reports after reset.

Each receive port moves its five DELAYF cells (four data bits and
``rx_ctl``) together, one tap per MOVE pulse, toward
``rx_delay_offset[m]``. DIRECTION is set one ``clk_core`` cycle before MOVE
rises, MOVE is high for 2 cycles (40 ns), and the tap is counted at its
falling edge. The port then waits 8 cycles (160 ns) and reads CFLAG of its
cells through a two-flop synchronizer. When CFLAG is set the port sets
``rx_delay_limit[m]`` and stops moving in that direction, so
``rx_delay_applied[m]`` stays at the end of the range and differs from the
offset. A move in the other direction clears the limit. While
``rx_delay_load_n[m]`` is low, or while the core is in reset, the port
holds LOADN low on its cells, which loads the start value, and its count
reads 0. The cells start in ``SCLK_CENTERED`` mode, exactly as the DELAYG
cells of earlier images, so after any reset the receive pins time as before.
A move while a frame arrives can corrupt that frame, which the MAC counts as
usual.

Subsystem ports
---------------

``pwe_subsystem`` has only single-data-rate ports.

.. list-table:: Ports of pwe_subsystem
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - 1
     - in
     -
     - 50 MHz core clock
   * - ``clk_sram``
     - 1
     - in
     -
     - 150 MHz SRAM controller clock
   * - ``clk_tx``
     - 1
     - in
     -
     - 125 MHz transmit clock of all eight MACs
   * - ``clk_rx[7:0]``
     - 8
     - in
     -
     - receive clocks, 0 to 3 network, 4 to 7 attachment
   * - ``clk_usb``
     - 1
     - in
     -
     - 60 MHz bridge clock
   * - ``rst_por_n``
     - 1
     - in
     - async
     - board reset and PLL lock, resets every domain
   * - ``scan_enable``
     - 1
     - in
     - static
     - forces every clock gate open, tied low on the FPGA. The FPGA side of the clock gate passes the clock unchanged whatever ``enable`` and ``scan_enable``, and no unit instantiates a gate.
   * - ``rx_data[m][7:0]``, ``rx_dv[m]``, ``rx_er[m]``
     - 10 per MAC
     - in
     - ``clk_rx[m]``
     - one byte per cycle, RX_ER already decoded from the two control phases
   * - ``tx_data[m][7:0]``, ``tx_en[m]``, ``tx_er[m]``
     - 10 per MAC
     - out
     - ``clk_tx``
     - one byte per cycle, ``tx_er`` is held low
   * - ``sram_ce_n[d]``, ``sram_we_n[d]``, ``sram_adv_ld[d]``, ``sram_oe_n[d]``
     - 4 per device
     - out
     - ``clk_sram``
     - command, before the I/O register
   * - ``sram_bw_n[d][3:0]``, ``sram_addr[d][19:0]``
     - 24 per device
     - out
     - ``clk_sram``
     - byte writes and address
   * - ``sram_dq_out[d][35:0]``, ``sram_dq_oe[d]``
     - 37 per device
     - out
     - ``clk_sram``
     - write data and its output enable, one per device
   * - ``sram_dq_off[d][3:0]``
     - 4 per device
     - out
     - ``clk_sram``
     - the inverse of ``sram_dq_oe``, one copy per nine data lanes (group *g* for lanes 9\ *g* to 9\ *g* + 8), for I/O cells with an active-high tristate input
   * - ``sram_dq_in[d][35:0]``
     - 36 per device
     - in
     - ``clk_sram``
     - read data after the input register
   * - ``mdc[b]``, ``mdio_out[b]``, ``mdio_oe[b]``, ``mdio_in[b]``, ``phy_rst_n[b]``
     - 5 per bus
     - mixed
     - ``clk_core``
     - management bus 0 (network) and 1 (attachment)
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``spi_miso_oe``
     - 5
     - mixed
     - async in, ``clk_core`` out
     - host SPI, sampled by the core clock
   * - ``host_irq_n``
     - 1
     - out
     - ``clk_core``
     - interrupt
   * - ``usb_data_in[7:0]``, ``usb_data_out[7:0]``, ``usb_data_oe``
     - 17
     - mixed
     - ``clk_usb``
     - bridge data
   * - ``usb_rxf_n``, ``usb_txe_n``, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - 6
     - mixed
     - ``clk_usb``
     - bridge handshake
   * - ``phase_step_request``, ``phase_step_direction``
     - 2
     - out
     - ``clk_core``
     - SRAM clock phase step, a four-phase handshake, direction 1 for later
   * - ``phase_step_ack``
     - 1
     - in
     - any, synchronized inside
     - step done, falls after the request falls
   * - ``rx_delay_offset[7:0][7:0]``
     - 64
     - out
     - ``clk_core``
     - signed receive delay offset of MAC *m* in taps, from ``RX_DELAY[m]``
   * - ``rx_delay_load_n[7:0]``
     - 8
     - out
     - ``clk_core``
     - low in a core reset and while ``PORT_RESET[m]`` holds the receive port
   * - ``rx_delay_applied[7:0][7:0]``, ``rx_delay_limit[7:0]``
     - 72
     - in
     - ``clk_core``
     - offset that the top level has reached, and CFLAG stopped the last move

The parameter ``SRAM_PHASE_BUILT`` (26 unless the top level sets it) is the
built SRAM clock phase that ``SRAM_PHASE`` reads after a core reset.

MAC *m* is network port *m* for *m* from 0 to 3 and attachment port *m* - 4
for *m* from 4 to 7. ``mdc[b]`` is the divided management clock. On the FPGA
side of the divider it is a registered square wave on ``clk_core``, which the
top level passes to the pin.

Streams between units
---------------------

All of these run on ``clk_core``.

Receive word stream (MAC bridge to classifier)
   ``rxw_valid``, ``rxw_ready``, ``rxw_data[31:0]``, ``rxw_last``,
   ``rxw_bytes[1:0]`` (valid bytes of the last word minus one) and
   ``rxw_error`` (valid with ``rxw_last``). A frame starts at the destination
   address and ends before the FCS. ``rxw_error`` is set for a bad FCS, RX_ER
   inside the frame, a frame shorter than 64 bytes, a frame longer than 1,600
   bytes (cut at 1,600) and a frame whose receive port was reset while the
   core was reading it. The first word after reset or after a last word
   starts a frame.

   On a last word with ``rxw_error`` set, ``rxw_data`` carries the error
   class in place of the frame's last bytes. Bit 0 is set for a length error
   or RX_ER and clear for a bad FCS, and bits 31 to 1 are zero. A frame with
   both errors shows a length error. The word that closes a frame cut by a
   port reset is all zero, and the MAC counts that frame in counter 5 only.

Transmit word stream (egress reader to MAC bridge)
   ``txw_valid``, ``txw_ready``, ``txw_data[31:0]``, ``txw_last``,
   ``txw_bytes[1:0]`` and ``txw_error``. A frame starts at the destination
   address. The MAC adds preamble, pads to 60 bytes and appends the FCS. A
   frame ending with ``txw_error`` leaves with an inverted FCS. The egress
   reader sets ``txw_error`` on a frame's last word if any row of the frame
   had a parity error. While the transmit port is in reset, ``txw_ready`` is
   low and ``tx_port_reset`` is high. The egress reader then drops the frame
   in progress (one of which at least one word has been transferred) and
   frees its slot. A frame with no word transferred yet, and every later
   release, waits until the reset has ended. The transmit port pulses
   ``frame_sent`` in the core domain once for every frame whose last byte
   has left the line. Every frame that has handed at least one word to the
   MAC is counted exactly once: in MAC counter 6 if it was sent before the
   reset, otherwise in MAC counter 9, whether it was cut in the reader,
   whole in the FIFO or cut on the wire. The reader adds the frames handed
   over and not reported sent to counter 9 when the reset ends.

Network transmit word stream (encapsulators to network MAC bridge)
   The transmit word stream above, written by one encapsulator at a time.
   Each network MAC also gives ``tx_free``, the free words of its transmit
   FIFO as the core side sees them, which is never more than the true
   room.

Attachment receive word stream (MAC bridge to encapsulator)
   The receive word stream above, from attachment port *a* to its
   encapsulator.

Ingress row stream (classifier to ingress arbiter), type ``ingress_t``
   One 96-bit row of payload per transfer, with its device word address
   (context, slot, row), or a packet end (``last`` set, ``row`` unused) with
   the context, slot, good flag and payload length. Rows of a packet come in
   row order, and its end follows its last row. The rows cover every payload
   byte received, up to row 127, including padding that follows a payload
   shorter than its frame. Bytes of the last row past the end of the frame
   are zero.

Allocation (classifier to engine), types ``alloc_req_t`` and ``alloc_rsp_t``
   ``alloc_req_valid``, ``alloc_req_ready``, ``alloc_req``, ``alloc_final``
   and, one or more cycles later, ``alloc_rsp_valid`` with ``alloc_rsp``.
   Each classifier has at most one request outstanding. An outcome of
   ``ALLOC_RETRY`` asks the classifier to repeat the request after 16 cycles.
   A request with ``alloc_final`` set never gets ``ALLOC_RETRY``.

Verdict (classifier to engine), type ``verdict_t``
   ``verdict_valid``, ``verdict_ready`` and ``verdict``, one per frame that
   the engine dropped at allocation, at the frame end, with the outcome and
   whether the frame's FCS and length were good. The classifier counts such
   a drop when it sends the verdict, under the reason that the classifier
   counters give (see Register map).

Commit (ingress path to engine), type ``commit_t``
   One per accepted packet, in the order of the packet ends, once all three
   devices have returned the packet's marker.

Release (engine to release queue), type ``release_t``
   ``release_push[3:0]`` per attachment port. The engine pushes only with a
   credit, so the queue of 16 entries never overflows. ``credit_return[3:0]``
   pulses once for each entry that an egress reader takes.

Read done (egress reader to engine), type ``read_done_t``
   One per released packet once its last row has returned from the SRAMs.
   The stream passes a two-entry skid buffer beside the engine, whose
   ready toward the reader is a register of its own fill, so a read done
   reaches the engine one cycle after the reader offers it at the
   earliest.

Scanner requests (scanner to engine), type ``scan_req_t``
   A release (``skip`` low) or skip (``skip`` high) hint for one context,
   or with ``scrub`` high an age scrub of slot ``slot`` of the context.

Timer shadow (engine to scanners), type ``timer_shadow_t``
   ``shadow_write``, ``shadow_ctx`` and ``shadow_data`` (head present, loss
   armed, ready, 21-bit deadline, attachment port). The engine writes a
   context's shadow whenever an event changes its head, marks it ready, or
   changes its loss wait or its configuration. Each scanner clears its
   shadows in the 32 cycles after reset, and a write in that time is lost.
   The engine writes none before its own table clear of 512 cycles ends.

Context counters (engine to statistics), type ``ctx_count_t``
   One entry per engine event with any counter to add, holding the increment
   of all eight counters of one context.

SRAM port (ingress arbiter and read scheduler to SRAM controller *d*)
   Write queue: ``wr_valid``, ``wr_ready``, ``wr_marker``,
   ``wr_address[19:0]``, ``wr_data[31:0]``. Read queue: ``rd_valid``,
   ``rd_ready``, ``rd_address[19:0]``, ``rd_rows[4:0]`` (1 to 16 words at
   consecutive addresses), ``rd_tag[1:0]`` (attachment port). Returns:
   ``ret_valid``, ``ret_data[31:0]``, ``ret_tag[1:0]``, ``ret_parity_error``
   and ``ret_ready`` in read order, and ``marker_return`` pulsing once per
   marker in write order. A controller takes a read command only when its
   return FIFO has room for all of it, so reads never wait for room. A read
   command of 0 rows is dropped and returns nothing.

Row return (read path to egress readers)
   ``row_valid``, ``row_port[1:0]``, ``row_data[95:0]`` and
   ``row_parity_error``, with no ready. The read path takes one word from
   each device's return FIFO to form a row. An egress reader requests a
   burst only when it has room for all of its rows, so a row is never
   refused and one port never holds back another. A row whose three words
   carry different tags is flagged with ``row_parity_error``, as a row with a
   parity error is.

Return register port (register decoder to return unit)
   ``return_request``, ``return_ack`` and ``return_read_data[31:0]``, with
   ``reg_write``, ``reg_address`` and ``reg_write_data`` of the host
   register bus held until the acknowledge. The decoder pulses
   ``return_request`` for one cycle for ``RETURN_LABELS``, ``NEXT_HOP``,
   the encapsulator counters, ``CTX_RETURN``, the return registers and the
   VLAN maps, and the return unit answers every request within 24 cycles,
   also during its clears after a core reset. ``return_refused[0]`` is set
   with ``return_ack`` when the return table refused the write (a
   ``CTX_RETURN``, ``RET_TUNNEL`` or ``RET_SEQUENCE`` write in the table
   clear), and ``return_refused[1]`` when a VLAN map refused it (a
   ``VLAN_MAP`` write in the map clear). ``return_clearing[0]`` is high
   while the return table is cleared, and ``return_clearing[1]`` while any
   VLAN map is.

Host register bus (SPI slave to register decoder)
   ``reg_request``, ``reg_write``, ``reg_address[23:0]``,
   ``reg_write_data[31:0]``, ``reg_ack``, ``reg_read_data[31:0]``. A request
   is held until its ``reg_ack``. Units with a slow register (context state,
   context counters) acknowledge later than one cycle. The SPI slave drops a
   request that meets one still open, so every register, ``CTX_STATUS``
   included, must answer within the dummy byte of a read frame (8 SCK
   periods, about 36 core cycles at 10 MHz).

Requests that meet
------------------

The engine takes at most one event per cycle. When several are offered in
one cycle it takes them in this order: a forced host access, an aged scanner
request, an aged follow-on event, read done, commit, verdict, allocation,
follow-on event, scanner request and host access. A scanner request is aged
once it has been offered for 2 cycles without being taken, and the head of
the follow-on queue once it has been valid for 2 cycles without being
issued. Each age starts again when the item is taken. A read done, commit,
scanner request that is not aged or unforced host access is taken only
while the follow-on queue has room, and an aged scanner request while fewer
than seven follow-on claims are held, out of the eight entries of the
queue. While one waits, the next event in the order that can go is taken
instead. Verdicts, allocations and follow-on
events never wait for that room. Allocation requests of the four
classifiers are served round robin. A host access (``CTX_CONFIG`` or
``CTX_TIMERS`` write, ``CTX_STATUS`` read) that has waited 8 cycles is
forced, that is taken in the next cycle ahead of every other event,
whatever the follow-on room, though never during the table clear after
reset. The follow-on queue keeps one entry that only such a write can use,
and a status read plans no follow-on event. The other sources hold their
event meanwhile and lose one cycle. With room and no forced host access, a
scanner request is therefore taken at most 2 cycles after it is first
offered, and a follow-on at most 3 cycles after it reaches the head of the
queue. A host answer is back within about 20 cycles under any traffic, well
inside the dummy byte.

.. list-table:: Requests on one address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - two network ports deliver packets of one context in the same cycle
     - The order is free. The sequencing rules decide each packet by its
       sequence number, so the outcome depends only on the round-robin
       order of the allocations.
   * - an arrival and a release request on one context in the same cycle
     - The allocation is decided first, unless the scanner request has
       aged (offered for 2 cycles), and then the request is. A release is
       the same either way, because an allocation never changes a present
       head. A skip decided first passes the arriving sequence, which is
       then dropped as late. An allocation decided first reserves the head
       and so stops the skip.
   * - a host write to a context with packets in flight
     - A write that sets ``enable`` before the context has drained is not
       applied, also not later. ``CTX_CONFIG`` reads back the enable as
       written and ``CTX_STATUS[0]`` shows whether the context is enabled,
       so you write ``enable`` again once ``CTX_STATUS[1]`` shows drained.
       New timers, attachment port and resync threshold take effect for the
       next event of the context. ``sequenced`` and ``control word`` must be
       changed only while the context is disabled and drained.
   * - a context counter read during an increment of that counter
     - The read includes every increment presented up to and including the
       first cycle of its request (see Register map).
   * - a read and a write of one SRAM address
     - Cannot happen for one slot. A slot is read only after its commit
       markers are back, and it is freed for a new packet only after its
       last read word is back.
   * - two scanners and a release chain competing for one port's credit
     - The engine spends credits in event order. A request that finds no
       credit does nothing, and the scanners request only while
       ``credit_available`` is set for the port.
   * - two encapsulators with frames for one network port
     - The port is granted round robin by frame. Each encapsulator keeps
       its own frames in arrival order, also across network ports.
   * - frames of two attachment ports mapped to one context
     - The order is free. Each frame takes the next number at its
       admission, so the numbers follow the admission order.
   * - a ``CTX_RETURN``, ``RET_TUNNEL``, ``NEXT_HOP``, ``PORT_MAC`` or
       ``RETURN_LABELS`` write while a frame that uses it waits for its
       network port or is being sent
     - The frame keeps every field as it stood in the cycle in which its
       return table row was read at its frame end. A write applied after
       that cycle changes only frames that end later. The frame takes its
       number at admission, so an enable that restarts the context gives
       it number 1.
   * - a ``VLAN_MAP`` write and a frame end of the same attachment port
     - The write is held from the frame's map read until its table row has
       been read, so the frame sees the entry that it was mapped by
       together with every other field at that cycle.
   * - a ``RET_SEQUENCE`` read or write while a frame of the context is
       admitted
     - The order is free. A read returns the number before or after the
       admission, and a write is applied before or after it.
   * - a context register, context counter or return register access
       during the context clear after a core reset
     - A read returns 0, ``CTX_STATUS`` included. A write of
       ``CTX_CONFIG``, ``CTX_TIMERS``, ``CTX_RETURN``, ``RET_TUNNEL`` or
       ``RET_SEQUENCE`` is refused and sets ``TABLE_STATUS[8]``. Both are
       answered within the SPI frame (see Register map).
   * - a ``VLAN_MAP`` access during the map clear after a core reset
     - A read returns 0. A write is refused and sets ``TABLE_STATUS[9]``.
   * - an access at the cycle in which a clear ends
     - The access is either refused or served. ``TABLE_STATUS`` read
       after it shows which, because a refusal sets its bit before the
       access is acknowledged.
   * - a memory test start and a ``MEM_CONTROL`` clear
     - Cannot meet in one cycle, because the host bus carries one register
       access at a time. A clear written after an accepted start is refused
       and sets ``MEM_STATUS[17]``, also before the controllers report the
       test running, because the host block counts the test as running
       from its start (see Register map).
   * - an ``SRAM_PHASE`` step write while a test runs
     - Refused with ``MEM_STATUS[21]``. No handshake starts and the phase
       is unchanged.
   * - an ``SRAM_PHASE`` step write while a step is pending
     - Ignored, with no status bit. The pending step completes as one step.
   * - an allocation in the cycle in which ``MEM_CONTROL[0]`` is set
     - The engine takes the allocation as usual, because maintenance reaches
       it one cycle later. The allocation is then open and keeps
       ``MEM_STATUS[8]`` set, so memory idle waits for its commit.
   * - a ``PORT_RESET[m]`` write while the delay of port *m* moves
     - ``RX_DELAY[m]`` goes to 0 and ``rx_delay_load_n[m]`` low in the next
       cycle. The top level stops the move and loads the built delay, so
       the taps and the register agree when the port leaves reset.
   * - a board reset during a memory test
     - The controllers and their test units are in the core's reset domain,
       so the test stops at once. Every register returns to its reset
       value, maintenance included. The memory keeps the test's data,
       which no context owns after the table clears.
   * - a board reset during a phase step
     - The top level finishes the step that the reset cut, steps the PLL
       back to the built phase and holds the subsystem in reset meanwhile,
       so ``SRAM_PHASE`` reads the built phase with ``[9]`` set and no
       acknowledge is left high after the reset. Should one be, a step
       write is ignored until it falls, as ``SRAM_PHASE[8]`` shows.

SPI frame
---------

The host bus is SPI mode 0, most significant bit first, at up to 10 MHz. The
core samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` through two-flop
synchronizers. A frame starts when ``spi_cs_n`` falls. The chip select
synchronizer resets to active, so a frame whose ``spi_cs_n`` falls during a
core reset or in the first core cycle after it is ignored to its end.

.. list-table:: SPI frame
   :header-rows: 1

   * - Bytes
     - Write
     - Read
   * - 0
     - ``0x02``
     - ``0x0B``
   * - 1 to 3
     - byte address, bits 23 to 0
     - byte address, bits 23 to 0
   * - 4
     - first data byte
     - dummy byte, MISO undefined
   * - then
     - 32-bit words, most significant byte first
     - 32-bit words, most significant byte first

The address steps by 4 after every word, for as long as ``spi_cs_n`` stays
low. A write takes effect when its fourth byte has been received. A frame
with another command byte is ignored to its end.

During the table clears after a core reset, every access that a clear
would delay is answered at once, a read with a fixed value and a write by
a refusal (see Register map), so the read data is ready before the dummy
byte ends. MISO is driven from the eighth rising ``spi_sck`` edge of the
dummy byte until ``spi_cs_n`` rises. Each bit steps 40 to 60 ns after a rising
``spi_sck`` edge, because the core sees the edge through its synchronizer,
and the host samples it on the next rising edge. This works at 10 MHz with
the margins given in the Budgets guide (SPI).

Register map
------------

Every register and field reads 0 after a core reset unless its row gives
another value, and bits that no field names read as 0.

.. include:: register_map.rst
   :start-after: .. begin table global
   :end-before: .. end table global

.. include:: register_map.rst
   :start-after: .. begin table mac_counters
   :end-before: .. end table mac_counters

Every burst that receive port *m* sees on its line with its clock running is
counted exactly once, in counter 0, 2, 3, 4, 5, 10 or 11. A burst is taken up
at its SFD, which must follow one or more 0x55 bytes and nothing else. A
burst that starts with another byte, has another byte before the SFD, or ends
before an SFD is dropped and counted in counter 11. A frame taken up without
room in the FIFO is dropped whole and counted in counter 4. A frame taken up
is counted once the core reads its last word (counters 0, 2 and 3), or when a
port reset cuts it (counter 5 or 10, below).

All twelve counters are registers on ``clk_core`` and are reset only by a
core reset, so you can read them at any time, also while a port is held in
reset or has lost its clock. A receive port reset leaves them as they are.
The receive side passes its events to them through synchronizers that a port
reset does not clear, and each event reaches its counter within 0.5 µs of the
burst end or the reset that decides it. An event still on its way when the
clock stops reaches its counter once the clock runs again, before the port
leaves reset.

.. list-table:: How a receive port reset counts the frames it meets
   :header-rows: 1

   * - Frame at the reset
     - Counted in
   * - being read by the core
     - 5, when the core takes the error word that closes it
   * - taken up and not yet read by the core, complete or still arriving
     - 10, when both sides of the port are in reset
   * - dropped at the FIFO, its count still on its way
     - 4
   * - on the line, not yet at its SFD when the reset starts
     - 10, at the end of the burst
   * - starting while the port is in reset, or running when it ends
     - 10, at the end of the burst
   * - its first preamble byte at the MAC in the first receive cycle after the reset
     - 10, at the end of the burst
   * - sent while the receive clock is stopped
     - nowhere, because the line carries nothing

After a reset the MAC takes up nothing before it has seen a gap on its
line, so a frame that runs across the end of the reset is counted in counter
10 and never delivered in part.
With a lost clock, the frame cut by the stop is counted by the first row that
applies to it, and frames sent in the 100 µs before the port is released are
counted in counter 10. A transmit port reset counts its frames in counter 9,
as the transmit word stream states. The refusals, unclaimed bursts and
preamble faults of one port cross to the core as a Gray count of each kind,
so none is lost, whatever the gap between bursts.

.. include:: register_map.rst
   :start-after: .. begin table classifier_counters
   :end-before: .. end table classifier_counters

Every frame seen is counted once in counters 1 to 12 or 15, so counter 0
equals counter 1 plus counters 2 to 12 plus counter 15, and counters 13 and
14 count on top.
Counter 6 takes a bottom-of-stack bit on the entropy label indicator or on
the entropy label, and a frame that ends inside the pair, and counter 4
takes a second indicator. A frame flagged by the MAC whose last word comes
before the walk has accepted its header counts in counter 12, wherever in
the header it ends. An unflagged word stream that ends inside the header
counts under the check it was at (destination 2, EtherType 3, label stack
or pair 6, control word 7), which the MAC never delivers. At the frame end
the reasons are taken in the order MAC error (12), length field (7), payload
under 14 bytes (8) and payload over 1,536 bytes (9). A frame that ends bad is
counted under its frame-end reason whatever the engine answered, and a frame
that the engine dropped is counted in counter 10, 11 or 15 only when it ends
good.

.. include:: register_map.rst
   :start-after: .. begin table encapsulator_counters
   :end-before: .. end table encapsulator_counters

Every frame that attachment port *a* delivers is counted once in counters 1
to 6, when the encapsulator decides it, so counter 0 equals the sum of
counters 1 to 6 whenever no frame is waiting in the encapsulator.

.. include:: register_map.rst
   :start-after: .. begin table context_registers
   :end-before: .. end table context_registers

.. include:: register_map.rst
   :start-after: .. begin table context_counters
   :end-before: .. end table context_counters

A context counter read includes the increments of every ``ctx_count``
entry presented up to and including the first cycle of its register
request, and of no later entry.

.. include:: register_map.rst
   :start-after: .. begin table return_registers
   :end-before: .. end table return_registers

.. include:: register_map.rst
   :start-after: .. begin table vlan_map
   :end-before: .. end table vlan_map

The return direction uses its own enable, ``sequenced`` and ``control word``
bits in ``CTX_RETURN``, so the two directions of a pseudowire are
configured apart. A write that sets ``CTX_RETURN`` enable in a context where
it was clear sets ``RET_SEQUENCE`` to 1. A write of ``RET_SEQUENCE`` lets
you restore a context's numbering, for example after moving it. Every other
field of a return frame, from ``VLAN_MAP``, ``CTX_RETURN``, ``RET_TUNNEL``,
``RETURN_LABELS`` and the ``NEXT_HOP`` and ``PORT_MAC`` of its network port,
is taken at the frame end, so a write takes effect for the frames that end
on the attachment port after it. A change that spans two registers, such as
a new next-hop address, reaches the frames that end between the two writes
half done.

After a core reset the context tables are cleared in 512 core cycles
(10.24 µs) and the VLAN maps in 4,096 core cycles (81.92 µs), and
``TABLE_STATUS[0]`` and ``TABLE_STATUS[1]`` stay set until the clears have
ended. A clear cannot be held up by an access, and waiting for it would
outlast the SPI frame, so every access it would delay is answered at once:

.. list-table:: Accesses during the clears after a core reset
   :header-rows: 1

   * - Access
     - While ``TABLE_STATUS[0]`` is set
     - While ``TABLE_STATUS[1]`` is set
   * - read of ``CTX_CONFIG``, ``CTX_TIMERS``, ``CTX_RETURN``, ``CTX_STATUS``, a context counter, ``RET_TUNNEL`` or ``RET_SEQUENCE``
     - returns 0
     - served
   * - write of ``CTX_CONFIG``, ``CTX_TIMERS``, ``CTX_RETURN``, ``RET_TUNNEL`` or ``RET_SEQUENCE``
     - ignored, sets ``TABLE_STATUS[8]``
     - served
   * - read of ``VLAN_MAP``
     - returns 0
     - returns 0
   * - write of ``VLAN_MAP``
     - ignored, sets ``TABLE_STATUS[9]``
     - ignored, sets ``TABLE_STATUS[9]``

``CTX_STATUS`` reads 0 during the clear, so its drained bit is clear until
the context can be enabled. Firmware should therefore wait until
``TABLE_STATUS[0]`` is clear before it configures a context and until
``TABLE_STATUS[1]`` is clear before it writes the VLAN maps. After
configuring, it can check that bits 8 and 9 are clear, and it clears them
by writing 1 to them. A refusal that meets such a write in the same cycle
leaves its bit set. Attachment frames that end during the map clear are
dropped as having no map entry.

Memory maintenance and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``MEM_CONTROL[0]`` puts the payload memory into maintenance at
once. From the next core cycle the engine refuses every allocation, which the
classifier counts in counter 15, and makes no release. Frames already under
way finish: an open allocation writes its rows and commits, and every egress
reader sends the frames whose entries it has taken. ``MEM_STATUS`` bits 8 to
12 show what is still busy, live, and they are meaningful only in
maintenance. A paused attachment port keeps its reader busy until you clear
its ``PORT_PAUSE`` bit.

``MEM_STATUS[1]`` (memory idle) sets once bits 8 to 12 have all read 0 for
16 core cycles in a row in maintenance. It then stays set until maintenance
is cleared, whatever bits 8 to 12 do afterwards, because a memory test keeps
the controllers busy. The 16 cycles cover a hand-off between two units, such
as a release queue entry on its way to its reader, that shows as empty on
both sides for a cycle or two, and the few cycles in which the engine still
finishes events that it took before maintenance. Nothing can start a memory
access once the memory is idle in maintenance, so the latch stays true.

A request that its rule refuses sets a bit of ``MEM_STATUS`` in the cycle in
which the write is acknowledged, so a read of ``MEM_STATUS`` after the write
shows it. You clear the bit by writing 1 to it.

.. list-table:: Maintenance requests
   :header-rows: 1

   * - Request
     - Accepted when
     - Refused
   * - ``MEM_CONTROL`` write of 0
     - no test runs and no phase step is pending
     - ``MEM_CONTROL[0]`` stays 1, ``MEM_STATUS[17]`` is set while a test runs and ``MEM_STATUS[18]`` while a step is pending
   * - ``MEM_TEST_CONTROL`` write with ``[8]`` set and ``[9]`` clear
     - ``MEM_STATUS[1]`` is set, ``OCCUPIED_SLOTS`` is 0, no test runs on any device and ``MEM_TEST_FIRST`` is at most ``MEM_TEST_LAST``
     - no device starts, ``MEM_STATUS[16]``, ``[19]`` and ``[20]`` are set for each reason that applies
   * - ``SRAM_PHASE`` write with ``[31]`` set
     - ``MEM_STATUS[1]`` is set, no test runs and no step is pending
     - no step, ``MEM_STATUS[21]``, or nothing at all while a step is pending

An accepted start sends ``MEM_TEST_CONTROL[5:4]``, ``MEM_TEST_FIRST``,
``MEM_TEST_LAST`` and ``MEM_TEST_SEED`` to every device selected by
``[2:0]`` and holds them there until the next accepted start, so a write of
these registers during a test changes only the next test. A start with no
device selected starts nothing. ``[9]`` aborts the selected devices, which
stop at the end of their current run of 32 words, and a write with both
``[8]`` and ``[9]`` set only aborts. A test counts as running (``MEM_STATUS[2]``)
from the cycle of its start, for at least 32 core cycles and until no
controller reports it running. The results of device *d* in
``MEM_TEST_STATUS[d]`` to ``MEM_TEST_FAIL_HIGH[d]`` are valid from its done
bit until its next start. A pass of one pattern over a whole device (1M
words) takes about 14 ms.

SRAM phase
~~~~~~~~~~

``SRAM_PHASE[5:0]`` is the phase of the forwarded SRAM clock in eighths of
the 750 MHz VCO period, the image's built phase after any reset
(``SRAM_PHASE[9]`` set). An accepted step write raises
``phase_step_request`` with ``phase_step_direction`` from ``[0]`` (1 later,
setting + 1). The top level moves the PLL phase by one step and raises
``phase_step_ack``, and in the cycle in which the host block sees it the
setting moves by one, modulo 40, and the request falls. ``SRAM_PHASE[8]``
reads 1 from the accepted write until the acknowledge has fallen again, so
every accepted write makes exactly one handshake and one step.

Receive delay
~~~~~~~~~~~~~

``RX_DELAY[m]`` sets a signed offset in taps from the built input delay of
MAC port *m* (0 to 3 network, 4 to 7 attachment). The top level moves the
port's five DELAYF cells one tap at a time until the applied offset
``[15:8]`` equals ``[7:0]``, and ``[17]`` reads 1 while they differ. A move
that CFLAG stops at either end of the range sets ``[16]``, and the applied
offset then stays short of the set one. While ``PORT_RESET[m]`` (receive
side) is set, ``RX_DELAY[m]`` reads 0 and ignores writes, and
``rx_delay_load_n[m]`` is low, so the top level asserts LOADN on the cells
and returns them and its applied count to the built delay. A core reset does
the same. A frame that arrives while its port's delay moves can be
corrupted, and the MAC counts it as usual (counter 2 or 3).

A write to ``MDIO_COMMAND`` while it reads as busy is ignored, its other
fields included. Both MDC pins run at 2.5 MHz at all times, and MDIO is
driven only on the bus that bit 28 of the command selects.

Unlisted addresses read as zero, and writes to them are ignored.

Trace capture
-------------

The trace capture unit writes a record of every sequence engine event and
of every frame end at the MACs into a buffer of 8,192 records, and you read
the buffer through the USB bridge. A capture runs from an arm to a trigger,
normally a sequence gap, and keeps a set number of records on either side of
it.

Record format
~~~~~~~~~~~~~

A record is 72 bits, sent over the bridge as 9 bytes with bits ``[71:64]``
first, following the big-endian convention of the subsystem. At this size the
8,192 records fill exactly the 32 block RAMs that the Budgets guide gives the
unit.

.. list-table:: Trace record
   :header-rows: 1

   * - Bits
     - Field
   * - ``[71:68]``
     - kind
   * - ``[67:48]``
     - time, microseconds, as ``TIME`` reads
   * - ``[47:42]``
     - cycle, the core cycle within that microsecond, 0 to 49
   * - ``[41:33]``
     - context
   * - ``[32:29]``
     - slot, or flags for a frame end
   * - ``[28:13]``
     - sequence
   * - ``[12:11]``
     - port
   * - ``[10:0]``
     - detail

Time and cycle stamp the core cycle in which the event happened, so the
stamp in core cycles is 50 x time + cycle, modulo 50 x 2\ :sup:`20`. The kind
sets the meaning of the other fields, and a field that the table below does
not name is zero. The sequence field of a commit, release or host write
record is also zero while the context is unsequenced or unsynchronized.

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Event
     - Slot
     - Sequence
     - Port
     - Detail
   * - 1
     - allocation answer, ``ALLOC_RETRY`` included
     - the reserved slot when the outcome is accept
     - arrival's sequence
     - network port
     - ``[2:0]`` outcome (0 accept, 1 duplicate, 2 late, 3 out of window, 4 sequence error, 5 disabled, 6 retry, 7 maintenance), ``[3]`` final request
   * - 2
     - verdict
     -
     -
     - network port
     - ``[2:0]`` outcome as in kind 1, ``[3]`` frame good
   * - 3
     - commit good
     - slot
     - *E* after the commit
     - attachment port
     - payload length in bytes
   * - 4
     - commit abort
     - slot
     - *E* after the abort
     - attachment port
     - payload length in bytes
   * - 5
     - release
     - slot
     - sequence released
     - attachment port
     - payload length in bytes
   * - 6
     - skip
     - head slot before the skip
     - first sequence skipped
     - attachment port
     - number of sequences skipped, 1 to 16
   * - 7
     - read done
     - slot
     -
     - the context's attachment port at the read done, which differs from the port of the release after a port change. The credit goes back to the port of the release.
     -
   * - 8
     - host write of ``CTX_CONFIG`` or ``CTX_TIMERS``
     -
     - *E* after the write
     - attachment port after the write
     - ``[0]`` set for ``CTX_TIMERS``, ``[1]`` enable as the engine holds it after the write
   * - 9
     - host trigger
     -
     -
     -
     - ``[0]`` set when the command came through the bridge
   * - 10
     - network receive frame end
     - ``[0]`` ``rxw_error``, ``[1]`` length error or RX_ER, ``[2]`` frame closed by a port reset
     -
     - *m*
     - bytes carried on the receive word stream, FCS excluded
   * - 11
     - attachment receive frame end
     - as kind 10
     -
     - *m* - 4
     - as kind 10
   * - 12
     - network transmit frame sent
     - ``[0]`` inverted FCS
     -
     - *m*
     - bytes from the destination address to the FCS, as MAC counter 7 counts them
   * - 13
     - attachment transmit frame sent
     - as kind 12
     -
     - *m* - 4
     - as kind 12

A receive frame end with an error sets its flags as below. Its detail
counts the bytes before the FCS that the MAC passed on, at most 1,600, so a
frame with a bad FCS or RX_ER reports its length without the FCS. A frame
of 4 bytes or fewer reports 1, because its closing word still carries one
byte.

.. list-table:: Receive frame ends with an error
   :header-rows: 1

   * - Frame
     - Flags in the slot field
     - Detail
   * - bad FCS, length 64 to 1,600 bytes with FCS, no RX_ER
     - 1
     - bytes before the FCS
   * - under 64 or over 1,600 bytes with FCS, or RX_ER during the frame
     - 3
     - bytes before the FCS, at most 1,600
   * - closed by a port reset
     - 5
     - bytes of the words that the core took before the reset, a multiple of 4

A commit abort record carries the slot that was filling, *E* as a commit
good record would carry it, the attachment port and the payload length
that the classifier found at the frame end. That length is the control
word's length field minus 4 when the field is not 0, and otherwise the
bytes after the header up to the FCS, counted as kind 10 counts them. The
closing word of a frame cut by a port reset counts as 4 bytes.

A transmit record counts the frame as it was sent, pad included, so a
payload shorter than 60 bytes reports 64. Only the attachment ports pad,
because every encapsulated frame is longer than 60 bytes.

Kinds 0, 14 and 15 are never written. The context field holds the event's
context for kinds 1 to 8. An engine record is stamped in the cycle in which
the engine writes the event back. A lap commit that skips sequences writes a
skip record and then its commit good record, both with one stamp. A scanner
request or follow-on event that neither releases nor skips writes no record,
and neither does a status request. A receive frame end is stamped in the
cycle in which its last word is transferred on the receive word stream, and
a transmit frame end in the cycle in which ``frame_sent`` pulses.

Buffer
~~~~~~

The core writes at most one record per cycle into the buffer. Records of
one cycle are queued in a fixed order: the engine's records, the receive
frame ends of MAC 0 to 7, the transmit frame ends of MAC 0 to 7 and a host
trigger record. The queue holds 16 records. A record is queued when the
records in the queue at the start of its cycle and the records of its cycle
ahead of it number fewer than 16. The record that leaves the queue in that
cycle does not make room, so the decision does not wait for the drain. A
record that finds the queue full is lost, counted in ``TRACE_LOST`` and not
seen by the trigger. Stamps therefore never decrease along the buffer,
apart from the wrap of the 20-bit time. Traffic at full line rate in the
network direction gives six records per frame (allocation, commit,
release, read done and two frame ends), about 20 million records per
second, so the buffer then spans about 0.4 ms.

Records taken while a capture runs but not yet written when it stops are
dropped and counted in ``TRACE_DROPPED``. These are the records queued
behind the last one written, for example the commit good record of a lap
commit whose skip record stops a capture with ``TRACE_POST`` at 0, and the
records of events in the next few cycles.

The buffer is written in the core domain and read in the usb domain. The
write pointer crosses to the usb domain, and the read pointer back to the
core, as 14-bit Gray pointers. The capture's first record, its trigger
position and its state are held stable while a synchronized toggle announces
them.

Arm and trigger
~~~~~~~~~~~~~~~

.. list-table:: Capture states
   :header-rows: 1

   * - State
     - Code
     - Buffer
     - Readable through the bridge
   * - idle
     - 0
     - empty, after a core reset
     - nothing
   * - armed
     - 1
     - a ring that keeps the last *P* records
     - nothing
   * - triggered
     - 2
     - records up to the trigger and the ones written after it
     - every record written so far
   * - stopped
     - 3
     - held until the next arm
     - every record held

An arm starts a new capture with the first record written after the arm
takes effect, and drops every unread record of the capture before it.
``TRACE_PRE`` and ``TRACE_POST`` are taken at the arm. *P* is the smaller of
``TRACE_PRE`` and 8,191 - ``TRACE_POST``, so the records written after the
trigger never overwrite those kept before it. While the capture is armed the
write pointer wraps round the buffer, and records older than the last *P*
are overwritten or dropped.

The trigger is the first record, written while the capture is armed, that
is a matching skip record or a host trigger record. A skip record matches
when ``TRACE_TRIGGER[17]`` is set and either ``TRACE_TRIGGER[16]`` is set or
its context equals ``TRACE_TRIGGER[8:0]``. A trigger command, from
``TRACE_COMMAND`` or from the bridge, writes a host trigger record while the
capture is armed and does nothing otherwise. The trigger record stands at
position *P* of the capture, or at the number of records written before it
if that is smaller, where the first record of the capture is position 0.
The capture then takes ``TRACE_POST`` more records and stops. Records of
later events are neither written nor counted.

A disarm stops the capture at once. A triggered capture keeps what it holds.
An armed capture that has not triggered keeps its last *P* records, with no
trigger record, and you can read them. A disarm while the capture is idle or
stopped does nothing. A capture is read in buffer order from its first
record, and each record is sent once until a rewind command starts again at
the first record.

Registers
~~~~~~~~~

.. include:: register_map.rst
   :start-after: .. begin table trace_registers
   :end-before: .. end table trace_registers

Bits that the table does not name read as zero, and so do the addresses
from ``0x000328`` to ``0x00033F``. A masked record is neither written nor
seen by the trigger. ``TRACE_TRIGGER`` and ``TRACE_MASK`` take effect for the
next record, and ``TRACE_PRE`` and ``TRACE_POST`` at the next arm. A core
reset leaves the capture idle and every register at its reset value.

USB bridge command protocol
---------------------------

The host PC reads the trace buffer through the synchronous FIFO bridge. It
sends command bytes, and the design answers a read or status command with a
response. The design takes one command at a time, in the order received, and
each command takes effect before the next byte is read, so a status command
sent after an arm always shows the new capture.

Commands
~~~~~~~~

.. list-table:: Commands from the host PC
   :header-rows: 1

   * - Byte
     - Command
     - Bytes that follow
     - Effect
   * - ``0x52``
     - read
     - 2, record count *N*, most significant byte first
     - a response with the smaller of *N* and the readable records, where an *N* of 0 asks for all of them
   * - ``0x53``
     - status
     - none
     - a response with no records
   * - ``0x41``
     - arm
     - none
     - as ``TRACE_COMMAND[0]``, no response
   * - ``0x44``
     - disarm
     - none
     - as ``TRACE_COMMAND[1]``, no response
   * - ``0x54``
     - trigger
     - none
     - as ``TRACE_COMMAND[2]``, no response
   * - ``0x5A``
     - rewind
     - none
     - the next read starts at the first record of the capture, no response

Any other byte is ignored. The two count bytes of a read are taken as the
count whatever their values. A reset of the usb domain (below) brings the
host PC and the design back in step.

Response
~~~~~~~~

A response is a 9-byte header followed by its records, each sent as given
under Trace capture.

.. list-table:: Response header
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``0xA5``
   * - 1
     - the command answered, ``0x52`` or ``0x53``
   * - 2 and 3
     - number of records that follow, 0 to 8,192, most significant byte first
   * - 4
     - ``[1:0]`` capture state, ``[2]`` trigger record held, ``[3]`` triggered by a host command, ``[4]`` records lost since the arm
   * - 5 and 6
     - records held and not yet read after this response
   * - 7 and 8
     - ``[12:0]`` position of the trigger record, 0 while none is held

The count is fixed when the header is sent, and records written after that
wait for the next read. A read that finds nothing to read, because the
capture is idle, still armed or read to its end, gets a header with a count
of 0 and nothing after it.

Handshake
~~~~~~~~~

The bridge samples ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n`` and, on a write,
``usb_data`` at each rising edge of ``usb_clk``. It changes ``usb_rxf_n``,
``usb_txe_n`` and, while it drives the bus, ``usb_data`` a short time after
that edge. The design drives its outputs from registers on the rising edge
and captures the bridge outputs on the falling edge, with the timing given in
the Budgets guide (USB bridge). Below, cycle *n* runs from one rising edge to
the next. What the design drives in cycle *n* is sampled at the edge that
ends it, and a flag captured in cycle *n* shows the bridge as it was after the
edge that began it.

.. list-table:: Bridge handshake rules
   :header-rows: 1

   * - Signal
     - Rule
   * - ``usb_oe_n``
     - Low from the cycle before the first ``usb_rd_n`` of a command to the cycle of its last. Never low together with ``usb_wr_n``.
   * - ``usb_rd_n``
     - Low only in a cycle in which ``usb_oe_n`` is low and was low in the cycle before, and only if in the cycle before ``usb_rxf_n`` was captured low and ``usb_rd_n`` was high. The bridge hands over a byte at the edge that ends such a cycle, the byte that it has driven since the edge before, which the design captured on the falling edge between them.
   * - ``usb_wr_n``
     - Low only in a cycle in which ``usb_oe_n`` is high and ``usb_data`` carries the byte, and only if ``usb_txe_n`` was captured low in the cycle before. A response is sent one byte per cycle for as long as ``usb_txe_n`` stays low.
   * - ``usb_data``
     - Driven only in a cycle in which ``usb_oe_n`` is high and was high in the two cycles before, because the bridge keeps driving the bus after the first edge at which it samples ``usb_oe_n`` high.
   * - ``usb_siwu_n``
     - Always high. A short response leaves the bridge when the bridge's own latency timer expires.

The design reads at most one byte every two cycles. It sees ``usb_rxf_n``
one cycle late, and a byte it took at the edge before may have emptied the
bridge, so it waits a cycle rather than hold ``usb_rd_n`` low against an
empty bridge. It writes a byte every cycle, and a byte that meets a full
bridge is offered again (see Requests at the bridge).

.. list-table:: A status command and the start of its response, at the earliest
   :header-rows: 1

   * - Cycle
     - ``usb_oe_n``
     - ``usb_rd_n``
     - ``usb_wr_n``
     - ``usb_data``
     - At the edge that ends the cycle
   * - 0
     - high
     - high
     - high
     - not driven
     - ``usb_rxf_n`` was captured low in this cycle
   * - 1
     - low
     - high
     - high
     - not driven
     -
   * - 2
     - low
     - low
     - high
     - bridge, ``0x53``
     - ``0x53`` is taken
   * - 3 and 4
     - high
     - high
     - high
     - not driven by the design
     -
   * - 5
     - high
     - high
     - low
     - ``0xA5``
     - header byte 0 is taken
   * - 6
     - high
     - high
     - low
     - ``0x53``
     - header byte 1 is taken

Requests at the bridge
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Requests at the bridge and the capture
   :header-rows: 1

   * - Case
     - Outcome
   * - a command byte arrives while a response is being sent
     - The design does not read the bridge during a response. The byte waits in the bridge and is taken after the last byte of the response.
   * - ``TRACE_COMMAND`` arms during a response
     - The arm waits until the response has ended, shown by ``TRACE_STATUS[2]``, so that every record of one response comes from one capture.
   * - ``TRACE_COMMAND`` disarms or triggers during a response
     - It takes effect at once, and the response goes on unchanged.
   * - a command from ``TRACE_COMMAND`` and one from the bridge reach the core in the same cycle
     - The one from ``TRACE_COMMAND`` is taken first.
   * - a read while the capture is still taking records after its trigger
     - The read gets at most the records written before its header was sent.
   * - ``usb_txe_n`` rises in the cycle before a write that the design has already driven
     - The bridge takes no byte at that edge. The design knows it from the flag captured in that cycle and offers the byte again once ``usb_txe_n`` is low.
   * - an arm while ``usb_clk`` is stopped
     - An arm needs an answer from the usb domain, so it stays pending until you hold the usb domain in reset, which answers it at once.

Reset
~~~~~

``rst_por_n`` and ``PORT_RESET[16]`` hold the usb domain in reset, and
``PORT_STATUS[24]`` shows it. The reset drives ``usb_rd_n``, ``usb_wr_n``,
``usb_oe_n`` and ``usb_siwu_n`` high and releases ``usb_data`` as soon as it
is asserted, without waiting for ``usb_clk``. A strobe cut in this way may or
may not have moved its byte. While the domain is in reset the design takes
and sends nothing. A response under way ends without its remaining bytes, a
command partly read is forgotten, and a waiting arm goes ahead. The read
position returns to the first record of the capture. The capture itself
runs on in the core domain, unchanged. Bytes already in the bridge stay there,
so you should purge the bridge's buffers from the host PC while the domain is
held in reset.

The reset is released synchronously to ``usb_clk``. A byte that waits in the
bridge at the release is taken as the first byte of a command once the
bridge holds the capture view that the core sends again after the reset.
``usb_oe_n`` then goes low from the second to the tenth cycle after the
release, cycle 1 being the one that the releasing edge begins.
