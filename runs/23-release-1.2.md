# Run 23: release 1.2

`make release` ran at 9c50627 in a fresh clone whose `build/` linked to an
empty folder, on 23 December 2026 from 08:02:39 UTC to 14:39:49 (6 h 37 min), and ended
with status 0: every part passed. The RTL, flow, constraints and tests of 9c50627 are
those of the release candidate 2a0ae3d; the two commits after it change
only the README and the run records. The full-length run went beside the
other checks, and the engine's and memory path's planted faults beside
both.

The machine had 15 cores of a 2.0 GHz Xeon. The full-length run averaged
about 3 ms of traffic a minute (50 µs a second), against 133.5 µs a second
at release 1.1 on another machine.
Its rate fell to 2.6 ms a minute while place and route and the coverage
run shared the machine, and a build of its testbench with four Verilator
threads ran no faster (109 s against about 100 s for its first 5 ms), so
the run went as built. From 12:38 it was bound to one core with
`taskset`, and the CI dry run below to ten others, after which it ran at
3.4 to 3.7 ms a minute.

A dry run of `.ci/run` at 48069c2, a later commit on main with the same RTL,
in a fresh clone with an empty HOME on ten of the cores beside the
full-length run, passed 17 of 17 in 1,911 s: the short set took 1,581 s at
6 at once and synthesis and pack 1,905 s in the background. The landing
CI of 9c50627 had passed in 1,163 s.

| Part | Result |
|---|---|
| CI steps (`make ci`) | lint 6 of 6; 325 model tests; register map check and C header program; unit tests 330 of 330; testbench self-test passed; short set 69 of 69 in 1,447 s at 8 at once; flow self-test 31 of 31; planted faults 6 of 6 (2 listed as equivalent); synthesis and pack (54,365 TRELLIS_COMB, 173 DP16KD, 319 pins) |
| `make model` | context protocol 20,898,564 states in 184 s, engine pipeline 6,775,264 states in 64 s |
| `make model-faults` | 6 of 6 caught |
| `make ooc` | 16 of 16 a third above their clocks; SRAM controller with its test unit 252.9 MHz on clk_sram (1,360 LUT4, 1,713 FF), engine 79.0 MHz (4,279 LUT4), host 102.2 MHz |
| `make memtest-full` | 4 of 4 patterns over all three devices, 2,162,718 to 2,162,720 clk_sram cycles (14.42 ms) a pattern, 76 s of run time |
| `make pnr-seeds` | seeds 3 and 2 meet every clock, hold and crossing check; 1 and 4 miss clk_sram (146.74, 145.45 MHz); "2 of 4 runs meet every check"; every figure as in run J and the run on 2a0ae3d |
| `make reader-paths` | passed on all four seeds: no group between the readers, the skid buffers and the engine holds the worst clk_core path (18.51 to 19.09 ns, a reader's fetch count into the read path); the longest are 16.61 ns (skid buffer to engine, seed 1) and 5.89 ns (reader to skid buffer, seed 1), as in the run on 2a0ae3d |
| `make bitstream` | passed: `ecppack --compress` of seed 3, 1,520,754 bytes, the size of the run on 2a0ae3d |
| `make test-corners` | both corners pass: at `IO_DELAY_MIN` the phase window is -6 to +15 steps and the receive delay window -33 to +84 taps, at `IO_DELAY_MAX` -18 to +7 steps and -35 (the CFLAG limit) to +8 taps, each as the budgets give; 2,048 s and 1,663 s of wall time |
| `make test-release-cases` | 3 of 3: `latency_under_load` 2,963 ns worst over 31 frames, `clock_loss_line_rate` takes up its first frame 101.34 µs after the clock returns (721 frames, 235 counters), `b1_maintenance_under_load` 3,403 ns worst over 8 frames |
| `make netlist-smoke` | 3 of 3: `host_config`, `reorder_a` and `return_headers` pass on the synthesized netlist (35,384 LUT4, 31,015 FF, 173 DP16KD, 40 DELAYF as mapped), every port used |
| `make xcheck` | passed: 0 signals elaborate to x, 0 unknown samples from 40 to 60 µs |
| `make coverage` | passed: 97.6%, 3,530 of 3,617 lines, 69 cases |
| `make unit-mutants` | engine 25 of 25 planted faults caught, memory path 14 of 14 |
| `make test-full` | passed: 1,184 ms of traffic, 1,000,000 128-byte frames into each network port at 0.8446 Mframes/s, 3,998,667 frames out of the attachment ports and 870,588 return frames into and out of each port; the checker compared 7,481,019 frames and 231 counters with the model, 0 errors; frames clear of an impairment 1,855.6 ns mean and 2,208 ns worst from last byte in to first byte out; 22,495 s of simulation at 52.7 µs of traffic a second, 23,322 s with its build and check |

Short-set figures of the release: `latency_worst_case` 3,947 ns worst over
56 frames (limit 4.8 µs), `latency_jitter` 4,075 ns over 60,
`r10_latency` 3,363 ns over 12 and `same_context_line_rate` 1,731 ns
over 4.

Place and route gave the same figures on every seed as on 2a0ae3d, and
seed 3's placement is byte for byte the picture of run 21
(`runs/21-placement-seed3.png`):

![placement of seed 3](21-placement-seed3.png)

## Not checked or not met

- Seeds 1 and 4 miss clk_sram, and the committed seed keeps 3.4%.
- The bring-up logic takes 4,262 TRELLIS_COMB more than release 1.1 against
  the estimate of 2,000.
- The retiming proofs, the alignment check of `latency_worst_case` and the
  probe run of `b4_reset_in_sweep` came after 9c50627 and are not part of
  this release's run.
