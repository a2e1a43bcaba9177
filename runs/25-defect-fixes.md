# Run 25: four RTL defects mended, the image laid out and checked again

Four RTL defects and two weakened checks were mended after release 1.2,
and the image was placed, routed and checked once more on 24 December
2026. The machine had 15 cores of an AMD EPYC. The full-length run was
bound to one core and everything else to the other fourteen.

## Causes and fixes

A sequenced context whose arrivals jumped 32 or more beyond its window
dropped every later packet, because the bad-run resynchronization was off
at a resync threshold of 0, the field's reset value. A receive clock that
stopped for 10 us at line rate lost about 92 sequences while the port was
held, and the context then never delivered again. A threshold of 0 now
selects a bad run of 8 (09c249c). In the same commit the engine takes only
the timers from a `CTX_TIMERS` write, which carried the stored
configuration and so applied an enable that had been held off.

The receive port passed refusals, unclaimed bursts and preamble faults to
the core as pulses paced one per 16 receive cycles with three waiting, so
bursts of one to three bytes at the minimum gap lost counts. Each kind now
crosses as a 4-bit Gray count (cf5faa6). The admitted-frame count was
taken to Gray code at 12 bits and then cut to the attachment ports' 11,
which gave the 2,048th frame the code of the 2,047th; the increment is now
done at the port's width.

The crossing check raised a problem for an unlisted crossing only up to
`CROSSING_LIST_ROWS` rows, so the variable at 0 let 20 of them pass
(cef8fbd). The USB bridge budget was never measured; `scripts/bridge_timing.py`
now takes *D* and the bridge paths from the SDF file and `report.json` and
checks every row of the budget (0c2bb87). Its first reading, on cef8fbd,
missed the setup toward the bridge by 6.30 ns on seed 3, because the
`usb_data` flip-flops sat beside the trace buffer RAMs about 80 columns
from their pins. Binding the bridge to a region beside bank 4 (b967232)
takes the miss to 4.17 ns. It stays a miss (README known issue 35).

The late contexts of `latency_under_load` and `latency_worst_case` only load
the engine and now take a threshold of 255, so that they never
resynchronize; their expected results did not change.

## Place and route

| | cef8fbd, seed 3 / 1 / 2 / 4 | b967232 (bridge bound), seed 3 / 1 / 2 / 4 |
|---|---|---|
| clk_core, MHz | 51.57 / 53.24 / 52.68 / 53.27 | 52.81 / 51.10 / 54.08 / 53.02 |
| clk_sram, MHz (150.01) | 154.37 / 172.56 / 173.79 / 162.21 | 173.94 / 158.53 / 169.58 / **131.77** |
| clk_tx, MHz (125) | 150.42 / **122.99** / 143.53 / 149.86 | 129.63 / 139.72 / 126.76 / 156.91 |
| least receive clock, MHz (125) | 134.54 / 137.95 / 133.00 / **123.33** | 136.84 / 136.11 / 136.65 / 131.04 |
| every clock, hold and crossing | met / miss / met / miss | met / met / met / miss |
| USB setup toward the bridge, ns | -6.30 / -4.74 / -4.78 / -4.62 | -4.17 / -4.06 / -3.89 / -3.88 |

Worst hold slack is 0.327 ns on every seed. Each seed's crossing report has
4,873 rows, none unlisted, the receive line-event counts among them. On
b967232 seed 3 the longest crossings are 5.97 ns (usb_clk to clk_core) and
4.78 ns (clk_tx to clk_core). `make reader-paths` passes on all four seeds:
16.75 ns from a skid buffer to the engine and 5.93 ns from a reader to its
buffer, against worst clk_core paths of 18.49 to 19.57 ns. The image has
54,820 TRELLIS_COMB and 30,859 FF, 455 and 252 more than release 1.2, and
packs to 1,521,464 bytes. Seed 4's clk_sram path is the controller's
command batching (`issue_write` to `read_limit_next`) with 6.47 ns of
routing.

    bridge: /var/cache/wadowice-pwe/rel2/pnr/seed3
      D to 12 launch flip-flops: 1.943 to 2.102 ns routed, 3.363 to 5.072 ns with the assumed figures
      Q of 19 output paths: 1.575 to 3.270 ns routed, 3.075 to 7.270 ns with the assumed figures
      setup toward the bridge                    margin  -4.172 ns at usb_data[7] T  MISSED
      hold toward the bridge                     margin   6.438 ns at usb_oe_n I  met
      bridge outputs, setup at the capture edge  margin   1.008 ns at usb_data[7] M  met
      bridge outputs, hold at the capture edge   margin   5.483 ns at usb_txe_n M  met

The placement of seed 3 at b967232 is `runs/25-placement-seed3.png`.

## Simulation and models

| Part | Commit | Result |
|---|---|---|
| `make ci` | 51b811b | lint 6 of 6, 332 model tests, unit tests 340 of 340, testbench self-test passed, short set 72 of 72 in 731 s at 9 at once, flow self-test 32 of 32, planted faults 6 of 6, synthesis and pack; 1,623 s |
| `make test-flow` | b967232 | 47 of 47, the USB bridge cases and the unlisted crossing with `CROSSING_LIST_ROWS=0` among them |
| new cases | 51b811b | `clock_loss_resync` (resynchronizes about 112 us after the clock returns, 135 frames), `timers_after_held_enable`, `att_reset_after_wrap` pass; each failed on the RTL of ab3f33a |
| new unit tests | 51b811b | engine `resync_default_threshold` and `timers_write`, MAC short bursts at the minimum gap and the admitted-count wrap pass; each failed on the RTL of ab3f33a |
| `make test-release-cases` | 51b811b | 3 of 3: `latency_under_load` 2,963 ns worst over 31 frames, `clock_loss_line_rate` takes up its first frame 101.35 us after the clock returns (721 frames), `b1_maintenance_under_load` 3,403 ns worst |
| `make test-corners` | 51b811b | both corners pass; `bringup_sequence` phase window -6 to +15 steps and delay window -33 to +84 taps at the minimum delays, as the budgets give |
| `make coverage` | 51b811b | 97.7%, 3,538 of 3,620 lines, 72 cases |
| `make xcheck`, `make netlist-smoke` | 51b811b | pass; netlist 35,839 LUT4, 31,267 FF, 3 of 3 cases |
| `make model`, `make model-faults` | 51b811b | 20,898,564 states in 164 s and 6,775,264 in 39 s; 6 of 6 faults caught |
| `make ooc` | 51b811b | 16 of 16, engine 77.0 MHz, receive port 187.6 MHz on clk_rx |
| `make memtest-full` | 51b811b | 4 of 4, 14.42 ms a pattern |
| `make unit-mutants` | 51b811b | engine 25 of 25 and memory path 14 of 14 planted faults caught, 6,442 s |
| `make test-full` | cef8fbd | passed: 1,184 ms of traffic, 7,481,019 frames and 231 counters as the model gives, 0 errors; frames clear of an impairment 1.86 us mean and 2.21 us worst; 14,477 s of simulation on one core from 01:36 to 05:42 UTC |

The full-length run ended with these lines:

    stream latency, frames clear of an impairment, over 3620000 frames: mean 1855.6 ns, max 2208.0 ns, 0 over the limit of 5000 ns
    check_case: full_line_rate: compared 7481019 frames
    check_case: full_line_rate: compared 231 counters and 0 reads
    check_case: full_line_rate: PASSED

## Not run or not met

The retiming proofs were not run again; their return queue proof and its
margin fault stay as README known issue 33. `make release` was not run as
one target, so the run is not a release. The USB bridge budget is not met
on any seed. Seed 4 of b967232 misses clk_sram. The RTL of b967232 and
51b811b is that of cef8fbd but for a comment in `pwe_rx_port.sv` and the
unused constant `ENGINE_STATUS_RESET` of the generated register package.
