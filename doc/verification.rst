Verification
============

The top-level testbench drives ``pwe_fpga_top`` at its pins. PHY, SRAM, SPI
host and USB bridge models sit on the pins, and a bit-exact Python model of
the classifier and reorder buffer gives the expected frames and counters. A
test case is a folder under ``tests/cases/`` written by the traffic
generator, and the checker compares what the testbench saw with what the
model expects.

Pin models
----------

The I/O cell models in ``tb/primitives``, the board models in ``tb/models``
and the testbench top carry the assumed figures of the Budgets guide
(External interfaces) as transport delays, so the testbench runs the
image's own SRAM clock phase, ``SRAM_CLOCK_PHASE`` 26. The figures are set
in ``tb/primitives/ecp5_timing.sv``. A build takes the middle of every
range, and a build with the define ``IO_DELAY_MIN`` or ``IO_DELAY_MAX`` puts
every range at that end.

.. list-table:: Pin model figures (ns)
   :header-rows: 1

   * - Figure
     - Applied in
     - ``IO_DELAY_MIN``
     - Middle
     - ``IO_DELAY_MAX``
   * - ODDRX1F clock to pin (forwarded SRAM clock, RGMII transmit)
     - ``tb_top.sv``
     - 1.5
     - 2.5
     - 3.5
   * - SRAM address, control and data output registers, clock to pin
     - ``tb_top.sv``
     - 2.0
     - 2.5
     - 3.0
   * - SRAM data driver disable after the clock
     - ``tb_top.sv``
     - 4.5
     - 4.5
     - 4.5
   * - input register setup and hold at the pin (SRAM data, RGMII receive)
     - ``ecp5_io.sv``
     - 0.5, 0.5
     - 0.5, 0.5
     - 0.5, 0.5
   * - DELAYF at its ``SCLK_CENTERED`` start, and the RXC clock tree that it matches, with 128 taps of 25 ps (assumed)
     - ``ecp5_ddr.sv``
     - 0.875 each
     - 0.875 each
     - 0.875 each
   * - SRAM tCO, tDOH, tCLZ, tCHZ
     - ``sram_nobl.sv``
     - 3.0, 1.3, 1.0, 3.0
     - 3.0, 1.3, 1.0, 3.0
     - 3.0, 1.3, 1.0, 3.0
   * - SRAM board flight, each way
     - ``sram_nobl.sv``
     - 0.5
     - 0.5
     - 0.5
   * - receive data valid before and after RXC at the PHY pins
     - ``rgmii_phy.sv``
     - 2.9, 1.0
     - 1.0, 1.0
     - 1.0, 2.9
   * - transmit data against TXC at the PHY
     - ``rgmii_phy.sv``
     - 0.4 early
     - 0
     - 0.4 late

Every output of one kind on one clock has the same delay, and every input
register of a bus has the same clock, so the testbench top delays each group
of pins as one vector (``ecp5_output_delay``) and checks each bus with one
window check (``ecp5_input_window``). The delayed groups are the 48 RGMII
transmit pins, the three forwarded SRAM clocks, and the address and control
pins, the data pins and the output enables of each SRAM. One check covers
the 36 data inputs of each SRAM. The SRAM data bus is a two-state net. The top reads each pad's
tristate register across the hierarchy and hands the value at the pins,
from whichever side drives, to the pad's input buffer. A model with a delay
and a check in every register made a short case 2.5 times slower than
without pin timing, while the model per group is faster than the old
delay-free one, because resolving the tristate net of 108 pads took 40 % of
the run time (``runs/14-pin-timing-models.md``).

A change inside an input window is a ``pin_timing`` error, which fails the
case. The SRAM window is checked at the pins. The RGMII PHY model checks the
receive window itself at each RXC edge, against the point where the input
register samples the pins. That point is the edge while the DELAYF delays the
data by the RXC clock insertion, as ``SCLK_CENTERED`` mode makes it, and lies
one tap (25 ps) earlier for each tap of positive offset. The testbench takes
the offset from every read of ``RX_DELAY``, and a board reset puts it back to
0. A window miss is an error of the PHY model's source (``net_phy1``).

A register whose window is violated must also capture a wrong value, or a
sweep would find its edges 0.5 ns (three phase steps, 20 taps) outside the
budget. The testbench therefore spoils what a violating register takes:

1. The receive pins of the design carry each nibble only where the whole
   register window (0.5 ns either side) fits inside the PHY's valid time,
   and an undefined nibble elsewhere. The PHY model keeps the full valid
   time on its own ``rxd`` and ``rx_ctl`` outputs for its self-test.
2. The SRAM input buffers get an undefined word from 0.5 ns before to 0.5 ns
   after every change of the SRAM's drive at the pins. The drive reaches the
   pins a round trip (1.0 ns) after it changes, so this is known in time.
3. After the SRAM model reports a write data setup or hold violation, the
   word written at that edge is replaced by an undefined one. A command or
   address violation is reported but spoils nothing, so a sweep finds that
   edge through the write data of the same margin, which a memory test
   changes on every cycle of its write runs.

A build with the SRAM clock moved one step outside the window at the
middle corner (``SRAM_CLOCK_PHASE=14``, read hold 0.03 ns short) received
none of the 20 frames of ``host_config`` intact.

The PHY model leaves its receive pins unknown outside the valid window. The SRAM model works at the
FPGA pins. Its clock and inputs arrive over traces of one length, so the
flight shifts them alike, but its drive reaches the FPGA pins a round trip
(1.0 ns) after its clock. It checks that the FPGA does not drive when it
turns on, at its own pins, and that the FPGA does not drive before its drive
has left the FPGA pins. Those are the worse ends of the two turnarounds.

The models differ from the budget in four places:

1. The FPGA driver turns on with its data, at the output delay, not at the
   budget's tON of 0, so the read to write margin in the testbench is larger
   by that delay.
2. The testbench cannot reach the pads of the synthesized netlist, whose
   SRAM I/O registers are plain TRELLIS_FF cells. ``tb/smoke_netlist.sh``
   therefore builds with ``IO_DELAY_NONE``, which leaves out the FPGA output
   delays and keeps the SRAM data bus a tristate net, and moves the
   forwarded clock to 34 eighths, where a bus without FPGA delays works. The
   netlist run checks the RGMII receive windows but not the SRAM pin timing.
   The stand-in top of the testbench self-test (``tb/selftest``) builds the
   same way.
3. The RGMII traces are taken as matched, so their flight is left out.
4. The light pin models of the full-length run (``TB_LIGHT_PINS``) have no
   delays and no window checks, so that run keeps the SRAM clock at 34
   eighths.

The short set runs the middle. You run the corners with ``make
test-corners``, which builds each end and runs the cases of
``tests/cases/corners.list`` (``both_directions`` for SRAM writes and reads
and the receive and transmit pins of both sides, ``return_headers`` for the
receive pins of every attachment port, and ``bringup_sequence``, whose sweeps
find the window edges of each corner). A diagnostic build can move the SRAM
clock with ``SRAM_CLOCK_PHASE=N tb/run_cases.sh ...``.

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
   * - ``write T ADDRESS DATA [release]``
     - host SPI write, started at time T or as soon as the previous host access ends. With ``release``, T lies inside a ``board_reset`` and the write starts with ``spi_cs_n`` falling in the first core cycle after it
   * - ``read T ADDRESS``
     - host SPI read, its result written to ``observed.txt``
   * - ``net T PORT BYTES [badfcs] [rxer] [nopreamble | badpreamble] [release]``
     - frame into network port PORT, its preamble starting at T. ``badfcs`` inverts the FCS, ``rxer`` asserts RX_ER in the middle of the frame, ``nopreamble`` sends the SFD alone, and ``badpreamble`` sends 0x5D as the fourth preamble byte. With ``release``, T lies inside a reset of the port, and the first preamble byte reaches the MAC in its first receive cycle after that reset
   * - ``att T PORT BYTES [badfcs] [rxer] [nopreamble | badpreamble] [release]``
     - frame into attachment port PORT
   * - ``clock_stop T MAC DURATION``
     - receive clock of MAC stops at T for DURATION nanoseconds, ending any frame in progress
   * - ``drift T MAC PPM``
     - receive clock of MAC runs PPM parts per million fast (negative slow) from T
   * - ``stream T PORT COUNT LENGTH CONTEXT_FIRST CONTEXT_COUNT [PERIOD [PAIR]]``
     - COUNT frames of LENGTH bytes including the FCS into network port PORT at line rate, frame *k* starting at T + *k* (LENGTH + 20) x 8 ns, cycling through CONTEXT_COUNT contexts from CONTEXT_FIRST. With a PERIOD other than 0, every PERIOD frames of a context carry one swap, loss with a duplicate, or late packet. With a PAIR other than 0, frame *k* carries an entropy label pair when *k* is a multiple of PAIR. The frame bytes and the impairments are given in ``model/README.rst``
   * - ``att_stream T PORT COUNT LENGTH INTERVAL``
     - COUNT untagged frames of LENGTH bytes including the FCS into attachment port PORT, frame *k* starting at T + *k* INTERVAL ns
   * - ``board_reset T DURATION``
     - ``rst_n`` is pulled low at T for DURATION nanoseconds. The PLL stays locked, so case time runs on
   * - ``usb T BYTES``
     - bytes that the host PC puts into the USB bridge at time T, as one hexadecimal string (``520000`` is a read of every record)
   * - ``end T``
     - the testbench reads the counters listed in ``expect.txt``, writes them to ``observed.txt`` and stops, no earlier than T
   * - ``poll T ADDRESS MASK VALUE TIMEOUT``
     - host reads ADDRESS from T, or after the previous host record, until (value & MASK) == VALUE, and writes an ``error`` record if that takes more than TIMEOUT ns. Later host records wait for it
   * - ``check_read T ADDRESS MASK VALUE``
     - one host read, an ``error`` record if (value & MASK) != VALUE
   * - ``phase_sweep T WORDS``
     - SRAM phase sweep of the programmer's guide, see `Bring-up`_
   * - ``delay_sweep T MAC FRAMES [STEP]``
     - receive delay sweep of MAC (0 to 7) with FRAMES frames at each setting, in steps of STEP taps (1 unless given), see `Bring-up`_
   * - ``sram_fault T DEVICE stuck LANE VALUE``
     - the SRAM model of DEVICE returns VALUE on LANE from T on
   * - ``sram_fault T DEVICE bridge LANE_A LANE_B``
     - the SRAM model stores the wired AND of the two lanes in both from T on
   * - ``phy_skew T MAC PS``
     - the receive data and control of MAC lag its RXC by PS picoseconds from T, up to 1,000 either way
   * - ``barrier T``
     - the testbench checks that every host record before it is done by T, and writes an ``error`` record otherwise
   * - ``check_commit T CONTEXT SEQUENCE TOLERANCE``
     - the engine takes the commit of packet SEQUENCE of CONTEXT in the core cycle that ends at T, within TOLERANCE ns, and the testbench writes an ``error`` record otherwise or if it never comes. It needs a build with ``RTL_PROBES``, see `Worst sweep point`_
   * - ``check_request T CONTEXT SEQUENCE TOLERANCE``
     - after that commit, the scanner of CONTEXT first finds the head due and queues its request in the cycle that ends at T, within TOLERANCE ns. It needs ``RTL_PROBES``
   * - ``check_edge T EDGE``
     - the first core clock edge at or after T is edge EDGE after the core reset, an ``error`` record otherwise. It needs ``RTL_PROBES``

The testbench places a ``release`` access from the design's own reset. For
a receive port it waits for the port's reset request in the core
(``rx_port[m].port.port_reset_request``) to drop. The core then raises
``port_enable`` one core cycle later, and the receive reset synchronizer lets
go at the second receive edge after that, so the testbench knows the MAC's
first edge out of reset about 20 ns ahead and puts the first preamble byte
on the pins three receive edges before it (the IDDRX1F capture, its output
register and the MAC's line register). It then checks at that edge that the
MAC's ``line_dv`` shows the first preamble byte and showed nothing at the
edge before, and reports an error otherwise. ``+release_shift=N`` moves the
byte N receive cycles later, which makes the check fail. A ``release``
write waits for the core reset ``rst_core_n`` to rise and drops
``spi_cs_n`` at once.

The testbench also checks two first cycles that the stimulus does not
place. At the end of every transmit reset of an attachment port, a release
entry that waits in the queue must be taken by the egress reader in the
first core cycle out of reset. At the end of every usb reset, a byte that
waits in the bridge must bring ``usb_oe_n`` low within ten cycles. A board
reset cuts the SRAM write that is between its command and its data cycle,
so the SRAM model's complaint of an undriven write within 20 ns of the reset
is printed and not counted.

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
     - next frame expected on network port PORT, in order among the frames of its context
   * - ``net_stream PORT CONTEXT ATT HEADER FIRST``
     - network port PORT is overloaded, and frames of CONTEXT from attachment port ATT leave it with HEADER (destination address to pseudowire label) in front. FIRST is the sequence number of the first frame sent, 0 for an unsequenced context, or ``-`` without a control word
   * - ``net_offer CONTEXT BYTES``
     - next attachment frame of CONTEXT offered to its overloaded port, without its FCS
   * - ``counter_observed ADDRESS BASE RULE CONTEXT...``
     - register read at the end whose value follows from the frames seen on overloaded ports, see `Return direction`_
   * - ``att_digest PORT COUNT SHA256``
     - in place of ``att_frame`` records for a stream, the count and SHA-256 of the frames expected on PORT
   * - ``net_digest PORT COUNT SHA256``
     - in place of ``net_frame`` records for an ``att_stream``, the count and SHA-256 of the frames expected on network port PORT
   * - ``read ADDRESS VALUE``
     - expected result of the next ``read`` record, in file order
   * - ``counter ADDRESS VALUE``
     - register read at the end and its value, or ``LOW..HIGH`` for a counter
       that the checker bounds (see `Classifier counter 13`_)
   * - ``latency_limit NS``
     - largest allowed time from LAST_IN to the first byte out, beyond the context's jitter delay. The checker prints how many frames it checked and the worst time beyond the delay
   * - ``trace_response COMMAND COUNT STATE LEFT POSITION START``
     - next bridge response, with its header fields (STATE is header byte 4) and START, the record of the capture that its first record is
   * - ``trace_record INDEX OFFSET KIND CONTEXT SLOT SEQUENCE PORT DETAIL``
     - a record that the model writes near the trigger, INDEX records after the trigger record (0 is the trigger), OFFSET nanoseconds after it
   * - ``phase_window_expect LOW HIGH CORNER``
     - first failing phase step below and above the built phase that the SRAM budget gives at CORNER (``middle``, ``minimum`` or ``maximum``), written by the generator
   * - ``delay_window_expect MAC LOW HIGH CORNER``
     - first failing receive delay offset on each side, a multiple of the sweep's step, or ``limit`` where the DELAYF range ends first, written by the generator
   * - ``lane_fault DEVICE LANES FIRST_ADDRESS``
     - lanes (hexadecimal) and first failing word that the ``check_read`` results of ``MEM_TEST_LANES_LOW``, ``MEM_TEST_LANES_HIGH`` and ``MEM_TEST_FAIL_ADDRESS`` of DEVICE must show

``observed.txt``, written by the testbench:

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``att_frame PORT FIRST_OUT BYTES FCS_OK``
     - frame seen on attachment port PORT, its first byte after the preamble at FIRST_OUT, FCS_OK 1 or 0
   * - ``net_frame PORT FIRST_OUT BYTES FCS_OK``
     - frame seen on network port PORT
   * - ``att_digest PORT COUNT SHA256``, ``net_digest PORT COUNT SHA256``
     - written at the end in place of the frames of a port that ``expect.txt`` checks by digest. A frame with a bad FCS on such a port is an ``error`` record
   * - ``read T ADDRESS VALUE``
     - result of a ``read`` record
   * - ``counter ADDRESS VALUE``
     - counter read at the end
   * - ``usb_in FIRST BYTES``
     - bytes that the design sent through the bridge, the first at FIRST. A pause of more than 1 µs starts a new record
   * - ``error TEXT``
     - a model on the pins saw a protocol, timing or contention fault
   * - ``poll T_DONE ADDRESS VALUE``
     - a poll that ended with its value at T_DONE
   * - ``check_read T ADDRESS VALUE``
     - result of a ``check_read`` record
   * - ``phase_window LOW HIGH MIDDLE``
     - result of a phase sweep, in steps from the built phase
   * - ``delay_window MAC LOW HIGH MIDDLE LIMIT_LOW LIMIT_HIGH``
     - result of a delay sweep in taps, a limit flag set where CFLAG stopped that side
   * - ``corner NAME``
     - pin delay corner of the build, written when the case has a sweep
   * - ``check_commit T CONTEXT SEQUENCE``, ``check_request T CONTEXT SEQUENCE``
     - the core edge that ended the cycle of the commit or of the row evaluation, in whole core periods from case time zero
   * - ``check_edge T EDGE``
     - the core edge found at T, counted from the core reset

Host answers and engine waits
-----------------------------

At the pins a late register answer only shifts out the previous word
again, so the testbench watches the SPI slave's request inside the design.
A request that is still open when the slave issues the next one, the
prefetch at the end of a read's dummy byte included, is an ``error``
record, and the slave drops that next request. At the end of every run the
testbench prints the longest wait of a register answer, of a host access at
the engine and of an allocation request, in core cycles, and how many
cycles a host access waited behind follow-on events. A netlist has none of
these names, so the netlist smoke test leaves the check out.

.. list-table:: Cases for host access and latency under load
   :header-rows: 1

   * - Case
     - Traffic
     - What must hold
   * - ``host_access_release_chains``
     - Four contexts in one scanner row, on attachment ports 0 to 3, each
       hold 15 present packets behind a missing sequence, and their loss
       waits of 30 µs expire in one sweep. In four rounds a ``CTX_STATUS``
       read or a ``CTX_CONFIG`` write meets the four release chains at a
       different point, among back-to-back accesses that read other
       contexts or write a configuration unchanged. Four other contexts
       receive 128-byte frames through the chain window and hold them for a
       jitter delay of 30 µs.
     - Every answer on time, every frame, read and counter as the model
       gives, and the longest allocation wait printed
   * - ``latency_under_load``
     - Two contexts on attachment ports 0 and 1 receive one 1,518-byte
       in-sequence frame each per round, with jitter delays of 1, 7 and
       13 µs, while all four network ports carry 128-byte frames at line
       rate. Half of them go to eight contexts spread over every scanner,
       released to attachment ports 2 and 3, and half are late for four
       other contexts, so each adds an allocation and a verdict.
     - The 5 µs limit beyond the jitter delay on every frame that the model
       finds in sequence on an idle port, every frame and counter as the
       model gives. It runs outside CI, from ``tests/cases/release.list``
   * - ``latency_worst_case``
     - Twelve rounds, each with one 1,518-byte frame for a context with a
       jitter delay of 16 µs on an idle attachment port. Its deadline falls
       at a chosen point of the scanner sweep (below), while release chains
       of 12 start on the three other attachment ports behind missing
       1,518-byte heads and all four network ports end good and late
       128-byte frames at the request.
     - The design bound of 4.8 µs beyond the jitter delay on every frame
       that the model finds in sequence on an idle port, the worst printed,
       and every frame and counter as the model gives

Worst sweep point
~~~~~~~~~~~~~~~~~

``latency_worst_case`` places each deadline on purpose, because the sweep
phase is fixed from reset. The four scanners and the release timer leave
reset in the same core cycle. A scanner first clears its 32 shadow rows,
one per cycle, and then issues one row per cycle, so row *a* (contexts
16 *a* to 16 *a* + 15) is evaluated in the cycle that ends at core edge
2 + *a* + 32 *n*. Edge 0 is the first edge at which the core is out of
reset, which is the scanners' first clear step. The sweep only slips if a
bank queue holds two requests, which an engine that takes an aged request
within a few cycles never lets happen. Case time zero is core edge 8. The
timer steps 16 times in every 50 cycles, in a pattern that restarts with
each microsecond, and a head committed in a cycle whose timer value is *t*
is due once the timer reaches *t* + 16 *D* + 1 for a delay of *D* µs. The
worst point is a row evaluated in the cycle before that, because the
request then waits a whole sweep.

The generator computes the timer and the sweep cycle by cycle
(``timer_at``, ``reach_edge`` and ``evaluation_edge`` in
``scripts/gen_cases.py``) and takes the commit 340 ns after the last byte
in, as measured on the RTL with a probe of the engine's commit and scan
handshakes. Each measured frame ends on a multiple of 16 µs, in which both
the timer pattern and the sweep repeat, so every round meets the scanner at
the same phase, and the case moves the measured context one row on per
round. The seventh round then meets the worst point, and one of the twelve
still does if the commit moves by up to six cycles. The chain heads and the
load frames of each round are placed from the request cycle of its own
row, with the scanner's request offered to the engine 3 cycles after the
evaluation.

The case checks these assumptions in every run. The generator writes
``check_edge 0 8`` and, for each measured frame, a ``check_commit`` record
with the commit cycle that it assumed and a ``check_request`` record with
the cycle in which it expects the frame's row to be evaluated with the head
due. The testbench follows each packet from its allocation, whose answer
names the slot, to the engine's commit handshake. It takes the request
where the scanner queues it, because the arbiters behind the scanner can
hold a request for several cycles while the engine serves the load. Its
times are whole core periods from the edge at case time zero. A commit or
an evaluation more than 40 ns (two cycles) away from its record, or one
never seen, is an ``error`` record and fails the case. Two cycles is a third
of the drift that moves the worst point out of the twelve rounds. An
evaluation that misses its record by a whole sweep (32 cycles) shows that
the deadline has moved by a timer step.

The core edge at case time zero is checked directly and exactly by
``check_edge``, because the evaluation check would let a shift of one or
two edges pass inside its tolerance. The evaluation check covers the rest
of the sweep phase: the clear length, the scanner pipeline and any slip.
The testbench prints each offset as it is seen and their spread at the end.
The checker compares the results with the records again, fails a record
without a result, and prints the spread.

The three records need the probes, so a build without ``RTL_PROBES`` (the
netlist smoke test) rejects the case files with an error instead of
skipping the checks. The testbench's self-test runs the stand-in top,
which is built without probes, on a case with a ``check_commit`` record and
passes only if the case is rejected.

In the run of ``runs/22-latency-alignment-check.md`` every commit and every
evaluation of the case was seen on its record's cycle, and case time zero
was core edge 8. A copy of the case written with ``WORST_COMMIT_NS`` 200 ns
(10 cycles) later failed every ``check_commit`` record 10 cycles early and
seven ``check_request`` records a sweep early, and
``tests/model/test_alignment.py`` repeats that disagreement on the checker.
If the case fails on these errors after a change, you set
``WORST_COMMIT_NS`` to the commit latency that the offsets show, or correct
the sweep constants, and regenerate the case with ``scripts/gen_cases.py
--only latency_worst_case``.

Memory maintenance
------------------

These cases use the ``poll``, ``check_read`` and ``barrier`` records, so a
register that the host waits for is checked at the pins, and every later
host access starts behind a barrier placed at the poll's time-out. A memory
test in them covers 4,096 words of every device with the LFSR pattern,
which takes about 56 µs.

.. list-table:: Cases for memory maintenance
   :header-rows: 1

   * - Case
     - Traffic
     - What must hold
   * - ``b1_maintenance_under_load``
     - Four network ports carry 1,518-byte frames at line rate. Maintenance
       takes effect in the middle of missing chain heads, each with four
       present packets behind it, and of the frames after it. A test is
       tried, maintenance cleared, and after the drain it is set again in
       the middle of frames with a bad FCS while the readers still send
       earlier frames. A test of the three devices is started on memory
       idle, and traffic resumes after the clear.
     - Memory idle within 60 µs each time, the first test refused with
       ``MEM_STATUS[19]``, the second accepted with 0 errors on every
       device, every frame under way sent intact after the clear, and every
       frame, read and counter (classifier counter 15 among them) as the
       model gives. It runs outside CI, from ``tests/cases/release.list``
   * - ``b2_test_refused_occupied``
     - One context holds a packet behind a missing sequence, so one slot is
       occupied in maintenance. The gap is filled after a clear, four other
       contexts are disabled, and a test runs in a second maintenance. The
       four contexts are then enabled again with a jitter delay of 7 µs and
       receive 128-byte and 1,518-byte frames in sequence.
     - The first test refused with ``MEM_STATUS[19]`` and the
       ``OCCUPIED_SLOTS`` read as the model gives, the second accepted with
       0 errors, and the 5 µs limit beyond the jitter delay on every
       frame that the model finds in sequence on an idle port
   * - ``b3_clear_refused``
     - A test of 262,144 words runs when maintenance is cleared. It is
       aborted, and a clear follows a phase step at once. The phase is then
       stepped back and maintenance cleared, and 128-byte frames run at
       line rate on every port.
     - Both clears refused with ``MEM_CONTROL[0]`` still 1 and
       ``MEM_STATUS[17]`` and ``[18]``, every device done and aborted, the
       phase back at the built value, and every frame delivered after the
       last clear

The clear behind the phase step is refused only while the step is still
pending when the clear takes effect, one SPI write (6.8 µs) after the step
was accepted.

Recovery and receive counts
---------------------------

These cases and unit tests cover a sequenced context that must follow its
far end after a long loss, a timers write that must leave the enable alone,
and receive counts that must stay exact at the shortest bursts and at the
wrap of the admitted-frame count.

.. list-table:: Cases for recovery and receive counts
   :header-rows: 1

   * - Case
     - Traffic
     - What must hold
   * - ``clock_loss_resync``
     - One sequenced context with a resync threshold of 0, a jitter delay
       of 0 and a loss wait of 20 µs receives 128-byte frames at line rate
       on network port 0, numbered from 1. The port's receive clock stops
       for 10 µs in sequence 18 while the far end sends on, so the frames
       taken up after the port is released are about 100 sequences ahead.
     - Eight out-of-window drops, one resynchronization, and delivery in
       order from sequence 120, 112 µs after the clock returns, with every
       frame, read and counter as the model gives
   * - ``timers_after_held_enable``
     - Context 90 with a jitter delay of 30 µs holds two packets when
       ``CTX_CONFIG`` is written with enable 0 and at once with enable 1.
       Once it has drained, ``CTX_TIMERS`` alone is written, and frames
       follow before and after ``CTX_CONFIG`` enables it again. The trace
       capture is armed through the bridge with ``TRACE_PRE`` at 8,191,
       ``TRACE_POST`` at 0 and no trigger before the context is
       configured, and a bridge trigger stops it after the timers write.
       Every record is masked before the enable, because the commits after
       it may see *E* before or after a release.
     - ``CTX_STATUS`` reads disabled and drained before and after the
       timers write, the four frames before the enable are dropped as
       disabled (classifier counter 10), and those after it are delivered.
       The capture read through the bridge ends at the host trigger and
       matches the model, so the record of the timers write gives sequence
       3 (*E*), port 0 and detail 1. The generator refuses the case unless
       the model holds that record.
   * - ``att_reset_after_wrap``
     - Attachment port 2 (MAC 6) receives exactly 2,048 128-byte frames at
       the minimum gap, which the encapsulator reads and drops for their
       unmapped VLAN. ``PORT_RESET[6]`` is then set for 2 µs, and again
       after ten more frames.
     - MAC counter 0 reads 2,048 and then 2,058, and MAC counter 10 reads 0
       after each reset

The PHY model sends every burst with an SFD and an FCS, so a case cannot
place bursts of one to three bytes. They are tested only in the MAC unit
test.

.. list-table:: Unit tests for recovery and receive counts
   :header-rows: 1

   * - Test
     - Testbench
     - What must hold
   * - ``resync_default_threshold``
     - ``tests/unit/engine``
     - With a threshold of 0, seven out-of-window drops followed by a good
       arrival leave the context synchronized. Eight out-of-window drops,
       and later eight late drops of a far end that restarts at 1, each
       resynchronize it, and the packets after each run are released in
       order
   * - ``timers_write``
     - ``tests/unit/engine``
     - An event flagged by ``cfg_write_timers`` that carries a held-off
       enable leaves the context disabled and its next arrival refused. On
       an enabled context, one whose other fields all differ changes only
       the jitter delay and the loss wait. The host write record of each of
       the six writes gives *E* (0 while the context is unsynchronized),
       the port and the enable after the write, with detail bit 0 set for
       ``CTX_TIMERS``. The timers write to the drained, disabled context
       gives sequence 4 and detail 1, and the last one sequence 104, port 1
       and detail 3
   * - ``short bursts at the minimum gap``
     - ``tests/unit/mac``, both FIFO depths
     - Each of 30 one-byte, 100 two-byte and 100 three-byte bursts without
       an SFD adds one to counter 11, each of 100 bursts of one preamble
       byte and the SFD at a full FIFO adds one to counter 4, and each of
       100 one-byte bursts into a port held in reset adds one to counter
       10, with 12 idle byte times after every burst
   * - ``receive reset at the wrap of the admitted count``
     - ``tests/unit/mac``, both FIFO depths
     - After a core reset the port takes exactly one lap of its admitted
       count (2,048 frames with 11-bit counts, 4,096 with 12-bit), all
       read, and a port reset of 2 µs then leaves counter 10 at 0, and
       again after ten more frames and a second reset

The engine testbench's reference takes a resync threshold of 0 as a bad run
of 8, and applies only the jitter delay and loss wait of an event flagged
by ``cfg_write_timers``.

Bring-up
--------

The bring-up records follow the programmer's guide over SPI, using only the
registers of the interface guide. Each poll and test has a time-out, and a
step or a test that is refused ends the sweep with an ``error`` record.

A phase sweep sets ``MEM_TEST_FIRST`` to 0, ``MEM_TEST_LAST`` to WORDS - 1
and a fixed seed, then steps ``SRAM_PHASE`` one eighth later at a time. After
each step it polls until the step is done and the setting reads one further,
starts an LFSR test on all three devices (``MEM_TEST_CONTROL`` 0x127), polls
``MEM_STATUS[2]`` clear and reads the status and error count of each device.
A setting passes when no refusal bit is set and every device is done with
no error. At the first failing setting the sweep steps back to the built
phase and goes earlier in the same way. It then steps to the lower middle
of the passing settings, LOW + (HIGH - LOW) / 2, and tests once more, where
a failure is an error. While it sweeps, the faults that the failing settings
provoke on the SRAM pins are printed as notes and not counted, and the log
gives their number.

A delay sweep reads MAC counters 0 to 3 of the port, then for each offset
from 0 outward writes ``RX_DELAY``, polls until it no longer moves, sends
FRAMES untagged 64-byte frames and reads the counters again. The setting
passes when counter 0 rose by FRAMES and counters 2 and 3 did not move. A
side ends at its first failing setting, or where the applied offset stays
short of the set one (CFLAG). The sweep then sets the middle in the same way
as the phase sweep. The PHY model's window misses are notes while it sweeps.

The model runs only the records after the last ``barrier``. The bring-up
before it has no traffic that the model must know of, and the generator
places the barrier at the bring-up's time budget with a quarter to spare.
The sweep's frames change the MAC counters of the swept port and the
classifier or encapsulator counters behind it, which the checker therefore
leaves out. The checker passes a sweep whose edges lie within one step
(the sweep's step for a delay sweep) of the expectation for the corner
that the build names.

The generator derives the phase window from the SRAM margins of the Budgets
guide, with the forwarded clock and the other SRAM pins at the corner's
delays and a margin of exactly 0 passing. The delay window follows from the
PHY model's valid time, the register window and a tap of 25 ps, with the
DELAYF range taken as 128 taps from a start of 35.

.. list-table:: Expected window edges (phase in steps of 0.167 ns, delay in taps at a skew of 310 ps)
   :header-rows: 1

   * - Corner
     - Phase low
     - Phase high
     - Delay low
     - Delay high
   * - middle
     - -12
     - 12
     - -33
     - 8
   * - minimum
     - -6
     - 15
     - -33
     - 84
   * - maximum
     - -18
     - 7
     - limit
     - 8

.. list-table:: Bring-up cases
   :header-rows: 1

   * - Case
     - What it does
     - Set
   * - ``bringup_sequence``
     - PHY setup over MDIO, maintenance, a phase sweep with 256-word tests, a delay sweep of MAC 1 in single taps against a skew of 310 ps, maintenance cleared, contexts configured and traffic in both directions through MAC 1
     - ``corners.list``, both corners
   * - ``bringup_short``
     - the same with the delay sweep in steps of 3 taps
     - ``short.list``
   * - ``b4_reset_in_sweep``
     - a board reset after five phase steps with tests and one just after a step's write, each followed by a poll for the built phase and a read of ``SRAM_PHASE`` (26 and bit 9), then a delay sweep, a port reset, a read of ``RX_DELAY`` 0 with 0 applied, and traffic through the port at the opposite skew, which passes only with the taps back at 0
     - ``short.list``
   * - ``sram_lane_faults``
     - lane 34 stuck at 1 and lanes 0 and 1 bridged in SRAM 1, a test of words 0x100 to 0x1FF with the address in data, and reads of every ``MEM_TEST`` register of the three devices
     - ``short.list``

``sram_fault`` calls the SRAM model's fault functions, which a build with the
define ``TB_SRAM_FAULTS`` uses. A build without it refuses the record. The
second board reset of ``b4_reset_in_sweep`` falls 400 ns after the chip
select of the step's write rises, which is meant to lie inside the step. A
build with ``TB_BRINGUP_PROBES`` prints the subsystem's phase step request
and acknowledge at every board reset, so you can confirm it from the log.
At 71449e5 the first reset met no step and the second met the request
high and the acknowledge low, so it fell inside the step.

Classifier counter 13
---------------------

Classifier counter 13 counts packets that waited for an allocation retry.
A retry happens when an arrival meets a slot that is still being read, a
pending first packet or a pending lap reservation, and whether it meets one
depends on the exact read, commit and allocation latencies, while the
packet's outcome does not. The counter is therefore bounded, not compared
exactly. The model writes the least and greatest value of its nominal and
corner runs as ``counter ADDRESS LOW..HIGH``, and the checker fails a value
outside that range. Where every run agrees, the counter is compared exactly.
Note that the corner runs sample the latency bounds, so the range is only as
wide as the runs found it. The full-length case takes the range from a
shortened copy, which says nothing of the whole run, so there the counter is
left as a comment.

Full-length run
---------------

``make test-full`` runs the case of ``tests/cases/full.list``. Each
network port receives one million 128-byte frames at line rate, one context
per port, with one impairment in every 2,000 packets (a swap, a loss with a
duplicate, or a packet 30 slots late) and a sequence wrap every 65,535
packets. Every second frame carries an entropy label pair and 8 bytes less
payload. Each attachment port sends 870,588 untagged 128-byte frames
alongside, one every 1,360 ns. They leave their network port as 150-byte
frames, so that port carries them at its line rate. The case simulates
1.184 s of traffic.

The target builds the testbench with ``TB_LIGHT_PINS``, the model code at
``-O2`` and the SRAM clock at 34 eighths. ``TB_LIGHT_PINS`` leaves out every
pin delay and window check of the Pin models section, the SRAM board
flight among them, and changes the pin models in two more ways:

1. The SRAM drives read data from T_CO and holds it until the next read or
   T_CHZ, so the window from T_CLZ and the data hold after the clock are not
   checked.
2. Once case time starts, each receive clock edge is made on a TXC edge and
   the receive data changes 2 ns later, where the PHY model also samples its
   transmit pins. The receive pins are no longer made unknown outside their
   setup and hold window, and ``drift`` records are refused.

The short set never uses the define, so it still checks the timing of both
interfaces. The testbench hashes the frames of every port that the case
checks by digest and writes the digest instead of the frames. For each
stream packet it also times the first byte out against the last byte in and
prints the latency summary twice, over every frame and over frames clear of
an impairment. A skip releases up to 16 packets at once, and the attachment
port needs about 75 frame times to work off that backlog, so frames from
offset 10 to 199 of each block are counted as near an impairment.

``run_case.sh -p`` copies the progress lines to ``progress.log`` with the
wall-clock time as they come. The run writes a progress line every 5 ms of
simulated time with the frames in and out of each port. After the
simulation, the checker runs the model once more on the whole case and on a
shortened copy with its corner timings, which takes about as long as the
generator did. ``runs/11-full-length.md`` has the speed and the last run.

Return direction
----------------

The checker compares the frames of each network port with the model's
``net_frame`` records byte for byte, and every frame must have a good FCS.
The frames of one context must come in the expected order, while frames of
different contexts on one port may interleave in any order, because the
encapsulators are granted a port round robin and their timing is not
modelled to the cycle.

Which frames a network port refuses depends on the exact fill of its
transmit FIFO, so the model first tries to prove that no frame can be
refused. It bounds the time at which each frame can be admitted, from its
frame end to the longest wait behind its own encapsulator's previous frame
and one frame of every other encapsulator that may wait for the port at the
same time. From these windows it bounds
the backlog of the port's transmit FIFO, with the MAC sending at line rate
after a start latency of 2.5 µs. A port whose backlog stays under 1,000 of
its 1,024 words cannot refuse, and its frames are listed exactly. Any other
port is overloaded. Its frames are described by ``net_stream`` and
``net_offer`` records, and the checker accepts any set of refusals that
keeps these rules:

1. Every frame carries the header of one offered context and a good FCS.
2. The sent frames of a context carry consecutive sequence numbers from
   FIRST (65,535 is followed by 1), or 0 throughout for an unsequenced
   context, so a gap or a repeat fails.
3. The payload of each sent frame is the next offered payload of its
   context that was not refused, so the sent payloads are the offered ones
   in order with some left out.
4. Each ``counter_observed`` counter equals BASE plus a figure from the
   frames seen of the listed contexts, as below. Counters 1 and 6 of an
   attachment port then add up to the frames offered.

.. list-table::
   :header-rows: 1

   * - RULE
     - Figure added to BASE
     - Used for
   * - ``sent``
     - frames seen
     - encapsulator counter 1, MAC counter 6 of the network port
   * - ``refused``
     - frames offered less frames seen
     - encapsulator counter 6
   * - ``bytes``
     - bytes seen, destination address to FCS
     - MAC counter 7 of the network port
   * - ``next``
     - frames seen, counted on from BASE in the sequence space
     - ``RET_SEQUENCE`` of a sequenced context

A case with attachment frames or a trace capture reads the MAC, classifier
and encapsulator counters only of the ports that carry frames, because the
SPI reads of the others would take half of its run time. Every frame seen on
a network port is still checked against the expectation, so a frame on the
wrong port fails.

The model refuses a case as unsupported where the specification leaves an
outcome free or where it cannot bound one. This covers a host write of a
return register, a VLAN map entry or a header register that may meet a
frame which reads it, a ``RET_SEQUENCE`` access that may meet an admission
of its context, frames of two attachment ports that may meet at the
admission of one context, a transmit reset of a network port with a return
frame in its FIFO, a receive reset near the start or end of an attachment
frame, a frame buffer that may fill, and a host access that may meet the
end of a table clear after reset.

Trace capture
-------------

The host PC side of the trace capture is the ``usb`` stimulus record. The
testbench puts its bytes into the bridge model at the given time, and the
design's answers come back as ``usb_in`` records. The model parses the same
bytes as commands and keeps a capture of its own, from the arm to the
trigger and the records after it. It predicts the response headers and the
trace registers exactly, but not the stamps or the order of records of
different units that fall close together, because those depend on the
latencies of the RTL.

The checker splits the ``usb_in`` bytes into responses and checks the
following:

1. Every header has the command, record count, state byte, records left and
   trigger position of its ``trace_response`` record, and a read after a
   rewind gives the same bytes as the first read of those records.
2. Every record has a kind that is written (1 to 13), a cycle from 0 to 49
   and zero in every field that its kind does not name.
3. Stamps never decrease along the capture, modulo the wrap of the 20-bit
   time.
4. The record at the trigger position equals the ``trace_record`` of index
   0, field for field (for a sequence gap, a skip of the configured context
   with the missing sequence as the first sequence skipped and the number
   skipped as detail).
5. The records are split into tracks whose order the latencies cannot
   change: the engine records of one kind and context, and the frame ends of
   one kind and port. The records of a track before the trigger must be the
   last ones of the model's track before it, and those after the trigger the
   first ones after it, field for field. Each stamp must lie within 5 µs of
   the model's time for that record, both counted from the trigger.
6. Every record of the model that lies more than 5 µs inside the first and
   last stamps of the capture must have been read.

A case is refused when a trace command or a write of ``TRACE_TRIGGER`` or
``TRACE_MASK`` may meet a record, or when the capture may hold a kind that
the model does not write. The model writes kinds 1 to 10 and 13, and no
record of a frame cut by a port reset, of its aborted commit or of the
return direction. It counts as dropped the records of the stopping event
that follow the record that stops a capture, and refuses a case that reads
``TRACE_DROPPED`` after a record within 1 µs of the stop. The host trigger
record that a trigger command writes is not taken as meeting that command.
An allocation retry depends on the latencies in the same way as classifier
counter 13, so the ambiguity check refuses a case in which one may fall
inside the capture.

The ``trace_records`` case stops its capture at the skip record of a lap
commit with ``TRACE_POST`` at 0, so the commit good record of the same cycle
is dropped and ``TRACE_DROPPED`` reads 1. Before the trigger the capture
holds frame ends with a bad FCS and with RX_ER, the commit aborts they
cause, and the records of two payloads padded to 64 bytes on the attachment
port. The case reads every record through the bridge and then the trace
registers.

The ``return_field_writes`` case writes, one at a time, ``NEXT_HOP`` high and
low, ``RETURN_LABELS``, ``PORT_MAC``, ``RET_TUNNEL``, ``CTX_RETURN`` and
``VLAN_MAP`` while the frames of one context wait behind a long frame of the
same attachment port. Each write lands between two frame ends, and the model
gives the frames that ended before it the old fields although they are sent
after it.

The ``trace_gap`` case arms the capture through the bridge with
``TRACE_PRE`` and ``TRACE_POST`` at 32, a trigger on a skip of context 300
and read done records masked. Context 300 misses sequence 7 while context
301 runs on another port, and the commit of sequence 8 starts a loss wait of
20 µs that ends in the trigger. Once the capture has stopped, the case sends
a status command, a read of every record, a read that finds nothing left, a
rewind and a read of 4 records. It then reads ``TRACE_STATUS``,
``TRACE_POSITION``, ``TRACE_WRITTEN``, ``TRACE_LOST``, ``TRACE_TRIGGER`` and
``TRACE_MASK``. The generator refuses the case unless the commit of sequence
8 lies among the records kept before the trigger.

Retiming proofs
---------------

Several terms were split into registers of their own to shorten paths. The
SymbiYosys proofs in ``formal/retime`` show that each such register equals
the term that it replaces in every reachable state, and that the return
queue's registered headroom never lets a return word meet a queue without
room. Each task runs in ``mode prove``, so it passes only when the
k-induction closes, not just when a bounded check finds no failure.

.. list-table:: Proof tasks
   :header-rows: 1

   * - Task
     - Unit
     - Property
   * - ``fresh_limit``
     - ``pwe_sram_ctrl``
     - ``fresh_limit == (burst_fresh && read_limit)``
   * - ``stage_one_kind``
     - ``pwe_sram_ctrl``
     - ``stage_write`` and ``stage_mark`` are never both set
   * - ``dq_off_copies``
     - ``pwe_sram_ctrl``
     - each bit of ``sram_dq_off`` equals ``!sram_dq_oe`` from the first ``clk_sram`` edge on
   * - ``return_queue``
     - ``pwe_sram_ctrl``
     - every ``return_write`` finds the queue's ``write_ready`` and a queue that is not full
   * - ``tail_full``
     - ``pwe_rx_port``
     - ``tail_full == (tail_count == 4)``
   * - ``keep_room``
     - ``pwe_rx_port``
     - ``keep_room == (kept_bytes != MAX_FRAME_BYTES)``

The first three controller terms and both receive port terms are proven in
every state, reset included, which is stronger than the simulation
assertions in the RTL. Those start only once a reset has been seen and, for
``fresh_limit``, while ``sram_running`` is set.

The return queue property needs invariants of its own, and each is an
assert of the same task, so it is proven along with the property. The
queue's pointers, their Gray copies on the other side and the read side's
pointers lie in order behind the write pointer, at most 512 words apart.
The words in flight from a taken command never exceed the reserved count.
The words held, reserved and about to be reserved never exceed 511. The
headroom register and the room flag bound that sum from one and two cycles
back, allowing one word and one 31-row command per cycle of lag, so the
room flag set means at most 447 words are held or reserved. With the margin
of 128 words the sum stays within 509, two words inside the bound.

Model and assumptions
~~~~~~~~~~~~~~~~~~~~~

The proofs run with ``multiclock on``. ``clk_sram`` (or ``clk_rx`` for the
receive port) toggles at every step of the global clock, and ``clk_core`` is
a free input, so every ratio and phase of the two clocks is covered with up
to one core edge per fast cycle. A synchronizer takes the exact value of its
input at an edge, as in RTL simulation, so metastability is not modelled.

1. The board reset ``rst_por_n`` is asserted in the first step and is free
   after that, so a reset can come at any step. It clears both domains at
   once, and each domain is released by a two-stage synchronizer. The
   subsystem gives each SRAM device a longer chain, which only delays the
   SRAM side's release, and the free core clock already covers either order
   of the two releases.
2. Every other input of the unit is free at every step. This includes
   ``port_reset_request`` and the whole receive line of the port.
3. The RAMs (``pwe_ram_1r1w_2c``, ``pwe_ram_1r1w_2c_reg``) and the memory test
   unit (``pwe_sram_test``) are black boxes whose outputs are free. The
   proofs therefore hold for any memory contents, any command rows read back
   from the command queue and any behaviour of the test unit, including test
   commands that cut the controller's own reads.

Every task runs with depth 4, two fast clock cycles, and every induction
closes at one step. The table gives the run times on a machine shared with
a release run, with the proofs at ``nice``. The five short tasks come from
``make formal-retime`` at commit 190d5e5. The ``return_queue`` task of that
run, which shared the machine with the fault run below, timed out at its
limit of 3,600 s, and that run ended with ``5 passed, 1 failed``. The row
below comes from the run before it, with the same proof files and two tasks
at a time. The other tasks have limits of 300 s or 600 s.

.. list-table:: Run of ``make formal-retime``
   :header-rows: 1

   * - Task
     - Result
     - Run time
   * - ``fresh_limit``
     - passed
     - 2 s
   * - ``stage_one_kind``
     - passed
     - 2 s
   * - ``dq_off_copies``
     - passed
     - 1 s
   * - ``return_queue``
     - passed
     - 1,802 s
   * - ``tail_full``
     - passed
     - 1 s
   * - ``keep_room``
     - passed
     - 1 s

Note that the idle flag's terms, which are gathered in three registers and
joined a cycle later, are not covered by these proofs. The core side's idle
filter is still argued to cover that cycle.

Running the proofs
~~~~~~~~~~~~~~~~~~

You run every task with ``make formal-retime``. It needs ``sby``, ``yosys``
with its built-in ``read_slang`` and ``yices-smt2`` on the path, runs three
tasks at a time (``FORMAL_JOBS``), and writes each task's folder and log to
``build/retime``. It prints one line per task and ends with the number of
passed and failed tasks. A task that fails, times out, ends undecided or
errors, or whose folder has no status file, counts as failed, and the target
then fails. ``make release`` runs both targets, and CI runs neither, for
the length of the return queue proof. You run one task with
``python3 formal/retime/run_proofs.py --build build/retime return_queue``.

Planted faults
~~~~~~~~~~~~~~

``make formal-retime-faults`` copies the RTL and the proofs into
``build/retime-faults``, plants one fault per property and runs the basecase
of the task (``mode bmc``) deep enough to reach it. A fault counts as caught
only when the task fails on its own assert in a trace from reset. A run that
times out or ends undecided is a miss.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Change
     - Task
     - Depth
     - Result
   * - ``fresh_limit_term``
     - ``fresh_limit`` loads ``fresh_next`` alone
     - ``fresh_limit``
     - 60
     - caught at step 31
   * - ``stage_both_kinds``
     - ``stage_mark`` loads ``stage_ready`` alone
     - ``stage_one_kind``
     - 60
     - caught at step 27
   * - ``dq_off_inverted_copy``
     - copy 2 of ``sram_dq_off`` inverted
     - ``dq_off_copies``
     - 8
     - caught at step 1
   * - ``return_margin_zero``
     - ``RETURN_MARGIN`` 0
     - ``return_queue``
     - 600
     - missed, time-out after 1,200 s
   * - ``return_headroom_unreserved``
     - ``headroom`` loads ``return_free`` without the reserved words
     - ``return_queue``
     - 60
     - caught at step 39 by ``return_headroom``
   * - ``tail_full_count``
     - ``tail_full`` set at a count of 2
     - ``tail_full``
     - 40
     - caught at step 21
   * - ``keep_room_low_bits``
     - ``keep_room`` compares the low 4 bits of ``kept_bytes``
     - ``keep_room``
     - 80
     - caught at step 55

A margin fault shows only once the return queue is nearly full. With a
31-row read offered in every cycle and no returned word taken, the queue
gains one word per cycle from about cycle 25, so its first refused write
comes near cycle 540. The fault's run defines ``FILL_RETURN_QUEUE``, which
holds the inputs to that schedule (no write, no test, no reset after the
first step), and ``ONE_CLOCK``, which runs both domains on one clock so that
a step is a cycle. It checks only ``return_taken`` and starts checking at
step 560.

The fault in the headroom register is caught by the task's own headroom
invariant within 40 steps, so the ``return_queue`` task is seen to fail on a
fault of the retimed term. It does not show that the task would fail on an
overflow itself, which only the margin fault reaches.

The margin fault is still a miss. Its single check at step 560 did not end
within the limit of 1,200 s, and an ABC ``bmc3`` run of the same model
timed out after 20 minutes as well, and so did an ABC ``sim3`` random
simulation of 600 steps after 1,000 s, so ``make formal-retime-faults`` ends
with ``6 passed, 1 failed`` and fails (1,204 s for the seven faults of the
table above, three at a time). The ``return_queue`` proof itself
holds with the margin of 128 words.
