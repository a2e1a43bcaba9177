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
| `doc/programmers_guide.rst` | bring-up sequence over SPI with its registers and waits: reset, PHYs, SRAM phase sweep and memory test, receive delay sweep, contexts, statistics, trace |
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
| `rtl/sram` | SRAM controllers with their memory test units, ingress write path, read path |
| `rtl/engine` | sequence and slot read-modify-write engine |
| `rtl/release` | release scanners, release queues, egress readers |
| `rtl/return` | encapsulators, return table and network port arbiters of the return direction |
| `rtl/host` | SPI register bus, memory maintenance, statistics, MDIO master |
| `rtl/trace` | trace capture and the USB FIFO bridge interface |
| `rtl/subsystem`, `rtl/fpga` | `pwe_subsystem`, `pwe_fpga_top` with its SRAM clock phase and receive delay controllers |
| `regmap`, `sw` | the register map, and the C header generated from it with a small program that uses it |
| `flow` | pin plan generator and LPF, synthesis script, floorplan, placement dump, post-route crossing and placement script |
| `model` | bit-exact Python reference model |
| `formal/murphi`, `formal/retime` | protocol models, retiming proofs |
| `tb` | top-level testbench, pin models, primitive models |
| `tests` | model tests, unit testbenches, generated cases, planted faults |

## Build and test

The test command that CI runs is

    bash .ci/run

It installs what it needs (pytest, make, librsvg2-bin) and runs the pin plan
check, lint, the model's tests, the short top-level testbench (the longest
cases first, as many at once as the cores less four, 4 to 12, or
`CASE_JOBS`), the flow self-test and the planted-fault check, and in the
background the unit testbenches followed by the testbench's self-test, and
synthesis and packing for the device. It ends with a line `N passed, N
failed`. The tools yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog
must be on PATH. `make pnr` also needs rsvg-convert (librsvg2-bin) for the
placement picture and a nextpnr-ecp5 built with Python. It checks for these,
yosys and the Python modules of its scripts before synthesis starts, and stops
with the name of the one that is missing. `make bitstream` checks for ecppack
the same way. `make model` needs rumur (Debian package `rumur`) and a C
compiler, `make formal-retime` needs sby and yices-smt2, and `make coverage` and `make xcheck` need only Verilator and
Icarus Verilog.

| Target | What it does |
|---|---|
| `make ci` | every CI check, one after another |
| `make pins` | checks `flow/pwe.lpf` against the plan in `flow/pins.py` |
| `make lint` | Verilator lint and yosys-slang elaboration of both wrapper sides and the top level |
| `make test-model`, `make test-unit`, `make test-short` | model tests, unit testbenches, short top-level cases |
| `make test-tb` | self-test of the testbench: SRAM, block RAM and PHY models with planted faults, and a loopback harness |
| `make test-flow` | self-test of the timing, hold, crossing and USB bridge checks on small routed designs with planted faults |
| `make mutants` | plants the faults of `tests/mutants.tsv` and checks that each is caught |
| `make synth`, `make pack` | `synth_ecp5` of `pwe_fpga_top`, nextpnr packing |
| `make pnr` | place and route of the committed seed 3 (`SEED=n` for another), timing and crossing summary, USB bridge budget (`scripts/bridge_timing.py`) |
| `make pnr-seeds` | seeds 3 (the committed seed), 1, 2 and 4 side by side, timing and bridge summary of all four |
| `make reader-paths` | worst paths between the egress readers, their read-done skid buffers and the engine on every seed, none of them the worst clk_core path (`scripts/path_groups.py`) |
| `make bitstream` | `ecppack` of the routed design, also while a check of `make pnr` fails |
| `make ooc` | every unit timed alone out of context (`scripts/run_ooc.py UNIT...` for some) |
| `make model`, `make model-faults` | the Murphi protocol models, and the faults planted in them (each must be caught) |
| `make formal-retime`, `make formal-retime-faults` | SymbiYosys proofs that the terms split into registers of their own equal the terms they replace, and the faults planted in them (each must be caught) |
| `make regmap`, `make regmap-check`, `make regmap-c` | write the register map's C header, guide tables, RTL package and model constants from `regmap/pwe_registers.toml`, check that the committed ones and the RTL's and model's constants agree with it, and build a C program against the header |
| `make unit-mutants` | the planted faults of the engine's and the memory path's unit tests (`tests/unit/engine/mutants.sh`, `tests/unit/memory/mutants.sh`), each must be caught |
| `make memtest-full` | one full pass of every memory test pattern over all three SRAM devices (1M words each), three controllers and SRAM models in Verilator |
| `make test-release-cases` | the top-level cases kept outside CI for their length (`tests/cases/release.list`) |
| `make test-full` | the full-length run, both directions at line rate with impairments, two-state pin models |
| `make test-corners` | the cases of `tests/cases/corners.list` (the bring-up sequence among them) with every pin delay at its minimum, then at its maximum |
| `make netlist-smoke`, `make xcheck`, `make coverage` | netlist smoke test (three cases that use every port), four-state run, line coverage |
| `make release` | every result above from an empty build folder, the full-length run beside the others |

A stage is rebuilt only when the content of its inputs changes. `build/` can
be a link to a folder elsewhere.

## Status

Release 1.2 is tag v1.2. `make release` ran at 9c50627 in a fresh clone
with an empty build folder, from 08:02 to 14:40 UTC on 23 December 2026,
and every part passed (`runs/23-release-1.2.md`). The RTL, flow and tests of
9c50627 are those of 2a0ae3d, and the two commits between them change only
the README and the run records. It adds to release 1.1 memory maintenance,
an SRAM memory test per controller, the run-time SRAM clock phase and RGMII
receive delay, one register map with its C header, a programmer's guide,
and a latency bound under 4.8 us on paper, and the image meets every clock
again on the committed seed and one other. Every figure below comes from
that run unless the row names another. Release 1.1 is tag v1.1, commit
00e6259 (`runs/19-release-1.1.md`), and release 1.0 is tag v1.0, commit
a14fb35 (`runs/16-release-1.0.md`). Each tag is on main.

Commits on main after release 1.2 mend five RTL defects and two sign-off
checks. A sequenced context now resynchronizes after a bad run of 8 when
its resync threshold is 0, so it follows a far end that jumps beyond its
window after a lost receive clock or a long loss, and a `CTX_TIMERS` write
changes only the timers (09c249c). Its trace record now gives *E*, the port
and the enable as they stand after the write, where it gave sequence 0 for
a drained, disabled context with an enable held off (6f0baef, tests in
4db5fbd). Receive line events cross as Gray counts, so short bursts at the
minimum gap are all counted, and a port reset after the 2,048th frame of an
attachment port no longer counts 2,047 flushed frames (cf5faa6). An
unlisted crossing fails the crossing check whatever `CROSSING_LIST_ROWS`
prints (cef8fbd), and the USB bridge budget is measured from the routed
image and checked by `make pnr` (0c2bb87), with the bridge bound beside its
pins (b967232). These commits also add the alignment check of
`latency_worst_case` (29b153b, `runs/22-latency-alignment-check.md`), the
retiming proofs in `formal/retime` with their planted faults, both part of
`make release`, a testbench build skipped by the content of its inputs, and
corrections of the documents.

The image was laid out and checked again on the RTL of 6f0baef, with the
tests of 4db5fbd (run 26, `runs/26-host-write-record.md`). All four seeds
meet every clock, hold and crossing, and the USB bridge budget is missed on
every seed (known issue 35). The full-length run passed. Every other part
of `make release` ran too, and besides the bridge budget only the return
queue's retiming proof and its margin fault failed (known issue 33). The
parts did not run as one `make release`, so run 26 is not a release. Rows
that name run 26 come from it, and a row that names an earlier run was not
run again. No script or patch of a late change to a layout exists in the
tree. What is not listed as met is open.

| Requirement or check | State | Figure | Commit, run |
|---|---|---|---|
| Units 1 to 9 at full size (512 contexts, 16 slots, 3 SRAM controllers, 8 MACs, 4 encapsulators, 8,192-record trace buffer) | built | 54,711 TRELLIS_COMB and 30,859 FF of 83,640, 173 of 208 DP16KD, 319 of 365 pins | 6f0baef `make pnr-seeds`, run 26 |
| Memory maintenance (review row B1): allocations refused and counted in classifier counter 15, no release, memory idle latched with a status of what is not yet met, clear refused during a test or a step | met | engine unit tests `maintenance_allocation` and `maintenance_release`, host unit tests with 4 planted faults, context protocol model; case `b1_maintenance_under_load` (outside CI) passes: 68 frames, 235 counters, 9 register reads and 7 polls as the case expects | 4db5fbd `make ci` and `make test-release-cases`, run 26 |
| SRAM memory test, one unit per controller on clk_sram, four patterns, error count, lane mask and first failure (rows B2, B3) | met | memory unit tests 43 of 43 (every pattern, a stuck lane and two bridged lanes reported exactly, abort, reset in a test); `make memtest-full`: every pattern over all three devices passes, 14.42 ms a pattern as derived; cases `sram_lane_faults`, `b2_test_refused_occupied`, `b3_clear_refused` pass | 4db5fbd `make ci` and `make memtest-full`, run 26 |
| Run-time SRAM clock phase and RGMII receive delay (row B4) | built | PLL dynamic phase on CLKOS3 with the step count kept through a board reset, DELAYF on all 40 receive inputs; self-tests of both controllers against the primitive models, each failing on a planted fault; case `b4_reset_in_sweep` passes; the vendor readings are assumed (known issues 24 and 25) | 4db5fbd `make ci`, run 26 |
| Bring-up sequence of the programmer's guide from reset over SPI, windows as the budgets give | met | `bringup_sequence` at `IO_DELAY_MIN`: phase window -6 to +15 steps and receive delay window -33 to +84 taps; at `IO_DELAY_MAX`: -18 to +7 steps and the CFLAG limit (-35) to +8 taps; each as the budgets give, traffic both ways as the model gives; `bringup_short` (CI) -12 to +12 steps and -33 to +9 taps at the middle | 4db5fbd `make test-corners` and `make ci`, run 26 |
| One machine-readable register map, C header, guide tables, RTL and model constants | met | `regmap/pwe_registers.toml`, `scripts/regmap.py`; `make regmap-check` compares the committed files and 108 model constants and fails on three planted mismatches; `make regmap-c` builds and runs a C program on the header | 4db5fbd `make ci`, run 26 (every `make test-model`) |
| Latency bound at most 4.8 us on paper under full ingress load (row B5) | met on paper | recount in `doc/budgets.rst` (Latency): 5.22 us for 1,518 bytes with a jitter delay at release 1.1, 4.52 us now, with aged scanner requests and follow-ons, a transmit start of 48 words and one read burst in flight per egress reader; seven or more release chains at once are outside the count (known issue 21) | `doc/budgets.rst` |
| Latency, last byte in to first byte out, 5 us beyond jitter delay | met in every case run | `latency_worst_case` (limit 4.8 us) 3.95 us worst over 56 frames with every alignment offset 0, 6.87 us on the release 1.1 RTL; `latency_jitter` (1,518 and 128-byte frames, jitter delays 1, 13 and 100 us) 4.08 us over 60 frames; `r10_latency` (jitter delay 0) 3.36 us over 12; `same_context_line_rate` 1.73 us over 4; `latency_under_load` (outside CI) 2.96 us worst over 31 frames with four network ports at line rate | 4db5fbd `make ci` and `make test-release-cases`, run 26 |
| Image closed: every clock with hold on the committed seed and one of three others, all four reported | met | seeds 3 (committed), 1, 2 and 4 meet every clock and hold: clk_sram 160.93, 164.12, 158.63 and 154.94 MHz, clk_core 52.98, 53.56, 56.61 and 56.94, clk_tx 130.38, 151.03, 150.58 and 140.37, every receive clock 144.53, 143.51, 145.29 and 138.70 MHz or more, usb_clk 89.56, 84.05, 76.00 and 91.02; worst hold slack 0.327 ns on every seed (a FIFO block RAM address); router2, `--placer static` | 6f0baef `make pnr-seeds`, run 26; known issue 3 |
| Every crossing listed, synchronized and bounded in routed delay | met | 4,873 rows on each seed followed to their end, every one matched to a crossing of `doc/clocks_resets.rst` by cells and clock pair and within the shorter period, the receive line-event counts, the phase-step handshake and the delay offsets among them; longest on seed 3 5.95 ns (usb_clk to clk_core, 16.67 ns bound), 4.87 ns (clk_tx to clk_core, 8 ns) and 3.85 ns (clk_core to clk_sram, 6.67 ns) | 6f0baef `make pnr-seeds`, run 26 |
| No path between an egress reader and the engine is the worst clk_core path (review row E2) | met | no register path joins them directly; through the skid buffers the worst are 16.41 ns (buffer to engine) and 5.57 ns (reader to buffer) against worst clk_core paths of 17.56 to 18.88 ns on the four seeds | 6f0baef `make reader-paths`, run 26 |
| Bring-up logic within its estimate of 2,000 LUTs | not met | 54,365 TRELLIS_COMB at release 1.2 against 50,103 at release 1.1, 4,262 more; the three test units take about 2,000 of them. The receive line-event counts add 455 more (54,820 at run 25, 54,711 at run 26) | 9c50627, release 1.2; b967232, run 25; 6f0baef, run 26 |
| Every unit, the new ones included, a third above its clock out of context | met | all 16 units; engine 78.9 MHz (4,377 LUT4), SRAM controller with its test unit 252.9 MHz on clk_sram (1,360 LUT4, 1,713 FF), receive port 187.6 on clk_rx (1,072 LUT4), host 102.2 (7,508), egress reader 85.8, trace capture 76.9 on clk_core and 98.2 on usb_clk, phase controller 121.3 against 34 on clk_ref, receive delay controller 187.6 | 4db5fbd `make ooc`, run 26 |
| Protocol models with maintenance and the aged order | met | context protocol 20,898,564 states in 143 s, engine pipeline 6,775,264 states in 37 s with every cover hit (forwarding from stage C, the result and the older register, a full follow-on queue); 6 of 6 planted model faults caught | 4db5fbd `make model`, `make model-faults`, run 26 |
| Retimed terms equal the terms they replace | met except the return queue | SymbiYosys k-induction proves `fresh_limit`, the write stage's flags, the four `sram_dq_off` copies, `tail_full` and `keep_room` in every state, 1 to 2 s each, and catches a planted fault in each; the return queue proof timed out at 3,600 s (5 passed, 1 failed) and its margin fault is missed at 1,200 s (6 passed, 1 failed), known issue 33 | 4db5fbd `make formal-retime` and `make formal-retime-faults`, run 26 |
| Bitstream packs | met | `ecppack --compress`, 1,518,532 bytes | 6f0baef seed 3, run 26 |
| Pin timing: SRAM read capture and RGMII receive at the image's own SRAM clock phase, at both ends of the assumed delays | met | `both_directions` and `return_headers` pass with every pin delay at its minimum and at its maximum | 4db5fbd `make test-corners`, run 26 |
| Full-length run, one million 128-byte packets per port, both directions at line rate with impairments, the entropy label pair on a share of every port's frames | met | 1,184 ms of traffic: 1,000,000 128-byte frames into each network port at 0.8446 Mframes/s, every second one with an entropy label pair, one impairment in every 2,000 packets of a context; 3,998,667 frames out of the attachment ports and 870,588 return frames into each attachment port, every one sent on its network port; 7,481,019 frames, 231 counters and the rates as the model gives, 0 errors; frames clear of an impairment 1.86 us mean and 2.21 us worst from last byte in to first byte out; 14,517 s of simulation at 81.6 us of traffic per second on one core beside the other checks | 6f0baef `make test-full`, run 26 |
| A PHY that loses its receive clock stalls no other port and resumes within 1 ms, without a core reset | met | case `clock_loss_line_rate`: network port 1 loses its receive clock for 10 us in mid-frame while the other seven ports carry 128-byte frames at line rate, and takes up the first frame offered 101.35 us after its clock returns; 721 frames and 235 counters as the model gives. Case `clock_loss_resync`: a sequenced context at line rate whose network port loses its clock for 10 us comes back about 100 sequences ahead, resynchronizes after 8 drops at its resync threshold of 0, and delivers again in order about 112 us after the clock returns; 135 frames and 172 counters as the model gives | 4db5fbd `make test-release-cases` and `make ci`, run 26 |
| A sequenced context follows a far end that jumps beyond its window, with the resync threshold at its reset value | met | case `clock_loss_resync` (row above); engine unit test `resync_default_threshold` on three seeds; both fail on the RTL before 09c249c | 4db5fbd `make ci`, run 26 |
| A `CTX_TIMERS` write leaves a held-off enable unapplied | met | case `timers_after_held_enable`: `CTX_STATUS` reads disabled and drained before and after the write, and later frames are dropped as disabled until `CTX_CONFIG` enables the context; engine unit test `timers_write`; both fail on the RTL before 09c249c | 4db5fbd `make ci`, run 26 |
| The host write record of a `CTX_TIMERS` write gives *E*, the port and the enable as they stand after the write | met | engine unit test `timers_write` checks the record of each of its six writes, the timers write to a drained, disabled context with a held-off enable among them (sequence 4, detail 1); case `timers_after_held_enable` stops its trace capture with a bridge trigger behind the timers write and reads back the record as the model gives it (sequence 3, port 0, detail 1); both fail on the RTL of 1aa3732 | 4db5fbd `make ci`, run 26 |
| Every receive line event counted at the minimum gap, and a port reset counts only the frames it meets | met | MAC unit test at both FIFO depths: 30 one-byte bursts and groups of two- and three-byte bursts at the minimum gap counted exactly in counter 11, refusals in counter 4 and bursts during a reset in counter 10; at the 11-bit count, a reset after exactly 2,048 frames and after ten more counts 0; case `att_reset_after_wrap`: MAC 6 counter 10 reads 0 after each reset; each fails on the RTL before cf5faa6 | 4db5fbd `make ci`, run 26 |
| USB bridge timing budget on the routed image | not met | setup toward the bridge misses by 4.26 ns on the committed seed and 4.07 ns on the best (seed 1); the hold toward the bridge and both falling-edge rows are met on every seed, the least margin 0.75 ns | 6f0baef `make pnr-seeds`, run 26; known issue 35 |
| Short top-level testbench against the reference model | met | 72 of 72 cases, both directions, the trace proof, every reset, the entropy label pair, bring-up and maintenance, 1,142 s at 7 at once beside the full-length run and `make ooc` | 4db5fbd `make ci`, run 26 |
| Forced host grant: a context register access answered within the dummy byte under any traffic (review row E1) | met | `host_access_release_chains`: four release chains of 15 packets expire in one sweep while CTX_STATUS reads and CTX_CONFIG writes run back to back; longest register answer 16 core cycles against 36, host access at the engine 8, allocation 8 | 4db5fbd, run 26 (short set) |
| Trace capture proven by a trigger on a sequence gap and a read-back through the bridge | met | case `trace_gap`: trigger record, response headers and register reads as the model gives; case `trace_records`: the records of a lap-commit skip and `TRACE_DROPPED` read back the same way | 4db5fbd, run 26 (short set) |
| Return direction: no gap at the far end from frames refused here (R6) | met | `r6_return_overload`: consecutive numbers, sent plus refused equals offered; unit test 500 frames at line rate, 450 sent, 50 refused | 4db5fbd `make ci`, run 26 |
| Each reset alone in mid-traffic, and an access in the first cycle after it | met except a network transmit port's first cycle | `reset_rx0` to `reset_rx7`, `reset_tx0` to `reset_tx7`, `reset_usb`, `reset_core_mid_traffic` (a 10 us board reset with traffic in both directions; a write already at the SRAM pins gets its data); first cycle placed at the pins for every receive port and the core, and checked in the design for the attachment transmit ports and usb | 4db5fbd, run 26 (short set); known issues 7 and 8 |
| Entropy label pair (RFC 6790) in the label-stack walk | built | specified in `doc/specification.rst` (Label-stack walk) and `doc/interface.rst`, modelled, built in the classifier; cases `entropy_positions`, `entropy_malformed`, `entropy_line_rate`, `entropy_min_burst`, `runt_in_header` in the short set and the pair on a share of every network port's frames in the full-length case; planted fault 7 in the walk's entropy step and 8 elsewhere in the walk | 4db5fbd `make ci`, run 26 |
| Classifier growth with the pair, at most a tenth | met | 1,282 LUT4 each against 1,200 at 674ea27 (6.8%), 852 FF against 817, both at seed 1 with the same script and settings | 674ea27 and 7b20e56, `runs/19-release-1.1.md` |
| Four-state run, no unknown control output after reset | met | 0 signals elaborate to x, 0 unknown samples from 40 to 60 us | 6f0baef `make xcheck`, run 26 |
| Netlist smoke test | met | host_config, reorder_a and return_headers pass on the synthesized netlist (35,730 LUT4, 31,267 FF, 173 DP16KD, 40 DELAYF as mapped), every port used | 6f0baef `make netlist-smoke`, run 26 |
| Line coverage of the RTL by the testbench, 90% | met | 97.8%, 3,540 of 3,619 lines, 72 cases | 4db5fbd `make coverage`, run 26 |
| Planted faults, one of them in the flow | met | CI: 6 of 6 run (one in `flow/pins.py`, two in the label-stack walk, one of them in its entropy step), 2 more listed as equivalent; outside CI: the engine's 25 planted faults (`tests/unit/engine/mutants.sh`, `scan_limit_high` and `scan_limit_low` among them) and the memory path's 14 (`tests/unit/memory/mutants.sh`) all caught; a planted fault's time-out counts as a miss (`tests/model/test_mutants_script.py`) | 4db5fbd `make ci` and `make unit-mutants`, run 26 |
| Model tests, unit testbenches, testbench self-test, flow self-test | met | 333 model tests, 340 unit checks (the trace and return testbenches count their two wrapper sides and their checks), the self-test's SRAM, block RAM, PHY, phase and delay controller and loopback checks, and 47 flow cases, the USB bridge check among them, which fails on a lengthened path, a rising-edge capture, a missing pad and an unparsed line | 4db5fbd `make ci`, run 26 |
| Every pin with its site and I/O standard | met | 319 pins, `make pins`; no pin added for bring-up | every CI run |
| CI under 20 minutes | met | the CI of the landing of 1aa3732 passed in 1,184 s and that of 9c50627 in 1,163 s; a dry run of `.ci/run` at 6b92c57 with an empty HOME on 14 cores beside the full-length run passed 17 of 17 in 1,146 s, the short set of 72 cases taking 920 s at 10 at once (known issue 32); the short set runs longest first with the cores less four at once, and the testbench self-test runs beside it after the unit tests | 1aa3732 and 9c50627 landing CI; 6b92c57 dry run, run 26 |

## Known issues

1. The full-length run is the longest part of `make release`: at 6f0baef it took 14,517 s of simulation (14,797 s with its build and check) on one core of an AMD EPYC machine beside the other checks (run 26), at 9c50627 22,495 s on a 2.0 GHz machine, where the whole release took 6 h 37 min, and 8,883 s at release 1.1 on a third machine. Bound to one core with `taskset` it ran about a sixth faster than beside the other checks without. `make release` must therefore start early in a working day, and the full-length run is not repeated between releases.
2. The full-length run passed at 6f0baef (`runs/26-host-write-record.md`), at cef8fbd (`runs/25-defect-fixes.md`), at 9c50627 (`runs/23-release-1.2.md`) and at 7b20e56 (`runs/19-release-1.1.md`) on the two-state pin models at an SRAM clock phase of 34 eighths, which leave the SRAM read turn-on window and the RGMII receive hold to the short set and the corner runs. It leaves classifier counter 13 unchecked (known issue 12). Frames behind an impairment wait for the missing packet and are not held to the 5 us limit, as the requirement states.
3. Place and route at 6f0baef (run 26, `runs/26-host-write-record.md`): all four seeds meet every clock, hold and crossing. The margins on the committed seed are 6.0% on clk_core, 4.3% on clk_tx and 7.3% on clk_sram. At b967232 (run 25) seed 4 missed clk_sram at 131.77 MHz on a path of the SRAM controller's command batching with 6.5 ns of routing, and before the USB bridge was bound beside its pins seeds 1 and 4 missed clk_tx (122.99 MHz, a transmit FIFO pointer compare) and att_rxc[1] (123.33 MHz, the receive port's write-data path), so which seeds close moves with any change of placement and the thin paths lie in the SRAM controllers, the transmit FIFOs and the receive write-data path. The side SRAM regions are 17 columns wide, because the placer could not legalise them at 14, and overlap the corners of `port_left_1` and `port_right_1`. The read-done skid buffers are not bound in the floorplan and lie by the egress readers. The image closes only with router2 and the floorplan that binds the MAC ports, the SRAM controllers and the USB bridge; router1 did not converge on this design.
4. The sequence engine reaches 78.9 MHz out of context (run 26) against 66.7 at ead8b1b and takes 4,377 LUT4, above the plan's 4,000 for the unit: the forced host grant, the rotation of the forwarded slot flags, and now maintenance, the occupied-slot count and the aged priority.
5. Every image built before commit 8486e31 lacked the round-robin grants of network ports 2 and 3 in the ingress path and of attachment ports 2 and 3 in the read path (`runs/09-netlist-smoke-and-new-units.md`). The utilization and timing figures of runs 01, 02, 07 and 08 come from such reduced netlists.
6. Units are larger than the plan: the host 6,496 LUTs and 10 block RAMs against 3,000 and 5, the return direction 8,415 LUTs and 22 block RAMs against 6,000 and 12, and the release unit 32 block RAMs against 8. The design uses 173 of 208 block RAMs against 122 planned. The resource table in `doc/budgets.rst` gives the reasons.
7. A receive port counts every frame it meets exactly once, as the interface guide (MAC counters) gives, with these limits. The line accounting samples registers on the port reset, which is asserted asynchronously, so a reset that lands in the setup window of the clock edge that decides a frame can miscount it, a risk the transmit port's frame report takes as well.
8. An access in the first cycle after a reset is placed at the pins for every receive port and for the core (an SPI write), and checked inside the design for the attachment transmit ports (a waiting release entry) and the usb domain (a waiting bridge byte). The first cycle of a network transmit port, an admission of a return frame, cannot be placed from the pins and is not tested at the top level, and an SRAM access cannot happen in the first SRAM cycle. The reference model refuses a board reset that would cut a frame on a transmit line or that meets a trace capture, a clock stop, an `att_stream` or an overloaded network port, so those cases are not tested. The SPI write in the first core cycle after a board reset occupies the bus until 6.9 us after the release, so no later access can be placed clear of the end of the 10.24 us context clear, and a context register write refused in that clear is tested in the model unit tests only. A case that places a first-cycle access needs the RTL's reset names, so the netlist smoke test cannot run one.
9. The RGMII and SRAM budgets rest on assumed datasheet figures, marked in `doc/budgets.rst`. The testbench's pin models carry these figures and run the board's SRAM clock phase of 26 eighths at both ends of each range (`make test-corners`), but only the chosen parts' datasheets and place and route can confirm the margins. The pin models turn the FPGA's DQ driver on at its output delay rather than the budget's 0 ns. The netlist smoke test runs without FPGA output delays at an SRAM clock phase of 34, because the netlist's I/O registers are plain flip-flops, and so does the full-length run, whose two-state pin models have no delays (`doc/verification.rst`, Pin models).
10. nextpnr 0.11.1 applies the delay between related clocks with the wrong sign, so it would report false hold violations and miss real ones between them. The timing summary fails on any related clocks, and the design has none. nextpnr prints no hold figure unless it finds a violation, so the summary computes each clock's worst hold slack from nextpnr's detailed timing report and SDF file; that computation reproduces the violations nextpnr lists in the flow self-test.
11. The crossing check matches every row by its clock pair as well as its cells, and it reports each flip-flop under its register (`rx_reset.chain[1]`, `report_bytes[k]`) from a register list that synthesis writes. The bridge command pattern covers only the 2-bit `command_code` register. A flip-flop whose register name synthesis drops keeps its cell name, 230 of 4,083 rows on seed 3 at 3ebda7a's parent RTL (not counted again at release 1.1), mostly in trace capture. Those rows are matched by instance path only, so the trace capture destinations stay broad (`trace.*`).
12. Classifier counter 13 (packets that waited for a retry) depends on exact latencies, so the checker bounds it by the least and greatest value of the model's timing runs instead of comparing it exactly (`doc/verification.rst`). The range is only as wide as the corner runs found it, and the full-length case leaves the counter unchecked.
13. `rtl/sram/pwe_sram_fifo.sv` repeats `pwe_async_fifo` with registered flags, kept because the SRAM side needed them at 150 MHz.
14. The SPI MISO output enable is a combinational path from the chip-select pin.
15. Planted faults 2 and 5 in `tests/mutants.tsv` are equivalent (reset values that no check can observe) and are listed with their reasons. Two rules found by the context protocol model, that a good head commit and a disable clear an armed loss wait, change no output at the pins or in the engine unit test, so only the model checks them.
16. The testbench's own latency summary counts every frame, including those held by a jitter delay or a loss wait, and reports them over the limit; the checker applies the limit only to in-sequence frames to an idle port, as the requirement states.
17. Return direction: when several attachment ports overload one network port, part of the excess is dropped at the attachment receive FIFO (MAC counter 4) instead of being refused by the encapsulator (counter 6), and a frame waiting for a busy network port holds back its port's later frames for other network ports (review rows W1 and W2). Every return field of a frame is taken in the cycle of its frame end (`return_field_writes`), so a host write never gives a frame a mix of old and new fields. The model refuses a case in which a host write may land within its latency bounds of a frame end that reads what it changes. Writes made while an ended frame waits for its network port are tested in the return unit testbench (`header_at_frame_end`, `config_at_frame_end`), and a write in the very cycle of a frame end is tested nowhere.
18. Trace capture: whether the 16-record queue is full is judged at the start of a cycle, so the record that leaves in that cycle makes no room. This is kept, because counting it would put the drain on the path that decides which records are kept, and the rule is given in the interface guide. After a disarm the model gives 0 for `TRACE_DROPPED`, which holds only if no record is on its way at the disarm. After a stop by `TRACE_POST` it counts the later records of the stopping event and refuses a case that reads the counter after a record within 1 us of the stop. Records of frames cut by a port reset, and their aborted commits, are not modelled. The usb-side synchronizers are not bound to bank 4 in the floorplan.
19. The reference model and the checker need a case's host writes, trace commands and return frames to stay clear of each other by the latency bounds in `model/pwe_model/constants.py`. Every bound is now counted from the RTL (`doc/budgets.rst`, Model bounds), with these exceptions. The allocation bound keeps the 28 cycles counted when an allocation also waited for follow-on room, 4 more than the 24 counted now. The return direction's admission bound is 0.34 us in the model against 0.58 us counted, because the window analysis of the return direction adds the greatest value to every frame of a chain, and with 0.58 us it can no longer show that a 128-byte stream at line rate leaves the frame buffer room (`r6_return_overload` is then rejected); a take that waits behind more than one other table user is outside the model's bounds. The room of a paused attachment port is 1,216 words in the model against 1,220 counted: with 1,220 the nominal run of `min_burst_drop` puts two contexts on a paused port in another order, which the RTL does not give, while no corner run marks the case ambiguous, so the ambiguity check does not cover a frame that ends within a few words of the room. The counts of the return direction were confirmed in a simulation of those units alone at one clock phase, the others are read from the RTL. The model drains a classifier backlog at one word per cycle, while four ports draining together get 0.75. The model does not know that the egress reader takes no release entry while eight taken frames wait behind the one it writes, so a paused port holding more than nine frames past its FIFO can differ from the model, and the encapsulator keeps up only with frames of 128 bytes and more at line rate or shorter frames at least 0.84 us apart, which the model does not show for longer bursts of 64-byte frames.
20. The engine pipeline model runs at 2 slots per context and a follow-on queue of 2 counted entries plus 2 extra, so that it ends within its time limit; with 3 slots it passed 26 M states in 560 s without ending. Cover properties show that it reaches every descriptor forwarding path, through a scrub behind the commit that fills its slot, and a full follow-on queue, and `make model-faults` catches faults planted in those paths and in stage A's room check. At that size it never reaches the limit of seven claims that an aged scanner request may use. The engine unit test `scan_claim_limit` reaches it: twelve release chains started in one sweep hold an aged request at seven claims for 88 cycles and at eight (after a forced write) for 3, and the test fails on the limit planted one higher or one lower. A forced host access ahead of an aged request below seven claims happens there in one cycle only. The context protocol model checks that a head held in maintenance is released after the bit clears only as the absence of a deadlock, because rumur's liveness proof did not end in 10 minutes. The context protocol model took 281 s on 6 threads beside place and route, near its 300 s limit, and 177 s on 15 threads.
21. The latency bound is counted in the Budgets guide (Latency) with every event class that can be served ahead of a scanner request and of its releasing follow-on: at most 4.52 us beyond the jitter delay for every row under four network ports of good or late 128-byte frames. The count assumes load contexts with a jitter delay of 0, at most one frame per port in a wait, and fewer than seven follow-on claims when an aged request comes. Seven or more release chains under way at once break that assumption: `scan_claim_limit` holds aged requests at seven claims while twelve chains run (known issue 20), and no latency case measures a frame behind such a sweep. `latency_worst_case` lines the deadline up with the worst point of the sweep on the assumption that case time zero is core edge 8 and that a commit comes 340 ns after the last byte in. The case checks both in every run, the core edge exactly and each measured commit and row evaluation within two cycles, so a change that moves either fails the case long before the worst point leaves its twelve rounds, which takes about six cycles. At 29b153b every check fell on its cycle (`runs/22-latency-alignment-check.md`).
22. The testbench's PLL model and `doc/clocks_resets.rst` both give clk_tx and clk_core zero phase against clk_sram, counting a coarse phase of the divider minus one as zero. The vendor documents read here do not settle whether the device follows that reading or counts CPHASE from a common start, and no board measurement has been made. The two readings differ by one CLKOP period for every output at once, so no figure of the design depends on it (Clocks and resets guide, Phase of the outputs).
23. A board reset that lands in the setup window of the `clk_sram` edge that moves a write command into the SRAM I/O register can split the command from its data: the SRAM then writes an undriven word, or the data is driven on an idle bus. Outside that window a write that has reached the I/O register gets its data (0ffe498, `doc/clocks_resets.rst`, Resets). Neither outcome matters after a board reset, which makes the payload memory meaningless, and no test places a reset inside the window.
24. SRAM clock phase at run time: the ECP5 sysCLOCK PLL usage guide does not settle the dynamic phase protocol. The image assumes that the static CLKOS3 CPHASE and FPHASE still set the start with `DPHASE_SOURCE` enabled, that PHASESEL 2'b10 selects CLKOS3, that PHASEDIR 0 delays the output, that the falling edge of PHASESTEP moves it by one eighth of the VCO period (0.167 ns) with 5 ns of pulse and setup, that PHASELOADREG is not needed, that 40 steps give the same waveform back and that the phase survives a loss of lock; a step in progress when lock is lost still finishes, and if the PLL ignored it the count would be off by one. It also assumes that the pipelined SRAMs take a stretched clock without a command, and it acknowledges a host step only after 10 us of settling, an assumed figure. A board measurement must time CLKOS3 against CLKOP after a few steps each way.
25. RGMII receive delay at run time: the image assumes that a DELAYF in `SCLK_CENTERED` mode moves from its start as in `USER_DEFINED`, that LOADN returns it to that start, that DIRECTION 0 adds delay with the tap taken on the falling edge of MOVE, that CFLAG rises with the move that reaches tap 0 or 127, and 25 ps a tap. nextpnr 0.11.1 writes 39 taps for `SCLK_CENTERED`, while the testbench's DELAYF model starts at 35, so on the device the range would be -39 to +88 taps. The testbench's DELAYF cannot sample earlier, so at an earlier offset the PHY model spoils a nibble that misses the input register's window instead. CFLAG and the DELAYF control pins are not in the routed crossing report and are listed without report patterns. A board measurement must confirm these figures.
26. The reference model does not predict reads of the new registers, which cases check with `check_read` and `poll` records, nor the effect of `phy_skew` and `sram_fault` on frames. It runs only the records after the barrier behind a sweep, and the checker leaves out the counters of a swept port.
27. While aged scanner requests and aged follow-ons both keep coming, an allocation waiting behind every other source can be answered up to 1.12 us after its header, where the model keeps 0.56 us, the most that keeps 128-byte frames at line rate. A case that met more aged events at once than the model's bound could see the RTL answer later than every model draw.
28. Memory idle is latched after the busy conditions have read 0 for 16 core cycles in a row, which rests on the engine pipeline and every hand-off between units showing their work within 16 cycles, and a test counts as running for 32 core cycles after its start, until the controller's own flag has crossed back. The controller's idle flag needs its inputs empty for 4 core cycles, a filter that is argued, not proven; the sram side now gathers its terms in three registers before the flag, one clk_sram cycle more inside that filter. A test start in a cycle with an abort ignores the abort, and a test started while a controller is not idle would drop its queued command, which only the host block's rule prevents.
29. The memory test unit's merge register puts every SRAM access one clk_sram cycle (6.67 ns) later than at release 1.1, which the latency count takes inside its margins. The return queue's room check keeps 128 words in hand (96 at release 1.1), because its headroom is now a register of its own, so a stalled read path holds about 389 of 512 words. Pattern 0 puts address bits 15 to 0 in lanes 35 to 20, so a bridge between lane *i* and lane *i* + 20 shows only under the LFSR and walking-one patterns. The saturation of the error count is not simulated.
30. Case `b3_clear_refused` places its maintenance clear inside a phase step only because the top level acknowledges a host step 10 us after the request. The second board reset of `b4_reset_in_sweep` is placed 400 ns after the step's write. A build with `TB_BRINGUP_PROBES` run at 71449e5 showed that it met the phase step request high and its acknowledge low, inside the step, but that build is not part of CI or `make release`, so a later change of the step's timing would go unseen.
31. SRAM command and address hold violations in the testbench are reported but do not spoil data, so a phase sweep finds that edge through the write data, which has the same margin. The SRAM input window check also flags bus turn-on and turn-off changes that no read depends on, one step inside the budget's low edge; sweeps take them as notes.
32. CI took 1,184 s at the landing of 1aa3732 and 1,163 s at that of 9c50627, and a dry run of `.ci/run` at 6b92c57 took 1,146 s on 14 cores of an AMD EPYC machine beside the full-length run, with synthesis and pack (1,141 s in the background) the longest part, both under the 20-minute aim by less than a minute, so a slower machine or a longer short set can take it over. A dry run at 48069c2 on ten cores of a 2.0 GHz machine took 1,911 s.
33. The terms that were split into registers of their own to shorten paths are proven equal to the terms that they replace by SymbiYosys k-induction (`make formal-retime`, `doc/verification.rst`, Retiming proofs): `fresh_limit`, the write stage's `stage_write` and `stage_mark` (never both set), the four `sram_dq_off` copies and the receive port's `tail_full` and `keep_room`, in every state, reset included, each in 1 to 2 s. The proof that the return queue's registered headroom leaves room for every return write is not reliable: it passed once in 1,802 s, then timed out at its 3,600 s limit three times (the last in run 26 at 4db5fbd, so `make formal-retime` ended `5 passed, 1 failed`) and at 3,000 s with yices, yices on bit-vectors and z3 side by side. Its planted fault in the headroom register is caught at step 39, but the fault that sets the margin to 0 is missed, because its overflow lies about 540 cycles from reset and neither the bounded check, ABC `bmc3` nor ABC `sim3` reached it within its limit (`make formal-retime-faults`: 6 passed, 1 failed). Both targets are in `make release`, which fails on these two misses until they are fixed. The proofs black-box the RAMs and the memory test unit, leave every input free and take synchronizers as sampling exactly, so metastability is not covered. The idle terms gathered in three registers are not proven, and the idle filter is still argued to cover their cycle of lag.
34. `pwe_subsystem` carries `sram_dq_off`, four inverted copies of each controller's data output enable, for the FPGA's tristate registers. An ASIC pad ring would use `sram_dq_oe` and leave the copies unconnected.
35. The USB bridge budget (`doc/budgets.rst`, USB bridge) is not met. At 6f0baef the setup toward the bridge misses by 4.26 ns on the committed seed and by 4.07 ns on the best seed (1), and the other rows are met on every seed (run 26). The outputs and the data enable come from fabric flip-flops, 1.2 to 3.4 ns of clock to Q and routing from their I/O cells even with the bridge bound beside its pins (5.4 ns before), and the clock takes 1.94 to 2.24 ns of general routing from its bank 4 pin, which has no PCLK, to its DCC. nextpnr gives no delay for the I/O buffers, the DCC and the primary network, so the budget's assumed figures stand in for them, and no document gives the DCC and network figure (0.5 to 2.0 ns assumed). With the DCC and the network at 0 ns and the Trellis database's output buffer figures, the committed seed still misses by about 0.8 ns (2.0 ns of DCC and network and 1.46 ns of output buffer less than the assumed figures). `scripts/bridge_timing.py` fails `make pnr` and `make pnr-seeds`, and with them `make release`, until the outputs and the enable sit in the output registers of their I/O cells, a change of the subsystem's bridge ports, and the DCC and the network are shown to take at most 1.1 ns, or the clock moves to a clock pin. Until then trace read-back through the bridge is not timed for the board. `make bitstream` packs the image all the same.
36. A resync threshold of 0 selects a bad run of 8, so no setting keeps a context from resynchronizing: 8 late or out-of-window packets in a row while it holds nothing resynchronize it, also when they are stale copies, and a context that receives few packets takes 8 of them to follow its far end. The protocol models have no `CTX_TIMERS` write, so the rule that it leaves the enable alone is checked only by the engine unit test `timers_write` and the case `timers_after_held_enable`. Bursts of one to three bytes are counted exactly in the MAC unit test only, because the testbench's PHY model always sends a start delimiter and an FCS, so no top-level case can place a burst shorter than 5 bytes.
