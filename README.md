# Pseudowire termination subsystem

RTL of a router chip's pseudowire termination subsystem, written as the ASIC
will carry it and prototyped on a Lattice LFE5U-85F (grade 8, CABGA756). Four
gigabit MPLS network ports are terminated into four gigabit attachment ports.
A packet's label stack is walked to one of 512 pseudowire contexts, its
control word's sequence number places its payload in one of the context's 16
slots in three external SRAMs, and payloads are released in order with loss
skipping. In the return direction, attachment frames are mapped to a context
by their outer VLAN and leave on a network port with labels and a sequenced
control word pushed in front. Trace capture records every sequencing event
and frame end and is read back through a USB FIFO bridge.

`pwe_subsystem` is the ASIC deliverable and holds no FPGA primitive. Its
memories, clock gates and clock divider are wrappers with an ASIC side
(`rtl/wrap/asic`) and an FPGA side (`rtl/wrap/fpga`), chosen by the file
list. `pwe_fpga_top` adds the PLL, the RGMII DDR cells, the SRAM I/O
registers and the pins.

| Document | Contents |
|---|---|
| `doc/specification.rst` | how a frame moves through the units, every sequencing rule, the protocol models, clocks and resets |
| `doc/interface.rst` | pins, subsystem ports, unit streams, SPI frame, register map, what happens where requests meet |
| `doc/budgets.rst` | rates, depths, SRAM load and turnaround, latency, and the timing budget of every external interface |
| `doc/clocks_resets.rst` | clock plan, reset plan, list of clock crossings |
| `doc/pins.rst` | pin and bank plan, floorplan intent |
| `doc/verification.rst` | testbench, test case files |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/pkg`, `rtl/common` | package of formats, synchronizers, FIFOs, timebase |
| `rtl/wrap/asic`, `rtl/wrap/fpga` | RAM, clock gate and clock divider wrappers |
| `rtl/mac` | RGMII receive and transmit ports with speed-bridge FIFOs, receive clock supervisor |
| `rtl/classify` | label-stack walk and pseudowire classifier |
| `rtl/sram` | SRAM controllers, ingress write path, read path |
| `rtl/engine` | sequence and slot read-modify-write engine |
| `rtl/release` | release scanners, release queues, egress readers |
| `rtl/return` | encapsulators, return table and network port arbiters of the return direction |
| `rtl/host` | SPI register bus, statistics, MDIO master |
| `rtl/trace` | trace capture and the USB FIFO bridge interface |
| `rtl/subsystem`, `rtl/fpga` | `pwe_subsystem`, `pwe_fpga_top` |
| `flow` | pin plan generator and LPF, synthesis script, post-route crossing and placement script |
| `model` | bit-exact Python reference model |
| `formal/murphi` | protocol models |
| `tb` | top-level testbench, pin models, primitive models |
| `tests` | model tests, unit testbenches, generated cases, planted faults |

## Build and test

The test command that CI runs is

    bash .ci/run

It installs what it needs (pytest, make, librsvg2-bin) and runs the pin plan
check, lint, the model's tests, the unit testbenches, the short top-level
testbench, the planted-fault check, and in the background synthesis and
packing for the device. It ends with a line `N passed, N failed`. The tools
yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog must be on PATH.

| Target | What it does |
|---|---|
| `make ci` | every CI check, one after another |
| `make pins` | checks `flow/pwe.lpf` against the plan in `flow/pins.py` |
| `make lint` | Verilator lint of both wrapper sides and the top level |
| `make test-model`, `make test-unit`, `make test-short` | model tests, unit testbenches, short top-level cases |
| `make mutants` | plants the faults of `tests/mutants.tsv` and checks that each is caught |
| `make synth`, `make pack` | `synth_ecp5` of `pwe_fpga_top`, nextpnr packing |
| `make pnr` | place and route of the committed seed 3 (`SEED=n` for another), timing and crossing summary |
| `make pnr-seeds` | seeds 3 (the committed seed), 1, 2 and 4 side by side, summary of all four |
| `make bitstream` | `ecppack` of the routed design |
| `make ooc` | every unit timed alone out of context |
| `make model` | the Murphi protocol models |
| `make test-full` | the full-length line-rate run |
| `make netlist-smoke`, `make xcheck`, `make coverage` | netlist smoke test, four-state run, line coverage |
| `make release` | every result above from an empty build folder |

A stage is rebuilt only when the content of its inputs changes. `build/` can
be a link to a folder elsewhere.

## Status

Figures below come from the commit named with them and the run record
named in `runs/`. What is not listed as met is open.

| Requirement or check | State | Figure | Commit, run |
|---|---|---|---|
| Units 1 to 6 and 8 at full size (512 contexts, 16 slots, 3 SRAM controllers, 8 MACs) | built | 38,401 TRELLIS_COMB and 20,326 FF of 83,640, 120 of 208 DP16KD, 319 of 365 pins, every SRAM and DDR register in its I/O cell | 2fb3e47 seed 3, `runs/07-pnr-floorplan-seeds.md` |
| Return direction (unit 7) and trace capture with the USB bridge (unit 9) | not built | interfaces specified only | |
| Short top-level testbench against the reference model | met | 38 of 38 cases, 428 s | c5dc4f3, `runs/04-short-set.md`; again 38 of 38 at 02a64c9 |
| Latency, last byte in to first byte out, 5 us beyond jitter delay | met in test, one budget case open | 1,518-byte frames on four ports together: max 3.63 us measured; budget worst case 5.53 us with a jitter delay above 0 | bd43689, CI case `r10_latency`; `doc/budgets.rst` |
| Full-length run, one million 128-byte packets per port | open | cut at 32.2 ms: 108,388 frames in at line rate (844,600 per port per second), 108,376 out, no error; the full length needs about 27 hours of simulation | c5dc4f3, `runs/05-full-length-partial.md` |
| Protocol models | met | 10.4 M and 6.8 M states, no counterexample | `make model`, `doc/specification.rst` |
| Every unit timed out of context a third above its clock | 10 of 11 met | SRAM controller 196.9 MHz against 200 MHz | c5dc4f3, `runs/03-out-of-context.md` |
| Every clock met in the full design, hold too, on the committed seed and one of three others | not met | committed seed 3 meets every clock: clk_core 60.5, clk_sram 170.7, clk_tx 133.9, receive clocks 151.2 to 161.6 MHz, no hold violation; seed 4 misses clk_sram (137.7) and clk_tx (124.6); seeds 1 and 2 did not finish routing in the session | 2fb3e47, `runs/07-pnr-floorplan-seeds.md` |
| Every crossing bounded by the shorter period in routed delay | met | 650 paths, longest 3.20 ns against 8 ns | 2fb3e47 seed 3, `runs/07-pnr-floorplan-seeds.md` |
| Every pin with its site and I/O standard | met | 319 pins, `make pins` | every CI run |
| Four-state run, no unknown control output after reset | met | 0 unknown samples over 20 us | c5dc4f3, `runs/06-release-checks.md` |
| Netlist smoke test | not met | 8 of 20 frames of host_config out, 22 mismatches; cause not found | c5dc4f3, `runs/06-release-checks.md` |
| Line coverage of the RTL by the testbench, 90% | met | 94.9%, 1,884 of 1,986 lines | c5dc4f3, `runs/06-release-checks.md` |
| Planted faults caught by CI, one of them in the flow | met | 4 of 4 run (one in `flow/pins.py`), 2 more listed as equivalent | every CI run |
| Model tests, unit testbenches | met | 94 model tests (1 expected failure, the return direction), 151 unit checks | every CI run |
| Bitstream packs | met | `ecppack --compress`, 1.15 MB | 2fb3e47 seed 3 |
| CI | met | 15 passed, 0 failed, 13 min 17 s in a fresh clone with an empty HOME | 6a5d206 |

## Known issues

1. The return direction (encapsulation toward the network, unit 7) is not built. The network transmit ports stay idle and attachment receive frames are counted and dropped. Review cases R6 and S4 are not covered, and the reference model has no return direction (its R6 test is an expected failure).
2. Trace capture and the USB FIFO bridge (unit 9) are not built. The bridge pins are held idle. Their registers, record format and command protocol are specified in `doc/interface.rst`, and the trace proof (trigger on a gap, read back through the bridge) is not done.
3. The later change, stepping over an entropy label pair, is not made.
4. The full-length run has not been completed. The testbench simulates about 0.7 ms of traffic per minute, so one million packets per port at line rate (1.18 s) takes about 27 hours. It was run once for 45 minutes (`runs/05-full-length-partial.md`).
5. The latency budget for a 1,518-byte in-sequence frame with a jitter delay above 0 is 5.53 us worst case against 5 us, because the 1 us timer rounding and the 1.28 us scanner sweep add to the memory waits (`doc/budgets.rst`). Measured cases use a jitter delay of 0. Finer commit timestamps would remove most of the rounding.
6. The SRAM controller reaches 196.9 MHz out of context against the 200 MHz aim, limited by the unregistered block RAM output. The full design meets 150 MHz.
7. Units are larger than the plan: the host 5,918 LUTs and 11 block RAMs against 3,000 and 5, the release unit about 13,000 LUTs and 40 block RAMs against 8,000 and 8, and the MACs 40 block RAMs against 32. The design fits at 120 of 208 block RAMs.
8. The engine does not forward from its write-back stage to its decide stage. It stalls one cycle between back-to-back events of one context instead, so one context takes at most one event every two cycles. The pipeline model was changed to match.
9. After the 20-bit microsecond timer wraps (1.05 s), a head that has waited that long for a release credit is refused by the engine's own due check for up to its jitter delay, although the scanner still shows it due. Neither model covers timer wrap.
10. The receive MAC counts a frame aborted by a receive reset only if the core was reading it. Frames on the wire during the reset, complete frames flushed unread, an admission drop in flight when the reset starts, and a frame without a 0x55 preamble byte are not counted.
11. A reset of the core and SRAM group in mid-traffic is tested in the unit testbenches only, because the reference model has no core reset. The top-level reset cases make their first access within about a microsecond after a reset ends; accesses in the first cycle after a reset are made in the unit testbenches.
12. The testbench models the I/O cells without delay, so it runs with an SRAM clock phase of 34 eighths while the budget picks 26 for the board. The RGMII and SRAM budgets rest on assumed datasheet figures, marked in `doc/budgets.rst`.
13. nextpnr prints hold violations only when it finds some. No planted hold violation has been shown to be reported, so "no hold violation" rests on the absence of that message.
14. The crossing report follows at most one LUT between two flip-flops, so a longer path into a counter is measured only to its first cell.
15. Classifier counter 13 (packets that waited for a retry) depends on exact latencies and is left out of the comparison where the model's corner runs disagree.
16. After reset, the engine, the classifiers and the host clear their context tables for 10.24 us. A host access to context registers in that time is held, and a CTX_STATUS read then misses the SPI dummy byte.
17. `rtl/sram/pwe_sram_fifo.sv` repeats `pwe_async_fifo` with registered flags, kept because the SRAM side needed them at 150 MHz.
18. The SPI MISO output enable is a combinational path from the chip-select pin.
19. Planted faults 2 and 5 in `tests/mutants.tsv` are equivalent (reset values that no check can observe) and are listed with their reasons.
20. The testbench's own latency summary counts every frame, including those held by a jitter delay or a loss wait, and reports them over the limit; the checker applies the limit only to in-sequence frames to an idle port, as the requirement states.
21. The netlist smoke test fails (`runs/06-release-checks.md`). Probes localize it: in the synthesized netlist the egress reader of attachment port 3 takes one release and its SRAM read request is never granted by the read path, so no read done returns, the context never drains, a later re-enable is refused and the last four arrivals are dropped as disabled. The block RAM and distributed RAM models check out against yosys's mapping. Whether the reader's request or the read path's round-robin grant is mis-synthesized, or the RTL relies on an undefined value that the RTL simulation resolves kindly, was not settled.
22. Of the four place and route seeds of the final design, only the committed seed 3 meets every clock. Seed 4 misses clk_sram at 137.7 MHz (SRAM write FIFO read flags) and clk_tx at 124.6 MHz (a transmit port's reset synchronizer placed across the die), and seeds 1 and 2 had not finished routing after 30 minutes (`runs/07-pnr-floorplan-seeds.md`). Binding every edge unit's reset synchronizer to its region is the next fix.
