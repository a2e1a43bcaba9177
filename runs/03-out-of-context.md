# Run 03: every unit out of context

`make ooc` (scripts/run_ooc.py) synthesized every unit alone with
`synth_ecp5 -nowidelut` and placed and routed it with `nextpnr-ecp5
--out-of-context --placer static`, seed 1, with each clock constrained about
a third above its real frequency (core 67 MHz, MAC receive and transmit 167
MHz, SRAM side 200 MHz). Commit c5dc4f3, FPGA wrappers.

| Unit | LUT (TRELLIS_COMB) | FF | DP16KD | Reached / aimed |
|---|---|---|---|---|
| pwe_rx_port | 840 | 572 | 2 | clk_rx 176.7 / 167, clk_core 116.9 / 67 |
| pwe_tx_port | 555 | 463 | 2 | clk_tx 170.2 / 167, clk_core 227.1 / 67 |
| pwe_classifier | 1,200 | 817 | 1 | 96.7 / 67 |
| pwe_sram_ctrl | 591 | 704 | 4 | clk_sram 196.9 / 200, missed; clk_core 196.7 / 67 |
| pwe_ingress_path | 521 | 35 | 0 | 127.4 / 67 |
| pwe_read_path | 198 | 115 | 0 | 172.3 / 67 |
| pwe_engine | 2,966 | 1,603 | 21 | 80.2 / 67 |
| pwe_scanner | 2,468 | 1,032 | 6 | 82.3 / 67 |
| pwe_egress_reader | 763 | 147 | 3 | 83.7 / 67 |
| pwe_release_queue | 39 | 12 | 1 | 229.5 / 67 |
| pwe_host | 5,918 | 2,067 | 11 | 103.6 / 67 |

The receive port is shown at network depth (the attachment ports use half
the receive FIFO). Ten of eleven units reach their aim.

## Miss

The SRAM controller's sram side reaches 196.9 MHz against the 200 MHz aim,
1.5% short; it clears its real 150 MHz by 31%. Its worst path is a block RAM
output (4.26 ns clock-to-out of the unregistered DP16KD output) into a
flip-flop. The fix is an output register option in the FPGA RAM wrappers,
which would add a cycle to every FIFO read and was not made. In the full
design the clock meets 150 MHz (run 02: 156.7 MHz).

Earlier figures from the same units, before the asynchronous FIFO
registered its decoded pointers, were 139.9 MHz for the receive port and
139.4 MHz for the transmit port; that change brought both over 167 MHz.

## Over the plan

The units are larger than the plan's estimates: the host 5,918 LUTs and 11
block RAMs against 3,000 and 5 (a 136-way counter read-out multiplexer and
eight 512 x 32 counter RAMs), the four scanners 9,872 LUTs and 24 block RAMs
against 8,000 and 8 for the whole release unit (two 77-bit shadows read per
cycle), and the MACs 40 block RAMs against 32 (8 KB network receive FIFOs).
The whole design still fits, at 120 of 208 block RAMs (run 02).
