# Run 13: SRAM controller with block RAM output registers

`python3 scripts/run_ooc.py pwe_sram_ctrl` timed the controller out of
context (seed 1, static placer, clk_sram constrained at 200 MHz, clk_core at
67 MHz) before and after its three queues took the DP16KD output register
as their head register. The RTL before is b09cb7f.

## Cause and fix

At b09cb7f the queues already loaded the block RAM read into a head
register with no logic between them, and the worst path was still that
connection alone:

```
clk-to-q  4.26  4.26 Source command_fifo.storage.cells.0.0.DOB4
 routing  1.03  5.29 Net command_fifo.ram_data[22] (58,46) -> (56,50)
```

Yosys does not infer the DP16KD output register, so the queues now use a
wrapper of their own, `pwe_ram_1r1w_2c_reg`, whose FPGA side places DP16KD
cells in the 512 x 36 mode with REGMODE_A and REGMODE_B set to OUTREG and
the head load on OCEB. The head register moves into the block RAM, so the
queues keep their cycle behaviour and the controller has 115 flip-flops
fewer. The full synthesis keeps 181 DP16KD, and the 12 cells of the SRAM
queues carry OUTREG on both ports.

| pwe_sram_ctrl | LUT | FF | DP16KD | clk_sram (aim 200) | clk_core (aim 67) |
|---|---|---|---|---|---|
| before, b09cb7f | 585 | 845 | 4 | 188.9 MHz | 191.0 MHz |
| after | 580 | 730 | 4 | 199.7 MHz | 264.8 MHz |

## Still missed

The sram side misses 200 MHz by 0.01 ns. The worst path now starts at the
read mode logic and runs through the read issue, the take of the next burst
and the command queue's pop to the block RAM's read enable, five LUTs and
3.46 ns of routing:

```
clk-to-q  0.40  0.40 Source to_read_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
   logic  0.18  4.22 Source command_fifo.fetch_LUT4_Z.F
 routing  0.54  4.75 Net command_fifo.fetch (62,49) -> (62,46)
   setup  0.26  5.01 Source command_fifo.storage.block[0].ram.CEB
```

The queue's own share is one LUT from the pop to the read enable. The rest
lies in the controller, where the pop of a command waits for the issue of
the last read of the running burst.

## Not checked

The order of the two 18-bit halves of a 36-bit word follows the yosys
mapping of inferred block RAMs, as in every other 36-bit RAM of the design,
and has not been checked on a device. Only seed 1 was run.

## Afterwards

The remaining path ran from the read issue through the command queue's pop
to the block RAM read enable. Commit 713b8dd moves the command through a
spare register before it becomes the next burst, so the pop depends on
registers alone, and the controller reaches 225.8 MHz out of context
(`runs/15-congestion-and-closure.md`).
