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
     - forces every clock gate open, tied low on the FPGA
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
   a drop only when it sends the verdict, under the drop reason (10 or 11)
   for a good frame and under the frame-end reason (12, 7, 8 or 9) for a bad
   one.

Commit (ingress path to engine), type ``commit_t``
   One per accepted packet, in the order of the packet ends, once all three
   devices have returned the packet's marker.

Release (engine to release queue), type ``release_t``
   ``release_push[3:0]`` per attachment port. The engine pushes only with a
   credit, so the queue of 16 entries never overflows. ``credit_return[3:0]``
   pulses once for each entry that an egress reader takes.

Read done (egress reader to engine), type ``read_done_t``
   One per released packet once its last row has returned from the SRAMs.

Scanner requests (scanner to engine), type ``scan_req_t``
   A release (``skip`` low) or skip (``skip`` high) hint for one context.

Timer shadow (engine to scanners), type ``timer_shadow_t``
   ``shadow_write``, ``shadow_ctx`` and ``shadow_data``. The engine writes a
   context's shadow whenever an event changes its head, its loss wait or its
   configuration.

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
one cycle it takes them in this order: read done, commit, verdict,
allocation, follow-on event, scanner request and host write. Allocation
requests of the four classifiers are served round robin.

.. list-table:: Requests on one address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - two network ports deliver packets of one context in the same cycle
     - The order is free. The sequencing rules decide each packet by its
       sequence number, so the outcome depends only on the round-robin
       order of the allocations.
   * - an arrival and a release request on one context in the same cycle
     - The allocation is decided first, and the release sees its
       reservation.
   * - a host write to a context with packets in flight
     - A set ``enable`` is held off until the context has drained. New
       timers, attachment port and resync threshold take effect for the next
       event of the context. ``sequenced`` and ``control word`` must be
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

SPI frame
---------

The host bus is SPI mode 0, most significant bit first, at up to 10 MHz. The
core samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` through two-flop
synchronizers. A frame starts when ``spi_cs_n`` falls.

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

MISO is driven from the eighth rising ``spi_sck`` edge of the dummy byte
until ``spi_cs_n`` rises. Each bit steps 40 to 60 ns after a rising
``spi_sck`` edge, because the core sees the edge through its synchronizer,
and the host samples it on the next rising edge. This works at 10 MHz with
the margins given in the Budgets guide (SPI).

Register map
------------

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x000000``
     - ``ID``
     - RO
     - ``0x50574531``
   * - ``0x000004``
     - ``VERSION``
     - RO
     - ``[15:0]`` register map version, 1
   * - ``0x000008``
     - ``TIME``
     - RO
     - ``[19:0]`` timer, microseconds
   * - ``0x000010``
     - ``IRQ_STATUS``
     - RW1C
     - ``[7:0]`` receive clock lost per MAC, ``[8]`` MDIO done, ``[9]`` SRAM parity error
   * - ``0x000014``
     - ``IRQ_ENABLE``
     - RW
     - same bits as ``IRQ_STATUS``
   * - ``0x000020``
     - ``LABEL_BASE``
     - RW
     - ``[19:0]`` first pseudowire label, context *c* has label base + *c*
   * - ``0x000030`` + 4 *i*
     - ``TUNNEL_LABEL[i]``
     - RW
     - *i* from 0 to 3, ``[31]`` valid, ``[19:0]`` local tunnel label
   * - ``0x000040``
     - ``PORT_RESET``
     - RW
     - ``[7:0]`` hold receive port *m* in reset, ``[15:8]`` hold transmit port *m* in reset, ``[16]`` hold the USB domain in reset
   * - ``0x000044``
     - ``PORT_STATUS``
     - RO
     - ``[7:0]`` receive clock present, ``[15:8]`` receive port in reset, ``[23:16]`` transmit port in reset, ``[24]`` USB domain in reset
   * - ``0x00004C``
     - ``PORT_PAUSE``
     - RW
     - ``[7:0]`` transmit port *m* ends its current frame and then sends nothing while set
   * - ``0x000048``
     - ``ENGINE_STATUS``
     - RO
     - ``[4:0]`` + 8 *a*: free release credits of attachment port *a*
   * - ``0x000050``
     - ``MDIO_COMMAND``
     - RW
     - ``[31]`` start (reads as busy), ``[28]`` bus, ``[27:26]`` op (01 write, 10 read), ``[25:21]`` PHY, ``[20:16]`` register, ``[15:0]`` write data
   * - ``0x000054``
     - ``MDIO_READ_DATA``
     - RO
     - ``[15:0]`` data of the last read
   * - ``0x000058``
     - ``PHY_RESET``
     - RW
     - ``[0]`` network PHYs, ``[1]`` attachment PHYs, reset while 1, 1 after reset
   * - ``0x000100`` + 16 *p*
     - ``PORT_MAC_HIGH[p]``
     - RW
     - network port *p*, ``[15:0]`` address bytes 0 and 1
   * - ``0x000104`` + 16 *p*
     - ``PORT_MAC_LOW[p]``
     - RW
     - address bytes 2 to 5

.. list-table:: MAC counters, ``0x001000`` + 64 *m* + 4 *n*, read only, 32 bits, wrapping
   :header-rows: 1

   * - *n*
     - Counter
   * - 0
     - frames received good
   * - 1
     - bytes received good, destination address to FCS
   * - 2
     - frames received with a bad FCS
   * - 3
     - frames received too short, too long or with RX_ER
   * - 4
     - frames dropped whole at the receive FIFO
   * - 5
     - frames aborted by a receive port reset
   * - 6
     - frames transmitted
   * - 7
     - bytes transmitted, destination address to FCS
   * - 8
     - frames sent with an inverted FCS (underrun or error)
   * - 9
     - frames discarded by a transmit port reset

.. list-table:: Classifier counters, ``0x002000`` + 64 *p* + 4 *n*, read only, 32 bits, wrapping
   :header-rows: 1

   * - *n*
     - Counter
   * - 0
     - frames seen
   * - 1
     - packets accepted by the engine that ended good
   * - 2
     - dropped, destination address not the port's
   * - 3
     - dropped, EtherType not MPLS unicast
   * - 4
     - dropped, reserved label
   * - 5
     - dropped, unknown label
   * - 6
     - dropped, label stack deeper than four or pseudowire label not at the bottom
   * - 7
     - dropped, control word error (first nibble, fragment bits, length field)
   * - 8
     - dropped, payload shorter than 14 bytes
   * - 9
     - dropped, payload longer than 1,536 bytes
   * - 10
     - dropped, context disabled
   * - 11
     - dropped by the engine (duplicate, late, out of window, sequence error), frame good
   * - 12
     - dropped, receive error flagged by the MAC
   * - 13
     - packets that waited for an allocation retry

Every frame seen is counted once in counters 1 to 12, so counter 0 equals
counter 1 plus counters 2 to 12, and counter 13 counts retries on top. A
frame cut short inside its header counts under the check it was at
(destination 2, EtherType 3, label stack 6, control word 7). At the frame
end the reasons are taken in the order MAC error (12), length field (7),
payload under 14 bytes (8) and payload over 1,536 bytes (9).

.. list-table:: Context registers, ``0x010000`` + 16 *c*
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0
     - ``CTX_CONFIG``
     - RW
     - ``[0]`` enable, ``[1]`` sequenced, ``[2]`` control word, ``[5:4]`` attachment port, ``[15:8]`` resync threshold (0 never)
   * - 4
     - ``CTX_TIMERS``
     - RW
     - ``[15:0]`` jitter delay, ``[31:16]`` loss wait, microseconds
   * - 8
     - ``CTX_RETURN``
     - RW
     - return direction, not used yet
   * - 12
     - ``CTX_STATUS``
     - RO
     - ``[0]`` enabled, ``[1]`` drained (all slots empty), ``[2]`` synchronized, ``[7:4]`` head slot, ``[31:16]`` expected sequence

.. list-table:: Context counters, ``0x020000`` + 32 *c* + 4 *n*, read only, 32 bits, wrapping
   :header-rows: 1

   * - *n*
     - Counter
   * - 0
     - accepted (good commits)
   * - 1
     - released
   * - 2
     - duplicate
   * - 3
     - late
   * - 4
     - out of window
   * - 5
     - sequence error
   * - 6
     - skipped sequences
   * - 7
     - resynchronizations

A context counter read includes the increments of every ``ctx_count``
entry presented up to and including the first cycle of its register
request, and of no later entry.

``CTX_CONFIG`` reads back what was last written, also while a set
``enable`` is held off until the context has drained. ``CTX_STATUS[0]``
shows whether the context is enabled.

After a core reset the host clears the context registers and counters in
512 core cycles (10.24 µs). Reads of ``CTX_CONFIG``, ``CTX_TIMERS``,
``CTX_RETURN`` and the context counters return 0 meanwhile. Writes to the
context registers and reads of ``CTX_STATUS`` wait until the clear has
ended, which is longer than a dummy byte, so you should wait 10.24 µs after
reset before you write a context register or read ``CTX_STATUS``.

A write to ``MDIO_COMMAND`` while it reads as busy is ignored, its other
fields included. Both MDC pins run at 2.5 MHz at all times, and MDIO is
driven only on the bus that bit 28 of the command selects.

Unlisted addresses read as zero, and writes to them are ignored.
