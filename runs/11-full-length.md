# Run 11: full-length run made seven times faster

Run 05 simulated 0.72 ms of traffic per minute, so the full length needed
about 27 hours. The testbench now runs the full case about seven times
faster, with return traffic and impairments added, and the run below was
started on the work tree based on 040934c with the changes of this record.
It still drives `pwe_fpga_top` at its pins.

## Profile

`perf record` of the old testbench on the net-only case cut to 2,000 frames
per port (2.7 ms of traffic) gave:

| Share | Function | What it is |
|---|---|---|
| 39.9% | `VL_SHIFTL_WWI` | resolution of the 108-bit `sram_dq` tristate net, one wide shift per bit driver and pull-up |
| 13.7% | `eval_act` | the active region, run at every time step |
| 9.1% | `eval_triggers_vec__act` | trigger evaluation at every time step |
| 5.6% | `act_comb__TOP__7` | the same tristate net |
| about 8% | coroutine scheduling | PHY and SRAM model delays |

After the SRAM change the time went to the number of time steps. Each PHY
model made three steps per receive half period, at its own phase, and each
SRAM read forked four more. The final build spends 31% in `eval_act` and its
triggers, 9% in the release scanners' logic, which Verilator places in the
active region, and about 12% in coroutine scheduling.

## Changes

All of them sit behind the define `TB_LIGHT_PINS`, which only
`make test-full` sets, so the short set keeps the full pin models.

1. SRAM data in two states. The FPGA pad model always drives its output
   register onto the net, the SRAM model reads each pad's tristate register
   across the hierarchy, and it drives the pad's input buffer the same way.
   Contention is both sides driving at once.
2. SRAM reads drive valid data from T_CO until the next read or T_CHZ, with
   no unknown window from T_CLZ and no settle checks.
3. Receive clocks follow TXC once case time starts. The receive data changes
   at the transmit sampling point 2 ns after each edge, and the same process
   samples the transmit pins there.
4. The model code is compiled at `-O2` instead of Verilator's `-Os`
   (`TB_OPT_FAST`).
5. The testbench hashes the frames of ports checked by digest with its own
   SHA-256 and writes `att_digest` and `net_digest` records instead of about
   2 GB of frames. It also times every stream packet and prints the latency
   summary.

The case now has return traffic and impairments (`doc/verification.rst`,
full-length run). The model runs an `att_stream` frame by frame but proves
its admissions from the stream's rate, because the admission windows compare
every pair of frames. Verilator `--threads 3` was tried on the third build
and dropped. With the machine at a load of 30 on 15 cores, it used 106% of a
core and had not finished after 4.4 CPU minutes a run that takes 43 s on
one thread.

## Speed

Simulated µs per wall second as Verilator reports it. The machine was
shared with place and route (load 3 for the first row, 25 to 37 for the
rest), so CPU time is given too. The two rows marked together ran side by
side.

| Build | Case | µs/s | CPU s |
|---|---|---|---|
| before, full pin models | net only, 2,000 per port, 3.3 ms | 11.8 | 283.6 |
| before, full pin models (together) | net only, 2,000 per port | 10.2 | 327.5 |
| two-state SRAM | net only, 2,000 per port | 27.0 | 123.6 |
| and receive clocks on TXC | net only, 2,000 per port | 78.1 | 42.8 |
| final (together) | net only, 2,000 per port | 74.4 | 44.9 |
| two-state SRAM, receive on TXC | full case cut to 3,000 per port, 4.8 ms | 61.0 | 78.3 |
| and SRAM reads at T_CO | same | 67.6 | 70.6 |
| and `-O2` | same | 100.1, 76.2 | 47.7, 62.7 |
| and transmit sampled in the receive loop (final) | same | 87.1 | 54.8 |

Side by side on the same case, the final build is 7.3 times faster than the
old one, by wall time and by CPU time. The old build cannot run the new case,
which has records it does not know. At 77 to 87 µs/s the full case, 1.184 s
of traffic, takes 3.8 to 4.3 hours, against about 30 hours for the old
testbench without return traffic. The final build gives the same frames,
counters and digests as the old one on the net-only case.

## Checks of the changes

On the same tree, `make test-short` passed 49 of 49 cases with the full pin
models (1,068 s on four cores beside the full run), and the model's 141
tests and the SRAM model's self-test passed. The two-state build passed
`reorder_a`, `both_directions` and `r10_latency` against the model. With the
FPGA's tristate registers planted as always driving, it failed `reorder_a`
with 201 contention errors. On the case cut to 3,000 packets per port the
testbench's digests equalled the model's, and `check_case.py` failed on a
changed digest, a changed count and a missing digest.

## The full-length run

The first run was started at 18:43 on the tree based on 040934c. Its
generator had written `expect.txt` in 992 s; it expects 999,667 frames out
of each of attachment ports 0, 2 and 3 and 999,666 out of port 1, 333 or
334 skipped, 166 or 167 late and 166 or 167 duplicate packets a context,
and 870,588 return frames from each network port. It reached 135 ms of the
1.184 s with no error and stopped at 19:14, when the session that had
started it ended:

```
[135000000.000 ns] progress: 851716 frames in, 851536 frames out, 0 errors
[135000000.000 ns] progress: in/out by port net0 113830/99096 ... att0 99099/113788 ...
```

Every context had passed its first sequence wrap (packet 65,535, 77.8 ms)
with no frame missing after it. The second run was started at 20:24 with
`make test-full` on the RTL and testbench of 33d908e, and its `expect.txt`
was replaced before the check with the one the generator writes at
211a9cf, which adds MAC counters 10 and 11 and leaves the stimulus
byte-identical. At 135 ms it had the same counts as the first run. When
this record was last written it had reached the point below, so the case
ends about 3.9 hours after its start and the checker's model run takes
about 17 minutes more.

At 23:12, 855 ms of the 1,184 ms (72%) with no error: 5,401,795 frames in and 5,400,807 out, each network port 721,938 in and 628,508 return frames out, each attachment port 628,511 in and 721,694 out, at about 85 us of traffic per wall second.

The digests, counters, rates and latency summary are compared only at the
end, so they are not in this record. The second run ended with its session.
The whole case ran to its end and passed in the release run at 99d1cea,
in 12,647 s of simulation at 93.8 us a second (`16-release-1.0.md`).

## What was not checked

The two-state SRAM bus does not check the low-impedance window or the hold
of read data, and the receive pins do not go unknown outside their setup
and hold window. The short set covers both with the full pin models. The
latency figures are the testbench's own and count frames held behind a
skip. Where an impairment releases 16 packets at once, the attachment port
needs about 75 frame times to catch up, so the summary clear of impairments
leaves out offsets 10 to 199 of each block of 2,000.
