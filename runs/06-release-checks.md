# Run 06: four-state run, coverage and netlist smoke test

Three of the release checks were run on the RTL of commit c5dc4f3 (the same
at bd43689).

| Check | Command | Result |
|---|---|---|
| Four-state run, no unknown control output after reset | `tb/xcheck.sh` (Icarus on the yosys-elaborated RTL) | pass: 0 signals elaborate to a constant x, 0 unknown samples of any control or data output from 40 to 60 us after reset |
| Line coverage of the RTL by the short set | `tb/coverage.sh 90` (Verilator `--coverage-line`, 38 cases) | pass: 1,884 of 1,986 lines, 94.9%; the 38 cases passed on the coverage build too |
| Smoke test on the synthesized netlist | `tb/smoke_netlist.sh -j <make synth output> host_config` | fail, 22 mismatches |

## Four-state run

The first run of the four-state check, on the RTL before commit 3d48121,
failed: `sram_adv_ld[2:0]` was unknown at every sample, because the SRAM
controller assigned that register only in its reset branch, and yosys made
it a constant x with `DI(1'hx)` in the pin's I/O register. The controller
now drives it low in every cycle.

## Netlist smoke test

The netlist run sends the first 8 frames of context 90 out of attachment
port 0 exactly as the RTL does. After the host moves the context to
attachment port 3 and later disables and enables it again, the frames
released to attachment ports 2 and 3 never leave (MAC 6 and 7 transmit
counters stay 0 while the context counters show 16 releases), and the last
four arrivals are dropped as context disabled. The RTL passes the same case.
The build and run took 20 minutes. Probes in both simulations then showed
that in the netlist the egress reader of attachment port 3 takes one
release and its SRAM read request is never granted (`read.accept` never
rises again), so no read done returns, the context never drains and the
later re-enable is refused; the rest follows from that. The block RAM
parameters and wiring of all four readers and transmit FIFOs are
identical, and the testbench's DP16KD model matches yosys's block RAM
mapping for the modes used. Whether the reader's request logic or the read
path's round-robin grant is mis-synthesized, or the RTL relies on a value
the RTL simulation resolves kindly, was not settled. Verilator 5.046
aborts on `--trace-fst` of the netlist, so the probes were bound modules.
