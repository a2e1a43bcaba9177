# Run 02: full design, seed 1

The whole design with the real sequence engine was synthesized and placed
and routed on seed 1, with the RTL of commit 3d48121 (the SRAM controller's ADV/LD
fix included). Synthesis
took about 6 minutes and place and route about 30 minutes with `--placer
static`, no floorplan.

## Result

| Clock | Target | Run 01 | Run 02 |
|---|---|---|---|
| clk_sram | 150 MHz | 135.8 MHz | 156.7 MHz |
| clk_core | 50 MHz | 63.7 MHz | 57.1 MHz |
| clk_tx | 125 MHz | 132.9 MHz | 119.6 MHz, missed |
| clk_rx, network | 125 MHz | 131.4 to 161.1 MHz | 135.2 to 153.5 MHz |
| clk_rx, attachment | 125 MHz | 163.9 to 177.9 MHz | 125.7 to 172.3 MHz |
| usb_clk | 60 MHz | no paths | no paths |

| Resource | Used | Of |
|---|---|---|
| LUT4 + 2 x CCU2C + DPR16X4 (synthesis) | 26,242 + 8,948 + 133 | 83,640 |
| TRELLIS_FF | 20,688 | 83,640 |
| DP16KD | 120 | 208 |
| TRELLIS_IO | 319 | 365 |
| IOLOGIC, SIOLOGIC | 208, 75 | 224, 141 |

No hold violation was reported. The post-route crossing report lists 648
paths from a flip-flop on one clock to a flip-flop data input on another,
all within the shorter of the two periods; the longest is 1.91 ns
(clk_core to clk_tx, a pause synchronizer). The placement is in
`02-placement.png`.

## Cause of the miss

The local reset synchronizers of run 01's fix brought clk_sram from 135.8
to 156.7 MHz. clk_tx now misses on an attachment transmit FIFO whose block
RAM was placed at the left of the die while its MAC sits at the right edge:

    fetch        (95,43) -> storage CEB (28,46)   routing 3.05 ns
    1.91 ns logic, 6.45 ns routing, 8.36 ns

## Fix

A floorplan (`flow/floorplan.py`, run by nextpnr before placement) keeps
the network MACs and SRAM 0 at the left edge, the attachment MACs and SRAM
1 at the right edge and SRAM 2 along the top. Run 03 places the four seeds
with it.

## Not checked

nextpnr prints hold violations only when it finds some, and a planted hold
violation has not been shown to make it print one.
