# Run 17: engine and receive port timing after release 1.0

Release 1.0 (run 16) left two timing misses: the sequence engine reached
64.9 MHz out of context against 66.7, and seeds 3 and 4 missed the receive
clock of network port 2. Both were cut at their source while the release
ran, and `make pnr-seeds` was run again at bdcd504.

## Engine

The worst path ran from the context RAM's unregistered output through the
word forwarding mux and the distance from the window base to the window
slot lookup of stage B:

    clk-to-q 4.26 context_ram.cells.0.2.DOB17
    setup 15.41 state_behind_TRELLIS_FF_Q_1.DI

The context word now keeps a slot origin, the head less the low four bits
of the window base, which stage C writes with every word, so stage B adds
the sequence's low bits to the origin (7b8bc54). Every stored word is
either cleared to zero, where the origin is zero and correct, or written
from stage C, so the origin always matches its word. The word grows from
167 to 171 bits in the same five DP16KD. That path falls to 12.27 ns, and
the worst path is now the forwarding of slot flags from stage C (14.88 ns).

| Engine alone, 67 MHz target | LUT4 | FF | DP16KD | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| 99d1cea | 3,603 | 1,721 | 21 | 64.88 | 68.24 | 69.36 |
| 7b8bc54 | 3,682 | 1,737 | 21 | 67.20 | 69.72 | 70.87 |

A second attempt, rotating the forwarded flags by a head step computed
from the registers of stage C, fell to 51.3 MHz and 487 more LUTs, and was
dropped. The engine unit tests (108 checks with the new
`scrub_behind_commit`) pass, and all 10 planted engine faults are caught.

## Receive port

The report names the failing path after the admission signal, but yosys
names nets outward from a cell, so the name does not give the direction.
In the netlist the path ran from the FIFO pointers through the free-space
subtraction and the room compare into the `room` register, 10 CCU2C in one
cycle. The room compare is now made bit by bit against its constant, the
preamble and SFD compares are registered beside the line byte (95d19a4),
the length limits are kept in flags beside the byte count (bdcd504), and
`pwe_async_fifo` decodes its Gray pointers bit by bit, because the running
form was mapped to 12 LUTs in series, which was network port 1's worst
path on seed 4 in a trial with the first two changes (8.34 ns).

The receive port keeps every output cycle for cycle. Against the version
of 99d1cea, a bounded miter with both clocks free passed 26 steps (a frame
end and a counter step are reached by step 24) at FIFO depths 10 and 11
with the room and line byte changes, and at depth 10 at bdcd504 with all
of them. yosys `equiv_simple -seq 2` proved all 849 and 864 cells of the
two depths with the room and line byte changes. The length flags are
covered by the bounded miter and the 36 MAC unit checks only, and no
bounded run reaches a frame that is too long. A SAT proof shows both Gray
decodes equal at 11 and 12 bits.

| Receive port alone, 167 MHz target | LUT4 | FF | clk_rx seed 1 |
|---|---|---|---|
| 99d1cea | 1,042 | 706 | 188.7 |
| 95d19a4 | 1,034 | 708 | 160.9, missed on the length compare |
| bdcd504 | 1,039 | 710 | 187.7 |

`make ooc` at bdcd504 meets every unit a third above its clock: 14 of 14,
the engine at 67.2 MHz, the receive port at 187.7 (clk_rx) and 119.2
(clk_core) MHz, the transmit port at 180.3 and 211.5 MHz, the others as at
99d1cea.

## Place and route

A first round at 95d19a4 ran with two threads a seed instead of the flow's
three, beside the release run. Seed 1 met every clock (clk_core 51.76
MHz), seed 3 missed clk_core (44.51 MHz, 18 ns of routing from egress
reader 3's read-done pointer to the engine's context RAM), and seeds 2 and
4 still had 184 and 65 overused wires after 256 and 350 router passes. It
was stopped, because router2's result depends on the thread count, so it
could not be compared with run 16.

The round at bdcd504 used the flow's settings, in 20 minutes with
synthesis on a loaded machine. Packing gives 49,035 TRELLIS_COMB, 26,822
FF and 173 of 208 DP16KD.

| Clock, target MHz | seed 3 (committed) | seed 1 | seed 2 | seed 4 |
|---|---|---|---|---|
| clk_core, 50 | 55.56 | 45.80, missed | 52.53 | 52.26 |
| clk_sram, 150 | 167.31 | 166.78 | 171.73 | 169.55 |
| clk_tx, 125 | 143.91 | 134.83 | 139.35 | 139.39 |
| network receive, 125 | 135.61 to 165.43 | 135.59 to 163.83 | 137.32 to 161.68 | 138.16 to 144.93 |
| attachment receive, 125 | 125.94 to 155.84 | 137.10 to 158.18 | 143.95 to 170.97 | 145.24 to 160.98 |
| usb_clk, 60 | 87.60 | 83.32 | 101.28 | 99.58 |
| worst hold slack | 0.408 ns | 0.408 ns | 0.327 ns | 0.327 ns |
| router2 passes, time | 32, 145 s | 75, 207 s | 51, 163 s | 68, 192 s |

    timing: 3 of 4 runs meet every check

Every receive clock now meets on all four seeds. Each seed's crossing
report has 4,083 rows, all listed and within their bounds, the longest
5.98 ns on seed 3 (usb_clk to clk_core, 16.67 ns bound). Seed 1 misses
clk_core on the path that seed 3 missed in the first round:

    clk-to-q 0.40 subsystem.egress[3].reader.done.write_pointer_TRELLIS_FF_Q.Q
    setup 21.83 subsystem.engine.context_ram.cells.0.0_DOA12_TRELLIS_FF_Q.DI
    3.82 ns logic, 18.02 ns routing

The compare of the read-done FIFO's pointers in egress reader 3 feeds the
engine's pick in stage A, and the path goes on into the engine in the same
cycle, to a register named after the context RAM's output. A registered
valid at the read-done FIFO's output would cut it at the unit boundary.
Seed 3 became the committed seed (`SEED ?= 3`), because it meets every
check with the most clk_core margin. `ecppack --compress` packs it into
1,425,720 bytes. The placement of seed 3 is `17-placement-seed3.png`.

## What was not run at bdcd504

The full-length run, the netlist smoke test, the four-state run, line
coverage and the pin-delay corners ran at 99d1cea only (run 16). The
changes since then keep the receive port cycle for cycle and the engine's
outputs the same, and CI (short set, unit tests, planted faults) passed at
bdcd504.
