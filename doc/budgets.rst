Budgets
=======

This guide derives the rates, depths, margins and resources of the
subsystem from its line rates and clocks, and gives the timing budget of
every external interface. A datasheet figure that no cited document gives is
marked assumed and must be replaced by the value of the chosen part. A figure
from a run names the run. Where no run exists yet, the text says so.

Traffic
-------

A frame of *n* bytes occupies its port for *n* + 20 byte times of 8 ns,
counting the preamble, the start delimiter and the minimum gap. The core runs
at 50 MHz, so a frame time is also given in core cycles.

.. list-table:: Frame rates at 1 Gb/s
   :header-rows: 1

   * - Frame
     - Byte times
     - Frame time
     - Per port
     - Four ports
     - Core cycles per frame
   * - 64 bytes
     - 84
     - 0.672 µs
     - 1.488 M/s
     - 5.95 M/s
     - 33.6
   * - 128 bytes
     - 148
     - 1.184 µs
     - 0.845 M/s
     - 3.38 M/s
     - 59.2
   * - 1,518 bytes
     - 1,538
     - 12.304 µs
     - 81.3 k/s
     - 325 k/s
     - 615.2

Line rate is required for frames of 128 bytes and up. Minimum frames come in
bursts, which the receive FIFOs absorb or drop whole with a count (see
`Receive FIFOs`_).

Receive words
~~~~~~~~~~~~~

The receive MAC writes one 32-bit word for every four bytes of the frame
without its FCS, at most one word per 32 ns (31.25 M words/s). The core reads
one word per cycle, 50 M words/s, which is 1.6 times the line rate.

.. list-table:: Receive words per port
   :header-rows: 1

   * - Frame
     - Words
     - Average rate
     - Share of the core read rate
     - Classifier cycles at *L* = 4
   * - 64 bytes
     - 15
     - 22.3 M/s
     - 45 %
     - 22 of 33.6
   * - 128 bytes
     - 31
     - 26.2 M/s
     - 52 %
     - 38 of 59.2
   * - 1,518 bytes
     - 379
     - 30.8 M/s
     - 62 %
     - 385 of 615.2

The classifier needs the words of a frame plus 3 + *L* cycles, where *L* is
the allocation response time (Classifier guide, Rate). It keeps up with
minimum frames while *L* stays at 14 cycles or less.

Ingress row path
~~~~~~~~~~~~~~~~

The ingress arbiter takes one entry per core cycle from the four classifiers,
either a 96-bit row or a packet end. The worst case is the shortest header,
an Ethernet header, one pseudowire label and a control word (22 bytes), which
leaves a payload of *n* - 26 bytes.

.. list-table:: Ingress row path, four ports at line rate
   :header-rows: 1

   * - Frame
     - Payload
     - Rows
     - Entries
     - Load
   * - 64 bytes
     - 38 bytes
     - 4
     - 5
     - 60 %
   * - 128 bytes
     - 102 bytes
     - 9
     - 10
     - 68 %
   * - 1,518 bytes
     - 1,492 bytes
     - 125
     - 126
     - 82 %

A row waits at most three cycles in the round robin, and the classifier
stalls its word stream meanwhile. Because it reads 1.6 times faster than the
line, the stall costs no frame.

Sequence engine
~~~~~~~~~~~~~~~

The engine takes one event per core cycle. An accepted packet costs four
events (allocation, commit, release and read done), and a release chain or a
loss-wait arming adds a follow-on event. The table counts four and five
events per packet. Allocation retries, verdicts of dropped frames, stale
scanner requests and host writes use the remaining cycles.

.. list-table:: Engine events, four ports at line rate
   :header-rows: 1

   * - Frame
     - Packets
     - Four events per packet
     - Five events per packet
   * - 64 bytes
     - 5.95 M/s
     - 48 %
     - 60 %
   * - 128 bytes
     - 3.38 M/s
     - 27 %
     - 34 %
   * - 1,518 bytes
     - 325 k/s
     - 2.6 %
     - 3.3 %

These loads and the latency steps below are the budget that the engine
meets.

The engine picks one event per cycle in this order: a forced host access,
an aged scanner request (while fewer than seven follow-on claims are held), an
aged follow-on, a read done, a commit, a verdict, an allocation, a
follow-on, a scanner request and a host access. A scanner request is aged
once it has been offered for 2 cycles (``SCAN_PATIENCE``) without being
taken, and the head of the follow-on queue once it has been valid for 2
cycles (``FOLLOW_PATIENCE``). Each age count restarts when its item is
taken, so every scanner request and every follow-on at the queue head is
taken at most 3 cycles after it is offered. The price is paid by the other
sources. Aged scanner requests and aged follow-ons each take at most one
cycle in three, so while both keep coming an event of lower rank gets one
cycle in three. Release 1.1 had no aged items, and its follow-ons and
scanner requests ranked below allocations.

Payload memory
~~~~~~~~~~~~~~

Each device makes 150 M accesses per second. A packet of *r* rows costs *r*
writes and *r* reads in every device. The controller batches writes and reads
(at most 32 of each before it changes direction while the other is waiting),
leaves one idle cycle at every change of direction and reads bursts of at
most 16 rows. The bound below counts one change of direction for every read
burst and one back, as derived in the Payload memory path guide (Bandwidth),
for frames with two labels and a control word. The measured load comes from
the load tests of the memory unit testbench (``tests/unit/memory/run.sh``).

.. list-table:: Load per device against the 70 % limit
   :header-rows: 1

   * - Frame
     - Rows
     - Writes
     - Reads
     - Bound
     - Measured
   * - 128 bytes
     - 9
     - 20.3 %
     - 20.3 %
     - 47.3 %
     - 42.8 %
   * - 1,375 bytes (worst size)
     - 113
     - 27.0 %
     - 27.0 %
     - 58.1 %
     -
   * - 1,518 bytes
     - 124
     - 26.9 %
     - 26.9 %
     - 57.4 %
     - 55.7 %

The worst size lies between 128 and 1,518 bytes, at 1,375 bytes, with 58.1 %.
With the shortest header a 1,518-byte frame has 125 rows, which adds 0.2 %.
Every case stays below 70 %.

The idle cycle at a change of direction is what makes the bus turn around
safely. Both drivers own the pin cycle *n* + 3 of their command, and φ is the
delay of the forwarded clock at the device after the clock of the I/O
registers. The FPGA output enable time tON (0 ns) and disable time tOFF
(4.5 ns) are assumed, and so are the SRAM figures tCHZ (3.0 ns) and tCLZ
(1.0 ns).

.. list-table:: Turnaround margin at 150 MHz
   :header-rows: 1

   * - Change
     - Margin without board flight
     - Margin at the worse end
     - Worst at the chosen phase
   * - read to write
     - 6.67 + tON - φ - tCHZ = 3.67 - φ
     - 3.17 - φ (FPGA pins)
     - 1.50 ns
   * - write to read
     - 6.67 + φ + tCLZ - tOFF = 3.17 + φ
     - 2.67 + φ (SRAM pins)
     - 2.34 ns

At the worse end the driver that lets go is 0.5 ns of board flight away. At
the chosen phase (see `SRAM`_) φ lies between -0.33 and 1.67 ns. Without the
idle cycle both margins are negative.

A memory test pass moves one run of 32 words in 66 clk_sram cycles: 32
writes, one idle cycle, 32 reads and one more idle cycle. The 1,048,576
words of a device are 32,768 runs, so a pass of one pattern takes
32,768 x 66 = 2,162,688 cycles, 14.4 ms at 150 MHz, and the four patterns
take 57.7 ms. The three devices are tested side by side. Starting, draining
and the crossings add about 30 cycles. The full-range run of the memory test
testbench (``make memtest-full``) measures 2,162,717 to 2,162,718 cycles from
start to done for each pattern.

Receive FIFOs
~~~~~~~~~~~~~

A receive MAC admits a frame at its start delimiter only if its FIFO has 400
free words, room for a frame of 1,600 bytes. Otherwise it drops the whole
frame and counts it in MAC counter 4. A FIFO therefore refuses frames only
once it holds more than its depth less 400 words.

.. list-table:: Receive FIFO depth
   :header-rows: 1

   * - Port
     - Depth
     - Backlog before a refusal
     - 64-byte frames
     - Time at line rate with no reads
   * - network
     - 2,048 words (4 DP16KD)
     - 1,648 words
     - 109
     - 73 µs
   * - attachment
     - 1,024 words (2 DP16KD)
     - 624 words
     - 41
     - 28 µs

A held allocation stops the classifier for at most 16 µs before its final
request. In that time at most 500 words arrive (one per 32 ns), on top of the
held frame (at most 400 words), so a network FIFO holds at most 900 words and
admits every frame through one hold. The classifier then drains the backlog
at 50 M words/s against at most 31.25 M words/s coming in. The hold-failed
flag of the specification keeps one context from holding its port again
before a read done. An attachment FIFO is emptied by its encapsulator, which
writes its frame buffer at one word per cycle and stops only when the buffer
is full or for at least 7 cycles at each frame end (Return direction
below).

Transmit start and egress reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit FIFO holds 1,024 words (2 DP16KD). The MAC starts a frame once
the whole frame or 48 words of it are in the FIFO (``THRESHOLD_WORDS`` in
``pwe_tx_port``). A 128-byte frame (98-byte payload, 25 words) therefore
starts when complete, and a 1,518-byte frame (1,488-byte payload, 372
words) after 48 words, which is exactly one read burst of 16 rows. The
threshold was 64 words in release 1.1. Lowering it takes 35 core cycles off
latency step 8 of a long frame (see `Latency`_).

The egress reader writes one word per core cycle (50 M words/s) against the
31.25 M words/s that the MAC sends. It keeps one burst in flight: it
requests the next burst once every row of the last one has arrived and its
row buffer of 64 rows has room. The read path joins one row per core cycle
(4.8 Gb/s) and serves the four readers round robin by burst, so under full
contention the join runs the other three readers' bursts (48 cycles)
between two bursts of one reader, and a reader that starts a frame finds at
most those 48 rows ahead of its first. With four bursts in flight, as in
release 1.1, three readers that had just started release chains put 192
rows (3.84 µs) ahead of it, which case ``latency_worst_case`` showed as
6.87 µs beyond the jitter delay. A reader's next request reaches the join
about 12 cycles after its last row, well inside the 48 cycles of the other
readers' bursts, so one burst in flight still gives each reader 16 rows in
every 64 cycles. The readers' unit test measures 3.0 bytes per core cycle
per port with four ports at full rate against the line's 2.5.

.. list-table:: Underrun margin of a long frame, full contention at the row join
   :header-rows: 1

   * - Event
     - Core cycles after the first row
     - Time
   * - word 47 written, threshold reached
     - 48
     - 0.96 µs
   * - start decision crossed, preamble begins (latency step 9)
     - 54
     - 1.09 µs
   * - first row of the second burst at the join
     - 64
     - 1.28 µs
   * - word 48 written
     - 65
     - 1.30 µs
   * - word 48 needed on the line (preamble 64 ns, 48 words of 32 ns)
     - 134
     - 2.69 µs

The second burst is therefore 1.39 µs early. A write batch of 32 rows that
a device serves between the two bursts takes 33 clk_sram cycles (0.22 µs),
and the devices return rows three times as fast as the join takes them, so
it does not reach the join's order. Even added in full, the margin stays
above 1.1 µs. After that the reader gets 16 rows (48 words) in every 64
join cycles, 37.5 M words/s against the 31.25 M words/s of the line, so its
lead grows by 0.26 µs with every burst and the MAC never runs dry at line
rate. A frame that does run dry leaves with an inverted FCS and is counted
in MAC counter 8.

The network transmit ports of the return direction use the same
``pwe_tx_port`` and so the same threshold. There the encapsulator holds the
whole frame in its frame buffer before admission and writes it at one word
per core cycle, so the 48 words are in 0.96 µs and the rest follows at 50 M
words/s, faster than the line. A return frame of more than 48 words starts
16 core cycles sooner than in release 1.1 and cannot run dry.

The read path forms one row per core cycle, 4.8 Gb/s shared by the four
readers. Four ports at line rate need 41.7 M words/s per device, 28 % of its
cycles, which the bandwidth table above already counts.

Release credits
~~~~~~~~~~~~~~~

Each attachment port has 16 release credits, the depth of its release queue.
The engine spends one per release and stops a chain at zero, and the queue
returns one for every entry that the egress reader takes. Sixteen credits
cover one whole window of a context, so a single chain can release all 16
slots. Sixteen packets from 128-byte frames take about 16 µs on the attachment port. The reader takes an
entry whenever its own queue of eight packets has room, so credits never
limit a port at line rate. ``ENGINE_STATUS`` shows the free credits.

Latency
~~~~~~~

The requirement is 5 µs from the last byte in to the first byte out, beyond
the context's jitter delay, for an in-sequence packet whose attachment port is
idle. The steps below are upper bounds with the other three attachment ports
busy, which is the case of four network ports ending frames together, each
the in-sequence head of a context on its own attachment port. Frames carry
two labels and a control word (payload of *n* - 30 bytes). The first table
has no other traffic. The load of the network ports is added after it.

.. list-table:: Latency without other traffic, last byte in to first byte out
   :header-rows: 1

   * - Step
     - 128 bytes
     - 1,518 bytes
   * - 1. receive MAC, end word into the FIFO (5 rx cycles)
     - 0.04 µs
     - 0.04 µs
   * - 2. FIFO crossing, last row and packet end through the ingress arbiter (10 core cycles)
     - 0.20 µs
     - 0.20 µs
   * - 3. last words to the three devices behind one read batch, markers back
     - 0.50 µs
     - 0.50 µs
   * - 4. commit in the engine, chained release into the release queue (12 core cycles)
     - 0.24 µs
     - 0.24 µs
   * - 5. release queue to egress reader, read command into the controllers
     - 0.10 µs
     - 0.10 µs
   * - 6. first row behind three other readers' bursts of 16 rows at the row join (48 core cycles)
     - 0.96 µs
     - 0.96 µs
   * - 7. NoBL pipeline, capture, return crossing, row join
     - 0.15 µs
     - 0.15 µs
   * - 8. transmit FIFO fill, 25 words, or 48 words of the first burst (25 or 48 core cycles)
     - 0.50 µs
     - 0.96 µs
   * - 9. start decision crossing, preamble, line pipeline
     - 0.16 µs
     - 0.13 µs
   * - Total, jitter delay 0
     - 2.85 µs
     - 3.28 µs
   * - 10. release timer rounding, jitter delay above 0 only (4 core cycles)
     - 0.08 µs
     - 0.08 µs
   * - 11. scanner sweep, request and scan event, jitter delay above 0 only (42 core cycles)
     - 0.84 µs
     - 0.84 µs
   * - Total, jitter delay above 0
     - 3.77 µs
     - 4.20 µs

The read path joins one row of the three devices per core cycle and serves
the four readers round robin by burst, so the join and not the devices sets
steps 6 and 8. The devices return rows three times as fast, which hides the
write batch that step 6 also waits for at each device. A 1,518-byte frame
starts once 48 words (16 rows) are in the transmit FIFO, which its first
burst fills in 48 cycles, one word per cycle. With the threshold of 64
words of release 1.1, the last 6 rows came in its second burst, behind the
other three readers' 48 cycles, and step 8 took 83 cycles (1.66 µs).

With a jitter delay of 0 the commit that makes the head due releases it at
once, so no sweep and no rounding are paid. With a jitter delay above 0 the
head is due once the release timer, which counts sixteenths of a
microsecond, has passed its commit time by more than the delay. The timer
steps every third or fourth core cycle, so the head is due at most 4 cycles
after its delay has passed (step 10). The engine writes the head's deadline
(commit time plus delay plus one step) into the timer shadow at the commit.
A scanner evaluates four contexts per cycle and sweeps its 128 contexts in 32
cycles, so it evaluates a context at most 31 cycles after its deadline is
reached. The request passes its bank queue, the scanner's arbiter and the
arbiter of the four scanners in 3 cycles, and then waits up to 7 cycles for
the engine. The four contexts of the latency case can share one row, so
their requests reach the scanner's arbiter together. If it grants its scrub
after the third of them, the follow-ons of the first three are taken ahead
of the fourth request. The scan event and the follow-on that releases take
one cycle more than the chained release of step 4, so step 11 is 31 + 3 +
7 + 1 cycles.

Load of the network ports
^^^^^^^^^^^^^^^^^^^^^^^^^

Under load, the release of the measured packet also waits for every event
of other contexts that the engine serves ahead of it. With a jitter delay
of 0 that is ahead of its commit and of the follow-on that the commit
chains. With a jitter delay above 0 it is ahead of the scanner request and
of the follow-on that the scan event plans, which releases the packet. The
load counted here is four network ports at line rate with 128-byte frames
to contexts with a jitter delay of 0, either all in sequence (good) or all
late. A good frame brings an allocation, a commit, the follow-on that its
commit chains and a read done. A late frame brings an allocation and a
verdict. The waits of steps 4 and 11 last less than one frame time of 59
cycles, in which one port ends at most one frame and starts at most one
header, and one reader finishes at most one frame.

.. list-table:: Events of other contexts in one wait, four network ports at line rate
   :header-rows: 1

   * - Event class
     - Good frames
     - Late frames
   * - read done
     - 4
     - 0
   * - commit
     - 4
     - 0
   * - verdict
     - 0
     - 4
   * - allocation
     - 4
     - 4
   * - follow-on chained by a commit
     - 4
     - 0
   * - total
     - 16 cycles
     - 8 cycles

Release 1.1 ranks every one of these classes above a scanner request, and
read dones, commits, verdicts and allocations above a follow-on, so the
whole load of the window is served ahead of the measured release (16 or 8
cycles more in step 4 or step 11). Its count of 5.08 µs missed the
follow-ons: the chained releases of the commit counted and of one just
before it add 2 cycles to the nine events of its own load, and the full
load of good frames adds 16. The 1,518-byte bound with a jitter delay is
therefore 5.22 µs with good frames and 5.06 µs with late ones.

In the new order the measured release crosses six items that each wait at
most 2 cycles for others before they are aged: the three other requests of
its row and the scrub, its own request and its own follow-on. That caps the
load served ahead at 12 cycles, plus one cycle for each follow-on of the
load that sits ahead of the measured follow-on in the queue, at most 4. The
cap of 16 is the load of good frames itself, so the aged order alone leaves
the bound of good frames at 5.22 µs, and that of late frames, whose 8
cycles lie under the cap, at 5.06 µs. The transmit start threshold of 48
words takes the other 0.70 µs off a long frame.

.. list-table:: Latency bounds under load, before and after
   :header-rows: 1

   * - Frame, jitter delay
     - Release 1.1, no load
     - Release 1.1, good frames
     - Release 1.1, late frames
     - Aged order, 64 words, good frames
     - Release 1.2, good frames
     - Release 1.2, late frames
   * - 128 bytes, 0
     - 2.85 µs
     - 3.17 µs
     - 3.01 µs
     - 3.17 µs
     - 3.17 µs
     - 3.01 µs
   * - 1,518 bytes, 0
     - 3.98 µs
     - 4.30 µs
     - 4.14 µs
     - 4.30 µs
     - 3.60 µs
     - 3.44 µs
   * - 128 bytes, above 0
     - 3.77 µs
     - 4.09 µs
     - 3.93 µs
     - 4.09 µs
     - 4.09 µs
     - 3.93 µs
   * - 1,518 bytes, above 0
     - 4.90 µs
     - 5.22 µs
     - 5.06 µs
     - 5.22 µs
     - 4.52 µs
     - 4.36 µs

Every bound of release 1.2 is at most 4.8 µs, with 0.28 µs kept for what
the count misses. The load of case ``latency_under_load`` (two good and two
late frames per frame time, 12 events) gives 5.14 µs in release 1.1 and
4.44 µs in release 1.2.

Two loads are left out of the table. A load context with a jitter delay
releases through its own scanner request instead of a chained follow-on.
Its request waits in the round robin of the four scanners like the
measured one, and each request ahead of the measured one is taken within 3
cycles. A release chain of another context, after a loss or a window-full
skip, keeps one follow-on in circulation for up to 16 releases. In release
1.1 the follow-ons of chains on the other three attachment ports outrank
the scanner request for about 48 cycles. In the new order the three chains
hold 3 claims, so the room check still passes and the aged request is
taken, and the measured follow-on waits behind at most three chain
follow-ons. That adds 12 + 3 cycles, and a 1,518-byte frame with a jitter
delay stays at 4.50 µs.

The count does not cover seven or more chains under way at once. Each holds
one follow-on claim, so together they can hold the seven claims at which an
aged scanner request waits for a chain to end. The engine unit test
``scan_claim_limit`` starts twelve chains in one sweep and measures 88
cycles of aged requests waiting at seven claims.

Both frame sizes meet 5 µs with and without a jitter delay. Without
contention, steps 6 and 8 shrink to about 0.45 µs and 0.96 µs.

.. list-table:: Measured latency beyond the jitter delay, short set in the CI run of 576cd4c
   :header-rows: 1

   * - Case
     - Jitter delays
     - Frames checked
     - Worst
   * - ``r10_latency``
     - 0
     - 12
     - 3.36 µs (1,518 bytes)
   * - ``latency_jitter``
     - 1, 13 and 100 µs
     - 60
     - 4.08 µs (1,518 bytes)
   * - ``same_context_line_rate``
     - 0
     - 4
     - 1.73 µs (128 bytes)
   * - ``latency_worst_case`` (design bound 4.8 µs)
     - 16 µs
     - 56
     - 3.95 µs (1,518 bytes)

With the threshold of 64 words, four read bursts in flight per egress
reader and the engine order of release 1.1, the same cases gave 3.68, 4.40
and 1.71 µs, and ``latency_worst_case`` 6.87 µs. Case ``latency_jitter`` ends frames of 128 and
1,518 bytes on the four network ports together, for four contexts on four attachment ports, for each
jitter delay in turn. The four contexts share one row of one scanner, so all
four are requested from the same sweep. The delay of 13 µs is a multiple of
neither the 0.64 µs sweep nor the 4-cycle timer step, so the deadline falls
at a different point of the sweep for each context. The checker applies the
5 µs limit to every frame that the model finds in sequence on an idle port,
and prints the number of frames checked and the worst figure. The partial
full-length run is in ``runs/05-full-length-partial.md``.

Case ``latency_worst_case`` lines the waits up on purpose. Its 1,518-byte
frame falls due in the cycle after its scanner row was evaluated, in one of
its rounds, and its scanner request reaches the engine while three release
chains of 12 and the allocations, verdicts and commits of four network
ports are offered. The three other readers have just started 1,518-byte
frames, so their bursts fill the row join. The Verification guide
(Worst sweep point) gives how the deadline is placed. The checker holds it
to 4.8 µs beyond the delay and prints the worst frame.

Case ``latency_under_load`` measures the scanner step under load. Two
contexts in one scanner row, on attachment ports 0 and 1, receive one
1,518-byte frame each per round with jitter delays of 1, 7 and 13 µs, while
the four network ports carry 128-byte frames at line rate to contexts spread
over every scanner. The run gave 3.56 µs beyond the delay as its worst over
32 checked frames (``runs/19-release-1.1.md``), and 3.62 µs before verdicts
and allocations stopped waiting for follow-on room. Neither case lines the
waits up on purpose, so neither comes near the bound.

With the threshold of 48 words and the engine order of release 1.1 (commit
42c4275), the short set gave 3.36 µs at worst for ``r10_latency`` and
4.08 µs for ``latency_jitter``, and ``latency_under_load`` gave 3.24 µs
over 31 checked frames, each about 0.32 µs (16 words) below the figures
above.

Model bounds
~~~~~~~~~~~~

The reference model does not time the RTL to the cycle. It draws each
latency below between a least and a greatest value, and a case is kept only
if every draw gives the same frames, reads and counters. Each bound is
counted from the RTL in cycles of the clock named, with the worst wait
behind other traffic. Clock phases between domains are taken at their
worst, and the figures are rounded outward. The values sit in
``model/pwe_model/constants.py``.

.. list-table:: Latency bounds of the reference model
   :header-rows: 1

   * - Bound
     - From, to
     - RTL path
     - Least
     - Greatest
     - Derivation
   * - ``alloc_wire``
     - last header byte on the wire to the word that closes the header in
       the classifier
     - ``pwe_rx_port``, ``pwe_async_fifo``
     - 0.06 µs
     - 0.16 µs
     - The word closing the header is written 6 to 8 rx cycles after its
       last byte, because the MAC holds 4 bytes back for the FCS. It
       crosses in 1 rx and 4 to 5 core cycles. Behind a backlog the header
       is already in the FIFO and this part does not apply.
   * - ``alloc``
     - the later of the end of ``alloc_wire`` and the end of the previous
       frame's drain, to the allocation answer
     - ``pwe_classifier`` (walk to ``REQUEST``), ``pwe_engine`` stages A
       to R
     - 0.08 µs
     - 0.56 µs
     - The classifier spends 3 cycles, and 1 more for a context without a
       control word, around the request (Classifier guide, Rate), and the
       answer comes 4 core cycles after the request. The engine serves
       read dones, commits and verdicts ahead of allocations and the four
       classifiers round robin, so a request can wait for 4 read dones, 4
       commits, 4 verdicts and 3 allocations, 15 cycles. An allocation
       plans no follow-on and does not wait for follow-on room, which four
       release chains running together hold at zero for about 60 cycles
       (specification, Engine pipeline). A host access that has waited 8
       cycles is taken ahead of it, and host accesses come at most once in
       160 core cycles, so one more cycle is lost: 16 cycles. Aged scanner
       requests and aged follow-ons also pass it, and the model counts 4 of
       them (``AGED_EVENTS``), 20 cycles of waiting and 28 cycles at most,
       the value that release 1.1 kept with 4 cycles to spare. More aged
       events are possible (below). The least value counts the answer
       alone. Together the two parts span 0.14 to 0.70 µs, the
       single bound used before; a corner that names the allocation moves
       both parts. With the drain of one word per core cycle, a 128-byte
       frame costs the model at most 1.18 µs of its 1.184 µs line time
       behind a backlog.
   * - ``commit``
     - last byte on the wire, or the end of the drain, to the commit at
       engine stage C
     - ``pwe_rx_port``, ``pwe_classifier`` (``TAIL``), ``pwe_ingress_path``,
       ``pwe_sram_ctrl`` markers, ``pwe_engine``
     - 0.30 µs
     - 0.90 µs
     - Without other traffic the path takes about 17 core and 8 rx or sram
       cycles (0.34 µs). The greatest value is latency steps 1 to 3 above
       (0.74 µs) plus 4 read dones and 4 aged events ahead of the commit and
       stages A to C (11 cycles), 0.96 µs rounded up (0.90 µs before, which
       counted no aged event).
   * - ``read``
     - release to the first row back at the egress reader
     - ``pwe_release_queue``, ``pwe_egress_reader``, ``pwe_read_path``,
       ``pwe_sram_ctrl``
     - 0.20 µs
     - 1.21 µs
     - Latency steps 5 to 7 above, with three other readers' bursts of 16
       rows ahead at the row join. Without them the read command crosses
       to the sram clock, the NoBL pipeline and capture take 4 sram cycles
       and the rows cross back, about 13 core cycles.
   * - ``host``
     - last SPI clock edge of a write, or of the address of a read, to
       its effect
     - ``pwe_spi_slave``, ``pwe_registers``, ``pwe_return_table``
     - 0.04 µs
     - 0.44 µs
     - SCK passes a two-flop synchronizer and the request is registered, 2
       to 4 core cycles. The return table serves the host and eight users
       two cycles each, so a write of ``CTX_RETURN``, ``VLAN_MAP`` or a
       header register can wait 18 cycles more.
   * - ``config``
     - last SPI clock edge of a ``CTX_CONFIG`` or ``CTX_TIMERS`` write, or
       of the address of a ``CTX_STATUS`` read, to its decision in the
       engine
     - ``pwe_spi_slave``, ``pwe_context_registers``, ``pwe_engine``
     - 0.10 µs
     - 0.40 µs
     - The request is registered 2 to 4 core cycles after the SPI edge,
       and the context registers offer it to the engine 4 cycles later.
       The engine takes it at once or, once it has waited 8 cycles, in the
       next cycle ahead of every other event, and decides it at stage C
       2 cycles after that: 8 to 18 cycles (0.16 to 0.36 µs). A read is
       counted from the last address bit, where the slave issues it, and
       the answer of a ``CTX_STATUS`` read reaches the slave 3 cycles after
       stage C, at most 20 cycles after that bit against the 40 of the
       dummy byte. The values are rounded outward (0.60 µs before, which
       assumed 22 cycles of waiting).
   * - ``clock_loss``
     - receive clock stop to the port reset
     - ``pwe_rx_clock_supervisor``, ``pwe_rx_port``
     - 1.95 µs
     - 2.10 µs
     - The divided clock toggles every 16 rx cycles (128 ns), so its last
       toggle is up to 128 ns before the stop. It is seen 2 to 3 core
       cycles later, the port is declared lost 100 cycles after that, and
       the port enable falls 2 cycles later.
   * - ``clock_back``
     - receive clock restart to the port release
     - ``pwe_rx_clock_supervisor``, ``pwe_rx_port``
     - 100.09 µs
     - 100.26 µs
     - The first toggle comes 1 to 16 rx cycles after the restart. The
       supervisor counts 5,000 core cycles without a gap and 4 cycles of
       synchronizer and registers, and the port reset leaves the rx domain
       through 2 rx flops.
   * - ``reset_end``
     - ``PORT_RESET`` bit cleared to the port taking frames
     - ``pwe_rx_port``, ``pwe_reset_sync``
     - 0.02 µs
     - 0.06 µs
     - The port enable is registered in 1 core cycle and released into the
       rx domain through 2 rx flops.
   * - ``encap_end``
     - last byte of an attachment frame on the wire, or its receive reset,
       to the encapsulator's decision (end word taken to descriptor
       committed)
     - ``pwe_rx_port``, ``pwe_async_fifo``, ``pwe_encapsulator``
       (``W_RECEIVE`` to ``W_DESCRIBE``), ``pwe_return_table``
     - 0.06 µs
     - 1.0 µs
     - The end word is written 4 to 5 rx cycles after the last byte and
       taken 4 to 6 core cycles later, the sixth when the word before it
       was written less than a core cycle earlier (0.11 to 0.16 µs). The
       map read, the table row and the descriptor take 10 cycles more, and
       the lookup can wait 16 cycles behind the host and the seven other
       table users, so the descriptor is committed 0.31 to 0.68 µs after
       the last byte. A 64-byte frame that ends behind the decision of the
       previous one waits up to 0.17 µs longer. A receive reset reaches the
       encapsulator as an end word 3 core cycles after ``PORT_RESET``
       changes, which sets the least value (0.10 µs before).
   * - ``grant``
     - commit of the frame, or the release of its network port or
       encapsulator as the model times it, to the admission (room check,
       and the number taken for a sequenced context)
     - ``pwe_encapsulator`` (``S_IDLE`` to ``S_TAKE``),
       ``pwe_return_port``, ``pwe_return_table``
     - 0.02 µs
     - 0.34 µs
     - After the commit the send side reads the six descriptor words and
       requests the port, which grants it a cycle later, 10 core cycles in
       all, and the number follows 2 cycles later. The model releases the
       port one cycle per word after the admission and the RTL one cycle
       later, so a frame of another encapsulator is admitted 3 cycles after
       the release, or 1 cycle after a refusal. The next frame of the same
       encapsulator reads its descriptor only then and is admitted 11
       cycles after the release. The take can wait 16 cycles in the return
       table, which gives 13 + 16 cycles (0.58 µs). The model takes 0.34
       µs, a wait behind its own lookup and one host access, for the reason
       below (0.04 to 0.30 µs before).
   * - ``net_start``
     - admission plus one core cycle for each of the first 48 words, to the
       first preamble byte at the pins
     - ``pwe_encapsulator``, ``pwe_return_port``, ``pwe_tx_port``
     - 0.1 µs
     - 0.4 µs
     - The words reach the transmit FIFO 2 cycles behind the model,
       through the send states and the port's buffer. The MAC counts the
       words behind its head register, so a longer frame starts on its 49th
       word, which reaches the DDR register 0 to 1 and 7 tx cycles later. A
       frame of up to 48 words starts on its frame count, 2 core cycles, 0
       to 1 and 6 tx cycles after its last word. With 1.5 to 3.5 ns to the
       pins (assumed) that is 0.12 to 0.14 µs, and the values are kept.
   * - ``hold``
     - words of taken frames that an attachment port holds when its reader
       stops taking rows
     - ``pwe_egress_reader``, ``pwe_tx_port``, ``pwe_async_fifo``
     - 1,016 words
     - 1,216 words
     - The transmit FIFO holds 1,024 words between its pointers and 2 in
       its RAM output and head registers, and the row buffer holds 64 rows
       of 3 words. A port that is sending also holds the word on the line
       and the bytes behind it, which the model counts as unsent, 1 word at
       most. The reader sees room 3 to 4 core cycles late, 3 words of the
       line. A frame that fits the FIFO is therefore always read (1,023
       words), and one that ends past 1,220 words never is. The model keeps 1,216 words, because with 1,220 the nominal run of ``min_burst_drop`` changes the order of two contexts on a paused port while no corner run marks the case ambiguous, and the RTL gives the order of 1,216.
   * - bridge command (``USB_COMMAND_MIN_NS`` and ``USB_COMMAND_MAX_NS``)
     - bytes into the bridge to the command's effect, in the event times of
       the trace records it meets
     - ``pwe_trace_bridge``, synchronizers in ``pwe_trace``,
       ``pwe_trace_capture``
     - -0.40 µs
     - 1.5 µs
     - The FPGA sees RXF# after the bridge's next clock edge and takes the
       command byte 3 usb cycles later (0.05 to 0.07 µs, with up to 4.2 ns
       of clock insertion). A trigger or disarm acts 2 to 3 core cycles
       after that, and an arm after a round trip to the bridge and back
       (0.16 to 0.24 µs, 0.26 µs when a register command meets it). A
       record reaches the buffer 3 to 19 core cycles after its event, so a
       disarm drops records of events from 0.31 µs before its bytes. A
       status or read command counts the records written before its first
       or third usb cycle, which can leave out events up to 0.38 µs before
       its bytes. A read that waits for a settled capture view acts at most
       about 0.3 µs after its bytes, and the greatest value keeps its
       margin (0.05 µs least before).

These counts are read from the RTL. The uncontended cycles of
``encap_end``, ``grant`` and ``net_start`` and the room of a paused port
were also confirmed in a Verilator simulation of those units alone, at one
phase between the core and tx clocks.

The aged order of the engine has a cost that the allocation bound covers
only in part. An aged scanner request and an aged follow-on each take at
most one cycle in three, so while both keep coming an allocation that
waits behind its 16 other events gets one cycle in three. It is then
answered after up to 48 cycles of waiting, 56 cycles (1.12 µs) after the
header. Only a burst of due heads or expired loss waits across many
contexts, with release chains running, keeps both coming, and the burst
ends when those heads have been served. The model cannot take that value
for every allocation, because a 128-byte frame then needs more than its
1.184 µs line time for its allocation and its drain of 0.62 µs, and the
model's classifier would fall behind line rate at the greatest draw. It
keeps 28 cycles, the most that keeps line rate (0.56 + 0.62 = 1.18 µs). A
case whose allocation meets more than 4 aged events can see the RTL answer
later than every draw of the model. The model tests check that the bound
keeps line rate and that one more cycle does not.

The classifier hold is timed from the first answer that holds the frame.
The classifier retries every 18 cycles after an answer and sends its final
request after ``ALLOC_HOLD_LIMIT_US`` (16 µs), so fewer retries fit into a
hold when answers come later, but classifier counter 13 counts packets and
not retries, and the model gives it as a range anyway. The final answer can
come 1.12 µs after the limit instead of 0.56 µs. In 17.1 µs at most 535
words arrive, on top of a held frame of at most 400 words, so a network
receive FIFO still admits every frame through one hold (see `Receive
FIFOs`_).

The return bounds hold while the encapsulator keeps up with its port. Its
write side spends 11 core cycles and the table wait on every frame end, so
it keeps up with frames of 128 bytes and more at line rate, and with
shorter frames that arrive at least 0.84 µs apart. The window analysis of
the return direction adds the greatest ``grant`` for every frame of a
chain, although its 16 cycles of table wait need every other table user
and the host ahead of one take. With 0.58 µs a port that receives
128-byte frames at line rate into one network port falls behind in that
analysis, so its frame buffer can no longer be shown not to fill
(``r6_return_overload`` is then rejected). The model therefore uses 0.34
µs, and a frame whose take waits longer behind the other table users is
outside its bounds.

The egress reader also takes no release entry while eight taken frames
wait behind the frame that it writes into the transmit FIFO. The model
does not count that, so a paused port that holds more than nine frames past
its FIFO can differ from the model.

The model starts the header walk of a frame only once the previous frame of
the port has drained, at one word per core cycle, because the classifier
reads the words in order. When four ports drain a backlog at once, the
ingress arbiter gives each port one row in four cycles, which is 0.75 words
per cycle. The model does not slow the drain for that, so a case that holds
an allocation on several ports at once can see the RTL later than the
model.

Return direction
~~~~~~~~~~~~~~~~

An attachment frame of *n* bytes leaves its network port as *n* + *h*
bytes, where the header *h* is 18 to 30 bytes (26 with a tunnel label and a
control word, 30 with a tag as well). With *h* = 26 a 128-byte frame takes
148 byte times in and 174 out, so a network port carries 85% of one
attachment port at line rate. At 1,518 bytes it carries 98%. Whatever does
not fit is refused at admission and counted in encapsulator counter 6.

The encapsulator writes the network transmit FIFO at one 32-bit word per
core cycle, 1.6 Gb/s against the 1 Gb/s at which the frame arrived, so its
frame buffer empties faster than it fills. A 128-byte frame (124 bytes
without FCS, 31 words) arrives in 59.2 core cycles and is written out in
38 cycles for its header and payload words plus about 8 cycles for the
grant, the room check and the sequence number. The wait for a network port
granted to the other three encapsulators is at most three frames of 392
words, 1,176 cycles (23.5 µs), in which 2.9 kB arrive. The frame buffer of
1,024 words (4 kB) and the 4 kB receive FIFO of the attachment MAC hold
that, so the receive FIFO drops frames only when several attachment ports
overload one network port for longer.

The return table (configuration and next sequence number of every context)
is shared by the four encapsulators and the host. Each frame reads it once
at its frame end and once at admission, and an access takes 2 cycles. With
64-byte frames on all four ports that is 8 accesses, 16 cycles, in every
33.6 cycles, so the table is at most 48% busy.

The VLAN maps take 3 block RAMs per port (4,096 entries of 10 bits as three
4K x 4 RAMs), the frame buffers 2 per port (1K x 36) and the return table 2
(512 x 64 bits), 22 in all against the 12 planned.

Resources
~~~~~~~~~

The figures below come from the out-of-context runs of each unit at commit
7b20e56 in the release 1.1 run (``make ooc``, seed 1, clocks a third above
their real frequency, every unit met), recorded in
``runs/19-release-1.1.md``. LUT4 is the count of TRELLIS_COMB cells. The
classifier row gives the figure before the entropy label pair as well, from
the same script, seed and settings at commit 674ea27.

.. list-table:: Resources per unit against the plan
   :header-rows: 1

   * - Unit
     - Instances
     - LUT4
     - FF
     - DP16KD
     - Plan LUTs
     - Plan RAMs
   * - MAC receive
     - 8
     - 1,039 each
     - 710 each
     - 4 (network) or 2 (attachment) each
     -
     -
   * - MAC transmit
     - 8
     - 583 each
     - 478 each
     - 2 each
     -
     -
   * - MACs together
     -
     - 12,976
     - 9,504
     - 40
     - 16,000
     - 32
   * - classifier
     - 4
     - 1,282 each (1,200 at 674ea27, a growth of 6.8%)
     - 852 each (817 at 674ea27)
     - 1 each
     - 6,000
     - 8
   * - SRAM controller
     - 3
     - 579 each
     - 758 each
     - 4 each
     -
     -
   * - ingress path
     - 1
     - 813
     - 35
     - 0
     -
     -
   * - read path
     - 1
     - 258
     - 115
     - 0
     -
     -
   * - memory path together
     -
     - 2,808
     - 2,424
     - 12
     - 4,500
     - 12
   * - sequence engine
     - 1
     - 4,090
     - 1,778
     - 21
     - 4,000
     - 21
   * - scanner
     - 4
     - 953 each
     - 338 each
     - 4 each
     -
     -
   * - egress reader
     - 4
     - 763 each
     - 147 each
     - 3 each
     -
     -
   * - release queue
     - 4
     - 39 each
     - 12 each
     - 1 each
     -
     -
   * - release together
     -
     - 7,020
     - 1,988
     - 32
     - 8,000
     - 8
   * - return direction
     - 1 (4 encapsulators of 1,301)
     - 8,415
     - 4,305
     - 22
     - 6,000
     - 12
   * - host bus and statistics
     - 1
     - 6,496
     - 2,329
     - 10
     - 3,000
     - 5
   * - trace capture and bridge
     - 1
     - 2,697
     - 1,134
     - 32
     - 2,500
     - 32

The units add up to about 49,600 LUT4 and 173 DP16KD against 51,000 LUTs
and 122 block RAMs planned. Logic as a whole is under the plan. The
sequence engine is 90 LUT4 over its 4,000: the forced host grant and the
rotation of the forwarded slot flags before the decision
(``runs/18-engine-host-grant-and-read-done.md``) added about 470. The host
takes about twice its estimate, because every unit's counters are kept in
flip-flops behind a register mux narrowed per unit, and the return
direction takes 40% more, because each encapsulator buffers whole frames,
holds a 4,096-entry VLAN map and copies every header field at the frame end.
Block RAM is 51 over the plan, mostly in the release unit (32 against 8:
the scanners' deadline shadows, 16, the egress readers' row buffers, 12, and
the release queues, 4), the 2,048-word network receive FIFOs (8 more than
the plan's MAC figure) and the return direction's frame buffers and VLAN
maps (10 more). The whole design's figures after packing are in the place
and route record.

Pins
~~~~

The design uses 319 of the 365 package pins (352 outside the configuration
bank): 96 for RGMII, 195 for the three SRAMs, 2 for the reference clock and
reset, 6 for management, 5 for SPI and the interrupt and 15 for the USB
bridge. The Pin and bank plan guide gives them by bank.

External interfaces
-------------------

RGMII receive
~~~~~~~~~~~~~

The PHYs add the receive clock delay, so data arrives centred on RXC with at
least 1.0 ns of setup and 1.0 ns of hold at the pins on both edges. RXC
enters on a PCLK pin and reaches the IDDRX1F cells through the primary clock
network. Every data and control pin passes a DELAYF that starts in
``SCLK_CENTERED`` mode with ``DEL_VALUE`` left at 0, because that mode sets a
delay of its own and ignores the value. The delay matches the clock
insertion, so the window at the pins is the window at the register. The
testbench takes both the delay and the insertion as 35 taps of 25 ps,
0.875 ns (assumed).

.. list-table:: RGMII receive at 125 MHz (4 ns per half period)
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - data valid around each RXC edge at the pins
     - 1.0 ns
     - 1.0 ns
   * - ECP5 input requirement, DELAYF at its ``SCLK_CENTERED`` start, PCLK clock (assumed)
     - 0.5 ns
     - 0.5 ns
   * - margin
     - 0.5 ns
     - 0.5 ns

Within the PHY's clock skew the data can change anywhere between 1.0 ns
after one edge and 1.0 ns before the next. At the minimum delay it changes
as early as the hold allows, which leaves 0.5 ns of hold margin and 2.4 ns of
setup margin in the testbench, and at the maximum delay the other way round.
The testbench runs both ends, and a build without a corner holds each nibble
for exactly 1.0 ns either side, so both margins are 0.5 ns at once
(Verification guide, Pin models). The match between the DELAYF start and
the clock insertion is part of the 0.5 ns input requirement, which only
place and route with the datasheet figures can confirm.

Receive delay at run time
^^^^^^^^^^^^^^^^^^^^^^^^^

A host register per port moves the five DELAYF cells of the port by whole
taps from their start, so a board whose PHY or traces differ from the
assumptions can be centred without a new image. The figures below are read
from the vendor documents and are assumed until a board measures them.

.. list-table:: DELAYF figures
   :header-rows: 1

   * - Figure
     - Value
   * - tap delay (assumed)
     - 25 ps
   * - taps
     - 128 (0 to 127)
   * - start in ``SCLK_CENTERED`` mode, testbench (assumed)
     - 35 taps, 0.875 ns
   * - start that nextpnr 0.11.1 writes into the image for ``SCLK_CENTERED``
     - 39 taps, 0.975 ns
   * - MOVE high and low, LOADN low, at least (assumed)
     - 10 ns
   * - DIRECTION setup and hold around the falling edge of MOVE (assumed)
     - 5 ns
   * - settle after a move before CFLAG is read (assumed)
     - 160 ns, as applied

The whole range of 127 taps is 3.175 ns against a bit time of 4 ns, so no
setting moves the sample through a whole bit. From the start of 39 taps the
image reaches from -39 taps (0.975 ns earlier) to +88 taps (2.2 ns later),
and from the testbench's 35 taps from -35 to +92. With 1.0 ns of setup and
hold at the pins and the 0.5 ns input requirement, the window at the
register is 1.0 ns wide. An earlier sample leaves it after 0.5 ns, or 20
taps, and a later one after 20 taps too. A sweep from the start therefore
finds both edges of a centred window. If the PHY's skew puts the window far
off the start, the sweep can stop on CFLAG at one end and then reports only
the edge that it found.

The controller applies each move with margin over the assumed figures.
DIRECTION is set 20 ns before MOVE rises, MOVE is high for 40 ns, and
DIRECTION holds for the 160 ns of settling after it, so a tap takes 240 ns
and a sweep of 20 taps 4.8 µs.

The following readings of the vendor documents are assumed and must be
confirmed by a board measurement: a DELAYF in ``SCLK_CENTERED`` mode moves
from its start like one in ``USER_DEFINED`` mode, LOADN low returns it to
that start, DIRECTION 0 adds delay, a tap is taken on the falling edge of
MOVE, and CFLAG rises with the move that reaches tap 0 or tap 127 in the
direction of that move. The vendor's simulation model of the cell takes
the same readings and leaves the delay of the other modes fixed.

RGMII transmit
~~~~~~~~~~~~~~

Data, control and TXC are launched by ODDRX1F cells on the 125 MHz transmit
clock, edge aligned. TXC comes from an ODDRX1F with D0 at 1 and D1 at 0, the
same cell and clock as the data, so the image puts no skew of its own between
them, and the PHY delays TXC by 2.0 ns (assumed). The skew between TXC and
any data pin is taken as 0.3 ns in the FPGA (assumed) and 0.1 ns on the board
(assumed). The testbench puts the data 0.4 ns early at the minimum delay and
0.4 ns late at the maximum.

.. list-table:: RGMII transmit at 125 MHz
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - at the PHY, after its 2.0 ns clock delay
     - 2.0 - 0.4 = 1.6 ns
     - 4.0 - 2.0 - 0.4 = 1.6 ns
   * - PHY requirement (assumed)
     - 1.0 ns
     - 1.0 ns
   * - margin
     - 0.6 ns
     - 0.6 ns

SRAM
~~~~

Every SRAM address, control, data output, output enable and data input
register sits in its I/O cell on the 150 MHz sram clock (CLKOP). The clock of
each device is forwarded through an ODDRX1F from the fourth PLL output
(CLKOS3), whose phase is set by the top-level parameter ``SRAM_CLOCK_PHASE``
in eighths of a VCO period (0.167 ns). Let *P* be the delay of CLKOS3 after
CLKOP, taken between -3.33 and 3.33 ns, so a negative *P* is a lead. Both PLL
outputs reach their I/O cells through the primary clock network and their
insertion is taken as equal.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
   * - ECP5 output register clock to pin, LVCMOS25 (assumed)
     - 1.5 to 3.5 ns
   * - skew between the forwarded clock and any other pin of its device (assumed)
     - 0.5 ns
   * - ECP5 input register setup and hold at the pin (assumed)
     - 0.5 ns, 0.5 ns
   * - SRAM input setup tS and hold tH (assumed)
     - 1.5 ns, 0.5 ns
   * - SRAM clock to output tCO and output hold tDOH (assumed)
     - 3.0 ns, 1.3 ns
   * - board flight, each way (assumed)
     - 0.5 ns

A command leaves its I/O register at edge *n* + 1 and is taken by the device
at the forwarded edge *n* + 2. The forwarded clock and the command pins leave
through the same kind of I/O cell, so at the device that edge follows the
command by one period plus *P*, within the skew. Read data leaves the device after its edge
*n* + 3 and is captured by the FPGA at edge *n* + 4, so the forwarded clock
and the data add their delays on the way back.

.. list-table:: SRAM margins as a function of *P* (ns)
   :header-rows: 1

   * - Path
     - Margin
     - *P* = 0 (setting 0)
     - *P* = -1.00 (setting 34)
     - *P* = -2.33 (setting 26)
   * - command and write data setup at the device
     - 6.67 + *P* - 0.5 - 1.5 = 4.67 + *P*
     - 4.67
     - 3.67
     - 2.33
   * - command and write data hold at the device
     - -*P* - 0.5 - 0.5 = -1.00 - *P*
     - -1.00
     - 0.00
     - 1.33
   * - read data setup at the FPGA
     - 6.67 - *P* - 3.5 - 1.0 - 3.0 - 0.5 = -1.33 - *P*
     - -1.33
     - -0.33
     - 1.00
   * - read data hold at the FPGA
     - *P* + 1.5 + 1.0 + 1.3 - 0.5 = 3.30 + *P*
     - 3.30
     - 2.30
     - 0.97

Every margin is at least zero for *P* from -3.30 to -1.33 ns. The budget picks
``SRAM_CLOCK_PHASE`` = 26, a delay of 26 x 0.167 = 4.33 ns, which is a lead
of 6.67 - 4.33 = 2.33 ns. That is the middle of the window and balances read
setup against read hold, the two tightest paths. The top level then sets
``CLKOS3_CPHASE`` to 4 + 26 / 8 = 7 and ``CLKOS3_FPHASE`` to 26 mod 8 = 2.
This is the default of ``pwe_fpga_top``, and the testbench runs it. You must
move it only when the datasheet figures of the chosen parts move the window.
At setting 26, φ in the turnaround table lies between -0.33 and 1.67 ns.

Each path is worst at one end of the output delay and skew. The testbench
takes one end of every range per build (Verification guide, Pin models),
with the forwarded clock 0.5 ns ahead of the other pins at the minimum delay
and 0.5 ns behind them at the maximum. The margins at setting 26 are then as
follows.

.. list-table:: SRAM margins at setting 26 in the testbench corners (ns)
   :header-rows: 1

   * - Path
     - Minimum delay (clock 1.5, other pins 2.0)
     - Maximum delay (clock 3.5, other pins 3.0)
   * - command and write data setup at the device
     - 2.33
     - 3.33
   * - command and write data hold at the device
     - 2.33
     - 1.33
   * - read data setup at the FPGA
     - 3.00
     - 1.00
   * - read data hold at the FPGA
     - 0.97
     - 2.97

The worst figure of each path is the one in the table above. Setting 34,
for example, would leave -0.33 ns of read setup at the maximum delay.

SRAM clock phase at run time
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The image starts at the built setting and the host can step CLKOS3 later or
earlier one eighth of a VCO period at a time, 0.167 ns (assumed, from the
guide's description of dynamic phase adjustment). Forty steps make one SRAM
period, so the count of applied steps is kept modulo 40. The window above,
*P* from -3.30 to -1.33 ns, holds settings 21 to 32, that is 5 steps earlier
to 6 steps later than setting 26. A sweep outward from the built phase
therefore fails first at -6 and +7 steps, if the assumed figures hold.

.. list-table:: Dynamic phase figures
   :header-rows: 1

   * - Figure
     - Guide (assumed)
     - Applied
   * - step of the selected output
     - 1/8 VCO period, 0.167 ns
     -
   * - PHASESTEP high
     - at least 5 ns
     - 40 ns
   * - PHASESEL and PHASEDIR before the falling edge of PHASESTEP
     - at least 5 ns
     - 80 ns
   * - PHASESEL and PHASEDIR after the falling edge of PHASESTEP
     - at least 5 ns
     - 240 ns or more
   * - settle after a step (assumed)
     -
     - 160 ns
   * - one step, handshake excluded
     -
     - 320 ns

The following readings of the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and
Usage Guide are assumed and must be confirmed by a board measurement, for
example by timing CLKOS3 against CLKOP at the pins after a few steps each
way:

* The static ``CLKOS3_CPHASE`` and ``CLKOS3_FPHASE`` still set the phase at
  configuration when ``DPHASE_SOURCE`` is ``ENABLED``.
* PHASESEL 2'b10 selects CLKOS3 (2'b00 CLKOS, 2'b01 CLKOS2, 2'b11 CLKOP).
* PHASEDIR 0 delays the output, 1 advances it.
* The falling edge of PHASESTEP moves the output by one step, and
  PHASELOADREG is not needed for it. The guide leaves open whether
  PHASELOADREG takes a staged step or loads the static phase again, so the
  image holds it low. ``pwe_phase_control`` has a parameter
  (``LOAD_AFTER_STEP``) that adds a PHASELOADREG pulse after each step for
  the other reading. The testbench does not model it.
* Stepping an output by 40 eighths gives back the same waveform, and the
  dynamic phase survives a loss of lock without a PLL reset.

A PLL reset is assumed to restore the static phase, but the guide does not
say so, and it would also stop ``clk_core``. The image therefore steps back
to the built phase after a board reset instead (Clocks and resets guide).
A step moves the forwarded clock while the controller issues nothing, which
the pipelined parts without a DLL are assumed to tolerate.

SPI
~~~

The host bus is SPI mode 0 at up to 10 MHz (100 ns per bit). The core
samples SCK, chip select and MOSI through one two-flop synchronizer on the
50 MHz clock, and MISO steps 40 to 60 ns after each rising SCK edge at the
register. The host samples MISO on the rising edge, so the bit it samples was
set up after the previous rising edge. The SCK input path and the MISO output
path together take 3 to 10 ns (assumed), the board 1 ns each way (assumed),
and the host needs 10 ns of setup and 5 ns of hold (assumed).

.. list-table:: SPI at 10 MHz
   :header-rows: 1

   * - Path
     - Budget
     - Margin
   * - MISO setup at the host
     - 100 - 60 - 10 - 2 - 10
     - 18 ns
   * - MISO hold at the host
     - 40 + 3 + 2 - 5
     - 40 ns
   * - MOSI hold after SCK rises (host changes it on the falling edge)
     - 50 - 20 - 4
     - 26 ns
   * - SCK high or low time against one core period and settling (25 ns)
     - 50 - 25
     - 25 ns

A register must answer within the dummy byte, 8 SCK periods (800 ns, about 36
core cycles after synchronization), because the slave drops a request that
meets one still open.

USB bridge
~~~~~~~~~~

The bridge drives a 60 MHz clock (16.67 ns) into a bank 4 pin, which has no
PCLK, so ``usb_clk`` reaches a DCC and the primary clock network through
general routing. ``pwe_trace_bridge`` drives ``usb_rd_n``, ``usb_wr_n``,
``usb_oe_n``, ``usb_data`` and the data enable from fabric flip-flops on the
rising edge, and captures ``usb_rxf_n``, ``usb_txe_n`` and ``usb_data`` on the
falling edge. ``usb_siwu_n`` is tied high. None of these flip-flops sits in an
I/O cell, so each path adds fabric routing at both ends. Let *D* be the
insertion delay from the ``usb_clk`` pin to the clock pin of a flip-flop, *Q*
the delay from that clock pin through the flip-flop and the routing to its
pin, and *I* the delay from an input pin to the flip-flop that captures it.

.. list-table:: USB bridge figures
   :header-rows: 1

   * - Figure
     - Value
   * - ``usb_clk`` period
     - 16.67 ns
   * - bridge output valid after its clock edge (assumed)
     - 1.0 to 7.15 ns
   * - bridge input setup (assumed)
     - 7.5 ns
   * - bridge input hold (assumed)
     - 0 ns
   * - board flight, each way (assumed)
     - 0 to 0.5 ns
   * - ECP5 input buffer at LVCMOS33, pin to fabric (assumed)
     - 0.92 to 0.97 ns
   * - ECP5 output buffer at LVCMOS33, data or enable to pin (assumed)
     - 1.5 to 4.0 ns
   * - DCC and primary clock network to a slice (assumed)
     - 0.5 to 2.0 ns

The bridge figures are those of a synchronous FIFO bridge. Each row below
takes the end of the flight that hurts it. The routed part of each delay
comes from the SDF file that nextpnr writes for the run (``timing.sdf``). It
contains the routing from the ``usb_clk`` pad to the DCC, each flip-flop's
clock to Q, setup and hold, the routing between the flip-flops and the I/O
cells, and the LUT that inverts the data enable into the I/O cell. It holds
no delay for the I/O cells themselves, and it gives 0 ns for the DCC and for
the primary network from the DCC to every clock pin, although nextpnr's
routing graph puts 50 ps on most switches of that network. The last three
figures of the table stand in for those parts. The input buffer is the speed
grade 8 figure of the Project Trellis timing database, which nextpnr does not
apply. The output buffer keeps this budget's earlier output figure, now
counted from the I/O cell's data or enable input, and it covers the
database's 1.82 to 2.19 ns for data and 2.11 to 2.54 ns for the enable. No
document gives the DCC and the primary network.

.. list-table:: USB bridge at 60 MHz
   :header-rows: 1

   * - Path
     - Margin
     - Condition
   * - strobes and data toward the bridge, setup
     - 16.67 - 7.5 - 1.0 - *D* - *Q* = 8.17 - *D* - *Q*
     - *D* + *Q* at most 8.17 ns
   * - strobes and data toward the bridge, hold
     - *D* + *Q* - 0
     - always met
   * - bridge outputs captured on the rising edge, hold
     - 1.0 - 0.5 - *D* + *I* - hold = 0.5 - *D* + *I* - hold
     - *D* - *I* at most 0.5 ns less the hold
   * - bridge outputs captured on the falling edge, setup
     - 8.335 - 7.15 - 0.5 + *D* - *I* - setup = 0.685 + *D* - *I* - setup
     - *I* - *D* at most 0.685 ns less the setup
   * - bridge outputs captured on the falling edge, hold
     - 16.67 + 1.0 - 8.335 - 0.5 - *D* + *I* - hold = 8.835 - *D* + *I* - hold
     - *D* - *I* at most 8.835 ns less the hold

*D* is taken at the flip-flop that launches or captures each path, with its
least value where that is worse. Setup and hold are those that nextpnr gives
for the capturing flip-flop. The bridge inputs are captured on the falling
edge, because the rising edge would need the data routed about as long as
the clock.

``make pnr`` and ``make pnr-seeds`` run ``scripts/bridge_timing.py`` after
the timing summary. It reads the figures from the table above and the SDF
file of each seed. It walks from the ``usb_clk`` pad through the DCC to every
clock pin, back from the data and enable input of each output's I/O cell to
the flip-flops that drive it, and forward from each input pad to the
flip-flops that capture it, and it checks the routed part of every path
against the arrival times of ``report.json``. It then evaluates every row for
every path. A negative margin, an input captured on the rising edge, a
disagreement with ``report.json``, or a pad, flip-flop, figure or SDF line
that it cannot find or read fails the run. As for the clocks, the committed
seed and at least one other must pass, and every seed is printed
(``--paths`` lists each path). The flow self-test runs the check on a test
design on the same pins and fails it on planted faults.

The routed image of commit 6f0baef (run 26) gives the following figures,
from the four seeds of ``make pnr-seeds`` (ns, 19 output and enable paths
and 10 input paths a seed). The routed part is what nextpnr gives, and *D*,
*Q* and *I* add the assumed figures. The floorplan binds the bridge to a
region beside its pins (``flow/floorplan.py``).

.. list-table:: USB bridge on the routed image, 6f0baef
   :header-rows: 1

   * - Seed
     - *D*, routed
     - *D*
     - *Q*, routed
     - *Q*
     - *I*
     - Setup toward the bridge
     - Hold toward the bridge
     - Setup on the falling edge
     - Hold on the falling edge
   * - 3 (committed)
     - 1.94 to 2.10
     - 3.36 to 5.07
     - 1.51 to 3.36
     - 3.01 to 7.36
     - 2.06 to 3.30
     - -4.26 (``usb_data[4]`` enable)
     - 6.38
     - 0.75
     - 5.59
   * - 1
     - 1.94 to 2.10
     - 3.36 to 5.07
     - 1.18 to 3.17
     - 2.68 to 7.17
     - 1.91 to 2.69
     - -4.07 (``usb_data[4]`` enable)
     - 6.04
     - 1.36
     - 5.44
   * - 2
     - 1.94 to 2.10
     - 3.36 to 5.07
     - 1.39 to 3.37
     - 2.89 to 7.37
     - 1.97 to 3.07
     - -4.28 (``usb_data[7]`` enable)
     - 6.26
     - 0.98
     - 5.50
   * - 4
     - 1.99 to 2.24
     - 3.41 to 5.21
     - 1.40 to 3.05
     - 2.90 to 7.05
     - 2.04 to 2.95
     - -4.09 (``usb_data[2]`` enable)
     - 6.31
     - 1.14
     - 5.44

The setup toward the bridge is not met on any seed. It misses by 4.26 ns on
the committed seed and by 4.07 ns on the best seed, and the worst path is
the data enable, which one flip-flop drives through an inverting LUT to all
eight ``usb_data`` I/O cells. The clock takes 1.94 to 2.24 ns of general
routing to its DCC, and the outputs take 1.2 to 3.4 ns from their clock
pins to their I/O cells. Even with the DCC and the network at 0 ns and the
output buffer at the largest Trellis figures (2.19 ns for data, 2.54 ns for
the enable), the committed seed misses by about 0.8 ns. The hold toward the
bridge and both falling-edge rows are met on every seed, the falling-edge
setup with the least margin (0.75 ns on the committed seed). With the
outputs and the enable in the output registers of their I/O cells, *Q*
would be the output figure alone and the condition would return to *D* at
most 4.17 ns, which the routed 2.10 ns and the input buffer meet only while
the DCC and the network take at most 1.1 ns.

MDIO
~~~~

MDC runs at 2.5 MHz (400 ns). The PHY samples MDIO on the rising MDC edge
with 10 ns of setup and hold, and drives read data 0 to 300 ns after it. The
master launches MDIO at the falling MDC edge on both sides. On the ASIC side
it runs on MDC itself, which gives 200 ns of setup and hold less the skew
between the two pins. On the FPGA side it runs on the core clock with an
enable at the core edge where the registered MDC wave rises, and the output
register, clocked on the falling core edge with an enable from the edge
where the wave falls, changes MDIO 10 ns after MDC falls. That gives 190 ns
of setup and 210 ns of hold less the skew.

.. list-table:: MDIO at 2.5 MHz
   :header-rows: 1

   * - Path
     - ASIC side
     - FPGA side
   * - MDIO setup at the PHY (10 ns needed)
     - 190 ns
     - 180 ns
   * - MDIO hold at the PHY (10 ns needed)
     - 190 ns
     - 200 ns
   * - read data setup at the master (300 ns after MDC rises)
     - 100 ns less the round trip
     - 100 ns less the round trip
