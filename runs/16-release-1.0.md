# Run 16: release 1.0

`make release` ran at 99d1cea in a fresh worktree whose `build/` linked to
an empty folder, from 00:12 to 03:58 UTC on 22 December 2026 (3 h 45 min
44 s). The target runs the full-length case on one core beside the other
checks, which run one after another at a lower priority. It is the first
release run made whole at one commit.

Before it, the full-length case was rejected by the generator. The model
applied the whole allocation latency, including the header's way in from
the wire, to a frame whose header already waited in the FIFO, so at the
greatest bound a classifier behind a backlog took 1.34 us for a 128-byte
frame that lasts 1.184 us on the wire, and network port 0 took 1,823 of
the first 2,000 probe frames. The bound was split into its wire part and
its answer part (0b865f9), and the case was accepted at its first attempt
with expected results identical to the committed ones.

## Results

| Check | Result |
|---|---|
| `make ci` | pins, lint (6 of 6), 156 model tests, 285 unit checks, testbench self-test, 57 of 57 short cases (802 s at 8 at once), 28 flow cases, 4 of 4 planted faults, synthesis and pack |
| `make model` | context protocol 10,449,282 states in 132 s, engine pipeline 2,966,915 states in 49 s, no counterexample |
| `make ooc` | 13 of 14 units meet a third above their clocks, the engine misses (64.9 of 67 MHz) |
| `make pnr-seeds` | seeds 1 and 2 meet every clock, hold and crossing check, seeds 3 and 4 miss clk_rx[2] (124.10 and 120.06 MHz); "2 of 4 runs meet every check", 1 passed |
| `make bitstream` | seed 1, `ecppack --compress`, 1,421,644 bytes |
| `make test-corners` | both_directions and return_headers pass with every pin delay at its minimum and at its maximum |
| `make netlist-smoke` | host_config, reorder_a and return_headers pass on the synthesized netlist (31,243 LUT4, 27,182 FF, 173 DP16KD as mapped), every port used |
| `make xcheck` | 0 signals elaborate to x, 0 unknown output samples from 40 to 60 us |
| `make coverage` | 96.2%, 2,821 of 2,932 lines, 57 cases |
| `make test-full` | `full_line_rate` passed, 13,314 s with its build and check |

The routed figures equal those of run 15 (f73f6e1) to the hundredth of a
MHz, because neither the RTL nor the flow changed between the two commits
and nextpnr gives the same result for the same netlist, seed and thread
count. The placement of seed 1 is `16-placement-seed1.png`.

| Clock, target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_core, 50 | 56.54 | 55.65 | 53.38 | 56.46 |
| clk_sram, 150 | 155.35 | 167.59 | 168.01 | 156.96 |
| clk_tx, 125 | 151.77 | 146.54 | 144.68 | 131.11 |
| clk_rx[2], 125 | 134.70 | 139.14 | 124.10, missed | 120.06, missed |
| usb_clk, 60 | 101.11 | 73.42 | 99.66 | 86.16 |

Short-set latencies: `latency_jitter` 4.40 us worst beyond the jitter delay
over 60 frames, `r10_latency` 3.68 us over 12, `same_context_line_rate`
1.71 us over 4.

## Full-length run

The case drives 1,000,000 frames of 128 bytes into each network port back to
back from one start time, with one impairment in every 2,000 packets of a
context, and 128-byte frames into each attachment port at the rate that
fills its network port with return frames. The testbench uses the
two-state pin models (`TB_LIGHT_PINS`) at an SRAM clock phase of 34
eighths. Simulation took 12,647 s for 1,184 ms of traffic (93.8 us a
second), and the checker's model run about 11 minutes.

    net0   in   1000000       0.8446    864.86
    net0   out  870588        0.7353    882.35
    att0   in   870588        0.7353    752.94
    att0   out  999667        0.8443    715.98
    stream latency, frames clear of an impairment, over 3620000 frames: mean 1993.3 ns, max 2289.3 ns, 0 over the limit of 5000 ns
    check_case: full_line_rate: compared 7481019 frames
    check_case: full_line_rate: compared 223 counters and 0 reads
    check_case: full_line_rate: PASSED

The other ports match port 0 (attachment port 1 sends 999,666 frames, as
the model gives). Every return frame is sent, none refused. The SRAM
models saw 35,988,003 reads and as many writes each. Frames behind an
impairment wait for the missing packet (up to 21.4 us), which the
requirement does not hold to the 5 us limit. Classifier counter 13 is not
checked in this case.

## What failed or was not checked

`make ooc` fails on the engine, so `make release` ends with an error, as it
must. The engine's miss and seeds 3 and 4 are in the README's known
issues. The full-length run uses the
two-state pin models, which leave the SRAM read turn-on window and the
RGMII receive hold to the short set and the corner runs.
