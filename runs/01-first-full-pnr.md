# Run 01: first full place and route, stand-in engine

The whole top level was synthesized and placed and routed once before the
sequence engine existed, with a bring-up stand-in in its place (accept every
allocation, release on commit), to find the top-level timing and packing
problems early. It ran on the tree of commit 8f397ae plus that stand-in,
which is not committed. Synthesis took 5 minutes and place and route about
25 minutes with `--placer static`, seed 1.

## Result

| Clock | Target | Reached (routed) |
|---|---|---|
| clk_sram | 150 MHz | 135.8 MHz, missed |
| clk_core | 50 MHz | 63.7 MHz |
| clk_tx | 125 MHz | 132.9 MHz |
| clk_rx (network, 4) | 125 MHz | 131.4 to 161.1 MHz |
| clk_rx (attachment, 4) | 125 MHz | 163.9 to 177.9 MHz |
| usb_clk | 60 MHz | no interior paths |

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 29,258 | 83,640 |
| TRELLIS_FF | 17,867 | 83,640 |
| DP16KD | 75 | 208 |
| TRELLIS_IO | 319 | 365 |
| IOLOGIC, SIOLOGIC | 208, 75 | 224, 141 |

Every SRAM, RGMII and DDR register was packed into its I/O cell (283 I/O
logic cells for 198 SRAM pin registers groups and 91 DDR cells). No hold
violation was reported. The crossing report did not exist yet.

## Cause of the miss

The critical path of clk_sram was the release of the single SRAM-domain
reset synchronizer, which ran to the reset input of every controller's
I/O-edge registers in all three device corners:

    clk-to-q  0.40  sram_reset.chain  (20,53)
    routing   3.09  -> LUT (62,30)
    routing   3.41  -> sram[0].controller.sram_dq_out (11,48) LSR
    0.86 ns logic, 6.50 ns routing, 7.36 ns

## Fix

Each SRAM controller now has its own reset synchronizer (commit after
8f397ae, "Give each SRAM controller its own reset synchronizer"), so the
release is routed only within one device's corner. Run 02 checks it.

## Not checked

The stand-in engine has no context state, so its LUT and RAM figures leave
out the engine. No placement picture was drawn for this run.
