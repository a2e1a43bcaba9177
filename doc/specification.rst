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

Trace capture keeps a record of every sequencing event and frame end in a
buffer that you read through a USB FIFO bridge, so that a loss or a skip can
be seen in the order it happened.

The register-level and port-level view is in the interface guide
(``doc/interface.rst``), which also gives the trace record format and the
bridge protocol. This guide gives the behaviour behind it.

Frames in the network direction
-------------------------------

Receive MAC
~~~~~~~~~~~

The receive MAC takes one byte per ``clk_rx`` cycle, strips the preamble and
start delimiter, checks the FCS and strips it. A frame whose preamble holds a
byte other than 0x55, or which has no preamble byte before its start
delimiter, is dropped and counted in MAC counter 11. It writes the frame into its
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
   2 (explicit null) and the four ``TUNNEL_LABEL`` entries are popped, also
   an entry that lies in the pseudowire range. Any other label from 0 to 15
   is a reserved label and drops the frame as reserved (counter 4), whatever
   its bottom-of-stack bit. A label in the range ``LABEL_BASE`` to
   ``LABEL_BASE`` + 511 is the pseudowire label and selects context label -
   ``LABEL_BASE``. ``LABEL_BASE`` must lie
   between 16 and 2\ :sup:`20` - 512, and the range never wraps. Any other
   label drops the frame as unknown. The pseudowire label must carry the
   bottom-of-stack bit. A fifth label, or a bottom of stack reached without
   a pseudowire label, drops the frame as a stack error. TTL is ignored.
   One entropy label pair may sit above the pseudowire label, as described
   below.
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
frame end, after the packet has been allocated a slot: the MAC's error flag,
a length field larger than the bytes that follow, a payload over 1,536 bytes
and a payload under 14 bytes. They are taken in that order, and the packet
ends with its good flag low, so the engine aborts it. A payload shorter than
60 bytes is padded with zeros on the attachment port.

Entropy label pair
^^^^^^^^^^^^^^^^^^

An entropy label pair (RFC 6790) is the entropy label indicator, label 7,
followed by the entropy label. The walk steps over one pair anywhere above
the pseudowire label: directly ahead of it, or above a tunnel or
explicit-null label. The entropy label's value, traffic class and TTL are
never interpreted, so any 20-bit value is taken, 0 to 15 and the pseudowire
range included. The pair does not count toward the limit of four labels,
so a stack holds at most six label words and the longest header, with a
VLAN tag and a control word, is 46 bytes. That leaves exactly 14 bytes of
payload in a 64-byte frame.

The walk drops a frame with a pair as a stack error (counter 6) when the
indicator carries the bottom-of-stack bit, when the entropy label carries
it, or when the frame ends inside the pair. A second indicator in one stack
is a reserved label (counter 4). An indicator found where a fifth counted
label would be is a stack error, as any label word there. A ``TUNNEL_LABEL``
entry of 7 is popped as a tunnel label and never starts a pair, so you
should keep those entries at 16 or above. Each classifier
counts the frames that it accepted with a pair in classifier counter 14,
once per frame counted in counter 1. The return direction never pushes an
entropy label.

The pair lengthens the header by 8 bytes. A 128-byte frame with a pair
carries 8 bytes less payload, so the frame rate, the classifier's one word
per cycle and the SRAM load are those of a frame without it. The trace
records do not show the pair. A frame with a pair gives the same records as
one without, and its network receive frame end (kind 10) counts the pair's
8 bytes.

Frames cut inside the header
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A frame that the MAC flags carries its error class in place of its last
word (Interfaces guide, Receive word stream). The walk takes one word per
cycle. It checks the destination address on each of its two words, the
EtherType and tag on the word that holds them, and each label and the
control word on the word that holds its last byte, because every one of
them straddles two words. A drop found on a word before the last stands. When the last word of a flagged frame
arrives while the walk is still in the header, on any word up to the one
holding the last byte of the control word (or of the pseudowire label when
the context has no control word), the frame is counted once under the MAC's
error flag (counter 12), wherever in the stack or the pair it ends. A
flagged frame whose header was accepted before its last word reaches the
frame end checks, so it is counted under counter 12 as well.

A frame that the MAC does not flag is at least 60 bytes long and always
holds the longest header, so it never ends inside the header. The walk
still gives an unflagged stream that ends there a reason (destination 2,
EtherType 3, label stack or pair 6, control word 7), which only a unit
testbench can drive.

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

Memory test
~~~~~~~~~~~

Each SRAM controller holds a memory test unit on ``clk_sram``. A test writes
and reads back a word range of its device at full bus rate, in runs of 32
writes followed by 32 reads of the same addresses, with one idle cycle at
each change of direction. The last run covers what is left of the range.
Words are written on all 36 lanes exactly as the pattern gives them, without
parity, and every word read is compared on all 36 lanes.

.. list-table:: Test patterns, word *k* of the range at address *a*
   :header-rows: 1

   * - Pattern
     - Word
   * - 0, address in data
     - *a* in lanes 19 to 0, *a* bits 15 to 0 in lanes 35 to 20
   * - 1, inverse address
     - the inverse of pattern 0
   * - 2, LFSR
     - a Galois LFSR (x^32 + x^22 + x^2 + x + 1) in lanes 31 to 0, shifted right once per word with toggle mask 0x80200003. Word 0 of the range is the seed, and a seed of 0 is replaced by 1. Lanes 35 to 32 hold the last four bits shifted out, the newest in lane 32, and are 0 before the first step.
   * - 3, walking one
     - a single 1 in lane *k* mod 36

A test counts the words read back wrong (saturating at 2^24 - 1), ORs the
difference of every wrong word into a 36-bit lane mask, and keeps the first
wrong word in read order with its address and its expected and received
words. An abort ends the test after the reads of its current run. A test
started while one runs on that device is ignored. The results stay valid
from done until the next done. While a test runs the controller takes no
write or read request, and a test must be started only with the controller
idle, because it overwrites the range.

Egress
~~~~~~

A release entry names a context, a slot and a payload length. The egress
reader of the attachment port reads the slot in bursts of at most 16 rows,
only when its buffer has room for the whole burst, and the four readers are
served round robin by burst. The reader writes the payload to its transmit
FIFO one 32-bit word per cycle. The transmit MAC starts a frame once the
whole frame or 64 words of it are in its FIFO, pads it to 60 bytes and
appends the FCS. A read done frees the slot when the last row is back.

Memory maintenance
~~~~~~~~~~~~~~~~~~

Maintenance lets you test the payload memory and move the SRAM clock phase
without a new image. While ``MEM_CONTROL[0]`` is set the engine refuses every
allocation under its own reason and makes no release: a head that falls due
is marked ready in its timer shadow, as for an attachment port without
credit, so no entry reaches a release queue. Loss and jitter timers keep
counting, and a head that fell due is released once maintenance ends,
outside the latency limit. Frames under way finish. The return direction
does not use the SRAMs and is unaffected.

The memory is idle once no allocation is open, every release queue is
empty, no egress reader holds a taken entry, every read done has been
consumed and every SRAM controller and its queues are empty. The host block
latches this after 16 quiet core cycles in a row and keeps it until
maintenance ends. The latch is safe because every one of these five can only
be started by an allocation or a release, which maintenance forbids: a
queue that is empty in maintenance stays empty, so only the memory test and
the phase step that the host block allows afterwards use the memory. The 16
cycles outlast both the engine's pipeline, which still finishes events taken
in the cycle before maintenance reached it, and the one-cycle gaps of a
hand-off between two units.

A test is accepted only when the memory is idle and ``OCCUPIED_SLOTS`` is 0,
so it overwrites no payload that a context still holds and no table clear is
needed after it. Because no release is made in maintenance, contexts cannot
drain there: stop the traffic and let the contexts release what they hold
before you enter maintenance for a test. A phase step is accepted only when
the memory is idle and no test runs, because the forwarded clock can stretch
or shorten during the step. Maintenance cannot be cleared while a test runs
or a step is pending, since either would then meet traffic on the SRAM bus.
A running test can be aborted and stops at the end of its current run.

Frames in the return direction
-------------------------------

Each attachment port has an encapsulator. It takes the frames of its
receive MAC, maps each one to a pseudowire context by its outer VLAN, and
hands it to the context's network port with an Ethernet header, one or two
labels and a control word pushed in front. The frame is buffered whole
before it is numbered, so only a frame that is good and admitted takes a
sequence number, and the far end never sees a gap that this end made.

Frame buffer and checks
~~~~~~~~~~~~~~~~~~~~~~~

The encapsulator writes every word of the receive word stream into a frame
buffer of 1,024 words, a ring that holds two frames of the longest length
that the MAC delivers (1,600 bytes), each behind six descriptor words. When
the ring is full the encapsulator stops taking words, and the MAC's receive
FIFO holds the rest. The frame's
outer VLAN is taken from bytes 12 to 15. If they carry TPID ``0x8100``, the
map index is the VLAN ID (bits 11 to 0 of the tag), otherwise it is 0, so
untagged and priority-tagged frames share entry 0. The frame, tag included,
is carried unchanged as the payload.

At the frame end the encapsulator decides, in this order, and counts a
dropped frame once under the first reason found:

1. The MAC flagged the frame (bad FCS, length error, RX_ER, or cut by a port
   reset).
2. The payload, the frame without its FCS, is longer than 1,536 bytes, the
   size of a slot at the far end.
3. The ``VLAN_MAP`` entry of the map index is not valid.
4. The context's ``CTX_RETURN`` enable is clear.

Frames shorter than 60 bytes never pass, because the MAC flags them.

Fields taken at the frame end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every field of a frame's header is taken at one point, the cycle in which
the frame's return table row is read after its last word. The row gives the
``CTX_RETURN`` settings and the ``RET_TUNNEL`` label. In the same cycle the
encapsulator copies ``RETURN_LABELS`` and the ``NEXT_HOP`` and ``PORT_MAC``
of the frame's network port. All of them are written into the frame's
descriptor words in the ring, and the frame is sent from that copy, so a
host write never reaches a frame that has already ended, however long it
waits for its network port.

The ``VLAN_MAP`` entry is read at least two cycles before the table row. A
host write to the same attachment port's map is held while a frame end is
between the two reads, so the entry that chose the context is still the
current one when the other fields are taken. The hold lasts at most the
wait for the table, which serves the host and eight users, two cycles each.

Only the sequence number is taken later, at admission, because a refused
frame must not take one. A write of ``RET_SEQUENCE``, or one that sets
``CTX_RETURN`` enable, therefore reaches the frames of the context that are
admitted after it, including those that ended before it.

Admission and numbering
~~~~~~~~~~~~~~~~~~~~~~~

Each network port takes one encapsulated frame at a time. The four
encapsulators ask for it round robin by frame, and an encapsulator sends
its frames in the order they arrived. When an encapsulator is granted the
port, it checks the room in the port's transmit FIFO of 1,024 words. If the
FIFO has room
for the whole encapsulated frame and the transmit port is not in reset, the
frame is admitted. It then takes the context's next sequence number and is
written into the FIFO at one word per cycle. Otherwise the frame is refused,
dropped whole and counted, and it takes no number. Because no other
encapsulator writes the FIFO while the port is granted, an admitted frame
always fits. When several attachment ports overload one network port, an
encapsulator can wait long enough for its frame buffer and its receive FIFO
to fill, and the receive MAC then drops whole frames at its FIFO (MAC
counter 4). Neither drop takes a number.

The architecture reserves room for a maximum encapsulated frame at
admission, because a frame streamed through would have to be numbered
before its FCS and length were known. The encapsulator buffers the whole
frame instead, so it admits against the frame's own length and numbers only
a frame whose FCS is good.

The next sequence number of a context is set to 1 when a write sets
``CTX_RETURN`` enable in a context where it was clear, or to the value
written to ``RET_SEQUENCE``, and it steps by one at every admitted frame,
from 65,535 to 1. A context with ``sequenced`` clear sends 0 in every
control word and keeps its next number unchanged. A sequenced context with
``control word`` clear sends no number, but its number still steps.

The return direction adds 18 to 30 bytes to a frame. A network port
therefore cannot carry a full attachment port of short frames. A 128-byte
attachment frame (148 byte times with preamble and gap) leaves as a
154-byte frame (174 byte times), so about 85% of an attachment port at line
rate fits into one network port. The rest is refused at admission.

Encapsulated frame
~~~~~~~~~~~~~~~~~~

.. list-table:: Encapsulated frame on network port *n*, in transmit order
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 6
     - destination address
     - ``NEXT_HOP`` address of port *n*
   * - 6
     - source address
     - ``PORT_MAC`` of port *n*
   * - 4, only if ``NEXT_HOP`` tagged is set
     - 802.1Q tag
     - TPID ``0x8100``, priority 0, DEI 0, ``NEXT_HOP`` VLAN ID
   * - 2
     - EtherType
     - ``0x8847``
   * - 4, only if ``CTX_RETURN`` tunnel is set
     - tunnel label entry
     - ``RET_TUNNEL`` label, ``RETURN_LABELS`` traffic class, bottom of stack 0, ``RETURN_LABELS`` TTL
   * - 4
     - pseudowire label entry
     - ``CTX_RETURN`` label, ``RETURN_LABELS`` traffic class, bottom of stack 1, ``RETURN_LABELS`` TTL
   * - 4, only if ``CTX_RETURN`` control word is set
     - control word
     - first nibble 0, flags 0, fragment bits 00, length 0, sequence number
   * - 60 to 1,536
     - payload
     - the attachment frame without its FCS

The transmit MAC appends the FCS. The length field is always 0, because
the control word and a payload of at least 60 bytes already make 64 bytes.
Every header is 14 bytes plus whole words, so the payload starts at byte 2
of a word, as it does in the network direction. The longest encapsulated
frame is 1,566 bytes without its FCS.

Resets
~~~~~~

A receive port reset ends the frame in progress with its error flag, and
the encapsulator drops it as a MAC error. While network port *n*'s transmit
port is in reset, every frame granted that port is refused. If the reset
starts while an admitted frame is being written, the encapsulator discards
the rest of the frame and counts it in MAC counter 9 of the port, as the
egress reader does on an attachment port. That frame keeps its number, so
the far end sees a gap, as it does for any frame lost on the wire. Every
admitted frame that has not been sent when the reset starts, whole in the
FIFO or cut on the wire, is counted in MAC counter 9 once the reset ends. A core
reset clears the return configuration and the sequence numbers in 512
cycles (10.24 µs) and the VLAN maps in 4,096 cycles (81.92 µs). Host writes
to them meanwhile are refused, and frames that end during the map clear are
dropped as having no map entry.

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

A slot descriptor holds the payload length and the commit time. The engine
and the scanners time heads and loss waits with the release timer, a 21-bit
count of sixteenths of a microsecond that steps every third or fourth core
cycle, 16 times in each 1 µs tick of ``TIME``, and whose top 17 bits are
the low 17 bits of ``TIME``. It wraps after 131 ms. Every age is taken modulo 2\ :sup:`21`, and
the design keeps every age that it compares below half the span (65.5 ms),
which is more than the longest jitter delay or loss wait (65,535 µs). How it
does that is given under Release and Loss wait below.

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
     - dropped, out of window, and the bad run grows (see resynchronization)
   * - *d* 32,768 to 65,534
     - dropped, late, and the bad run grows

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
  emptied and the packet is counted out of window, in context counter 4 and
  not in counter 0. It still writes a commit good record, and the classifier
  counts it in counter 1.

On abort, the slot is emptied and nothing else changes.

First packet and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An unsynchronized context reserves slot *H* for its first arrival with a
non-zero sequence, and records that sequence. While that packet is pending,
every other arrival of the context is held, and its final request is dropped
as out of window. An arrival with sequence 0 is dropped as a sequence error
here too, also while the first packet is pending. When the first packet
commits good, *E* takes its sequence and the context is synchronized. When
it aborts, the context stays unsynchronized.

A late or out-of-window drop of a good frame while all 16 slots are empty
adds one to the bad run. A reservation, or any other good verdict, clears
it, and a retry leaves it unchanged. When the bad run reaches the ``resync
threshold``, or 8 where the threshold is 0, the context becomes
unsynchronized. Its next arrival is handled as a first packet, and its good
commit is counted as a resynchronization. A context therefore follows a far
end that jumps beyond the window, after a long loss or a restart of its
numbering, once that many of its packets have been dropped.

Release
~~~~~~~

A head is missing when its slot is empty. A filling or reading head is not
missing. A present head is due when its jitter delay is 0, or when the time
since its commit is greater than the jitter delay, counted in sixteenths of
a microsecond, or when the engine has marked it ready. A due head is released if
its attachment port has a release credit. The release moves the slot to
reading, pushes a release entry, spends a credit and advances *E* and *H*.
The engine then puts a follow-on release event for the same context into its
own pipeline, so a context can release a run of packets without waiting for
the scanner. The chain ends when the new head is not present and due, or the
port has no credit left. A commit that makes the head present and due
starts such a chain too, so an in-sequence packet with a jitter delay of 0
does not wait for a sweep.

Each scanner owns 128 contexts (context *c* belongs to scanner *c* mod 4)
and reads the timer shadow of four of them per cycle, one from each of four
banks, so a sweep takes 32 cycles (0.64 µs). The shadow of a context holds:

.. list-table:: Timer shadow, 26 bits
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - head present
     - 1
     - the head is present and its commit time is known
   * - loss armed
     - 1
     - the head is empty and its loss wait is armed
   * - ready
     - 1
     - the present head is due whatever the time (jitter delay 0, or marked ready)
   * - deadline
     - 21
     - the first release timer value at which the head is due (commit time
       plus the jitter delay plus one step) or the loss wait has expired
       (start plus the wait plus one step)
   * - attachment port
     - 2
     - the port whose credit a release needs

A deadline is reached while the timer is less than half its span past it. A
due head becomes a release request while its port has a credit, and also
without one when it is due by its deadline and not yet ready. An expired loss
wait becomes a skip request whatever the credits, because a skip spends
none. The scanner keeps no other state, so it repeats a request on every
sweep until the shadow changes, and a request waits in a queue of 4 for its
bank. A row is read only while every bank queue has room for it and for the
rows still in the scanner pipeline. The engine checks every request against
its own state, so a stale request does nothing.

A follow-on that finds the head due but no credit for its port, or finds
the memory in maintenance (below), marks the head ready in the context
word, and the next head move clears the mark. The
shadow then shows the head as ready, so it stays due for the scanner and the
engine however long the port is without credit, also across timer wraps.
The engine writes a context's shadow whenever the head moves, the head
slot's state or commit time changes, the head is marked ready, the loss wait
is armed or disarmed, or the configuration changes.

Each scanner also sends a scrub request every 512 cycles, for the next of
its 2,048 slots in turn, so every slot is visited every 21 ms. The engine
takes it as a scanner request for that slot. If the slot is present and its
age is at least half the timer span, the engine writes its commit time as
exactly half a span ago. Such a slot is due whatever its jitter delay, and
it stays due until the next visit, so a packet that waited behind a head
without credit is released at once when it becomes the head.

Loss wait
~~~~~~~~~

A missing head with a present slot behind it starts its loss wait. The wait
starts at the commit time of the first present slot after the head in
sequence order. Whenever an event leaves the head missing and unarmed with a
present slot behind it, a follow-on event reads that slot's commit time and
arms the wait. The events are a commit, an abort, a release, a skip, a lap
commit and a read done of the head slot. Once armed, the start stays until
the head moves, and every move disarms it. If the start is already more than
``loss wait`` ago when the wait is armed, the start is set to ``loss wait``
and one step ago, so the shadow's deadline is reached at once and lies within
half the timer span. The wait has expired when the time since the start is
greater than ``loss wait``, counted in sixteenths of a microsecond. A skip request then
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
A write that sets ``enable`` again enables the context only if all 16 slots
are empty when the engine takes it, and it stores the other fields either
way. The Interfaces guide (Requests that meet) gives what the registers
show and when you write ``enable`` again. An enabled context starts
unsynchronized, keeps *E* and *H*, and sets *T* to *H*.
Writes of the timers, the attachment port and the resync threshold take
effect for the next event of the context. ``sequenced`` and ``control
word`` must be changed only while the context is disabled and drained.

Memory maintenance
~~~~~~~~~~~~~~~~~~

The host block drives the engine's ``maintenance`` input from
``MEM_CONTROL[0]``. The engine registers the input at every edge, so stage
C decides each event with the level of the cycle that the event spent in
stage B, the cycle in which it also samples the release timer. If the
input changes in cycle *t*, the first event decided with the new level is
the one in stage C in cycle *t* + 1. While the engine sees maintenance set:

- Every allocation is answered ``ALLOC_MAINTENANCE``. This comes before
  every other row of the allocation table, so it also holds for a disabled
  context, for a sequence 0 and for a final request. The allocation claims
  no slot and leaves the context word unchanged, the hold-failed flag
  included. Its trace record is written as for any other answer, with
  outcome 7 and slot 0. The classifier drops the frame and sends its
  verdict, which the engine traces and counts in no context counter, and
  which leaves the bad run unchanged.
- The engine makes no release. A follow-on that finds its head present,
  sequenced, at its slot and due handles it as for a port without credit.
  It marks the head ready in the context word and writes the timer shadow
  with the ready bit set, pushes no release entry, spends no credit and
  plans no follow-on. This covers a follow-on issued by a scanner request,
  by a commit that made the head present and due, by a read done of the
  head slot, and by a release or skip ahead of it in a chain. A follow-on
  that finds the head not yet due writes the shadow with its deadline, as
  usual.
- ``credit_available`` is 0 on every port, so a scanner sends no release
  request for a head whose shadow shows it ready, as for a port without
  credit. A head that becomes due by its deadline is still reported once,
  and the engine marks it ready.

Everything else works as usual: commits and aborts, read dones, verdicts,
scrubs, the arming of loss waits, skips of expired loss waits and of
draining contexts, and configuration and status accesses. A skip moves the
head and counts the sequences passed, and the present head that it reaches
is marked ready if due. The loss and jitter timers keep counting.

When maintenance ends, ``credit_available`` of a port with credit is 1
again from the first cycle in which the engine's register holds the low
level. The scanners then send a request for every head that is marked
ready, on their next sweep, as they do when a port's credit returns. The
engine issues a follow-on for each, releases the head and chains through
the present and due slots behind it, so every context releases its held
packets in sequence order. A head held by maintenance leaves within about
one sweep (32 cycles) of the end of maintenance plus the engine's queueing,
outside the latency limit (``maintenance_release`` measured 27 cycles for
four contexts). The sequences of refused frames are missing when
maintenance ends and are skipped by the loss wait like any loss.

Occupied slots and open allocations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine counts the slots whose state is not empty over all 512 contexts
and shows the count on ``occupied_slots[13:0]`` (register
``OCCUPIED_SLOTS``). An event changes the state of at most one slot, so the
count is kept from that slot's old and new state and changes at the edge at
which stage R writes the context word back. The count is a register written
at the same edge as the context table, so in every cycle it equals a
recount of the table. An event that stage A takes in cycle *n* changes the
count shown from cycle *n* + 4. It is 0 after reset, during the table clear
and after it.

``allocation_open`` is a register. It is 1 in a cycle if after the previous
edge a slot of the table is filling, or if an allocation was in stage B or
C in the cycle before that edge, because such an allocation may still be
accepted. A slot is filling from its reservation until its commit or abort.
The flag uses its own count of filling slots, kept like the occupied count.
Once the ``maintenance`` input has been 1 for one cycle, every allocation
that can still be accepted is covered by the flag, so a flag read as 0
while maintenance holds means that no slot is filling and none will be.

.. list-table:: Slot count outputs
   :header-rows: 1

   * - Output
     - Width
     - Value in cycle *n* + 1
   * - ``occupied_slots``
     - 14
     - slots not empty in the context table after the edge ending cycle *n*
   * - ``allocation_open``
     - 1
     - a slot filling after the edge ending cycle *n*, or an allocation in
       stage B or C in cycle *n*

The engine unit tests compare both outputs in every cycle with a recount of
every context word written to the table, and at the end of each test with a
full recount of the table and of the reference.

Protocol models
---------------

The sequencing rules and the engine pipeline that carries them are checked
by two Murphi models in ``formal/murphi``. You run both with ``make model``,
which needs ``rumur`` and a C compiler and fails if either model reports an
error, a deadlock, a cover property that is never reached, or does not
finish within ``MODEL_TIMEOUT`` (300 s). The checker runs on every hardware
thread unless you set ``MODEL_THREADS`` (for example ``make model
MODEL_THREADS=4``). ``make model-faults`` plants faults in copies of the
models (see Run results) and fails unless each one is caught with its own
error. Both models contain the same context
rules, the decide step of every engine event, between the markers ``begin
context rules`` and ``end context rules``. The make target refuses to run if
the two copies differ, so a change to a rule must be made in both files.

Context protocol model
~~~~~~~~~~~~~~~~~~~~~~

``context_protocol.m`` checks the rules at message level. Every engine event
is applied at once, and the messages between the classifiers, the engine, the
release queue, the egress reader, the scanner and the host interleave in any
order. A message that the receiving state does not expect is an error. The
model is shrunk in proportion to the real context:

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - slots per context
     - 3
     - 16
   * - sequence space
     - 1 to 13
     - 1 to 65,535
   * - window, lap reservation, out of window, late
     - *d* 0 to 2, 3 to 5, 6, 7 to 12
     - *d* 0 to 15, 16 to 31, 32 to 32,767, 32,768 to 65,534
   * - contexts, attachment ports
     - 1, 1
     - 512, 4
   * - release credits
     - 2
     - 16
   * - classifiers, packets each from allocation to commit or verdict
     - 2, 1
     - 4, 1 or more
   * - follow-on events waiting
     - 1, the newest
     - 4
   * - resync threshold
     - 2
     - configured
   * - memory maintenance
     - set and cleared at any time
     - ``MEM_CONTROL`` bit 0

It checks the following in every reachable state:

- A filling slot has exactly one writer and a reading slot exactly one
  holder among the release queue, the reader and its read done, so no slot
  is written while it is read and none is lost.
- The release queue never overflows and the credits add up to its depth.
- Every released payload carries the sequence that the head had when it was
  released (the classifier writes its sequence as the payload), and it is
  read back unchanged by the reader.
- Releases leave in increasing sequence order, and no release overtakes an
  older packet that is still filling or present.
- A loss wait is armed only in an enabled, synchronized context whose head is
  empty or filling, with a present slot behind it.
- An unsynchronized context holds nothing but its first packet, and a
  context has at most one lap reservation.
- No release is made and no allocation is accepted while maintenance is
  set.
- Whenever a slot is in use, some event other than a new arrival or a host
  write can still happen, so the context never waits for traffic to free it.
  In maintenance a present head may wait for the host to clear the bit, but
  every filling slot is still committed and every slot being read is freed,
  so the memory can go idle. Outside maintenance a held head is due and
  has a credit, so the scanner can release it.
- A due head with a credit is held in maintenance in some state (a cover
  property).

Time is abstract. A jitter delay or a loss wait can pass at any moment after
it starts, each commit is made with a jitter delay of 0 or not, and the
scanner can send a request from a view that has gone stale by the time the
engine sees it. Arrivals are drawn at the distances that select different
rows of the allocation table (every distance from 0 to 5, one out of window,
one late and sequence 0), and the sequence space is rotated after each event
so that the expected sequence reads 1. The rules are invariant under that
rotation. A dropped frame ends with a good or a bad verdict. The verdict
carries a late or a duplicate outcome, because the rules treat out of window
like late and a sequence error like a duplicate. A drop of a disabled
context sends no verdict, since the engine ignores it. A newer follow-on
replaces one that is still waiting. This is safe because every follow-on is
checked against the current word, and an event that changes its target
issues its own. The model leaves out the per-context counters (the skipped
count is not checked), the wrap of the release timer, more than one context on a
port, a change of ``sequenced`` while the context is enabled, and livelock,
since only states in which nothing can move are caught. The hold-failed flag
only turns a hold into a drop, so a fault in it is not seen by these checks.

The maintenance bit is read when the engine decides an event. An allocation
in maintenance is refused with its own outcome, changes nothing in the
context (not even the hold-failed flag of a final request) and is followed
by no verdict, because the classifier counts the drop itself. A verdict
with that outcome would change nothing either. A follow-on that finds the
head due in maintenance leaves it present, as for a port without credit.
Skips, commits, aborts and read dones go on as usual. The scanner keeps
sending requests in maintenance, which plan follow-ons that do nothing, and
the first request after the clear releases the head. That a held head is
released once the bit clears is checked as the absence of a deadlock
outside maintenance, so a livelock would not be seen. A run with rumur's
``liveness`` property (from every state, a state with the bit clear and
every slot empty can be reached) explored the 20.9 M states in 136 s but
had not finished the liveness proof after 10 minutes, at about 18,000
states a second with 17 M left, and was stopped.

Engine pipeline model
~~~~~~~~~~~~~~~~~~~~~

``engine_pipeline.m`` steps the engine one core clock at a time, with the
context word table, the slot descriptor table, the credit count, the
follow-on queue with its spare entry, the age counts of the scanner request
and of the follow-on queue head, the host wait count, the result and older
registers and every pipeline register of the engine below. A reference copy
of the context word and the descriptors is updated with the context rules at
stage C. The model fails if the word or descriptor that reaches stage C
differs from the reference, and it checks the same ownership, credit, data
and order properties as the protocol model, that no release is decided in
maintenance, that the follow-on queue never overflows its entries and the
spare, and that a host write is never still offered once it has waited its
bound.

Stage A takes events in this order: a forced host access, a scanner
request that has waited its patience (if there is room), the follow-on
queue head that has waited its patience, a read done, a commit, a verdict,
an allocation, a follow-on, a scanner request and a host access. An age
count rises in every cycle in which its request is offered and not taken,
stops at the patience of 2 cycles, and restarts when the request is taken.
The follow-on head restarts its count when it issues, so the entry behind it
starts at 0. The maintenance bit is read at stage C, as the credit is. The
host sets and clears it whenever no host write is waiting, and no new frame
arrives while it is set, which keeps the state count down. A request made
just before the bit is set still reaches stage C in maintenance and is
refused there.

The scanner also offers a scrub of the slot whose commit is waiting, so the
scrub can enter stage A one to three cycles behind that commit. A scrub
claims room like a scanner request, reads the slot's descriptor through the
same paths as a follow-on and writes back what it read. The model has no
time, so a present slot is always old enough to be rewritten, and a stale
descriptor written back by the scrub is released later with the wrong
sequence.

The host offers a configuration write (a disable, or an enable as
sequenced or unsequenced) whenever none is waiting and the spare follow-on
entry is free. Once a write has waited the model's host wait, stage A takes
it ahead of every other event and whatever the room, as long as the
follow-on claims (the queue's entries and the valid events in stages B, C
and R) leave the spare entry free. Nothing stalls after stage A, so a write
taken at its bound reaches stage R three cycles later.

The model therefore proves a weaker claim than an answer within the bound
under any host traffic. A host write is taken at its bound whenever the
spare entry was free when the write was offered. Without that condition,
back-to-back writes are not always taken at their bound, because a forced
write can find the spare entry still held by the follow-on of the forced
write before it. The SPI bus spaces host accesses by at least 160 core
cycles, and the spare entry is free again within about 90 cycles of a
forced write (see Forced host grant). The model does not check that
figure, because one context never runs the long release chains that hold
the entry. The engine unit test ``forced_host_grant`` runs four chains of
15 releases under back-to-back host accesses instead.

It uses the following sizes. The context is enabled sequenced only, and at
most one source raises a request between two clock edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - slots per context, sequence space
     - 2, 1 to 9
     - 16, 1 to 65,535
   * - window, lap reservation, out of window, late
     - *d* 0 to 1, 2 to 3, 4, 5 to 8
     - *d* 0 to 15, 16 to 31, 32 to 32,767, 32,768 to 65,534
   * - contexts
     - 1
     - 512
   * - release credits
     - 1
     - 16
   * - classifiers, packets each from allocation to commit or verdict
     - 1, 1
     - 4, 1 or more
   * - follow-on queue, counted by the room check
     - 2, and 2 more for aged scanner requests and a forced host write
     - 4, and 4 more for aged scanner requests and a forced host write
   * - patience of a scanner request and of the follow-on head
     - 2 cycles
     - 2 cycles
   * - host wait before the forced grant
     - 2 cycles
     - 8 cycles
   * - scrubs
     - the slot of a waiting commit
     - every slot in turn, every 512 cycles
   * - resync threshold
     - 2
     - configured
   * - jitter delay
     - 0
     - configured

The room check works the same way at any queue depth, and 2 is the
smallest depth at which two events that plan follow-ons can still issue
back to back. With 3 slots and a queue of 4 the queue is also filled (in
43 steps), but neither that model nor the one with 3 slots and a queue of 2
finished within the time limit (the latter had passed 26 M states after
560 s on 11 threads of a loaded host when it was stopped). The protocol
model keeps 3 slots, so the lap rows at a distance from the window edge are
checked there.

Events issue in consecutive cycles, and stage C decides on the word and
descriptor of stage R whenever stage R holds an event, which is the
forwarding of the engine for one context.

Two steps keep the state count down without leaving anything out. First,
every register field that the next clock edge does not read is undefined.
These are the word of stage C while stage R holds an event, the word of
stage B while stage R or the older register holds one, the older register
where stage R covers it, the event in stage R apart from an allocation or a
descriptor write, the descriptor of a slot that is not present, the payload
and tag of a finished read, and the last released sequence while the
context is unsynchronized or disabled and drained. Second, the slot numbers
are rotated after each edge so that the head of the reference is slot 0, in
the same way as the sequence space is rotated so that it expects sequence 1.
The rules use slot numbers only relative to the head, so a rotated state
behaves exactly like the original.

The model shows with rumur ``cover`` properties that it reaches each
descriptor forwarding path (from stage R to stage C, and from the result
register and the older register to stage B), a full follow-on queue, an
aged scanner request, an aged follow-on head, and a present head held in
maintenance with a credit. The run fails if one of them is never reached.
A follow-on alone never takes a forwarded descriptor, because the slot of a
commit one to three cycles ahead would have to be released, read, reserved
and committed again while the follow-on waited. A full queue is reached
with scanner requests and host writes made while maintenance holds a
present head, each of which plans a follow-on that finds nothing to do.

The model keeps whole words, so the slot flags, the head offset and the
window band that the RTL derives again at stage C are not modelled, and the
engine unit tests check them. Because there is one context, the context
number compare of the forwarding paths is not exercised, nor are two
contexts alternating in consecutive cycles. The engine unit test
``forwarding_back_to_back`` interleaves two contexts for that. The following
are also left out, with the test that covers each.

.. list-table::
   :header-rows: 1

   * - Left out of the pipeline model
     - Covered by
   * - 3 or more slots per context
     - context protocol model, engine unit tests
   * - a follow-on queue of 4 counted entries, and the spare entry in use
     - engine unit test ``forced_host_grant``
   * - the limit of seven claims of an aged scanner request, which the
       model at its size does not reach
     - engine unit test ``scan_claim_limit``
   * - scrubs of slots other than that of a waiting commit, and the age
       compare of a scrub
     - engine unit test ``scrub_behind_commit``
   * - status requests, configuration fields other than ``enable`` and
       ``sequenced``, and the table clear after reset
     - engine unit tests
   * - counters and timer shadow contents, the ready mark of a held head
     - engine unit tests and the top-level cases
   * - a host wait of 8 cycles under release chains
     - engine unit test ``forced_host_grant``
   * - new arrivals in maintenance, and a change of the bit while a host
       write waits
     - the context protocol model, which reads the bit at the decide step
       as the engine does
   * - the latency bound with aged scanner requests
     - top-level case ``latency_under_load``

A status request plans no follow-on and changes no state, so a forced one
only costs the other sources a cycle, as an idle cycle at stage A does.

Run results
~~~~~~~~~~~

Both models were run by ``make model MODEL_THREADS=15`` at commit 2394284
on a shared 15-thread host under a load of about 45 to 60 from other work.
Neither found an error, and the pipeline model reached every cover
property.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``context_protocol.m``
     - 20,898,564
     - 206,113,302
     - 177 s
   * - ``engine_pipeline.m``
     - 9,898,815
     - 41,199,903
     - 39 s

The pipeline model alone, run by ``make -C formal/murphi model
MODELS=engine_pipeline MODEL_THREADS=4`` at the same commit under a load of
about 5 from other work, explored the same states in 148 s. Generating and
compiling a model takes about another minute, which the time limit does not
count.

Maintenance doubled the protocol model from 10,449,282 states (57 s on 15
threads at the same host). The same pipeline model run alone on 8 threads
under a load of 45 to 65 took 261 s, using 2.5 cores on average, so the
pipeline model's time depends mostly on the load of the host.

The pipeline model reaches each cover property as follows.

.. list-table::
   :header-rows: 1

   * - Cover property
     - States that meet it
   * - descriptor forwarded from stage R to stage C
     - 57,530
   * - descriptor forwarded from the result register to stage B
     - 62,936
   * - descriptor forwarded from the older register to stage B
     - 106,664
   * - follow-on queue full
     - 305,490
   * - aged scanner request waits
     - 3,491,337
   * - aged follow-on waits
     - 622,732
   * - maintenance holds a present head
     - 272

``make model-faults`` plants each fault below in a copy of a model and
passes only if the run stops with the expected error. It was run by ``make
model-faults MODEL_THREADS=15`` at commit 2394284 and took 4 min 45 s,
mostly compiling. A step is one rule fired in the error trace.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Result
   * - a follow-on releases the head in maintenance
     - protocol
     - release while the memory is in maintenance, 6 steps
   * - an allocation is decided as usual in maintenance
     - protocol
     - allocation accepted in maintenance, 3 steps
   * - no descriptor forwarding from stage R to stage C
     - pipeline
     - pipelined descriptor was never written, 13 steps, a scrub one
       cycle behind the commit that fills its slot
   * - no descriptor forwarding from the result register to stage B
     - pipeline
     - pipelined descriptor was never written, 15 steps, a scrub two
       cycles behind the commit
   * - no descriptor forwarding from the older register to stage B
     - pipeline
     - pipelined descriptor was never written, 16 steps, a scrub three
       cycles behind the commit
   * - stage A takes events without checking the room
     - pipeline
     - host access not taken after its wait, 12 steps
   * - the room check counts one claim fewer
     - pipeline
     - host access not taken after its wait, 13 steps, scanner requests
       and host writes in maintenance fill the queue

A planted forwarding fault reads a descriptor that the correct path never
reads. The table has no descriptor for a slot that is not present, so the
stale word read from the RAM shows as a descriptor that was never written.
Too many follow-on claims can show either as a queue overflow or as a
forced host write that finds no spare entry, and the script accepts both.

Earlier planted faults, run by hand on the models with 3 slots before the
aged priority, the scrub and maintenance were added, are kept here with
their results.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Result
   * - an arrival at *d* 0 to 2 takes a filling slot with the lap bit
     - protocol
     - filling slot with two writers, 9 steps
   * - a good late verdict resynchronizes while a slot is in use
     - protocol
     - unsynchronized context holds more than its first packet, 21 steps
   * - a commit behind an empty head issues no follow-on
     - protocol
     - deadlock with a present slot behind a missing head, 18 steps
   * - a read done does not clear the hold-failed flag
     - protocol
     - no error, 11,578,422 states, because the flag only turns holds into drops
   * - no forwarding of the word or descriptor from stage R to stage C
     - pipeline
     - context word at stage C differs from the reference, 5 steps
   * - no window shift, an allocation takes its distance band from the
       expected sequence and head read at stage B
     - pipeline
     - released payload is not the expected sequence, 30 steps, after a lap
       commit moved the window by 2 one cycle ahead of the allocation
   * - no forwarding from the result register to stage B
     - pipeline
     - context word at stage C differs from the reference, 6 steps
   * - no forwarding from the older register to stage B
     - pipeline
     - context word at stage C differs from the reference, 7 steps
   * - no forced host grant
     - pipeline
     - host access not taken after its wait, 14 steps
   * - the forced grant also waits for the room
     - pipeline
     - host access not taken after its wait, 14 steps
   * - host writes offered back to back, without waiting for the spare entry
     - pipeline
     - host access not taken after its wait, 23 steps, because the forced
       write before it still held the spare entry

Before the scrub, no descriptor forwarding path was reached and a missing
room check was not caught, because one context with one classifier never
filled the queue of 4. A run with no spare entry at all was stopped
unfinished after 183 s.

Engine pipeline
~~~~~~~~~~~~~~~

The engine takes at most one event per cycle through four stages. Every
event carries its context, and events that need a slot descriptor carry the
slot.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A, pick
     - Picks one event by priority (Event priority, below). Addresses the
       context word RAM with the context and the descriptor RAM with the
       context and slot.
   * - B, read
     - Takes the RAM data, or the newer word and descriptor from stage C,
       the result register or the older register (below), and registers it
       with what can be derived from it without a priority encoder.
   * - C, decide
     - Applies the context rules to the registers of stage B only. Reads and
       spends the release credit of the port.
   * - R, write back
     - The result register writes the context word and, for a good commit,
       the descriptor. Pushes the release entry, returns the allocation
       response, puts a follow-on into the follow-on queue, and writes the
       timer shadow and the counter increments.

Events of one context can issue in consecutive cycles. Stage B takes the
word by context number, and the descriptor by context and slot, from the
newest source that holds it.

The context word keeps a slot origin, the head less the low four bits of the
window base, and stage C writes it again with every word. Stage B finds an
arrival's window slot as the origin plus the low bits of its sequence
number, because the distance from the window base would come out of the
context RAM too late for the slot lookup.

.. list-table::
   :header-rows: 1

   * - Event ahead of the consumer
     - Source
     - Consumer
   * - 1 cycle
     - stage C, the word that the result register is about to take, and the
       descriptor that it writes (length and event time)
     - stage C registers of the event behind
   * - 2 cycles
     - result register, in stage R
     - stage B
   * - 3 cycles
     - older register, the word and descriptor written at the last edge
     - stage B

The event one cycle ahead is decided while the event behind it is in stage
B, so its result is loaded into the stage C registers of the event behind
at the same edge as into the result register. The event behind therefore
decides on the state that the event ahead writes back, including the slot
states, the loss wait and its start, and a descriptor written by a good
commit. The head and the event's offset from it are derived again from that
word. The age of the head and of the loss wait are taken from the forwarded
descriptor and word at the time of the event behind.

Stage C keeps the slot flags (used, present, pending) rotated so that bit
0 is the head. The forwarded flags are not rotated from the decided word,
because the decision (an accept, a release or an expired wait) comes late
in the cycle and the rotation takes four logic levels. Stage C rotates the
flags of its own word to the slot that the head would move to, which
depends only on its registers, and then sets the one slot that the event
changes. Without a head move it uses its own rotated flags. The result and
older registers likewise carry the states of their words relative to the
head, so only a word from the RAM is rotated in stage B. The flags are the
same as those of the rotated decided word, cycle for cycle.

The window lookup of an allocation is the longest path of stage B, so it
stays on the word read without the event ahead and is corrected at stage C.
While a context is unsynchronized its window is measured from the first
sequence, which the first commit makes the expected sequence. Every other
change of the expected sequence moves the head by the same amount, from 1
for a release to 16 for a lap commit at offset 15, so the window slot of an
arrival does not move. Stage C then lowers the distance band by at most one
using the low 4 bits of the distance and that advance, and reads the slot
state and lap bit from the forwarded word. An arrival that the advance
passes is late.

The older register is needed because a RAM read and a write of the same
address at the same edge return the old data. If the RAM wrapper returns
the new data instead, the path does no harm.

The follow-on queue has 8 entries, of which the room check counts 4.
Stage A takes a read done, a commit, a scanner request or a host access
only while the queue's entries plus the events in stages B, C and R that
can plan a follow-on, plus one, do not exceed 4. A follow-on takes out as
much as it can put in, so it is taken whenever it wins arbitration.
Verdicts and allocations plan no follow-on, so they neither wait for room
nor count against it. A status read plans none either and counts against
no room once taken, but until its forced grant it waits for room like any
host access. Four release chains running together
hold the room at zero for about 60 cycles, and an allocation that waited
for room then missed its bound by 40 cycles (69 cycles measured in
``host_access_release_chains``). It now passes a read done or commit that
waits for room. This room check is the only stall apart from the forced
host grant. Credit
returns from the readers are added to the credit counts at the next clock
edge and do not enter the pipeline.

Only a follow-on releases a packet, because only a follow-on names the slot
whose descriptor (length and commit time) stage C needs. A scanner request
reads the context word and, if the head is present, issues a follow-on for
the head slot. If the head is missing and its wait armed and expired, it
skips instead. A scrub request names a slot, changes nothing but that slot's
commit time and plans no follow-on. A follow-on names the head, to be released if it is due and
the port has a credit, or to be skipped in a disabled context, or it names
the first present slot behind an empty head, to arm the loss wait with that
slot's commit time. At stage C the engine works out the target again from
the current word, and a follow-on whose target no longer matches does
nothing. The event that changed the target has issued its own follow-on.

A follow-on is planned from the written word after a release, a skip, a
scanner request that found the head present, every abort, every lap commit,
a read done of the head slot and every configuration write. A plain commit
plans one only for a head that it made present and due with a jitter delay
of 0, for the loss wait of a missing head, and for the drain of a disabled
context. Allocations, verdicts, status requests and a follow-on that arms
the wait or finds its head not due plan none.

Event priority
~~~~~~~~~~~~~~

Stage A takes at most one event per cycle, the first in this order that is
offered and can go:

.. list-table:: Event priority
   :header-rows: 1

   * - Order
     - Event
     - Needs follow-on room
   * - 1
     - forced host access (below)
     - no, but a forced write needs the spare entry
   * - 2
     - aged scanner request
     - yes
   * - 3
     - aged follow-on event
     - no
   * - 4
     - read done
     - yes
   * - 5
     - commit
     - yes
   * - 6
     - verdict
     - no
   * - 7
     - allocation
     - no
   * - 8
     - follow-on event
     - no
   * - 9
     - scanner request
     - yes
   * - 10
     - configuration write, then status request
     - yes

A scanner request is aged once it has been offered for SCAN_PATIENCE = 2
cycles without being taken, so it goes first from the third cycle in which
it is offered. The head of the follow-on queue is aged once it has been
valid for FOLLOW_PATIENCE = 2 cycles without being issued. Each age is a
counter with a flag register beside it, and both restart when the item is
taken, so the next scanner request or the next queue head starts again at
0. An age also restarts when its source drops its valid. Because the flags
are registers, they add no logic depth to the pick. Nothing is taken
during the table clear after reset.

An aged scanner request does not need the room check of the other events.
The follow-on queue holds twice the 4 entries that the room check counts,
and an aged scanner request may claim up to seven of them, which leaves the
last to a forced host write. Four release chains can keep the room check
failing for about 60 cycles, which an aged request would otherwise wait
out. An aged request that finds seven claims held, or eight after a forced
host write, is not taken, and the next event in the order that can go is
taken instead. A scanner request is therefore taken at most 2 cycles after
it is first offered, plus one cycle for each cycle in which seven or more
claims are held or a forced host access is taken. A follow-on head is issued at most 3 cycles after it becomes
valid, plus one cycle for each forced host access. It waits 2 cycles to age
and at most one more behind an aged scanner request, because a request
taken aged leaves the next one to start its age at 0. The engine unit test
checks these bounds for every scanner request and follow-on of every test.
Under the continuous mix of allocations, verdicts, read dones, commits and
chained releases of ``aged_events``, the longest scanner request wait was
13 cycles (11 of them with the room check failing) and the longest
follow-on wait was 3 cycles.

The unit test ``scan_claim_limit`` starts twelve release chains in one
sweep of scanner requests while the host reads status back to back. Each
chain holds one claim, so the sweep's aged requests raise the count to seven
and then wait for a chain to end. The test recounts the claims from the
queue and the events taken, and checks every cycle with an aged request
offered against the limit. It fails unless an aged request waited at seven
claims, was taken at six, and was passed by a forced host access below
seven. It reports 88 cycles of waiting at seven claims, 3 at eight after a
forced write, 6 requests taken at six and one forced host access ahead of
an aged request below seven.

Forced host grant
~~~~~~~~~~~~~~~~~

A ``CTX_CONFIG`` or ``CTX_TIMERS`` write or a ``CTX_STATUS`` read normally
waits for a cycle in which no other event is offered and the room check
passes. Release chains can keep the room at zero for about 60 cycles, which
is longer than the SPI dummy byte, so the engine counts the cycles that a
host access has waited. After 8 of them it takes the access in the next
cycle ahead of every other event, whatever the room, but never during the
table clear after reset. The other sources hold their event and lose that
cycle. The access is then taken at most 9 cycles after its request and
answered 3 cycles later, so a status read is back at the SPI slave about 20
core cycles after the address byte, against about 36 for the dummy byte.

A status read plans no follow-on, so it needs no queue entry. A
configuration write plans at most one, and takes the fifth entry that the
room check leaves free. The forced write also waits for that entry to be
free, that is for the room count (entries plus valid events in stages B, C
and R) to be 4 or less. With that condition the queue never holds more than
5 entries, whatever the host does, and an assertion checks in simulation
that it is never written while full.

At the SPI rate the condition never delays an answer. A forced status read
lifts the room count above 4 only for the 3 cycles that it spends in
stages B to R, and it adds no entry. Otherwise the count rises above 4 only
through a forced write, and while it is above 4 only follow-ons, forced
accesses, verdicts and allocations enter the pipeline, and the last two
plan nothing. Each of the 5 follow-ons then in circulation
belongs to one chain, and a chain goes round the 4 stages and the queue
once every 5 cycles. No commit enters meanwhile, so no slot becomes
present, and a chain ends after at most 16 releases or skips and one last
event. The count is therefore back at 4 within about 90 cycles of the
forced write. Host accesses come at most once every 160 core cycles at
10 MHz SPI, and a forced grant comes 8 cycles after its request, so the
next forced write always finds the spare entry free.

A forced access is ordered like any other event. Its trace record, its
timer shadow write and its follow-on come from stage R as for any other access, and a
write that sets ``enable`` still sees whether the context has drained,
because stage C decides it on the forwarded word of any event just ahead.
Nothing else in the engine relies on a host access being the only event
offered.

Read-done skid buffer
~~~~~~~~~~~~~~~~~~~~~

The read-done stream of each egress reader reaches the engine through a
two-entry skid buffer (``pwe_read_done_buffer``) placed beside the engine.
The buffer registers the reader's valid and data, and its ready toward the
reader is a register that depends only on its own fill, so the route
across the die is register to register in both directions. The pointer
compare of the reader's read-done FIFO would otherwise feed the engine's
pick in the same cycle, over about 18 ns of routing on one seed of the full
design. The engine picks from the buffer's outputs.

A read done takes one cycle in the buffer on its way to the engine, and the buffer
passes one per cycle when the engine takes one per cycle. It only adds
room, so the reader's admission count (released packets plus entries in its
own read-done FIFO, at most 8) still guarantees that the FIFO never fills.
A read done frees a slot and is not on the release path, so the latency
budget does not change.

Decisions on the sequencing rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models needed the following rules, which this guide did not state or
stated in a way that fails. The first three were found as counterexamples.
Each counterexample is an engine unit test and a top-level case, named in
parentheses below.

- An unsequenced context cannot tell a full ring from an empty one by *H* =
  *T*. When slot *H* is empty, *H* steps forward while *H* differs from *T* or
  any slot is filling or present. Stepping only while *H* differs from *T*
  let a new arrival into the aborted head slot leave before 15 older packets
  (``murphi_unsequenced_full_ring``). Stepping only while a later slot is
  in use left *H* on an empty slot behind *T*, so the packet that wrapped
  round to it left first (``murphi_unsequenced_empty_head``).
- A read done that empties the head slot arms the loss wait in the same way
  as a release, skip or abort. Without it, a lap commit that moves the head
  onto a slot still being read leaves a present packet behind a missing head
  with no wait armed, and that packet stays until the missing sequence
  arrives (``murphi_read_done_arms_loss_wait``).
- A loss wait that is armed stays armed while a late head fills, so an abort
  of that head can be skipped as soon as the old wait has expired. A good
  commit of the head clears the wait (``murphi_head_commit_clears_wait``),
  and so does a disable, because a disabled context skips at once
  (``murphi_disable_with_armed_wait``). The timer shadow shows the wait as
  armed only while the head is empty, to keep the scanner from sending a
  skip request on every sweep while the head fills. Note that the RTL sends
  the same frames when either of these two clears is left out, because the
  release after the head commit and the drain skip clear the wait as well,
  so the context protocol model is their only check.
- Every loss wait is armed by a follow-on, with the commit time of the first
  present slot behind the head. A commit behind an empty, unarmed head
  issues that follow-on. A follow-on that finds the wait armed does nothing.
- The rows of the allocation table are tried in the order listed. Every
  hold that is answered as a drop, for a final request or under the
  hold-failed flag, is answered as out of window. A final request that is
  dropped for any reason sets the flag, a read done of any slot of the
  context clears it, and so does an enable.
- The bad run changes only at a good verdict and at a reservation, which
  clears it. A good late or out-of-window verdict while all slots are empty
  adds one, and every other good verdict of a drop clears it. The verdict
  that reaches the threshold makes a synchronized context unsynchronized at
  once. An unsynchronized context counts as well, and the reservation of
  its first packet clears the count.
- A disabled context makes no skip while only slots being read lie behind
  its head. Once a filling or present slot lies behind the head, it skips
  the missing head up to the first slot in use, reading included, and counts
  each sequence passed. The skip is made by a follow-on of the head, which
  every event that can leave the head empty issues.
- An allocation for a context whose enable is clear in the engine is
  answered ``ALLOC_DISABLED``, also for a held request that retries after
  the disable.
- ``sequenced`` takes effect when the context is enabled from drained.
  Enabling sets *T* to *H*, clears the bad run, the hold-failed flag and the
  loss wait and leaves the context unsynchronized. A write that sets
  ``enable`` on an enabled context changes nothing.
- A lap reservation whose slot has become the head commits at distance 16,
  so it skips one sequence.

The models treat a due head as due until it is released, and an expired
wait as expired until the head moves. The engine keeps to that across timer
wraps with the ready mark and the scrub (see Release), which the models
leave out because their time is abstract. The engine unit test
``timer_wrap`` covers it.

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
     - everything, including all context state and every port, as below
   * - receive port *m*
     - ``rst_por_n``, ``PORT_RESET[m]``, loss of ``clk_rx[m]``
     - the MAC and its FIFO are flushed. A frame the core is reading is ended with its error flag, aborted and counted in MAC counter 5. Frames flushed before the core read them, frames on the wire during the reset and a frame that runs across its end are counted in MAC counter 10, as the Interfaces guide (MAC counters) gives. The FIFO accepts nothing until the reset has ended in both clock domains
   * - transmit port *m*
     - ``rst_por_n``, ``PORT_RESET[8 + m]``
     - the MAC and its FIFO are flushed, ``txw_ready`` is low, and the egress reader discards the rest of its current frame, frees its slot and counts it in MAC counter 9. Later releases wait in the release queue until the reset ends, and the next frame starts clean. On a network port the encapsulator discards the rest of its frame in the same way and refuses new frames until the reset ends. A frame already on the wire is cut
   * - usb
     - ``rst_por_n``, ``PORT_RESET[16]``
     - the bridge interface and its FIFO pointers

A receive clock is supervised from the core. If ``clk_rx[m]`` shows no edge
for 2 µs, port *m* is held in reset. Once the clock has toggled steadily for
100 µs the port is released, without any reset of the core.

Board reset
~~~~~~~~~~~

A board reset (``rst_n`` low) resets every domain at once, also in the middle
of traffic. Every frame in flight is lost and counted nowhere: frames on a
receive line or in a receive FIFO, packets filling or present in a slot,
released packets that have not started on the wire, and return frames in an
encapsulator or a network transmit FIFO. A receive frame that runs across
the end of the reset is lost as well, but counted in MAC counter 10. A frame
on a transmit line is cut.
Every counter, context, slot state, release credit, VLAN map entry and
register returns to its reset value. ``TIME`` and the release timer start
again from 0 in the first core cycle out of reset, and the scanners start a
new sweep there. The payload in the SRAMs is left as it is. A write command
that the reset cuts before its data cycle writes one undriven word, which no
context owns afterwards.

After the release the host configures the subsystem again. The context tables
are cleared in 10.24 µs and the VLAN maps in 81.92 µs, as after power-up.
Meanwhile ``TABLE_STATUS`` shows the clears, reads of the tables return 0 and
writes to them are refused and flagged, as the Interfaces guide (Register map)
gives. A frame that arrives before ``PORT_MAC`` is written again is dropped
for its destination, and its context counts start from the first packet after
the context is enabled.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The first cycle of a domain is the first edge of its clock at which its
logic is out of reset. An access in that cycle has the following outcome.

.. list-table::
   :header-rows: 1

   * - Domain
     - Access in the first cycle
     - Outcome
   * - core and sram
     - an SPI frame whose ``spi_cs_n`` falls in the first core cycle
     - ignored to its end, as a frame begun during reset, because the chip
       select synchronizer resets to active and a frame starts only at a
       falling edge that the core has seen
   * - core and sram
     - an SRAM access
     - cannot happen, because the controllers hold ``wr_ready`` and
       ``rd_ready`` low until their sram side runs and the classifiers hold
       ``rxw_ready`` low during the clear of their tables
   * - receive port *m*
     - a frame whose first preamble byte reaches the MAC in its first
       receive cycle
     - not taken up and counted in MAC counter 10, because the MAC takes up
       a frame only after it has seen an idle line out of reset. A frame
       whose first byte comes one cycle later is taken up.
   * - transmit port *m*, attachment
     - a release entry that waited in the release queue through the reset
     - taken by the egress reader in the first core cycle in which the port
       is out of reset
   * - transmit port *m*, network
     - a return frame granted the port in the first core cycle
     - admitted, as in any later cycle
   * - usb
     - a command byte that waits in the bridge at the release
     - taken as the first byte of a command once the bridge holds the
       capture view that the core sends again after the reset, with
       ``usb_oe_n`` low from the second to the tenth cycle after the release,
       and answered from that view
