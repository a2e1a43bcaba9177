Verification
============

The top-level testbench drives ``pwe_fpga_top`` at its pins. PHY, SRAM, SPI
host and USB bridge models sit on the pins, and a bit-exact Python model of
the classifier and reorder buffer gives the expected frames and counters. A
test case is a folder under ``tests/cases/`` written by the traffic
generator, and the checker compares what the testbench saw with what the
model expects.

Test case files
---------------

Every file is text, one record per line, fields separated by single spaces.
Lines starting with ``#`` are comments. Numbers are decimal unless written
as hexadecimal with ``0x``. Frame bytes are one hexadecimal string without
spaces, starting at the destination address and ending before the FCS.
Times are nanoseconds of simulation time after the testbench has released
``rst_n`` and the PLL model reports lock.

``stimulus.txt``, written by the generator and read by the testbench:

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``write T ADDRESS DATA``
     - host SPI write, started at time T or as soon as the previous host access ends
   * - ``read T ADDRESS``
     - host SPI read, its result written to ``observed.txt``
   * - ``net T PORT BYTES [badfcs] [rxer]``
     - frame into network port PORT, its preamble starting at T. ``badfcs`` inverts the FCS, ``rxer`` asserts RX_ER in the middle of the frame
   * - ``att T PORT BYTES [badfcs] [rxer]``
     - frame into attachment port PORT
   * - ``clock_stop T MAC DURATION``
     - receive clock of MAC stops at T for DURATION nanoseconds, ending any frame in progress
   * - ``drift T MAC PPM``
     - receive clock of MAC runs PPM parts per million fast (negative slow) from T
   * - ``stream T PORT COUNT LENGTH CONTEXT_FIRST CONTEXT_COUNT``
     - COUNT frames of LENGTH bytes including the FCS into network port PORT at line rate, frame *k* starting at T + *k* (LENGTH + 20) x 8 ns, cycling through CONTEXT_COUNT contexts from CONTEXT_FIRST. The frame bytes are given in ``model/README.rst``
   * - ``end T``
     - the testbench reads the counters listed in ``expect.txt``, writes them to ``observed.txt`` and stops, no earlier than T

The generator places every frame so that its preamble starts no earlier than
12 byte times after the previous frame's last FCS byte on the same port, so
the times in the file are the times on the wire. A frame of *n* bytes
occupies its port for 8 + *n* + 4 byte times of 8 ns, and its last byte
leaves the PHY at T + (8 + *n* + 4) x 8 ns.

``expect.txt``, written by the model:

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``att_frame PORT BYTES LAST_IN``
     - next frame expected on attachment port PORT, whose network frame's last byte was in at LAST_IN, or ``-`` if its latency is not checked
   * - ``net_frame PORT BYTES``
     - next frame expected on network port PORT
   * - ``att_digest PORT COUNT SHA256``
     - in place of ``att_frame`` records for a stream, the count and SHA-256 of the frames expected on PORT
   * - ``read ADDRESS VALUE``
     - expected result of the next ``read`` record, in file order
   * - ``counter ADDRESS VALUE``
     - register read at the end and its value
   * - ``latency_limit NS``
     - largest allowed time from LAST_IN to the first byte out, beyond the context's jitter delay

``observed.txt``, written by the testbench:

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``att_frame PORT FIRST_OUT BYTES FCS_OK``
     - frame seen on attachment port PORT, its first byte after the preamble at FIRST_OUT, FCS_OK 1 or 0
   * - ``net_frame PORT FIRST_OUT BYTES FCS_OK``
     - frame seen on network port PORT
   * - ``read T ADDRESS VALUE``
     - result of a ``read`` record
   * - ``counter ADDRESS VALUE``
     - counter read at the end
   * - ``error TEXT``
     - a model on the pins saw a protocol, timing or contention fault
