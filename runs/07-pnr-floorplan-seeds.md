# Run 07: floorplan and four seeds

After run 02, the place and route was repeated with a floorplan and with
fixes of the SRAM reset distribution, ending with four seeds side by side
(`make pnr-seeds`, `--placer static`). Each step below changed the design
or the floorplan because of what the one before showed.

| Step | Commit | Seeds run | clk_core | clk_sram | clk_tx | Finding |
|---|---|---|---|---|---|---|
| floorplan binding every cell of the edge units | 687ddf2 | 4, none finished | | | | the static placer left 10% of logic overlapping and hung in strict legalisation for over 17 minutes, because logic cells named after the MACs' nets were pulled into the edge regions |
| floorplan binding only block RAMs | 8322641 | seed 3 finished | 61.3 | 127.0, missed | 126.2 | clk_tx now met. clk_sram missed on the reset release: synthesis had merged the three identical synchronizers into one, 7.0 ns of routing across the die |
| one synchronizer per device kept through synthesis, no reset on write data registers | 02a64c9 | seed 1 finished | 56.9 | 142.4, missed | 126.8 | SRAM 1's synchronizer was placed at the left while its controller is at the right edge, 4.05 ns of routing |
| synchronizers bound to their controllers' regions | 2fb3e47 | 1 to 4 | 60.5 (seed 3) | 170.7 (seed 3) | 133.9 (seed 3) | seed 3 meets every clock; see below |

The placement picture of seed 3 at 8322641 is
`07-placement-seed3-first-floorplan.png`. Every receive clock met 125 MHz in
every finished run, with at least 139.8 MHz.

## Final seeds

Commit 2fb3e47, synthesis of that commit (38,401 TRELLIS_COMB, 20,326
TRELLIS_FF, 120 DP16KD, 319 TRELLIS_IO, 208 IOLOGIC and 75 SIOLOGIC after
packing), four seeds started together at 11:33.

| Clock | Target | seed 3 (committed) | seed 4 | seed 1 | seed 2 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 60.5 | 59.4 | routing not finished | routing not finished |
| clk_sram | 150 MHz | 170.7 | 137.7, missed | | |
| clk_tx | 125 MHz | 133.9 | 124.6, missed | | |
| clk_rx, network | 125 MHz | 151.2 to 161.6 | met | | |
| clk_rx, attachment | 125 MHz | 152.0 to 161.6 | met | | |
| hold violations | 0 | 0 | 0 | | |
| crossings within the shorter period | all | 650 of 650, longest 3.20 ns | 650 of 650 | | |

Seed 3 meets every clock with no hold violation reported, and its routed
design packs into a bitstream (`ecppack --compress`, 1.15 MB). It is now
the committed seed (`SEED ?= 3` in the Makefile). Seed 4 misses clk_sram on
the read side of an SRAM write FIFO (a chain of LUTs in `pwe_sram_fifo`)
and clk_tx by 0.4% on a transmit port's reset release, whose synchronizer
was placed at (39,45) while the port sits at the right edge:

    tx_port[7].rst_tx_n   (39,45) -> (100,62)   routing 3.52 ns
    read_rst_n LUT        (100,62) -> (29,49)   routing 3.65 ns
    0.86 ns logic, 7.17 ns routing, 8.03 ns

Seeds 1 and 2 were still routing when the session had to land, after 30
minutes (seed 1 at 136,000 unrouted arcs, seed 2 at 110,000), so they are
reported as not finished. The requirement of the committed seed and at
least one of three others is therefore not met yet.

The next fix is to bind every edge unit's reset synchronizer (the eight
transmit and receive ports as well as the SRAM controllers) to its region,
as was done for the SRAM controllers, and to register the SRAM write FIFO's
read flags as the shared FIFO does. The placement of seed 3 is in
`07-placement-seed3.png`.
