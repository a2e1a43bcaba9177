Programmer's guide
==================

You bring the subsystem up over SPI in the order below: reset and PLL lock,
the PHYs, the payload memory, the receive delays, the contexts, and then the
statistics and trace capture that you use in operation. Every register named
here is in the interface guide (Register map), and the C header
``sw/include/pwe_registers.h`` gives its address and fields under the same
name with a ``PWE_`` prefix. ``sw/examples/regmap_example.c`` runs the phase
sweep of step 3 against a stand-in of the registers.

1. Reset and PLL lock
---------------------

The PLL lock output gates the board reset, so the subsystem leaves reset only
once the PLL has locked and the top level has brought the SRAM clock phase
back to the built phase. After the release the context tables clear in
10.24 µs and the VLAN maps in 81.92 µs.

.. list-table::
   :header-rows: 1

   * - Register
     - What you do
   * - ``ID``, ``VERSION``
     - read ``0x50574531`` and 2
   * - ``TABLE_STATUS``
     - poll until ``[0]`` and ``[1]`` are clear, then write ``0x300`` to clear any refusal
   * - ``SRAM_PHASE``
     - check that ``[9]`` (at the built phase) is set and note ``[5:0]``

2. PHY setup over MDIO
----------------------

Both PHY groups are held in reset after a core reset. Release them, wait for
the reset time that the PHY's datasheet gives, and then set each PHY up with
one MDIO command at a time.

.. list-table::
   :header-rows: 1

   * - Register
     - What you do
   * - ``PHY_RESET``
     - write 0 to release the network and attachment PHYs
   * - ``MDIO_COMMAND``
     - write ``[31]`` set with bus, op, PHY, register and data, then poll until ``[31]`` reads 0 (a write while it is busy is ignored)
   * - ``MDIO_READ_DATA``
     - read the result of a read command
   * - ``PORT_STATUS``
     - check that ``[7:0]`` shows a receive clock on every port that has a link

3. SRAM phase sweep and memory test
-----------------------------------

The window of SRAM clock phases in which the memory works is found by a
sweep with a short memory test at each setting. Go outward from the built
phase one step at a time and stop at the first failing setting on each side,
because far from the window the read-to-write turnaround margin is negative
and the FPGA would drive the data bus against the SRAM. Never sweep through
all 40 settings.

First enter maintenance and wait for the memory to become idle. At bring-up
no context is enabled, so ``OCCUPIED_SLOTS`` reads 0. Later in operation,
stop the traffic and let every context release what it holds before you
enter maintenance, because no release is made in maintenance.

.. list-table::
   :header-rows: 1

   * - Register
     - What you do
   * - ``MEM_CONTROL``
     - write 1
   * - ``MEM_STATUS``
     - poll until ``[1]`` is set. Bits 8 to 12 name what is still busy, and a paused attachment port (``PORT_PAUSE``) keeps bit 10 set until you unpause it
   * - ``OCCUPIED_SLOTS``
     - check that it reads 0

A test at one setting uses a short range and the LFSR pattern on all three
devices. 4,096 words take about 55 µs.

.. list-table::
   :header-rows: 1

   * - Register
     - What you do
   * - ``MEM_TEST_FIRST``, ``MEM_TEST_LAST``, ``MEM_TEST_SEED``
     - write the range (for example 0 and ``0xFFF``) and a seed
   * - ``MEM_TEST_CONTROL``
     - write ``0x127`` (devices 0 to 2, pattern 2, start)
   * - ``MEM_STATUS``
     - check that ``[16]``, ``[19]`` and ``[20]`` are clear, or the start was refused
   * - ``MEM_TEST_STATUS[d]``
     - poll until ``[0]`` (done) is set for *d* from 0 to 2
   * - ``MEM_TEST_ERRORS[d]``
     - the setting passes if all three read 0. On a failure, ``MEM_TEST_LANES_LOW[d]``, ``MEM_TEST_LANES_HIGH[d]`` and the first failing word tell you which lanes failed

The sweep itself runs as follows:

#. Write ``0x80000000`` to ``SRAM_PHASE`` to step one setting earlier, poll
   until ``SRAM_PHASE[8]`` is clear, and test. Repeat until a setting fails.
   That setting is the lower edge.
#. Step later back to the built phase, with ``0x80000001`` for each step.
#. Step later from the built phase and test in the same way until a setting
   fails. That setting is the upper edge.
#. Step to the middle of the passing settings between the two edges,
   and run a full test there: the range 0 to ``0xFFFFF`` with each of the
   four patterns, about 14 ms each.
#. Write 0 to ``MEM_CONTROL``, and check that ``MEM_STATUS[0]`` is clear.

``SRAM_PHASE`` moves modulo 40, so count your steps rather than compare the
settings. A step write while a step is pending is ignored, and a clear of
``MEM_CONTROL`` while a test runs or a step is pending is refused with
``MEM_STATUS[17]`` or ``[18]``. A test that runs too long can be stopped by
writing ``0x207`` to ``MEM_TEST_CONTROL``. Every board reset returns the
phase to the built one, so keep the number of steps to the middle and apply
it again after each reset, in maintenance.

4. Receive delay sweep
----------------------

Each receive port's input delay can be moved in taps from its built value.
Sweep one port at a time while the far end, or a tester, sends a stream of
known good frames into it.

.. list-table::
   :header-rows: 1

   * - Register
     - What you do
   * - ``RX_DELAY[m]``
     - write the signed offset, then poll until ``[17]`` (moving) is clear
   * - MAC counters 0, 2 and 3 of port *m*
     - read before and after the frames of one setting
   * - ``RX_DELAY[m]`` ``[16]``
     - set when CFLAG stopped the move at the end of the delay range

At each setting, wait until the delay has stopped moving and then send the
frames, since a frame that arrives during a move can be corrupted. The
setting passes if counter 0 grew by the number of frames sent and counters 2
and 3 did not grow. Go outward from 0, first upward and then downward, and
stop each side at the first failing setting or when ``[16]`` shows the end of
the range. The range is shorter than a bit time, so a side often ends at the
limit without an edge, and you should note which edges you found. Set the
middle of the passing settings. A port reset and a board reset return the
offset to 0, so apply it again after either.

5. Context configuration and enable
-----------------------------------

Configure the globals, then every context, and enable last. Context writes
must wait until ``TABLE_STATUS[0]`` is clear and ``VLAN_MAP`` writes until
``TABLE_STATUS[1]`` is clear.

.. list-table::
   :header-rows: 1

   * - Register
     - What you do
   * - ``LABEL_BASE``, ``TUNNEL_LABEL[i]``, ``PORT_MAC_HIGH[p]``, ``PORT_MAC_LOW[p]``
     - write the network side's labels and addresses
   * - ``NEXT_HOP_HIGH[p]``, ``NEXT_HOP_LOW[p]``, ``RETURN_LABELS``
     - write the return direction's next hops and label fields
   * - ``CTX_TIMERS``, then ``CTX_CONFIG``
     - write the jitter delay and loss wait, then the configuration with ``[0]`` (enable) set. ``[15:8]`` (resync threshold) left at 0 resynchronizes a sequenced context after 8 late or out-of-window packets in a row while it holds nothing
   * - ``CTX_RETURN``, ``RET_TUNNEL``, ``VLAN_MAP[a][v]``
     - configure the return direction of the context and map its VLANs to it
   * - ``TABLE_STATUS``
     - check that ``[8]`` and ``[9]`` are clear, which shows that no write was refused
   * - ``CTX_STATUS``
     - check that ``[0]`` (enabled) is set
   * - ``IRQ_ENABLE``
     - enable the interrupts you handle

6. Statistics
-------------

Every counter is 32 bits wide and wraps, so read each one more often than it
can wrap and take the difference modulo 2\ :sup:`32`. A byte counter at line
rate wraps after about 34 s. A burst read of 16 words returns a port's
MAC or classifier counters in one SPI frame. Classifier counter 0 equals
counter 1 plus counters 2 to 12 plus counter 15 of the same port, which is a
quick check that you have read a consistent set once traffic has stopped.
Counter 15 counts the frames refused while the memory was in maintenance.

7. Trace capture
----------------

Set the trigger, the records to keep around it and the record kinds, then
arm the capture and read it through the USB bridge once it has stopped.

.. list-table::
   :header-rows: 1

   * - Register
     - What you do
   * - ``TRACE_TRIGGER``
     - write the context, or ``[16]`` for any context, and ``[17]`` to trigger on a skip
   * - ``TRACE_PRE``, ``TRACE_POST``, ``TRACE_MASK``
     - write the records kept before and after the trigger and the kinds written
   * - ``TRACE_COMMAND``
     - write 1 to arm
   * - ``TRACE_STATUS``
     - poll ``[1:0]`` until the capture has stopped, then read the records through the bridge
