# Run 15: routing congestion, router2 and the unit floorplan

In rounds 1 to 3 (`runs/10-pnr-full-design.md`) most seeds did not finish
routing with router1. This record gives the cause found in the router's and
the placement's own figures, the fixes that followed, and the rounds that
closed the image. Every run uses `--placer static` and one seed per run,
side by side, on a machine that other jobs kept at a load of 15 to 35.

## Cause

Router1 was not stuck on a few nets. In round 3 seed 1 it routed 209,194
arcs and still had 186,972 left after 2,011 s, ripping up about half of
what it routed:

    Info:      70000 |    21874      48125 |  426   574 |    186972|      56.87    2011.35|

router2 with the same placement (commit 9b080f0, seed 1, `--threads 4`)
negotiated the same overuse away in 78 passes and 310 s:

    Info:     iter=1 wires=800852 overused=55207 overuse=66202 archfail=NA
    Info:     iter=78 wires=846503 overused=0 overuse=0 archfail=0
    Info: Router2 time 309.80s

So the demand fits the device, and router1's arc-by-arc rip-up did not
converge on it. `--tmg-ripup` with router2 removed the overuse too but kept
ripping up 200 to 260 nets for timing after 250 passes; it was stopped after
25 minutes and is not used.

Where the demand comes from was read from a placement dump
(`flow/dump_placement.py`, run by nextpnr before routing) with
`scripts/congestion_map.py`, which spreads each net's half-perimeter over its
bounding box and names the unit of every cell. The names are reliable only
since synthesis keeps one module per unit instance until the end
(`flow/synth.tcl`, commit 4e659d2): 35,443 LUT4 and 27,687 FF against
34,386 and 27,201 when flattened first. Every cell in the placement
pictures below is coloured by its unit.

| Run | Commit, floorplan | Units in the hottest 200 tiles | Nets there |
|---|---|---|---|
| h1 | 4e659d2, RAMs of MACs and SRAM at the edges | return direction 60%, read path 5%, host 5%, engine 5% | read path `row_data`, return table entry, VLAN map read addresses, frame ring data |
| A | ac15aa1, same | scanners 60% (four), host 7%, ingress 7% | scanner shadow RAM outputs and `early_data` |
| B | ac15aa1, RAMs of each unit in one row stretch | scanner 3 and 2 50%, engine 22% | scanner shadow RAM outputs, engine `shadow_data` |
| D1 | 78ce7d1, unit boxes and RAM rows | return direction 39%, trace 13% | return table, egress `head_row` |

Block RAM is 181 of 208 sites in four rows (y 22, 46, 70 and 82). Left free,
the placer spread the RAMs of the return direction over row 46 from x 19 to
118 and those of one scanner over x 40 to 102, so their address and data
buses crossed the die. The four scanners held 24 of those RAMs and about
10,000 LUTs. The release timer change (commit 7a7b66d) cut each scanner to
901 LUT4, 300 FF and 4 DP16KD, and the design went from 36,533 to 31,319
LUT4 and from 181 to 173 block RAMs.

## Paths that failed once routing finished

| Clock | Worst path | Fix |
|---|---|---|
| clk_tx 103.2 MHz | an 11-deep XOR chain decoding the transmit frame count (9b080f0) | compare in Gray code (4e659d2), then in registers with the start held three cycles (713b8dd) |
| clk_rx 124.5 MHz | async FIFO full through two subtractions into the RAM enable | full by pointer compare (4e659d2) |
| clk_sram 112.3 MHz | SRAM 2 controller drawn out over 40 columns along its pins | controllers bound whole to a box at their control pins |
| clk_rx 93.8 to 121.4 MHz | frame-start logic of a receive port pulled toward its Gray count's synchronizer in the core | MAC ports bound whole next to their pins |
| clk_core 45.1 MHz | scanner queue, scan arbiter and the engine's RAM addresses in one cycle (22.2 ns) | two-entry buffer at the arbiter output (78ce7d1) |
| clk_sram, out of context 188.9 MHz | DP16KD clock-to-output 4.26 ns plus route | block RAM output register (b09cb7f, 713b8dd) |

## Rounds

Round 5 compared the old floorplan with RAM row stretches for every unit,
round 6 bound the MAC ports and SRAM controllers whole (`FLOORPLAN_RAM_ROWS`
adds RAM row stretches for the middle units).

| Run | Commit | Floorplan | Router2 | clk_core | clk_sram | clk_tx | receive | usb_clk |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | ac15aa1 | RAMs at edges | 47 passes, 281 s | 50.54 | 122.97 | 131.03 | clk_rx[3] 121.37 | 72.08 |
| B seed 1 | ac15aa1 | RAM rows | 44 passes, 328 s | 45.07 | 156.42 | 118.55 | clk_rx[0] 93.84 | 76.53 |
| C1 seed 1 | 78ce7d1 | unit boxes | 315 s | 54.38 | 145.86 | 130.89 | clk_rx[2] 118.55 | 83.29 |
| C2 seed 2 | 78ce7d1 | unit boxes | 280 s | 52.88 | 155.74 | 122.99 | all met, 128.9 or more | 83.19 |
| D1 seed 1 | 78ce7d1 | unit boxes, RAM rows | 250 s | 50.75 | 156.20 | 122.14 | all met, 135.3 or more | 69.33 |
| E1 seed 1 | 61e62bf | unit boxes | 299 s | 52.55 | 144.20 | 145.73 | all met, 134.4 or more | 87.44 |
| E2 seed 2 | 61e62bf | unit boxes | 274 s | 54.77 | 148.65 | 148.04 | all met, 129.0 or more | 86.99 |
| F1 seed 1 | 61e62bf | unit boxes, RAM rows | 255 s | 49.49 | 160.08 | 152.79 | all met, 133.0 or more | 75.48 |

Figures in MHz against 50, 150, 125, 125 and 60. Round 7 (61e62bf) has the
smaller scanners and the registered transmit start, which lifted clk_tx from
122 to 146 to 153 MHz. Its two seeds with unit boxes missed only clk_sram,
on the SRAM command queue's pop behind the read issue (6.73 ns in seed 2),
which 713b8dd removes. The seed with RAM rows missed only clk_core: the
engine's event selection reached its descriptor RAM, bound to row 70, over
4.62 ns of routing from logic placed near row 22, so RAM rows were dropped.

Round 8 (b27bfcd) ran `make pnr-seeds` from an empty build folder with the
floorplan and router2 committed. Seeds 1, 3 and 4 met every clock and seed
2 missed clk_sram (135.80) and clk_core (44.59). Every hold slack was
positive (worst 0.327 ns, clk_core) and every crossing was within its
bound, but the summary failed on the crossing list, whose patterns still
had the names of the flattened netlist and lacked the receive line events.
The list was brought to the routed names (f39b86f). Round 9 (f39b86f) met
every clock on seeds 1, 2 and 4 (seed 3 missed clk_sram, 142.09 MHz) and
showed that the bridge's command code flip-flops still took their names from
neighbouring nets, so 309 rows matched no listed crossing. The bridge is now
kept as a module through synthesis (62f0f63).

| Round, commit | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 8, b27bfcd | all clocks met | clk_sram 135.80, clk_core 44.59 | all clocks met | all clocks met |
| 9, f39b86f | all clocks met | all clocks met | clk_sram 142.09 | all clocks met |

Router2 took 224 to 712 s a seed in rounds 8 and 9, with four seeds side
by side on three threads each; a whole `make pnr-seeds` took 30 minutes
including synthesis.

## Closing round, f73f6e1

Round 11 ran `make pnr-seeds` from an empty build folder at f73f6e1, with
the bridge kept as a module and the scrub descriptor fix of the engine, in
25 min 41 s including synthesis. Packing gives 49,000 TRELLIS_COMB and
26,774 FF of 83,640, 173 of 208 DP16KD and 319 of 365 pins. Router2 took
262 to 302 s a seed and 48 to 63 passes. The crossing list's bridge command
pattern was then narrowed to the code's own name and the summary read again
(`scripts/timing_report.py` on each seed's folder).

| Clock, target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_core, 50 | 56.54 | 55.65 | 53.38 | 56.46 |
| clk_sram, 150 | 155.35 | 167.59 | 168.01 | 156.96 |
| clk_tx, 125 | 151.77 | 146.54 | 144.68 | 131.11 |
| network receive, 125 | 129.79 to 159.54 | 139.14 to 145.33 | 124.10 (clk_rx[2], missed) to 155.67 | 120.06 (clk_rx[2], missed) to 145.48 |
| attachment receive, 125 | 145.90 to 160.93 | 152.70 to 157.58 | 125.82 to 157.21 | 145.96 to 157.55 |
| usb_clk, 60 | 101.11 | 73.42 | 99.66 | 86.16 |
| worst hold slack | 0.408 ns | 0.327 ns | 0.327 ns | 0.408 ns |
| summary | every check met | every check met | one clock missed | one clock missed |

Seeds 3 and 4 miss only the receive clock of network port 2, on the frame
start logic of its receive port (8.06 ns, of which 2.19 ns logic):

    logic 0.18 7.94 subsystem.rx_port[2].port.admit_LUT4_Z_D_TRELLIS_FF_Q_DI_CCU2C_COUT_A1_...
    setup 0.00 8.06 subsystem.rx_port[2].port.admit_LUT4_Z_D_...

The committed seed became 1, and seed 2 is the other seed that meets every
check. In seed 1 every hold slack is positive (0.408 ns on every clock),
and the crossing report lists 4,083 rows, each matched to a listed
crossing and within its bound; the longest are 6.01 ns (usb_clk to
clk_core, 16.67 ns bound), 4.61 ns (clk_tx to clk_core, 8 ns) and 3.95 ns
(clk_core to clk_tx, 8 ns). `ecppack --compress` packs it into 1.42 MB.
The placement of seed 1, every cell coloured by its unit, is
`15-placement-seed1-closing.png`. Its hottest tiles lie along block RAM row
22 in the middle, where the read path, the ingress path, the engine and
the egress readers meet.

| | Round 3 (9b080f0, router1) | Round 11 (f73f6e1, router2) |
|---|---|---|
| TRELLIS_COMB, FF, DP16KD | 50,785, 26,697, 181 | 49,000, 26,774, 173 |
| seeds that finished routing | 0 of 4 after 31 to 33 min | 4 of 4, 262 to 302 s |
| seeds that meet every clock | none | seeds 1 and 2 |
| hold | not reported | worst 0.327 ns, computed per clock |
| crossings | 948 rows through at most one LUT | 4,083 rows followed to their end, all listed |

## What was not checked

The hold figures and crossing rows of rounds 5 to 7 come from the earlier
crossing script, so they are not summarized here. The congestion estimate
spreads each net over its bounding box and does not know the device's wire
types; router2's own heatmap was read only for the first diagnosis run.

## Every unit out of context, b27bfcd

`make ooc` (seed 1, clocks a third above their real frequency, four units
at a time) met every clock of every unit:

    ooc: pwe_rx_port          1042    706      2  clk_core 114.2/67  clk_rx 188.7/167  met
    ooc: pwe_tx_port           579    478      2  clk_core 233.3/67  clk_tx 194.9/167  met
    ooc: pwe_classifier       1200    817      1  clk_core 96.7/67  met
    ooc: pwe_sram_ctrl         575    758      4  clk_core 236.9/67  clk_sram 225.8/200  met
    ooc: pwe_ingress_path      813     35      0  clk 109.3/67  met
    ooc: pwe_read_path         258    115      0  clk 148.7/67  met
    ooc: pwe_engine           3617   1721     21  clk 69.6/67  met
    ooc: pwe_scanner           953    338      4  clk 77.6/67  met
    ooc: pwe_egress_reader     763    147      3  clk 83.7/67  met
    ooc: pwe_release_queue      39     12      1  clk 229.5/67  met
    ooc: pwe_encapsulator     1301    920      5  clk 123.5/67  met
    ooc: pwe_return           8415   4305     22  clk_core 89.6/67  met
    ooc: pwe_host             6416   2329     10  clk_core 103.5/67  met
    ooc: pwe_trace            2722   1136     32  clk_core 75.3/67  clk_usb 108.2/80  met
    14 passed, 0 failed

The engine keeps the least margin (69.6 MHz against 66.7), on its decide
stage after the forwarding.
