# Run 09: netlist smoke fault, and the new units alone

## Netlist smoke test

The netlist smoke test of run 06 failed with 8 of 20 frames of
`host_config` out and 22 mismatches. Both round-robin arbiters, in the read
path and in the ingress path, indexed with
`PORT_W'(int'(last_port) + step)`. A size cast keeps the sign of its
operand, and the int sum is signed, so ports 2 and 3 became the
out-of-range indexes -2 and -1. yosys-slang reads such an index as x and
drops a write to it, as the language defines, while Verilator reads the
same bits as unsigned. The built image therefore never granted attachment
ports 2 and 3 in the read path, nor network ports 2 and 3 in the ingress
path. It was a fault of the hardware, not only of the simulation.

The evidence was in the netlist, where `granted_port[1]` of both arbiters
was tied to 0, and in each arbiter synthesized alone with
`synth_ecp5 -nowidelut` and compared with its RTL under random stimulus in
Verilator for 20,000 cycles:

| Arbiter | Before the fix | After the fix |
|---|---|---|
| read path | ports 2 and 3 granted about 3,000 times each in the RTL and never in the netlist, 19,455 cycles differ | 0 cycles differ |
| ingress path | 19,965 cycles differ, same pattern | 0 cycles differ |

The index is now held in an unsigned `candidate` variable (commit
8486e31). On df070e1 with the fix, `tb/smoke_netlist.sh host_config`
passed with 20 of 20 frames, 147 counters and one register read matching,
and the 38 short cases and the memory unit testbench passed on the RTL.
`make lint` now also elaborates every target with read_slang, because a
later declaration-order fault passed Verilator and stopped synthesis.

The smoke test now runs `host_config`, `reorder_a` and `return_headers`,
so that every network and attachment port carries traffic on the netlist.
Its result on the final netlist is in run 10.

## New and changed units alone

`python3 scripts/run_ooc.py` with the units named, at 49da360, static
placer, one seed, clocks a third above their targets:

| Unit | LUT | FF | DP16KD | Reached / target MHz | |
|---|---|---|---|---|---|
| pwe_return | 7,613 | 3,435 | 22 | clk_core 96.4 / 67 | met |
| pwe_encapsulator | 1,095 | 703 | 5 | clk 136.7 / 67 | met |
| pwe_trace | 2,658 | 1,128 | 32 | clk_core 83.2 / 67, clk_usb 108.0 / 80 | met |
| pwe_host | 6,018 | 2,326 | 10 | clk_core 104.1 / 67 | met |
| pwe_ingress_path | 813 | 35 | 0 | clk 109.3 / 67 | met |
| pwe_read_path | 258 | 115 | 0 | clk 148.7 / 67 | met |
| pwe_sram_ctrl | 569 | 727 | 4 | clk_sram 192.6 / 200, clk_core 193.7 / 67 | missed |
| pwe_engine | 3,130 | 1,697 | 21 | clk 73.8 / 67 | met |
| pwe_rx_port | 859 | 572 | 2 | clk_rx 175.2 / 167, clk_core 124.6 / 67 | met |
| pwe_tx_port | 580 | 463 | 2 | clk_tx 185.2 / 167, clk_core 156.6 / 67 | met |

The engine and the MAC ports were run again because trace capture added
outputs to them (the engine reached 80.2 MHz in run 03). The SRAM
controller stays below its out-of-context aim, as in run 03 (196.9 MHz
then). The other units of run 03 did not change. The return
unit's 7,613 LUTs exceed the 6,000 planned, partly because each
encapsulator keeps its seven 32-bit counters in flip-flops.

## Short set

`make test-short` at 8c43554 (RTL the same as 49da360 apart from the
declaration order of one signal): 48 of 48 cases passed, in 360 s of wall
time with 8 at a time.
