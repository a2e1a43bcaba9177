# Run 26: the host write record of a timers write, the image laid out again

The kind 8 trace record of a `CTX_TIMERS` write was mended in the engine,
and the image was placed, routed and checked again on 24 December 2026.
The machine had 15 cores of an AMD EPYC. The full-length run was bound to
one core and everything else to the other fourteen.

## Cause and fix

The record of a configuration event took its sequence field from
`event_c.setting.sequenced` and a term that predicted the enable from
`event_c.setting.enable`. A `CTX_TIMERS` write carries the stored
configuration, so for a drained, disabled context whose held-off enable
sat in that configuration the record took the context as newly enabled and
unsynchronized and gave sequence 0 instead of *E*. Its port and sequenced
bit came from the carried configuration as well. The configuration step
itself had stopped applying that enable at 09c249c, so only the record
was wrong.

At 6f0baef the configuration step and the record share five terms
(`config_enables`, `config_disables`, `config_sequenced`, `config_port`,
`config_synchronized`), each of which leaves the context as it is for a
timers write. The record can no longer disagree with what the event did.
No other output takes the effect of a configuration event from
`event_c.setting`. The engine alone out of context reaches 78.9 MHz with
4,377 LUT4, against 77.0 MHz and 4,304 at run 25.

The engine unit test `timers_write` now checks the record of each of its
six writes, and the case `timers_after_held_enable` captures the trace,
stops it with a bridge trigger behind the timers write and reads it back.
The model refused every record of a host trigger as meeting the command
that wrote it, so the case could not be generated until that was mended
(42b1fee). On the engine of 1aa3732 both tests fail:

    error at cycle 14242: host write record 3 context 24 slot 0 sequence 0 port 1 detail 0x1, expected context 24 slot 0 sequence 4 port 1 detail 0x1
    error at cycle 14242: host write record 5 context 24 slot 0 sequence 0 port 3 detail 0x3, expected context 24 slot 0 sequence 104 port 1 detail 0x3
    check_case: timers_after_held_enable: FAIL trace record 19 is kind 8 context 90 slot 0 sequence 0 port 0 detail 1, the model has kind 8 context 90 slot 0 sequence 3 port 0 detail 1 there

## Place and route

The RTL of 6f0baef was synthesized and placed and routed on seeds 3, 1, 2
and 4 side by side (`make pnr-seeds`, 1,082 s).

| | b967232 (run 25), seed 3 / 1 / 2 / 4 | 6f0baef, seed 3 / 1 / 2 / 4 |
|---|---|---|
| clk_core, MHz (50) | 52.81 / 51.10 / 54.08 / 53.02 | 52.98 / 53.56 / 56.61 / 56.94 |
| clk_sram, MHz (150.01) | 173.94 / 158.53 / 169.58 / **131.77** | 160.93 / 164.12 / 158.63 / 154.94 |
| clk_tx, MHz (125) | 129.63 / 139.72 / 126.76 / 156.91 | 130.38 / 151.03 / 150.58 / 140.37 |
| least receive clock, MHz (125) | 136.84 / 136.11 / 136.65 / 131.04 | 144.53 / 143.51 / 145.29 / 138.70 |
| every clock, hold and crossing | met / met / met / miss | met / met / met / met |
| USB setup toward the bridge, ns | -4.17 / -4.06 / -3.89 / -3.88 | -4.26 / -4.07 / -4.28 / -4.09 |

usb_clk reaches 89.56, 84.05, 76.00 and 91.02 MHz against 60. Worst hold
slack is 0.327 ns on every seed, at a FIFO block RAM address.
Each seed's crossing report has 4,873 rows, none unlisted and none beyond
its bound. On seed 3 the longest crossings are 5.95 ns (usb_clk to
clk_core, 16.67 ns bound), 4.87 ns (clk_tx to clk_core, 8 ns) and 3.85 ns
(clk_core to clk_sram, 6.67 ns). `make reader-paths` passes on all four
seeds: at most 16.41 ns from a skid buffer to the engine and 5.57 ns from
a reader to its buffer, against worst clk_core paths of 17.56 to 18.88 ns.
The image has 54,711 TRELLIS_COMB, 30,859 FF and 173 DP16KD, and packs to
1,518,532 bytes.

The USB bridge budget is still missed on every seed, by the setup toward
the bridge alone, as README known issue 35 gives. The other rows are met,
the least margins 6.04 ns for the hold toward the bridge and 0.75 ns and
5.44 ns for the falling-edge rows.

    bridge: /var/cache/wadowice-pwe/r26/pnr/seed3
      D to 12 launch flip-flops: 1.943 to 2.102 ns routed, 3.363 to 5.072 ns with the assumed figures
      Q of 19 output paths: 1.512 to 3.355 ns routed, 3.012 to 7.355 ns with the assumed figures
      setup toward the bridge                    margin  -4.257 ns at usb_data[4] T  MISSED
      hold toward the bridge                     margin   6.375 ns at usb_oe_n I  met
      bridge outputs, setup at the capture edge  margin   0.753 ns at usb_data[7] M  met
      bridge outputs, hold at the capture edge   margin   5.587 ns at usb_txe_n M  met

The placement of seed 3 at 6f0baef is `runs/26-placement-seed3.png`.

## Simulation and models

| Part | Commit | Result |
|---|---|---|
| `make ci` | 4db5fbd | lint 6 of 6, 333 model tests, unit tests 340 of 340, testbench self-test passed, short set 72 of 72 in 1,142 s at 7 at once beside `make ooc` and the full-length run, flow self-test 47 of 47, planted faults 6 of 6, synthesis and pack; 2,127 s |
| changed tests | 4db5fbd | engine `timers_write` on three seeds and case `timers_after_held_enable` (21 trace records and 2 bridge responses as the model gives) pass; both fail on the engine of 1aa3732 |
| `make test-release-cases` | 4db5fbd | 3 of 3: `latency_under_load` 2,963 ns worst over 31 frames, `clock_loss_line_rate` 721 frames, `b1_maintenance_under_load` 3,403 ns worst |
| `make test-corners` | 4db5fbd | both corners pass; `bringup_sequence` phase window -6 to +15 steps and delay window -33 to +84 taps at the minimum delays, -18 to +7 and the CFLAG limit to +8 at the maximum, as the budgets give |
| `make coverage` | 6f0baef | 97.7%, 3,537 of 3,619 lines, 72 cases |
| `make coverage` | 4db5fbd | 97.8%, 3,540 of 3,619 lines, 72 cases |
| `make xcheck` | 6f0baef | pass, 0 unknown samples |
| `make netlist-smoke` | 6f0baef | 3 of 3 cases on the netlist of 35,730 LUT4 and 31,267 FF |
| `make ooc` | 4db5fbd | 16 of 16, engine 78.9 MHz with 4,377 LUT4, the other units as at run 25 |
| `make model`, `make model-faults` | 4db5fbd | 20,898,564 states in 143 s and 6,775,264 in 37 s, every cover hit; 6 of 6 faults caught |
| `make memtest-full` | 4db5fbd | 4 of 4, 14.42 ms a pattern |
| `make unit-mutants` | 4db5fbd | engine 25 of 25 and memory path 14 of 14 planted faults caught, 6,048 s |
| `.ci/run`, empty HOME, fresh clone | 6b92c57 | 17 of 17 in 1,146 s on 14 cores beside the full-length run, the short set 920 s at 10 at once |
| `make test-full` | 6f0baef | passed: 1,184 ms of traffic, 7,481,019 frames and 231 counters as the model gives, 0 errors; frames clear of an impairment 1.86 us mean and 2.21 us worst; 14,517 s of simulation on one core from 06:38 to 10:44 UTC |
| `make formal-retime` | 4db5fbd | 5 of 6: the return queue proof timed out at 3,600 s (README known issue 33) |
| `make formal-retime-faults` | 4db5fbd | 6 of 7: the margin fault of the return queue missed at its 1,200 s limit |

The full-length run ended with these lines:

    stream latency, frames clear of an impairment, over 3620000 frames: mean 1855.6 ns, max 2208.0 ns, 0 over the limit of 5000 ns
    check_case: full_line_rate: compared 7481019 frames
    check_case: full_line_rate: compared 231 counters and 0 reads
    check_case: full_line_rate: PASSED

## Not run or not met

`make release` was not run as one target; its parts ran side by side in
two worktrees, the layout, crossing, bridge, reader-path, bitstream,
four-state, netlist and first coverage runs at 6f0baef and the rest at
4db5fbd, whose RTL is that of 6f0baef. The USB bridge budget is missed on
every seed. The return queue's retiming proof and its margin fault stay
undecided. The `make ci` time of 2,127 s was taken on a loaded machine and
says nothing of the 20-minute aim.
