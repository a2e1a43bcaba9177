# Run 21: clk_sram closure with the memory test units, and release 1.2

This record covers the place and route runs that closed the image again
with the bring-up logic, the CI changes, and `make release` of release 1.2,
on 23 December 2026. Each figure names the commit of the run that gave it.

## clk_sram closure

At 592abed (run A of `runs/20-bring-up-and-latency.md`) only the committed
seed met clk_sram. The worst paths of the other seeds were the SRAM
controller's own read issue, five LUTs from the write stage's flags through
`to_read`, `next_take` and `issue_read` to the enables of the burst
registers, with 5.4 to 6.5 ns of routing in regions that the memory test
units had filled. Each run below went after the worst paths of the one
before. Runs E to I used `make pnr-seeds` (router2, `--placer static`, the
floorplan of `flow/floorplan.py`).

| Run | Commit | Change | clk_sram, seeds 3 / 1 / 2 / 4 (MHz) | Result |
|---|---|---|---|---|
| A | 592abed | bring-up logic, test units inside the controllers' regions | 151.68 / 138.91 / 148.90 / 131.39 | seed 3 only |
| E | 51a3fc9 with the read issue part of 9b223cd | read issue one LUT over four registers (`fresh_limit`, write and marker flags of the stage), next take two, `keep` on the issue nets | 144.65 / 137.32 / 152.91 / 160.15 | seeds 2 and 4 meet every check, seed 3 misses |
| F | 9b223cd | write queue popped into a spare entry, memory test seed's zero test a cycle ahead | not placed on 3, 1 and 4; seed 2 157.75 | strict legalisation failed on three seeds |
| G | 9b223cd with the regions of feb6d2d | side SRAM regions widened by 3 columns | 156.49 / 122.35 / 148.17 / 158.23 | seed 3 misses clk_rx[0] at 116.66; seed 4 meets every clock but fails the crossing list |
| H | feb6d2d | test unit compare kept as lane differences, stage enable from its free term, receive port count flags, crossing list by host register | 146.35 / 144.57 / 145.07 / 150.74 | seed 4 only |
| I | ad16561 | return queue headroom and idle terms registered apart | 129.77 / 148.63 / 162.31 / 145.92 | seed 2 only |
| J | 2a0ae3d | four inverted copies of the data output enable, one per nine data pins | 155.13 / 146.74 / 163.51 / 145.45 | seeds 3 and 2 meet every check |

Run E's worst paths moved to the write side (the stage's free term through
the write queue's RAM fetch, seed 1) and into the memory test unit (the
seed's 32-bit zero test in series with the generator load, seed 3). Run F
added a spare write entry so that the write queue's pop depends on
registers alone; it raised the controller to 226.7 MHz out of context, but
the placer's strict legalisation failed on three seeds with 48,870 cells to
place, against 48,702 in run E:

    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

The side regions (`sram_left`, `sram_right`) held the controller and its
test unit, about 1,700 flip-flops, in 14 columns of 21 logic rows, and were
widened to 17 columns for run G, overlapping the corner of the first port
regions. Run G then failed seed 3 on the receive port's FIFO word enable,
the path that had missed at release 1.1 and in the first run of the
bring-up work, and every seed on the crossing list: synthesis had renamed
the memory test's configuration flip-flops, so the list's destination
pattern `test_seed*` matched nothing and 76 rows were unlisted. The list
now names those crossings by their host registers
(`host.maintenance_registers.test_seed* -> sram[*].controller.test*`).

Run H's worst paths were the sram side of the idle flag (every busy term
and a 10-bit compare in one register, seeds 3 and 2), the room check (a
subtraction and a compare in series, seed 1) and the controller's reset
into the test unit's failure registers (seed 4, 6.63 ns). Run I registers
the headroom, with a margin of 128 words in place of 96 for its cycle of
lag, and gathers the idle terms in three registers first.

Run I met every check on seed 2 only, with every receive clock met on all
four seeds (130.57 MHz or more). Its clk_sram misses have two or three LUTs
and 6 to 7 ns of routing each:

| Seed | Worst clk_sram path | Logic | Routing |
|---|---|---|---|
| 3 | `sram[2]` (top region): write stage flags, `last_read`, `next_take`, enable of the burst registers | 0.94 ns, 3 LUTs | 6.77 ns, two hops of 2.6 ns |
| 1 | `sram[0]`: `read_limit`, read issue, a burst register's load | 0.75 ns, 2 LUTs | 5.97 ns, one hop of 4.42 ns between neighbouring tiles |
| 4 | `sram[1]`: `sram_dq_oe`, its inverter, the tristate register of a data pin 54 rows away | 0.68 ns, 1 LUT | 6.18 ns |

The logic of these paths is as short as the issue rules allow, so the misses
now come from routing in the SRAM regions and from the data pins' spread
along the edges. Run J gives the controller four copies of the output
enable, inverted (`sram_dq_off`), one for each group of nine data pins, so
that each copy can sit by its pins and drive their tristate registers
without a LUT. It met every clock, hold and crossing on seeds 3 and 2:

| Seed | clk_sram | clk_core | Lowest receive clock | clk_tx | usb_clk | Result |
|---|---|---|---|---|---|---|
| 3 (committed) | 155.13 | 52.90 | 141.28 (att_rxc[1]) | 136.63 | 81.79 | met |
| 1 | 146.74 | 54.02 | 144.03 (clk_rx[1]) | 145.65 | 73.00 | clk_sram missed |
| 2 | 163.51 | 52.38 | 146.03 (clk_rx[1]) | 145.48 | 81.09 | met |
| 4 | 145.45 | 52.77 | 134.37 (clk_rx[3]) | 137.70 | 90.14 | clk_sram missed |

clk_sram keeps 3.4% on the committed seed and misses by 2.2% and 3.0% on
seeds 1 and 4, so the margin is thin and a change in the SRAM regions can
move it either way. Fewer cells in those regions would help most, for
example the memory test unit's compare and failure registers, which hold
about 300 of its flip-flops.

A top-level run of `both_directions`, `reorder_a`, `reset_core_mid_traffic`
and `sram_lane_faults` on 2a0ae3d passed before `make release` was started
on it. A first `make release` on ad16561 was stopped after its CI part,
because run I showed that its image could not meet the bar.

Each retimed term has a simulation assertion that stops the run if the new
register differs from the term it replaces (`fresh_limit`, the stage's
flags, the receive port's `tail_full` and `keep_room`). The controller's
assertion was planted once (`fresh_limit` loaded without the batch limit):
both memory testbenches stopped with

    %Error: pwe_sram_ctrl.sv:310: Assertion failed in tb_memory.device[0].ctrl: pwe_sram_ctrl: fresh_limit differs from burst_fresh && read_limit

The first top-level run of the assertions failed every case at 5.06 us,
before any traffic: Verilator applies a reset that is low from time 0 only
at the first clock edge, and the check sampled the random start values in
that edge. The checks now start once a reset has been seen.

## CI time

The CI run of the landing at 51a3fc9 passed in 1,469 s, over the 20-minute
aim. In the dry run before it the short set took 1,163 s at 8 cases at once,
and its longest case (`bringup_short`, 473 s) was the last in the list.
The list now runs longest first, CI runs the cores less four cases at once
(4 to 12), and the testbench self-test runs in the background after the
unit tests.

## Release 1.2

`make release` ran on 2a0ae3d in a fresh clone with an empty build folder,
from 03:59 UTC, the full-length run beside the other checks and the
engine's and memory path's planted faults beside both. Every part that had
ended when this record was written passed. The full-length run had not
ended: beside the other checks it ran at about half of release 1.1's 133.5
µs of traffic per second, and it had reached 750 ms of its 1,184 ms with 0
errors. Release 1.2 is therefore not made.

The release's chain of checks runs one after another and would have ended
near the session's landing time, so `make test-release-cases`,
`make netlist-smoke`, `make xcheck` and `make coverage` were also run once
by hand in the same clone and build folder at 05:40, beside it. They passed,
with the same figures as the release's own runs of them where those had
ended by the time of this record.

| Part | Result |
|---|---|
| CI steps (`make ci`) | lint 6 of 6; 325 model tests; register map check and C header program; unit tests 330 of 330; testbench self-test passed; short set 69 of 69 in 1,022 s at 8 at once; flow self-test 31 of 31; planted faults 6 of 6; synthesis and pack (54,365 TRELLIS_COMB, 30,607 FF, 173 DP16KD) |
| `make model` | context protocol 20,898,564 states in 138 s, engine pipeline 6,775,264 states in 40 s |
| `make model-faults` | 6 of 6 caught |
| `make ooc` | 16 of 16 a third above their clocks; SRAM controller 252.9 MHz on clk_sram, engine 79.0 MHz |
| `make memtest-full` | 4 of 4 patterns over all three devices, 14.42 ms a pattern, 42 s of run time |
| `make pnr-seeds` | seeds 3 and 2 meet every check, 1 and 4 miss clk_sram (146.74, 145.45 MHz); the same figures as run J |
| `make reader-paths` | passed on all four seeds: no group between the readers, the skid buffers and the engine holds the worst clk_core path (18.51 to 19.09 ns, a reader's fetch count into the read path); the longest are 16.61 ns (skid buffer to engine, seed 1) and 5.89 ns (reader to skid buffer, seed 1) |
| `make bitstream` | passed: `ecppack --compress` of seed 3, 1,520,754 bytes |
| `make test-corners` | both corners pass: at `IO_DELAY_MIN` the phase window is -6 to +15 steps and the receive delay window -33 to +84 taps, at `IO_DELAY_MAX` -18 to +7 steps and -35 (the CFLAG limit) to +8 taps, each as the budgets give; `bringup_sequence` took 1,508 s and 1,264 s |
| `make test-release-cases` | 3 of 3: `latency_under_load` 2.96 µs worst over 31 frames, `clock_loss_line_rate` takes up its first frame 101.34 µs after the clock returns (721 frames, 235 counters), `b1_maintenance_under_load` (68 frames, 235 counters, 9 reads and 7 polls) |
| `make netlist-smoke` | the release's own run was still building the netlist testbench (at a lower priority beside the full-length run) when this record was written; the run by hand at 05:40 in the same folder passed `host_config`, `reorder_a` and `return_headers` on the synthesized netlist (35,384 LUT4, 31,015 FF, 173 DP16KD, 40 DELAYF) |
| `make xcheck` | passed: 0 signals elaborate to x, 0 unknown samples from 40 to 60 µs |
| `make coverage` | passed: 97.6%, 3,530 of 3,617 lines, 69 cases |
| `make unit-mutants` | engine 25 of 25 planted faults caught, memory path 14 of 14 |
| `make test-full` | not ended: 750 ms of 1,184 ms of traffic at 07:03 UTC, 633,255 frames into each network port, 0 errors |

Seed 3 of the release, placed (`runs/21-placement-seed3.png`):

![placement of seed 3](21-placement-seed3.png)

## Not checked or not met

- The full-length run on 2a0ae3d had not ended when this record was
  written, so release 1.2 is not made and no tag is set.
- CI time on this commit was not measured. A dry run of `.ci/run` beside the
  release was stopped during its short set to leave the cores to the
  release.
- Seeds 1 and 4 miss clk_sram, and the committed seed keeps 3.4%.
- The bring-up logic takes 4,262 TRELLIS_COMB more than release 1.1 against
  the estimate of 2,000.
- The retimed terms are checked by simulation assertions in every unit and
  top-level run, not by a formal equivalence check against the terms they
  replace.
