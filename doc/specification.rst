Pseudowire termination subsystem
================================

The subsystem terminates four gigabit MPLS network ports into four gigabit
attachment ports. A frame from a network port is checked by its MAC, crosses
into the 50 MHz core, and has its label stack walked to one of 512
pseudowire contexts. The control word's sequence number places its payload in
one of the context's 16 slots of 1,536 bytes in three external SRAMs. A
release scanner hands each context's payloads to the context's attachment
port in sequence order, and an egress reader streams them out. In the return
direction, an attachment frame is mapped to a context and leaves on a
network port with labels and a sequenced control word pushed in front.

The register-level and port-level view is in the interface guide
(``doc/interface.rst``). This guide gives the behaviour behind it.

Frames in the network direction
-------------------------------

Receive MAC
~~~~~~~~~~~

The receive MAC takes one byte per ``clk_rx`` cycle, strips the preamble and
start delimiter, checks the FCS and strips it. It writes the frame into its
receive FIFO as 32-bit words. A frame is admitted to the FIFO only if, at its
start delimiter, the FIFO has room for a frame of 1,600 bytes. Otherwise the
whole frame is dropped and counted, so the core never sees part of a frame
from an overflow. The core reads the FIFO one word per cycle, 1.6 Gb/s
against 1 Gb/s of line rate, and starts reading a frame before its end has
arrived.

Label-stack walk
~~~~~~~~~~~~~~~~

Each network port has its own classifier. It works on the 32-bit word stream
and checks, in order:

1. The destination address must equal the port's ``PORT_MAC`` address.
2. One 802.1Q tag (TPID ``0x8100``) may follow the source address. Its VLAN
   is ignored.
3. The EtherType must be ``0x8847``.
4. The label stack is walked from the top, at most four labels. Labels 0 and
   2 (explicit null) and the four ``TUNNEL_LABEL`` entries are popped. Any
   other label from 0 to 15 is a reserved label and drops the frame. A label
   in the range ``LABEL_BASE`` to ``LABEL_BASE`` + 511 is the pseudowire
   label and selects context label - ``LABEL_BASE``. ``LABEL_BASE`` must lie
   between 16 and 2\ :sup:`20` - 512, and the range never wraps. Any other
   label drops the frame as unknown. The pseudowire label must carry the
   bottom-of-stack bit. A fifth label, or a bottom of stack reached without
   a pseudowire label, drops the frame as a stack error. TTL is ignored.
5. If the context has ``control word`` set, the next word is the control
   word. Its first nibble must be 0, its fragment bits must be 00, and a
   non-zero length field *L* must be at least 18. A non-zero *L* gives the
   payload length as *L* - 4. The sequence number is bits 15 to 0. Without
   a control word the sequence number is 0.
6. The payload, the Ethernet frame carried by the pseudowire without its
   FCS, must be 14 to 1,536 bytes long.

Every check that fails drops the frame and counts it once, under the first
reason found. Checks 1 to 5 are decided before the payload is written, so
such a frame never reaches the engine. Four checks are known only at the
frame end, after the packet has been allocated a slot: the MAC's error flag
(a frame cut short inside its header counts here too), a length field
larger than the bytes that follow, a payload over 1,536 bytes and a payload
under 14 bytes. They are taken in that order, and the packet ends with its
good flag low, so the engine aborts it. A payload shorter than 60 bytes is
padded with zeros on the attachment port.

Every header before the payload is a whole number of 32-bit words plus the
14 bytes of the Ethernet header, so the payload always starts at byte 2 of a
word. The classifier shifts by two bytes and packs the payload into 96-bit
rows, row *r* of a slot holding payload bytes 12 *r* to 12 *r* + 11.

Payload memory
~~~~~~~~~~~~~~

Row *r* of slot *s* of context *c* is stored at word address
*c* x 2048 + *s* x 128 + *r* in all three devices, bytes 0 to 3 of the row
in device 0, bytes 4 to 7 in device 1 and bytes 8 to 11 in device 2. This is
the interleave of the architecture (word *k* in device *k* mod 3 at address
*k* div 3 within the slot), written as one row per cycle. Bits 35 to 32 of
every word hold even parity of bytes 3 to 0. A parity error on a read is
counted and raises ``IRQ_STATUS[9]``, and the data is passed on unchanged.

Rows go to the devices' write queues through one ingress arbiter, round
robin over the four classifiers, one row per cycle. After a packet's last
row, a marker enters every write queue. Each controller returns a marker
once every earlier write of its queue has been issued to the pins, and the
packet's commit or abort reaches the engine when all three markers are back.

Egress
~~~~~~

A release entry names a context, a slot and a payload length. The egress
reader of the attachment port reads the slot in bursts of at most 16 rows,
only when its buffer has room for the whole burst, and the four readers are
served round robin by burst. The reader writes the payload to its transmit
FIFO one 32-bit word per cycle. The transmit MAC starts a frame once the
whole frame or 64 words of it are in its FIFO, pads it to 60 bytes and
appends the FCS. A read done frees the slot when the last row is back.

Sequencing
----------

State
~~~~~

The sequence engine owns all context and slot state and changes it one
event per cycle in a pipeline with forwarding. A context holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - *E*
     - expected sequence, the sequence of the head slot
   * - *H*
     - head slot
   * - *T*
     - next slot for an unsequenced arrival
   * - slot state
     - empty, filling, present or reading, for each of the 16 slots
   * - lap bit
     - for each filling slot, set when it was reserved one lap ahead of the window
   * - synchronized
     - *E* is valid
   * - first pending
     - a packet that will set *E* is filling, with its sequence
   * - loss armed, loss start
     - the loss wait of a missing head and its start time
   * - bad run
     - consecutive late or out-of-window arrivals while all slots are empty

A slot descriptor holds the payload length and the commit time. Times are
20-bit counts of a 1 µs tick derived from the core clock, and every time
comparison is made modulo 2\ :sup:`20`.

The sequence space has 65,535 values, 1 to 65,535, and 65,535 is followed
by 1. The distance *d* of sequence *q* from *E* is *q* - *E* if *q* >= *E*,
else *q* - *E* + 65,535. A sequenced arrival goes to slot (*H* + *d*) mod
16.

Allocation reserves, commit decides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An arrival is allocated as soon as its header has been walked, before its
FCS is known. Allocation only reserves a slot. Every change of *E*, *H* or
of the synchronized state, every window-full skip and every resynchronization
takes effect when the packet commits good, and nothing of it is left when the
packet aborts. A frame with a bad FCS therefore changes no sequence state.

.. list-table:: Allocation on an enabled, sequenced, synchronized context
   :header-rows: 1

   * - Arrival
     - Outcome
   * - sequence 0
     - dropped, sequence error
   * - *d* 0 to 15, slot empty
     - reserved, slot filling
   * - *d* 0 to 15, slot filling or present, lap bit clear
     - dropped, duplicate
   * - *d* 0 to 15, slot filling with lap bit set
     - held until that reservation commits or aborts
   * - *d* 0 to 15, slot reading
     - held, see below, then out of window
   * - *d* 16 to 31, another lap reservation of the context pending
     - held until it commits or aborts
   * - *d* 16 to 31, slots at distances 0 to *d* - 16 all empty
     - reserved with the lap bit, slot filling
   * - *d* 16 to 31, a slot at distances 0 to *d* - 16 reading
     - held, then out of window
   * - *d* 16 to 31, a slot at distances 0 to *d* - 16 filling or present
     - held, then out of window
   * - *d* 32 to 32,767
     - dropped, out of window
   * - *d* 32,768 to 65,534
     - dropped, late

A held arrival is answered ``ALLOC_RETRY``. Its classifier repeats the
request every 16 cycles and keeps its payload in the receive FIFO. After 16
µs it repeats the request as final, and a final request is decided by the
table with every hold read as a drop. The hold covers the cases where the
slot will free itself within a few microseconds at line rate: a slot still
being read after a release chain, and a lap reservation whose commit will
move the window.

A final request that is dropped sets the context's hold-failed flag, and the
next read done of the context clears it. While the flag is set, every hold
of the context is answered at once as the drop it would become. Without
this, a context whose attachment port is paused would hold its network port
for 16 µs per arrival and starve every other context on that port.

A drop decided at allocation is not yet known to be a good frame. The
classifier drains the frame and sends the engine its verdict at the frame
end. The context's drop counter and its bad run change only for a verdict
with a good FCS, so a bad frame changes no sequence state and no context
counter.

On commit good:

- A plain reservation becomes present and takes the commit time.
- A lap reservation is at distance *d* = 16 + ((*s* - *H*) mod 16) from the
  head. If the slots at distances 0 to *d* - 17 are all empty, the *d* - 15
  sequences from *E* are skipped and counted, *E* and *H* advance by *d* -
  15, and the slot becomes present at distance 15. Otherwise the slot is
  emptied and the packet is counted out of window.

On abort, the slot is emptied and nothing else changes.

First packet and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An unsynchronized context reserves slot *H* for its first arrival with a
non-zero sequence, and records that sequence. While that packet is pending,
every other arrival of the context is held, and its final request is dropped
as out of window. When it
commits good, *E* takes its sequence and the context is synchronized. When
it aborts, the context stays unsynchronized.

A late or out-of-window drop of a good frame while all 16 slots are empty
adds one to the bad run. A reservation, or any other good verdict, clears
it, and a retry leaves it unchanged. When the bad run reaches a
non-zero ``resync threshold``, the context becomes unsynchronized. Its next
arrival is handled as a first packet, and its good commit is counted as a
resynchronization.

Release
~~~~~~~

A head is missing when its slot is empty. A filling or reading head is not
missing. A present head is due when its jitter delay is 0, or when the time
since its commit is greater than the jitter delay. A due head is released if
its attachment port has a release credit. The release moves the slot to
reading, pushes a release entry, spends a credit and advances *E* and *H*.
The engine then puts a follow-on release event for the same context into its
own pipeline, so a context can release a run of packets without waiting for
the scanner. The chain ends when the new head is not present and due, or the
port has no credit left. A commit that makes the head present and due
starts such a chain too, so an in-sequence packet with a jitter delay of 0
does not wait for a sweep.

Each scanner owns 128 contexts (context *c* belongs to scanner *c* mod 4)
and reads the timer shadow of two of them per cycle, so a sweep takes 64
cycles. A due present head becomes a release request and an expired loss
wait a skip request, each only while the attachment port has a credit. The
engine checks every request against its own state, so a stale request does
nothing. A head that became due stays due for the scanner until the shadow
shows another head, even after the 20-bit timer wraps. The engine writes a
context's shadow whenever the head moves, the head slot's state or commit
time changes, the loss wait is armed or disarmed, or the configuration
changes.

Loss wait
~~~~~~~~~

A missing head with a present slot behind it starts its loss wait. The wait
starts at the commit time of the first present slot after the head in
sequence order. Whenever an event leaves the head missing and unarmed with a
present slot behind it, a follow-on event reads that slot's commit time and
arms the wait. The events are a commit, an abort, a release, a skip, a lap
commit and a read done of the head slot. Once armed, the start stays until
the head moves, and every move disarms it. The wait has expired when
the time since the start is greater than ``loss wait``. A skip request then
skips every missing head up to the first slot that is filling, present or
reading, counts each sequence passed, and re-arms or chains as above.

Unsequenced contexts
~~~~~~~~~~~~~~~~~~~~

A context without ``sequenced`` ignores the sequence number. An arrival takes
slot *T* if it is empty, and *T* advances. If slot *T* is reading the
arrival is held as above, and if it is filling or present the arrival is
dropped as out of window. There is no late, duplicate, sequence error or
loss wait. *H* never rests on an empty slot while a later slot is in use. It
steps over an aborted slot at once, without counting, so an aborted packet
neither stalls nor reorders the traffic behind it.

Release order across contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packets of one context leave in sequence order. Packets of different
contexts on one attachment port leave in the order of their releases, and
that order is free where the contexts' release windows overlap, because it
depends on the sweep position.

Disable and enable
~~~~~~~~~~~~~~~~~~

Clearing ``enable`` drops every new arrival at once, counted by the
classifier as context disabled. The context then drains: filling packets
complete, a missing head with a filling or present slot behind it is
skipped at once and counted, and present heads are released when due.
Setting ``enable`` again takes effect only when all 16 slots are empty,
which ``CTX_STATUS`` shows as drained. A write that sets ``enable`` before
then leaves the context disabled but stores the other fields. An enabled
context starts unsynchronized, keeps *E* and *H*, and sets *T* to *H*.
Writes of the timers, the attachment port and the resync threshold take
effect for the next event of the context. ``sequenced`` and ``control
word`` must be changed only while the context is disabled and drained.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - core
     - 50 MHz
     - classifiers, engine, scanners, readers, host bus, core sides of FIFOs
   * - sram
     - 150 MHz
     - SRAM controllers
   * - tx
     - 125 MHz
     - eight transmit MACs
   * - rx0 to rx7
     - 125 MHz ±100 ppm
     - eight receive MACs
   * - usb
     - 60 MHz
     - bridge interface

Every crossing is asynchronous. Multi-bit data crosses only in dual-clock
FIFOs with Gray-coded pointers or in a request and acknowledge handshake.

.. list-table:: Reset domains
   :header-rows: 1

   * - Domain
     - Reset by
     - Effect
   * - core and sram
     - ``rst_por_n``
     - everything, including all context state and every port
   * - receive port *m*
     - ``rst_por_n``, ``PORT_RESET[m]``, loss of ``clk_rx[m]``
     - the MAC and its FIFO are flushed. A frame the core is reading is ended with its error flag, aborted and counted in MAC counter 5. Frames on the wire during the reset, and complete frames flushed before the core read them, are not counted. The FIFO accepts nothing until the reset has ended in both clock domains
   * - transmit port *m*
     - ``rst_por_n``, ``PORT_RESET[8 + m]``
     - the MAC and its FIFO are flushed, ``txw_ready`` is low, and the egress reader discards the rest of its current frame, frees its slot and counts it in MAC counter 9. Later releases wait in the release queue until the reset ends, and the next frame starts clean. A frame already on the wire is cut
   * - usb
     - ``rst_por_n``, ``PORT_RESET[16]``
     - the bridge interface and its FIFO pointers

A receive clock is supervised from the core. If ``clk_rx[m]`` shows no edge
for 2 µs, port *m* is held in reset. Once the clock has toggled steadily for
100 µs the port is released, without any reset of the core.
