# Run 10: place and route of the full design

Every unit is in the image from commit 49da360 on: the return direction and
trace capture, the fixed round-robin arbiters, and the counters narrowed
per unit before the register decoder. Synthesis gives 34,340 LUT4, 5,772
CCU2C, 288 TRELLIS_DPR16X4, 27,105 FF and 181 DP16KD; after packing the
design takes 50,785 TRELLIS_COMB, 26,697 FF, 181 of 208 DP16KD, 319 of 365
pins, 208 IOLOGIC and 75 SIOLOGIC. Every round ran four seeds side by side
with `make pnr-seeds` (`--placer static`, router1).

## Round 1, 49da360

| Clock | Target | seed 4 | seeds 1, 2 and 3 |
|---|---|---|---|
| clk_core | 50 MHz | 56.5 | routing not finished |
| clk_sram | 150 MHz | 174.6 | |
| clk_tx | 125 MHz | 115.0, missed | |
| receive clocks | 125 MHz | 141.1 to 159.6 | |
| usb_clk | 60 MHz | 80.4 | |
| hold violations | 0 | 0 | |
| crossings within the shorter period | all | 948 of 948, longest 3.14 ns | |

Seed 4 routed in 31 minutes. Seeds 1, 2 and 3 were stopped after 36
minutes of routing with 88,300, 176,300 and 184,100 arcs left. The clk_tx
miss is inside network port 3's transmit MAC:

    frame logic (7,78) -> (6,76) -> (28,81) -> byte count register (62,81)
    1.84 ns logic, 6.86 ns routing, 8.69 ns

The port's report registers are loaded by the frame logic and read by the
byte counter in the core and by trace capture, which was placed at the
lower right (`10-placement-seed4-first.png`). They drew part of the frame
logic 55 columns away from the port.

## Round 2, e30031e: port flip-flops bound to the edges

The first fix tried was to bind every flip-flop of the eight MAC ports to
its edge region, picked by the RTL file in its `src` attribute and the port
in its name (5,500 cells). Only seed 3 finished, after 48 minutes of
routing, and it missed two clocks:

| Clock | Target | seed 3 | seeds 1, 2 and 4 |
|---|---|---|---|
| clk_core | 50 MHz | 55.7 | stopped after 26 to 30 minutes of routing with 181,400 to 202,500 arcs left |
| clk_sram | 150 MHz | 135.0, missed | |
| clk_tx | 125 MHz | 124.4, missed | |
| receive clocks | 125 MHz | 131.5 to 159.9 | |
| usb_clk | 60 MHz | 109.9 | |
| hold violations | 0 | 0 | |
| crossings within the shorter period | all | 948 of 948, longest 3.14 ns | |

Both misses now ran between bound flip-flops and block RAMs far from them
in the same tall edge region: SRAM 1's write FIFO RAM at (120,17) to a
controller flip-flop at (111,70), 3.31 ns of routing after the 4.10 ns RAM
output, and network port 3's FIFO logic at (7,48) to its RAM enable at
(33,46). The binding was taken out again (ec2e835).

## Round 3, 9b080f0 with the floorplan of round 1

The transmit report is now copied once more in the transmit domain before
it leaves for the core (9b080f0). The copy is the only load of the report
registers, so the frame logic no longer follows the counters, and it
settles at least 24 ns before the core samples it on the report pulse.

No seed of round 3 finished. All four were stopped after 31 to 33 minutes
of routing, with 172,000 (seed 3), 185,800 (seed 2), 187,000 (seed 1) and
195,700 (seed 4) arcs left, still ripping up in the same places. The
transmit report copy is therefore not yet shown in a routed design, and
the floorplan went back to that of round 1 (ec2e835).

## What was checked and what was not

- Round 1, seed 4 routed design: `ecppack --compress` packs it into a
  1.48 MB bitstream, although it misses clk_tx.
- The netlist of round 1 (49da360) passes the netlist smoke test on
  `host_config`, `reorder_a` and `return_headers`, which together use every
  network and attachment port.
- No seed of any round met every clock, so the requirement of the committed
  seed and one of three others is not met. The router's congestion, not a
  single path, is what stops most seeds, and it was not reduced enough by
  narrowing the counter reads or by the floorplan changes tried. Binding
  more of the design to the edges made it worse (round 2).
- router2, a different placer, other seeds and a hold-violation plant were
  not tried on the full design.
