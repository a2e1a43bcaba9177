# Run 08: every reset synchronizer bound to its edge

Commit d17d1da (design of 2fb3e47 with the SRAM write FIFO's fill compared
in Gray code), four seeds side by side with `make pnr-seeds`, started at
12:54 on a machine shared with simulations (load average 15 to 37 on 15
cores).

## Cause and fix

Seed 4 of run 07 missed clk_sram on the read side of `pwe_sram_fifo`, where
the Gray decode of the synchronized write pointer mapped to a chain of nine
LUTs (7.26 ns), and clk_tx on a transmit port's reset synchronizer placed
across the die. The FIFO now compares Gray codes, and the floorplan binds
the synchronizers of all eight receive and eight transmit ports as well as
the three SRAM ones.

The first attempt stopped in the floorplan script, which now fails when a
listed synchronizer cannot be found:

    RuntimeError: floorplan: no net subsystem.sram[2].rst_device_n

Synthesis had merged SRAM 2's synchronizer into SRAM 0's, so the binding of
run 07 had never applied to SRAM 2, which was reset from the left edge. The
`STAGES = 2 + d` difference did not keep the chains apart. `flow/synth.tcl`
now runs `synth_ecp5` in two parts and marks the three chains `keep` before
`opt_merge`. The output nets then lose their names, so the floorplan finds
each chain's stages by name, by output net and through D inputs, and needs
at least two stages of each.

## Results

| Clock | Target | seed 2 | seeds 1, 3 and 4 |
|---|---|---|---|
| clk_core | 50 MHz | 54.5 | routing not finished |
| clk_sram | 150 MHz | 146.7, missed | |
| clk_tx | 125 MHz | 132.3 | |
| receive clocks | 125 MHz | 139.5 to 171.3 | |
| hold violations | 0 | 0 | |
| crossings within the shorter period | all | 650 of 650, longest 3.08 ns | |

Seed 2 routed in 31 minutes and meets every clock but clk_sram. Its
critical path is now inside SRAM 2's controller, whose pins span banks 0
and 1 along the top edge:

    write_fifo flag (45,14) -> to_read (45,14) -> next_take (66,17)
      -> issue_read (41,16) -> burst register enable (64,15)
    1.29 ns logic, 5.52 ns routing

Seeds 1, 3 and 4 were stopped after 58 minutes of routing with 89,800,
140,700 and 77,700 arcs left, and seed 3, the committed seed, had made
almost no progress for 20 minutes. A trial of `--router router2` on seed 2
reduced overused wires from 42,005 to 1,671 in 13 iterations and then grew
again to 2,125 by iteration 22, so it was stopped too. The design is
congested, and the router, not the timing, decides whether a seed
finishes.

The placement picture is `08-placement-seed2.png`. The picture script now
colours a tile only by block RAMs and flip-flops named after their own
register, because yosys names other cells after a neighbouring net and
those names follow chains into other units. Before this change about 12,000
cells named after a transmit port's nets were drawn as transmit MACs, in
the middle of the die, in the pictures of runs 02 and 07.

Not checked in this run: the bitstream, and the three unfinished seeds.
